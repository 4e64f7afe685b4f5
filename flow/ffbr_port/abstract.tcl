source flow/common/libraries.tcl
read_db $::env(BUILD_DIR)/place.odb

set lef $::env(BUILD_DIR)/ffbr_port.lef
write_abstract_lef -bloat_occupied_layers $lef

# supply pins
# the top lands its grid on the partition's M6 straps from above, so VDD and VSS must stand on M6 and on nothing else
set file [open $lef]
set text [read $file]
close $file
foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> pin]} {
        error "$lef has no pin $supply"
    }
    set layers {}
    foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} $pin] {
        lappend layers $layer
    }
    set layers [lsort -unique $layers]
    set shapes [regexp -all {\mRECT\M} $pin]
    if {$layers ne "M6" || $shapes == 0} {
        error "$lef: $supply has $shapes shapes, on layers {$layers}, and wants them on M6 alone"
    }
    puts "$supply: $shapes shapes on M6"
}

source flow/common/libraries.tcl
read_db $::env(PORT_DIR)/route.odb

set lef $::env(VIEW_DIR)/ffbr_port.lef
write_abstract_lef -bloat_occupied_layers $lef

# supply pins
# the top's M9 mesh lands on the partition's M6 straps, so each supply pin must have shapes on M6 and on no other layer
set file [open $lef]
set text [read $file]
close $file
foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> pin]} {
        error "$lef has no pin $supply"
    }
    set layers [lsort -unique [regexp -all -inline {LAYER \S+ ;} $pin]]
    set count [regexp -all {\mRECT\M} $pin]
    if {$layers ne {{LAYER M6 ;}} || $count == 0} {
        error "$lef: $supply has $count shapes on {$layers}, where M6 alone is wanted"
    }
    puts "$supply: $count shapes on M6"
}

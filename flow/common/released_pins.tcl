# released pin places
# every signal pin goes where the released pin order puts it: the document gives each pin's edge, layer, centre
# along the counterclockwise walk from the lower-left corner and width along the edge. Pins are 84 nm deep, as the
# pin placer drew them in release 1.0.
proc released_pins {document depth} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x_low [expr {[$die xMin] / double($dbu)}]
    set y_low [expr {[$die yMin] / double($dbu)}]
    set x_high [expr {[$die xMax] / double($dbu)}]
    set y_high [expr {[$die yMax] / double($dbu)}]

    set file [open $document]
    set edge ""
    set placed 0
    set seen {}
    while {[gets $file line] >= 0} {
        if {[regexp {^(South|East|North|West) edge$} $line -> name]} {
            set edge [string tolower $name]
            continue
        }
        if {![regexp {^(\S+)\s+(input|output|inout)\s+(M\d+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> pin direction layer \
            position width]} continue
        if {$edge eq ""} { error "released pins: $document gives $pin before an edge" }
        switch $edge {
            south { set location [list [expr {$x_low + $position}] $y_low]; set size [list $width $depth] }
            east { set location [list $x_high [expr {$y_low + $position}]]; set size [list $depth $width] }
            north { set location [list [expr {$x_high - $position}] $y_high]; set size [list $width $depth] }
            west { set location [list $x_low [expr {$y_high - $position}]]; set size [list $depth $width] }
        }
        if {[$block findBTerm $pin] eq "NULL"} { error "released pins: $pin of $document is not a port of the design" }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend seen $pin
        incr placed
    }
    close $file
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] ni $seen} { error "released pins: $document does not place [$bterm getName]" }
    }
    puts "released pins: $placed pins placed from $document"
}

# each rising and falling edge flop becomes the scan flop of the same drive and flavour, keeping its name and
# nets. scan_en drives every SE pin, and SI reads the flop's own D until the chains are stitched after placement, so
# the netlist does the same whatever scan_en holds and no SI pin is left untimed
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
        set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_enable
        [$scan findITerm SI] connect [dict get $nets D]
        incr swapped
    }
}
puts "scan flops swapped in: $swapped"

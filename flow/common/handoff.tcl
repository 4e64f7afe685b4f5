source flow/common/libraries.tcl
read_db $::env(DB)

set design [[ord::get_db_block] getName]
set folder $::env(HANDOFF_DIR)

# netlists
# the gate netlist leaves out the fill and tap cells, which have no logic; the second keeps every instance with its
# supply pins, for LVS at the chip level
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_pg.v

# abstract
if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

# parasitics
# the kit's rules hold one extraction corner, which serves the slow, typical and fast timing corners alike; the vias
# take the platform's resistances, as the sign-off extraction does
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/$design.spef

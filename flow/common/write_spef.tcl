source flow/common/libraries.tcl
read_db $::env(DB)

# parasitics for hand-off, flat timing and power, extracted with the platform's rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(PORT_LEF)
read_def $::env(DEF)

# one corner of a port buffer strip, with the cells, the signal wires and the supply straps
set view {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/V1" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -area $::env(AREA) -width 1200 $::env(IMAGE)
}
gui::show $view false

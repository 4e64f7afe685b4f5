# floorplan
# the outline is fixed at RTL freeze: 146.556 x 97.2 um, sized from the placed cell area at 54% with a 1.5:1 die
set utilization 54
set aspect_ratio 1.5
set core_rows 352
set core_sites 2674
set core_margin 1.08
set placement_growth 1.04
set macro_halo 2.0
set hold_room_width 4.0
set macro_band_top 0.75
set tap_distance 25
set ring_pin_share 0.125

# power grid
set memory_strap_pitch 1.08

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set placement_density 0.62

# clock tree
# the root gates of port_ctrl keep their trees; every other gate is copied for clusters of its registers, each copy
# their leaf driver
set root_gates {u_port_ctrl.u_core_gate.u_icg u_port_ctrl.u_rx_gate.u_icg u_port_ctrl.u_tx_gate.u_icg}
set leaf_gate_cell ICGx8DC_ASAP7_75t_SL
set leaf_gate_sinks 40

# hold repair
# three quarters of the partition's hold cells pad the rx and ring inputs, the memories' write data and the scan
# hops. RVT delay cells give that delay in about half as many cells as BUFx2 (792 against 1,430 at the tree stage)
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# power recovery
set recover_margin 60
set recover_keep 35

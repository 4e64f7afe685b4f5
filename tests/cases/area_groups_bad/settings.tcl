set root_gates {u_port_ctrl.u_core_gate.u_icg}

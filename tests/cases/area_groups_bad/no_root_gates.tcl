set leaf_gate_sinks 40

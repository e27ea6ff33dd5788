source constraints/afton_agc.func.sdc
set_multicycle_path 2 -setup -to [get_pins u_gate_canceller0.u_gate/GATE]
set_false_path -to [get_pins u_gate_histogram1.u_gate/GATE]
set_max_delay 7.0 -to [get_pins u_gate_reference.u_gate/GATE]
set_case_analysis 1 [get_pins u_gate_canceller2.u_gate/GATE]

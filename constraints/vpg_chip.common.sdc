# Board, pads and variation, alike in every mode

# Pad inputs
set_input_transition 1.0 [all_inputs]

# Board load on every output pad, 10 pF
set_load 10.0 [all_outputs]

# On-chip variation, 5% each way on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

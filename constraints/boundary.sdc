source /opt/signoff/sdc.tcl

# board
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]
set_max_fanout 8 [current_design]

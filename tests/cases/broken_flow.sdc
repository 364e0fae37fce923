# a constraint on a pin that does not exist
set_false_path -to [get_pins u_core/no_such_register/D]

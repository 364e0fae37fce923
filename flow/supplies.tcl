add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# bond pads of the supply pads
add_global_connection -net VDD -inst_pattern {u_pad_vdd_.*_bond} -pin_pattern {^pad$} -power
add_global_connection -net VSS -inst_pattern {u_pad_vss_.*_bond} -pin_pattern {^pad$} -ground
add_global_connection -net IOVDD -inst_pattern {u_pad_iovdd_.*_bond} -pin_pattern {^pad$} -power
add_global_connection -net IOVSS -inst_pattern {u_pad_iovss_.*_bond} -pin_pattern {^pad$} -ground

global_connect

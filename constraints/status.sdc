# sts is quasi-static and read at least 1 us after it changes, so its registers only have to reach
# the pins within 20 ns. The bound keeps the path timed, so that a bad route or repair still shows.
set_max_delay 20.0 -to [get_ports sts*]
# no hold requirement on a quasi-static output
set_false_path -hold -to [get_ports sts*]

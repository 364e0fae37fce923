read_liberty $::env(HANDOFF_LIBERTY)
foreach pin [get_lib_pins */psync_chip/*] {
  puts "pin [get_name $pin]"
}

# a board netlist around the model, with the functional constraints that it was written for
read_verilog $::env(HANDOFF_BOARD)
link_design board
read_sdc $::env(HANDOFF_SDC)

puts "setup [sta::worst_slack_cmd max]"
puts "hold [sta::worst_slack_cmd min]"
foreach end [sta::find_timing_paths -to [get_ports ring_do] -path_delay max -group_path_count 1] {
  puts "ring_do [$end data_arrival_time]"
}

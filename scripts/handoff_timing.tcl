source [file dirname [info script]]/handoff_corners.tcl

read_verilog $::env(HANDOFF_NETLIST)
link_design psync_chip

# the repository's own constraints propagate the clocks only once the trees are marked built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

puts "instances [llength [get_cells *]]"
foreach port [get_ports *] {
  puts "port [get_full_name $port] [get_property $port direction]"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  puts "annotation $line"
}

puts "setup [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]"
puts "hold [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]"

# the worst endpoint of each path group, to compare two sets of constraints
sta::redirect_string_begin
report_checks -path_delay min_max -group_path_count 1 -format end
set groups [sta::redirect_string_end]
foreach line [split $groups \n] {
  puts "group $line"
}

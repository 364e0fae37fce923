source $::env(ROOT)/flow/kit.tcl

foreach lef $lefs {
  read_lef $lef
}
read_verilog $::env(BUILD)/synth.v
link_design psync_chip

set cells_report [open $::env(BUILD)/cells_synth.rpt w]
source $::env(ROOT)/flow/cells.tcl
close $cells_report

write_db $::env(BUILD)/synth.odb

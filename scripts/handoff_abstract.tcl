read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

write_abstract_lef $::env(HANDOFF)/psync_chip.lef

# the same cells as the final netlist, without fill, pad spacers and bond pads
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
    lappend physical [$master getName]
  }
}
write_verilog -include_pwr_gnd -remove_cells [lsort -unique $physical] $::env(HANDOFF)/psync_chip_supplies.v

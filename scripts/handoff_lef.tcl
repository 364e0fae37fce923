# The supply netlist is linked on the kit's cell abstracts, which carry the supply pins, before the
# chip's abstract is read, since that macro has the name of the netlist's top module.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

read_verilog $::env(HANDOFF)/psync_chip_supplies.v
link_design psync_chip
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "supplies [llength [$block getInsts]] $open"

read_lef $::env(HANDOFF)/psync_chip.lef
set master [[ord::get_db] findMaster psync_chip]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "size [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
      puts "pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] $x $y"
    }
  }
}

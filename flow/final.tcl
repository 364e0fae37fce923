source $::env(ROOT)/flow/kit.tcl
read_db $::env(BUILD)/final_eco.odb
source $::env(ROOT)/flow/supplies.tcl
set block [ord::get_db_block]

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def

# the netlist leaves out fill, pad spacers and bond pads, which have no function
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(BUILD)/final.v

# die and keep-out in microns for the GDS steps, the keep-out taken from the core as the floorplan defines it
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / $micron}]
set core_top [expr {[$core yMax] / $micron}]
set keepout 300.0
set outline [open $::env(BUILD)/outline.txt w]
puts $outline "die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $micron}}]"
puts $outline "keepout [expr {$core_right - $keepout}] [expr {$core_top - $keepout}] $core_right $core_top"
close $outline

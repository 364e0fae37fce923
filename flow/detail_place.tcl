source $::env(ROOT)/flow/kit.tcl
read_db $::env(BUILD)/global_place.odb
read_sdc $::env(ROOT)/constraints/func.sdc
source $::env(ROOT)/flow/routing.tcl
set_dont_use $dont_use

# The energy macros face each other across their channel, with every pin on the facing edges. The cells
# that read the macros' outputs, the collars' and wrappers' registers and the two gate levels ahead of each
# of those registers that feed nothing else go into the channel, beside the edge of their macro, and then in a few rounds to the
# mean horizontal place of the pins that they share a net with; legalisation spreads them. Left where
# global placement drew them, the second collar's gates sat north of its macro towards the energy logic,
# and sign-off read -0.052 ns of setup on its compare and 68.35 fF on one read-data pin against 64 fF
# (make signoff on commit d7047c9). A placement region for them made global placement diverge
# (GPL-0305), so they are moved here instead. Synthesis keeps module names on registers only.
set block [ord::get_db_block]
set channel_rows {}
set lower [[$block findInst u_core.u_egy_ram0.u_macro] getBBox]
set upper [[$block findInst u_core.u_egy_ram1.u_macro] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin]} {
    lappend channel_rows $box
  }
}
if {[llength $channel_rows] < 4} {
  error "only [llength $channel_rows] rows in the energy macros' channel"
}
set rows_bottom [tcl::mathfunc::min {*}[lmap box $channel_rows {$box yMin}]]
set rows_top [tcl::mathfunc::max {*}[lmap box $channel_rows {$box yMax}]]

proc small_signal {net} {
  expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 16}
}

# channel cells, each with the macro whose edge it goes to
set side [dict create]
foreach index {0 1} {
  foreach iterm [[$block findInst u_core.u_egy_ram$index.u_macro] getITerms] {
    if {![$iterm isOutputSignal] || ![small_signal [$iterm getNet]]} continue
    foreach other [[$iterm getNet] getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        dict set side [$other getInst] $index
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {^u_core\.u_(collar_egy|egy_ram)([01])\.} [$inst getName] -> kind index]} {
    dict set side $inst $index
    set inputs [list $inst]
    for {set level 0} {$level < 2} {incr level} {
      set drivers {}
      foreach cell $inputs {
        foreach iterm [$cell getITerms] {
          set net [$iterm getNet]
          if {![$iterm isInputSignal] || ![small_signal $net] || [llength [$net getITerms]] > 3} continue
          set driver [$net getFirstOutput]
          if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
            lappend drivers [$driver getInst]
          }
        }
      }
      set inputs {}
      foreach driver $drivers {
        set private 1
        foreach load [[[$driver getFirstOutput] getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $side [$load getInst]]} {
            set private 0
          }
        }
        if {$private && ![dict exists $side $driver]} {
          dict set side $driver $index
          lappend inputs $driver
        }
      }
    }
  }
}

# the first macro's pins face up into the lower half, the second's face down into the upper half
dict for {inst index} $side {
  lassign [$inst getLocation] x y
  set y [expr {$index == 0 ? $rows_bottom + ($rows_top - $rows_bottom) / 4 : $rows_bottom + 3 * ($rows_top - $rows_bottom) / 4}]
  $inst setLocation $x $y
}
proc pin_x {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [lindex [$inst getLocation] 0]
}
for {set round 0} {$round < 4} {incr round} {
  dict for {inst index} $side {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![small_signal [$iterm getNet]]} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $inst} {
          set sum [expr {$sum + [pin_x $other]}]
          incr count
        }
      }
    }
    if {$count == 0} continue
    lassign [$inst getLocation] x y
    set x [expr {round(min(max($sum / $count, [$lower xMin]), [$lower xMax] - [[$inst getMaster] getWidth]))}]
    $inst setLocation $x $y
  }
}
puts "[dict size $side] cells moved into the energy macros' channel of [llength $channel_rows] rows"
if {[dict size $side] < 200} {
  error "only [dict size $side] cells found for the energy macros' channel"
}

# slew, capacitance and fanout of 8, with the test pins free so that their nets are buffered too
unset_case_analysis [get_ports {tst_mode tst_se tst_bist}]
estimate_parasitics -placement
repair_design -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
source $::env(ROOT)/flow/supplies.tcl

write_db $::env(BUILD)/detail_place.odb

source $::env(ROOT)/flow/kit.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(ROOT)/constraints/$::env(MODE).sdc
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
source $::env(ROOT)/flow/routing.tcl
check_setup -verbose -unconstrained_endpoints > $::env(CHECK_OUT)/checks_$::env(MODE).rpt

# a scan data pin that nothing drives yet is no endpoint, so list such pins for the parser
set undriven [open $::env(CHECK_OUT)/checks_$::env(MODE).undriven w]
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts $undriven "[$inst getName]/SCD"
  }
}
close $undriven

if {$::env(MODE) ne "func"} {
  exit
}

# supplies and macros, once
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "FAIL supply: [$inst getName]/[[$pin getMTerm] getName] is not on a [string tolower $type] net"
    }
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro: $name lies outside the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    puts "FAIL macro: $name is off the 5 nm manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro: $name is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    set rival [$other getBBox]
    if {[string compare $name [$other getName]] >= 0} {
      continue
    }
    if {[$box xMin] < [$rival xMax] && [$rival xMin] < [$box xMax] && [$box yMin] < [$rival yMax] && [$rival yMin] < [$box yMax]} {
      puts "FAIL macro: $name overlaps [$other getName]"
    }
  }
}

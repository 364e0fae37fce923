# The resizer's buffers stay at the driver's end, so a long net into a macro's inputs can break the pins'
# slow limit of 0.6 ns once routed. Each net whose slew at a macro pin nears it, as extracted, gets a
# buffer beside that macro's pins, one for each macro that it enters. Returns the number of buffers.
proc buffer_macro_pins {stage buffer_name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set slow_pins [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] > 0.45} {
        dict lappend slow_pins [list [$net getName] [$inst getName]] $iterm
      }
    }
  }
  dict for {key iterms} $slow_pins {
    set x 0
    set y 0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set location [list [expr {double($x) / [llength $iterms] / $micron}] [expr {double($y) / [llength $iterms] / $micron}]]
    puts "$stage: net [lindex $key 0] into [join [lmap pin $pins {get_full_name $pin}] {, }]: buffer beside the pins"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location -buffer_name $buffer_name \
      -net_name ${buffer_name}_net
  }
  puts "$stage: [dict size $slow_pins] buffers beside macro pins"
  return [dict size $slow_pins]
}

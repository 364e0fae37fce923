# A buffer beside each snapshot SRAM data output, fixed in the nearest row of the channel before global
# placement.
#
# The SRAMs' data outputs may drive 64 fF. With a buffer 20 um from each pin, the macro drives only that
# stub, and the resizer repairs the buffer's own net against the buffer's limit. The stub is don't-touch,
# so that no later repair removes the buffer or buffers the stub again. The energy macros' readers stand
# in the channel beside their pins, so those outputs get a buffer only where a repair finds the load
# over its limit.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffer_width [$buffer_master getWidth]

set sram_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match *snap_ram* [$macro getName]]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y

    # the row nearest to the pin on the pin's side of the macro
    set below [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] > $pin_x - $buffer_width || [$row_box xMax] < $pin_x + $buffer_width} continue
      if {$below} {
        if {[$row_box yMax] > [$box yMin]} continue
        set distance [expr {[$box yMin] - [$row_box yMax]}]
      } else {
        if {[$row_box yMin] < [$box yMax]} continue
        set distance [expr {[$row_box yMin] - [$box yMax]}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "sram_buffers: no row beside [$macro getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$best getOrigin] row_x row_y
    set site_width [[$best getSite] getWidth]
    set x [expr {$row_x + round(double($pin_x - $buffer_width / 2 - $row_x) / $site_width) * $site_width}]

    set name [string map {. _ / _ [ _ ] _} "[$macro getName]_[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name sram_dout_${name} -net_name sram_dout_net
    # the buffer is the one other cell on the macro's net now
    set buffer NULL
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getInst] getMaster] eq $buffer_master} {
        set buffer [$load getInst]
      }
    }
    if {$buffer eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} {
      error "sram_buffers: no buffer on [$macro getName]/[[$iterm getMTerm] getName]"
    }
    $buffer setOrient [$best getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    [$iterm getNet] setDoNotTouch 1
    incr sram_buffers
  }
}
puts "sram_buffers: $sram_buffers buffers beside SRAM data outputs"

# The load on each SRAM data output at the slow corner, on whatever parasitics are loaded: the worst pin,
# and how many pins are over the outputs' 64 fF limit. A line of report_net that does not parse stops the run.
proc report_sram_load {channel title} {
  set block [ord::get_db_block]
  set worst 0
  set worst_pin ""
  set over 0
  set pins 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
      set net [get_full_name [get_nets -of_objects $pin]]
      sta::redirect_string_begin
      report_net -digits 4 -scene slow $net
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "report_sram_load: no total capacitance for $net"
      }
      set load [expr {1000.0 * ($high eq "" ? $low : $high)}]
      incr pins
      if {$load > 64.0} {
        incr over
      }
      if {$load > $worst} {
        set worst $load
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$pins == 0} {
    error "report_sram_load: no SRAM data outputs found"
  }
  puts $channel [format "%s: worst SRAM data output load %.2f fF at %s; %d of %d pins over 64 fF (slow)" \
    $title $worst $worst_pin $over $pins]
}

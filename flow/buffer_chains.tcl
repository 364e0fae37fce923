# repair_timing at global route strings its rebuffer cells, each with a single load, into chains: on 1fe0d62
# one of 20 buf_1 (2.1 ns at slow) lay on the energy read-data path to an energy macro's A_DIN, which then had
# 0.170 ns of setup slack on the flow platform's cell views and -0.016 ns on the kit's own. Each rebuffer cell
# that drives a single load and sits next to another rebuffer cell in such a chain adds only delay; they are
# removed, and the names of the nets that then join each chain's driver to its load are returned for routing.
# The incremental global router can't merge the routes of a removed buffer's two nets (GRT-0703), so this runs
# before global_route -start_incremental, and the caller destroys the returned nets' wires after it.
proc remove_buffer_chains {block} {
  set single [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![[$inst getMaster] isCore]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} continue
    set driver ""
    set loads {}
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]} continue
    if {[$in_net isDoNotTouch] || [$out_net isDoNotTouch]} continue
    dict set single [$inst getName] [list $driver [lindex $loads 0]]
  }
  set names {}
  set ends {}
  dict for {name link} $single {
    lassign $link driver load
    set load_name [[$load getInst] getName]
    set chained [expr {($driver ne "" && [dict exists $single [$driver getName]]) || [dict exists $single $load_name]}]
    if {!$chained} continue
    lappend names $name
    if {![dict exists $single $load_name]} {
      lappend ends [list $load_name [[$load getMTerm] getName]]
    }
  }
  # remove_buffers with no argument strips every buffer, the clock trees included
  if {![llength $names]} {
    puts "buffer_chains: none"
    return {}
  }
  remove_buffers {*}$names
  set nets {}
  foreach end $ends {
    lassign $end inst_name mterm
    set net [[[$block findInst $inst_name] findITerm $mterm] getNet]
    if {$net ne "NULL" && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
  puts "buffer_chains: [llength $names] chained rebuffer cells removed, [llength $ends] chains, [llength $nets] nets to route again"
  return $nets
}

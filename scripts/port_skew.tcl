# Port register skew
# Seen to fail on release 2.0's final database at SS in a mode that put 50 ps on the wire to the clock pin of the
# port register u_pfb.input_data[5], which then lay 38.6 ps after the mean arrival of clk.

set report_file $::env(CHECK_REPORT)
set summary_file [file rootname $report_file].summary
source scripts/clock_corner.tcl
puts "port skew: $stage layout, corner $corner, mode $mode"

# Bound of each clock in this mode
# The requirements give 5% of the period or 30 ps, and the smaller of the two is taken for each clock.
proc bound {clock} {
  expr {min(0.05 * [get_property $clock period], 30.0)}
}

# Functional ports: all but the clocks and the scan ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name] || [string match scan_* $name]} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
puts "port skew: [llength $inputs] functional inputs, [llength $outputs] functional outputs"
if {![llength $inputs] || ![llength $outputs]} {
  fail "the block has no functional inputs or outputs"
}

# Registers that the inputs reach and that drive the outputs
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Rising arrival of every register's clock, latest, and the port registers' distance from each clock's mean
set channel [open $report_file w]
puts $channel "# Port registers by distance from the mean clock arrival, $corner corner, $mode mode"
set failures 0
set summary {}
set worst_overall 0.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set missing {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      lappend missing [get_full_name $pin]
      continue
    }
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] [list [get_full_name $pin] $arrival]
  }
  if {[llength $missing]} {
    fail "[llength $missing] clock pins of $name registers have no rising arrival, such as [lrange $missing 0 4]"
  }
  if {![dict size $arrivals]} {
    fail "clock $name reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item [dict values $arrivals] {lindex $item 1}]] / double([dict size $arrivals])}]

  set distances {}
  foreach cell [dict keys $port_cells] {
    if {![dict exists $arrivals $cell]} continue
    lassign [dict get $arrivals $cell] pin arrival
    lappend distances [list $pin $arrival [expr {$arrival - $mean}]]
  }
  if {![llength $distances]} {
    fail "no register of $name lies on a path from or to a functional port"
  }
  set distances [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 2]) < abs([lindex $b 2]) ? -1 : abs([lindex $a 2]) > abs([lindex $b 2]) ? 1 : 0}
  }}} $distances]
  set limit [bound $clock]
  set over [llength [lmap item $distances {if {abs([lindex $item 2]) <= $limit} continue; set item}]]
  lassign [lindex $distances 0] worst_pin worst_arrival worst
  puts $channel [format "# %s: %d registers, mean %.2f ps, %d port registers, bound %.2f ps" \
    $name [dict size $arrivals] $mean [llength $distances] $limit]
  foreach item $distances {
    puts $channel [format "%-8s %-80s %8.2f %+8.2f" $name {*}$item]
  }
  set line [format "  %-3s %-6s %-8s mean %7.2f ps over %d registers, worst port register %+6.2f ps at %s, %d of %d over %.1f ps" \
    $corner $mode $name $mean [dict size $arrivals] $worst $worst_pin $over [llength $distances] $limit]
  puts "port skew:$line"
  lappend summary $line
  if {$over} {
    incr failures
  }
}
close $channel

set channel [open $summary_file w]
puts $channel [join $summary \n]
close $channel
if {$failures} {
  fail "port registers of $failures clocks lie beyond the bound at $corner in $mode, listed in $report_file"
}
puts "port skew: pass"

# Clock tree insertion, skew and leaf slew
# Seen to fail on release 2.0's final database at SS: its mean clk insertion, 329.0 ps as measured here without the
# constraints' derates (343.0 ps with them), is over the limit of 280 ps, and its skew on clk over 20 ps, 40.1 ps
# (setup) and 34.3 ps (hold); reg_clk's 8.7 and 8.9 ps pass.
# Seen to fail on a copy of that database with the leaf buffer clkbuf_leaf_100_clk (BUFx8, 43 registers) swapped for
# HB1xp67. With the insertion and skew limits raised to 400 and 200 ps, under which the unchanged database passes,
# the slew at its registers' clock pins read 557.7 ps and the skew of clk 257.7 ps. A copy with the clock pin of one
# register taken off its leaf net failed as off the tree.

set report_file $::env(CHECK_REPORT)
set summary_file [file rootname $report_file].summary
source scripts/clock_corner.tcl
source $::env(FLOW_SETTINGS)
set limited [expr {[info exists ::env(CLOCK_TREE_LIMITS)] && $::env(CLOCK_TREE_LIMITS) eq "yes"}]
puts "clock tree: $stage layout, corner $corner, mode $mode, [expr {$limited ? {with limits} : {figures only}}]"

# Limits
set limits {}
if {$limited} {
  foreach {figure name} {insertion CLOCK_INSERTION_LIMIT_PS skew CLOCK_SKEW_LIMIT_PS slew CLOCK_LEAF_SLEW_LIMIT_PS} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      fail "$name gives no limit"
    }
    dict set limits $figure $::env($name)
  }
  puts "clock tree: limits [dict get $limits insertion] ps mean clk insertion, [dict get $limits skew] ps skew,\
    [dict get $limits slew] ps slew at register clock pins"
}

# Clock pins of registers and memories
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    dict set register_pins [get_full_name $pin] 1
  }
}
set memory_pins {}
set memories 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_memory]} continue
  incr memories
  set found 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_lib_pins [get_property $cell ref_name]/[get_property $pin lib_pin_name]]
    if {[get_property $port is_clock]} {
      dict set memory_pins [get_full_name $pin] 1
      incr found
    }
  }
  if {!$found} {
    fail "memory [get_full_name $cell] has no clock pin in its library"
  }
}
puts "clock tree: [dict size $register_pins] register clock pins, [dict size $memory_pins] clock pins on $memories memories"

# Walk each clock from its port
# A buffer or inverter passes the clock on, and a clock gate from CLK to GCLK. The walk follows the netlist, so
# that a pin which the timer leaves unclocked still counts against its clock.
set sinks {}
set strays {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue [get_property $clock sources]
  set seen {}
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach net [get_nets -quiet -of_objects $driver] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        set gate [expr {[string match ICG* $master] && [get_property $load lib_pin_name] eq "CLK"}]
        if {$gate || [regexp {^(BUF|HB|INV|CKINV)} $master]} {
          if {$gate} {
            dict set sinks $name [list $clock_name gate $load]
          }
          lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        } elseif {[dict exists $register_pins $name]} {
          dict set sinks $name [list $clock_name register $load]
        } elseif {[dict exists $memory_pins $name]} {
          dict set sinks $name [list $clock_name memory $load]
        } else {
          lappend strays $name
        }
      }
    }
  }
}
if {[llength $strays]} {
  fail "the clocks reach [llength $strays] pins that are no clock pin of a register, memory or clock cell, such as [lrange $strays 0 4]"
}

# Every register and memory clock pin on a tree, with a clock and a rising arrival
# Spare flops, where the settings place them, have their clock pins tied until a change puts them to use, so only
# those on a tree count.
set off_tree {}
set spares 0
foreach name [concat [dict keys $register_pins] [dict keys $memory_pins]] {
  if {![dict exists $sinks $name]} {
    if {[llength $spare_cells] && [string match spare_* $name]} {
      incr spares
      continue
    }
    lappend off_tree $name
  }
}
if {$spares} {
  puts "clock tree: $spares clock pins of spare flops are tied and off the trees"
}
if {[llength $off_tree]} {
  fail "[llength $off_tree] register or memory clock pins are on no clock's tree, such as [lrange $off_tree 0 4]"
}
# Arrivals without the constraints' on-chip variation derates, so that insertion, skew and slew are the tree's own
# at the corner. With the derates, two registers that share only the root differ by 10% of their latency even on
# a tree without skew, as the uncertainty below is a margin of the constraints and no part of the tree.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set missing {}
set figures {}
dict for {name sink} $sinks {
  lassign $sink clock_name kind pin
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {![sta::is_clock $pin] || ![string is double -strict $arrival] || abs($arrival) > 1e6
      || ![string is double -strict $slew]} {
    lappend missing "$name ($kind of $clock_name)"
    continue
  }
  lappend figures [list $clock_name $kind $name $arrival $slew]
}
if {[llength $missing]} {
  fail "[llength $missing] clock pins have no clock or no rising arrival, such as [lrange $missing 0 4]"
}

# Insertion of each clock over its register and memory clock pins
set insertion {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  set counts {register 0 memory 0 gate 0}
  set low {}
  set high {}
  foreach item $figures {
    lassign $item sink_clock kind name arrival
    if {$sink_clock ne $clock_name} continue
    dict incr counts $kind
    if {$kind eq "gate"} continue
    lappend arrivals $arrival
    if {$low eq "" || $arrival < [lindex $low 1]} {
      set low [list $name $arrival]
    }
    if {$high eq "" || $arrival > [lindex $high 1]} {
      set high [list $name $arrival]
    }
  }
  if {![llength $arrivals]} {
    fail "clock $clock_name reaches no register or memory"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  dict set insertion $clock_name [dict create mean $mean min [lindex $low 1] max [lindex $high 1] \
    min_pin [lindex $low 0] max_pin [lindex $high 0] counts $counts]
  puts [format "clock tree: %s insertion mean %.2f ps, min %.2f ps at %s, max %.2f ps at %s, over %d register and %d memory clock pins (%d gates)" \
    $clock_name $mean [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0] \
    [dict get $counts register] [dict get $counts memory] [dict get $counts gate]]
}
if {![dict exists $insertion clk]} {
  fail "the constraints define no clock clk"
}

# Worst slew by kind of clock pin
set slews {}
foreach kind {register memory gate} {
  set worst {}
  foreach item $figures {
    lassign $item clock_name sink_kind name arrival slew
    if {$sink_kind eq $kind && ($worst eq "" || $slew > [lindex $worst 1])} {
      set worst [list $name $slew]
    }
  }
  if {$worst eq ""} {
    fail "no $kind clock pin was found"
  }
  dict set slews $kind $worst
  puts [format "clock tree: worst slew at %s clock pins %.2f ps at %s" $kind [lindex $worst 1] [lindex $worst 0]]
}

# Skew by the timer's own report
# The report pairs registers joined by a path and adds each clock's uncertainty to the latencies and CRPR. The
# limit is held against the latencies and CRPR alone, since the uncertainty is a margin of the constraints and
# no part of the tree. The report is read twice: as it stands, where a clock gate's enable check makes its CLK
# pin a capture pin, and with those checks switched off, which leaves the registers and memories. Only the second
# is held to the limit, because the gates are clocked ahead of their registers by design.
proc read_skew {text check} {
  set result {}
  set clock_name ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\[(INFO|WARNING) } $line]} continue
    if {[regexp {^Clock (\S+)$} $line -> clock_name]} {
      dict set result $clock_name [dict create]
    } elseif {$clock_name eq ""} {
      fail "skew report line before any clock: $line"
    } elseif {[regexp {^(-?[0-9.]+) (source|target) latency (\S+) [\^v]$} $line -> value side pin]} {
      dict set result $clock_name $side $value
      dict set result $clock_name ${side}_pin $pin
    } elseif {[regexp {^(-?[0-9.]+) clock uncertainty$} $line -> value]} {
      dict set result $clock_name uncertainty $value
    } elseif {[regexp {^(-?[0-9.]+) CRPR$} $line -> value]} {
      dict set result $clock_name crpr $value
    } elseif {[regexp "^(-?\[0-9.\]+) $check skew\$" $line -> value]} {
      dict set result $clock_name total $value
    } else {
      fail "unparsed line in the $check skew report: $line"
    }
  }
  dict for {clock_name entry} $result {
    foreach key {source target uncertainty crpr total} {
      if {![dict exists $entry $key]} {
        fail "the $check skew report of $clock_name gives no $key"
      }
    }
    set sum [expr {[dict get $entry source] + [dict get $entry target] + [dict get $entry uncertainty] + [dict get $entry crpr]}]
    if {abs($sum - [dict get $entry total]) > 0.01} {
      fail "the $check skew report of $clock_name does not add up: $sum against [dict get $entry total]"
    }
    dict set result $clock_name tree [expr {[dict get $entry total] - [dict get $entry uncertainty]}]
  }
  return $result
}

set skew {}
set skew_text {}
set gate_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gate_cells $cell
  }
}
foreach view {gates registers} {
  if {$view eq "registers"} {
    foreach cell $gate_cells {
      set_disable_timing -from CLK -to ENA $cell
      set_disable_timing -from CLK -to SE $cell
    }
  }
  foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -clocks [all_clocks] -digits 3}
    dict set skew_text $view $check $text
    set entries [read_skew $text $check]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      if {![dict exists $entries $clock_name]} {
        fail "the $check skew report ($view) has no clock $clock_name"
      }
      dict set skew $view $check $clock_name [dict get $entries $clock_name]
    }
  }
}
foreach view {gates registers} {
  foreach check {setup hold} {
    dict for {clock_name entry} [dict get $skew $view $check] {
      puts [format "clock tree: %-9s %-5s skew %-7s %8.3f ps as reported, %8.3f ps without the uncertainty, from %s to %s" \
        $view $check $clock_name [dict get $entry total] [dict get $entry tree] [dict get $entry source_pin] [dict get $entry target_pin]]
    }
  }
}

# Figures against the limits
set rows {}
set failures {}
proc verdict {value limit} {
  upvar limited limited
  if {!$limited} {
    return "-"
  }
  expr {$value <= $limit ? "pass" : "FAIL"}
}
set clk [dict get $insertion clk]
set limit [expr {$limited ? [dict get $limits insertion] : "-"}]
lappend rows [list "clk mean insertion" [dict get $clk mean] $limit [verdict [dict get $clk mean] $limit]]
lappend rows [list "clk min insertion" [dict get $clk min] - -]
lappend rows [list "clk max insertion" [dict get $clk max] - -]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {$clock_name eq "clk"} continue
  lappend rows [list "$clock_name mean insertion" [dict get $insertion $clock_name mean] - -]
}
set limit [expr {$limited ? [dict get $limits skew] : "-"}]
foreach check {setup hold} {
  dict for {clock_name entry} [dict get $skew registers $check] {
    set value [expr {abs([dict get $entry tree])}]
    lappend rows [list "$clock_name $check skew" $value $limit [verdict $value $limit]]
  }
}
foreach check {setup hold} {
  dict for {clock_name entry} [dict get $skew gates $check] {
    lappend rows [list "$clock_name $check skew with gates" [expr {abs([dict get $entry tree])}] - -]
  }
}
set limit [expr {$limited ? [dict get $limits slew] : "-"}]
set value [lindex [dict get $slews register] 1]
lappend rows [list "slew at register clock pins" $value $limit [verdict $value $limit]]
lappend rows [list "slew at memory clock pins" [lindex [dict get $slews memory] 1] - -]
lappend rows [list "slew at gate clock pins" [lindex [dict get $slews gate] 1] - -]

puts "clock tree: $corner $mode, $stage layout"
puts [format "  %-36s %10s %8s  %s" figure ps limit verdict]
foreach row $rows {
  lassign $row figure value limit result
  puts [format "  %-36s %10.2f %8s  %s" $figure $value $limit $result]
  if {$result eq "FAIL"} {
    lappend failures $figure
  }
}

# Report of every clock pin and the skew reports
set channel [open $report_file w]
puts $channel "# Clock tree at $corner in $mode mode, $stage layout"
foreach row $rows {
  puts $channel [format "# %-36s %10.2f %8s  %s" {*}$row]
}
foreach view {gates registers} {
  foreach check {setup hold} {
    puts $channel "# report_clock_skew -$check, $view"
    puts $channel [dict get $skew_text $view $check]
  }
}
puts $channel "# clock kind pin arrival_ps slew_ps"
foreach item [lsort -real -decreasing -index 3 $figures] {
  puts $channel [format "%-8s %-9s %-80s %8.2f %7.2f" {*}$item]
}
close $channel

set counts [dict get $clk counts]
set setup [dict get $skew registers setup]
set hold [dict get $skew registers hold]
set summary [format "%s %s clk insertion mean %.2f min %.2f max %.2f ps over %d registers and %d memory pins,\
 skew setup %.2f hold %.2f ps (clk) %s, slew %.2f ps registers %.2f memories %.2f gates: %s" \
  $corner $mode [dict get $clk mean] [dict get $clk min] [dict get $clk max] \
  [dict get $counts register] [dict get $counts memory] \
  [expr {abs([dict get $setup clk tree])}] [expr {abs([dict get $hold clk tree])}] \
  [join [lmap clock_name [dict keys $setup] {
    if {$clock_name eq "clk"} continue
    format "setup %.2f hold %.2f ps (%s)" [expr {abs([dict get $setup $clock_name tree])}] [expr {abs([dict get $hold $clock_name tree])}] $clock_name
  }] ", "] \
  [lindex [dict get $slews register] 1] [lindex [dict get $slews memory] 1] [lindex [dict get $slews gate] 1] \
  [expr {!$limited ? "figures only" : [llength $failures] ? "FAIL on [join $failures {, }]" : "pass"}]]
set channel [open $summary_file w]
puts $channel $summary
close $channel
puts "clock tree: $summary"
if {[llength $failures]} {
  fail "[llength $failures] clock tree figures over their limits at $corner: [join $failures {, }]"
}
puts "clock tree: [expr {$limited ? {pass} : {done}}]"

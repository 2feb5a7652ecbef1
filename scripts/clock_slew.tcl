# Clock tree slew
# Seen to fail on the placed database, which has no tree yet: each clock net there drives its registers directly.
# Seen to fail on release 2.0's final database in a mode without reg_clk, whose 139 registers and two gates were
# then off the tree.

set report_file $::env(CHECK_REPORT)
set summary_file [file rootname $report_file].summary
source scripts/clock_corner.tcl
source $::env(FLOW_SETTINGS)
puts "clock slew: $stage layout, corner $corner, mode $mode"

# Limit from the constraints
set limits {}
foreach file [glob constraints/*.sdc] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $line -> value]} {
      lappend limits $value
    }
  }
  close $channel
}
if {![llength $limits]} {
  fail "the constraints set no clock path slew limit"
}
set limit [tcl::mathfunc::min {*}$limits]
puts "clock slew: limit $limit ps from the constraints"

# Pins of the tree, from each clock's source port to the clock pins of registers and memories
# The walk follows the netlist, not the timer's clock propagation: a buffer or inverter passes it on, and a
# clock gate from CLK to GCLK. Any other load must be a register's or memory's clock pin.
proc passes_clock {cell pin} {
  set master [get_property $cell ref_name]
  if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return 1
  }
  expr {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"}
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set pins {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set pins [get_full_name $source] $source
    lappend queue $source
  }
}
set cells 0
set sinks 0
set strays {}
while {[llength $queue]} {
  set driver [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach net [get_nets -quiet -of_objects $driver] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $pins $name]} continue
      dict set pins $name $load
      set cell [get_cells -of_objects $load]
      if {[passes_clock $cell $load]} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          if {![dict exists $pins [get_full_name $output]]} {
            dict set pins [get_full_name $output] $output
            lappend queue $output
            incr cells
          }
        }
      } elseif {[dict exists $register_clock_pins $name]} {
        incr sinks
      } elseif {[get_property $cell is_memory]} {
        # The register files' write clock has no timing check, so the timer lists it as no register clock pin
        incr sinks
      } else {
        lappend strays $name
      }
    }
  }
}
puts "clock slew: [dict size $pins] pins in the tree, $cells cells passing the clock on, $sinks clock pins of registers and memories"
if {[llength $strays]} {
  fail "the clock reaches [llength $strays] pins that are neither a register's or memory's clock pin nor a clock cell's input, such as [lrange $strays 0 4]"
}

# Every register and gate on the tree, each pin with a clock
# A register or gate that the walk misses, or a pin that the timer gives no clock, would otherwise drop out of
# the slew figures unnoticed.
# Spare flops, where the settings place them, have their clock pins tied until a change puts them to use, so
# only those on the tree are required.
set required {}
set spares 0
foreach name [dict keys $register_clock_pins] {
  if {[llength $spare_cells] && [string match spare_* $name] && ![dict exists $pins $name]} {
    incr spares
    continue
  }
  lappend required $name
}
if {$spares} {
  puts "clock slew: $spares clock pins of spare flops are tied and off the tree"
}
foreach gate $clock_gates {
  foreach name {CLK GCLK} {
    lappend required [get_full_name [get_pins -of_objects $gate -filter "lib_pin_name == $name"]]
  }
}
set off_tree {}
set unclocked {}
foreach name $required {
  if {![dict exists $pins $name]} {
    lappend off_tree $name
  } elseif {![sta::is_clock [dict get $pins $name]]} {
    lappend unclocked $name
  }
}
if {[llength $off_tree]} {
  fail "[llength $off_tree] register or gate clock pins are not on the tree, such as [lrange $off_tree 0 4]"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register or gate clock pins carry no clock, such as [lrange $unclocked 0 4]"
}
puts "clock slew: all [expr {[dict size $register_clock_pins] - $spares}] register clock pins and the CLK and GCLK pins of all [llength $clock_gates] clock gates carry a clock"
if {$sinks < 1000} {
  fail "only $sinks clock pins of registers and memories were found"
}

# Slew at every pin
set worst 0.0
set worst_pin ""
set over {}
dict for {name pin} $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    fail "no slew at $name"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
set over [lsort -real -decreasing -index 1 $over]

set channel [open $report_file w]
puts $channel "# Clock tree pins over the limit of $limit ps, $corner corner, $mode mode, slowest first"
foreach item $over {
  puts $channel [format "%-80s %8.2f" {*}$item]
}
close $channel
set summary [format "  %-3s %-6s worst %6.2f ps at %s, %d of %d pins over %s ps" $corner $mode $worst $worst_pin [llength $over] [dict size $pins] $limit]
set channel [open $summary_file w]
puts $channel $summary
close $channel
puts "clock slew:$summary"
if {[llength $over]} {
  foreach item [lrange $over 0 9] {
    puts [format "  %-80s %8.2f" {*}$item]
  }
  fail "[llength $over] clock tree pins over $limit ps at $corner in $mode, listed in $report_file"
}
puts "clock slew: pass"

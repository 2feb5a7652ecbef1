# Clock tree slew
# Seen to fail on the placed database, which has no tree yet: each clock net there drives its registers directly.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set report_file $::env(CHECK_REPORT)
set summary_file [file rootname $report_file].summary
source flow/checks.tcl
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

# One corner, the mode's constraints and extracted wires
if {![file exists $build/$stage.odb]} {
  fail "$build/$stage.odb is missing"
}
set libraries $::env([dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner])
define_corners $corner
foreach library [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $library
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Pins of the tree, from each clock's source port to the clock pins of registers and memories
# A cell whose output carries the clock (buffer, inverter, gate or mux) passes the walk on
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
while {[llength $queue]} {
  set driver [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach net [get_nets -quiet -of_objects $driver] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $pins $name]} continue
      dict set pins $name $load
      set passing 0
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set passing 1
          if {![dict exists $pins [get_full_name $output]]} {
            dict set pins [get_full_name $output] $output
            lappend queue $output
            incr cells
          }
        }
      }
      if {!$passing} {
        incr sinks
      }
    }
  }
}
puts "clock slew: [dict size $pins] pins in the tree, $cells cells passing the clock on, $sinks clock pins of registers and memories"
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

# Clock gate timing
# Times are in the kit's unit, ps.
# Stops on a gate whose enable has no timed path, which the layout would leave unchecked. Seen to fail on release
# 2.0's database under the functional constraints with a false path to one gate's enable.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set report_file $::env(CHECK_REPORT)
source flow/checks.tcl
puts "gate timing: $stage layout, corner $corner, mode $mode"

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

# Clock pins of the registers behind a gate, through the buffers of its branch
proc branch_sinks {pin} {
  set sinks {}
  set queue [list $pin]
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
      set outputs [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      set cell [get_property [get_cells -of_objects $load] ref_name]
      if {[regexp {^(BUF|INV|CKINV)} $cell]} {
        lappend queue {*}$outputs
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}

# Unit of a register: its first one or two name levels
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[lindex $parts 0] eq "u_ctrl" && [llength $parts] > 2} {
    return "u_ctrl.[lindex [split [lindex $parts 1] \[] 0]"
  }
  return [lindex $parts 0]
}

# Each gate: unit, registers, how early its clock is, and the enable's slacks
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
  fail "the design has no clock gates"
}
set channel [open $report_file w]
puts $channel "gate\tcell\tunit\tregisters\tclock_ps\tregisters_ps\tearlier_ps\tsetup_ps\thold_ps"
set untimed {}
set worst_setup 1e9
set worst_hold 1e9
set worst_earlier 0
foreach gate $gates {
  set name [get_full_name $gate]
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set gated_pin [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set enable_pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set sinks [branch_sinks $gated_pin]
  set units [lsort -unique [lmap sink $sinks {unit_of [get_full_name [get_cells -of_objects $sink]]}]]
  set gate_arrival [arrival $clock_pin]
  set sink_arrivals {}
  foreach sink $sinks {
    set value [arrival $sink]
    if {$value ne ""} {
      lappend sink_arrivals $value
    }
  }
  if {$gate_arrival eq "" || ![llength $sink_arrivals]} {
    set earlier ""
    set mean ""
  } else {
    set mean [expr {[tcl::mathop::+ {*}$sink_arrivals] / [llength $sink_arrivals]}]
    set earlier [expr {$mean - $gate_arrival}]
    set worst_earlier [expr {max($worst_earlier, $earlier)}]
  }
  set setup [get_property $enable_pin slack_max]
  set hold [get_property $enable_pin slack_min]
  if {$setup eq "" || ![string is double $setup] || abs($setup) > 1e6} {
    lappend untimed $name
    set setup_ps ""
  } else {
    set setup_ps [format %.1f $setup]
    set worst_setup [expr {min($worst_setup, $setup)}]
  }
  if {$hold eq "" || ![string is double $hold] || abs($hold) > 1e6} {
    set hold_ps ""
  } else {
    set hold_ps [format %.1f $hold]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  puts $channel [join [list [string map {\\ {}} $name] [get_property $gate ref_name] [join $units ,] [llength $sinks] \
    [expr {$gate_arrival eq "" ? "" : [format %.1f $gate_arrival]}] \
    [expr {$mean eq "" ? "" : [format %.1f $mean]}] \
    [expr {$earlier eq "" ? "" : [format %.1f $earlier]}] $setup_ps $hold_ps] \t]
}
close $channel
puts [format "gate timing: %d gates, enable setup slack %.1f ps at worst, hold %.1f ps, gate clock up to %.1f ps before its registers" \
  [llength $gates] $worst_setup $worst_hold $worst_earlier]
if {[llength $untimed]} {
  fail "[llength $untimed] gates have no timed enable, first [lindex $untimed 0]"
}
puts "gate timing: wrote $report_file"

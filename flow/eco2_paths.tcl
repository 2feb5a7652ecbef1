# Slack of the paths through each pin that a metal-only change joined

set ::clock_tree_built 1
set start final
source flow/setup.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set mode [file rootname [file tail $::env(LAYOUT_SDC)]]

# Worst path through a pin, or from it for a clock pin, at one corner
proc worst_path {pin delay corner} {
  if {[get_property $pin is_register_clock]} {
    set paths [find_timing_paths -from $pin -path_delay $delay -corner $corner]
  } else {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
  }
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [format %.1f [sta::time_sta_ui [$path slack]]] [string map {\\ {}} [get_full_name [$path pin]]]]
}

set channel [open $::env(ECO_JOINS)]
set lines [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
if {![llength $lines]} {
  fail "$::env(ECO_JOINS) lists no joined pins"
}
set report [open $::env(TIMING_REPORT) w]
set untimed {}
foreach line $lines {
  lassign [split $line \t] instance pin_name net

  # a pin moved to the other tie net of its group carries a constant and no path
  if {[regexp {^spare_\d+_\d+_(high|low)$} $net]} {
    puts "paths: $instance/$pin_name is tied by $net"
    continue
  }
  set pin [get_pins -quiet $instance/$pin_name]
  if {[llength $pin] != 1} {
    fail "no single pin $instance/$pin_name in the final database"
  }
  set setup [worst_path $pin max slow]
  set hold [worst_path $pin min fast]
  if {![llength $setup] || ![llength $hold]} {
    lappend untimed $instance/$pin_name
    continue
  }
  set row [list $mode $instance/$pin_name $net {*}$setup {*}$hold]
  puts "paths: $row"
  puts $report [join $row " "]
}
close $report
if {[llength $untimed]} {
  fail "[llength $untimed] joined pins are on no timed path: [join $untimed { }]"
}

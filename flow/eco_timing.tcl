# Worst slack of one database in one mode, at both corners

set ::clock_tree_built 1
set start final
source flow/setup.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set channel [open $::env(TIMING_REPORT) w]
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set line [format "%s %s %s %.1f %.1f" $::env(TIMING_LABEL) [file rootname [file tail $::env(LAYOUT_SDC)]] $corner $setup $hold]
  puts "timing: $line"
  puts $channel $line
}
close $channel

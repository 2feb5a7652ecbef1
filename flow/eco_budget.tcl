# Setup budget of the base database in one mode

set ::clock_tree_built 1
set start final
source flow/setup.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the worst setup slack at each corner and the required time of each output
set channel [open $::env(ECO_BUDGET) w]
foreach corner {slow fast} {
  puts $channel [format "worst %s %.4f" $corner [worst_slack -max -corner $corner]]
  foreach path [find_timing_paths -path_delay max -corner $corner -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    puts $channel [format "required %s %s %.4f" $corner [get_full_name [$path pin]] [expr {[$path data_required_time] * 1e12}]]
  }
}
close $channel
puts "budget: [file tail $::env(ECO_BUDGET)] written in [expr {[clock seconds] - $stage_start}] s"

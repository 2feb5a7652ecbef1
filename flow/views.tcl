# Timing view and parasitics of one corner

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set name [string tolower $corner]
set top $::env(DESIGN_TOP)
set stage_start [clock seconds]
source flow/checks.tcl

# One corner alone
# With more than one loaded, a view takes the slowest clock-to-output of them all, which hides hold at the top
define_corners $name
set libraries $::env([dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $name])
foreach library [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty -corner $name $library
}
read_db $build/final.odb

# Functional constraints without the input drivers
# A driving cell on the clock port would count into every arc of the view
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$name.spef
read_spef $views/${top}_$name.spef
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${top}_$name -cell_name $top $views/${top}_$name.lib
puts "views: $corner done in [expr {[clock seconds] - $stage_start}] s"

# Clock timing of one corner and mode

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
source flow/checks.tcl

# Corner libraries and the database
if {![file exists $build/$stage.odb]} {
  fail "$build/$stage.odb is missing"
}
if {![dict exists {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]} {
  fail "corner $corner is none of SS, TT and FF"
}
set libraries $::env([dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner])
define_corners $corner
foreach library [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $library
}
read_db $build/$stage.odb
set ::clock_tree_built 1

# Mode constraints
# In shift mode scan_en's constant is moved from the port to the scan flops' SE pins, so that the clock gates
# see a free SE. A gate whose enable the timer holds at 1 may pass no clock edge, which would leave its branch
# without arrivals. Neither slew nor arrival depends on the enable, and every gate is open in shift anyway.
if {![file exists constraints/$mode.sdc]} {
  fail "mode $mode has no constraints"
}
read_constraints constraints/$mode.sdc
set scan_enables {}
foreach cell [get_cells -hierarchical *] {
  if {[string match SDF* [get_property $cell ref_name]]} {
    lappend scan_enables [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
}
if {$mode eq "shift"} {
  if {![llength $scan_enables]} {
    fail "the layout has no scan flops"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts "clock timing: scan_en held at 1 on [llength $scan_enables] scan flop SE pins, not at the clock gates"
}

# Extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Clock gates of the layout
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}

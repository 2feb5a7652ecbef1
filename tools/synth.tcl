# Synthesis of the block

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)
puts "synthesis: $::env(DESIGN_TOP) at $::env(THREADS) threads"

# Slow corner, the macros last since the first library sets the units
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops and clock gates come only from the scan step and the RTL
set_dont_use $::env(DONT_USE)

# Names of the last transport stages
# Sign-off's register check reads a one-bit unpacked array as a vector numbered from its far end, so there
# detect_valid_in[2] and freeze_valid_in[1] of each lane link name the flops one stage up the chain. These
# last stages take the names of the output ports that they drive instead.
set names $out/register_names.txt
set file [open $names w]
foreach lane {0 1 2 3} {
  puts $file "u_ctrl.g_lane\[$lane\].u_link.detect_valid"
  puts $file "u_ctrl.g_lane\[$lane\].u_link.freeze_valid"
}
close $file

# Registers as written, storing the value of the source
# Constant and equal registers stay, so that the register check of sign-off can pair every register of the RTL
set_register_policy -also $names keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set options {}
foreach folder $::env(RTL_INCLUDES) {
  lappend options -include $folder
}
foreach define $::env(RTL_DEFINES) {
  lappend options -define $define
}
read_rtl -top $::env(DESIGN_TOP) {*}$options {*}$::env(RTL_FILES)
link_design

# Clock gates as instantiated
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates inferred from the enabled registers, where the build asks for them
if {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING) ne ""} {
  puts "synthesis: clock gating $::env(CLOCK_GATING)"
  set_clock_gating {*}$::env(CLOCK_GATING)
}

# Build
synthesize -stages $out/stages

# Reports and netlist
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $::env(SYNTH_NETLIST)

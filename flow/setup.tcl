# Libraries, design and constraints of every stage

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set stage_start [clock seconds]

# Settings of the block's layout: outline, regions, grid, clock tree, repair
source $::env(FLOW_SETTINGS)

# Options of the layout tool that OpenROAD lacks
source $::env(LAYOUT_HOOKS)

# Technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Slow and fast corners, the memories' typical view in both
define_corners slow fast
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $library
}
foreach library [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $library
}

# Design, from the netlist or the last stage
if {$start eq "netlist"} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_TOP)
} else {
  read_db $build/$start.odb
}

# Constraints
source flow/checks.tcl
read_constraints $::env(LAYOUT_SDC)

# Wires, from the platform's extraction fit
source $platform/setRC.tcl

# Where the settings ask for it, estimates before routing follow the extraction rules, so that repairs at
# placement and global route see the wires that extraction will read
if {$correlated_estimates} {
  correlate_estimates $platform/rcx_patterns.rules
}

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are estimated on M5, where the tree is routed, not at the platform's mean of all layers
set_wire_rc -clock -layer M5

# Cells kept out
set_dont_use $::env(DONT_USE_LAYOUT)

# Fill, in each threshold, since a filler must match the implant of its neighbours
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Placement and scan chains

set start grid
source flow/setup.tcl
source flow/regions.tcl

# Region guides
# A placement by wire length alone gives each unit its shape. Each unit's registers are then moved into
# its region of the plan, keeping their order from west to east, and the logic is placed again among them.
# The regions only seed the timed placement below, which may move every cell, so they are guides and no fences.
global_placement -density $placement_density
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spans [region_spans]
set unit_of {}
dict for {region units} $region_units {
  foreach unit $units {
    dict set unit_of $unit $region
  }
}
set members {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {[dict exists $unit_of $unit] && [string match SDF* [[$inst getMaster] getName]]} {
    dict lappend members $unit $inst
  } else {
    $inst setPlacementStatus NONE
  }
}
dict for {unit insts} $members {
  set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
  set low [lindex $xs [expr {[llength $xs] / 20}]]
  set high [expr {max($low + 1, [lindex $xs [expr {[llength $xs] * 19 / 20}]])}]
  lassign [dict get $spans [dict get $unit_of $unit]] x0 x1
  set x0 [expr {$x0 * $dbu}]
  set x1 [expr {$x1 * $dbu}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set share [expr {min(1.0, max(0.0, ($x - $low) / double($high - $low)))}]
    $inst setLocation [expr {round($x0 + $share * ($x1 - $x0 - [[$inst getMaster] getWidth]))}] $y
  }
  puts "place: [llength $insts] registers of $unit moved into [dict get $unit_of $unit]"
}

# Timed placement
# scan_en is kept out of the placer's repairs, so that its tree is built once, from the stitched flops
set_dont_touch [get_nets scan_en]
global_placement -incremental -timing_driven -routability_driven -density $placement_density
unset_dont_touch [get_nets scan_en]

# Scan chains by location
source flow/scan_stitch.tcl

# Spare cells, off the chains
if {[llength $spare_cells]} {
  source flow/spares.tcl
}

# Port buffers and electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
global_connect

# Legal placement
detailed_placement
check_placement

# Checks
check_macros $macro_halo $macro_channel
check_supplies
check_endpoints $build/logs/unconstrained.txt
check_slvt_share 32

# Reports
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build/placed.odb
write_def $build/placed.def
write_verilog -remove_cells {TAPCELL*} $build/placed.v

# Netlist for the equivalence check, without the scan outputs, which the RTL ties low
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $build/placed_functional.v
puts "place: done in [expr {[clock seconds] - $stage_start}] s"

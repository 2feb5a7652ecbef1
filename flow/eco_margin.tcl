# Hold margin of the base release on the changed database

set ::clock_tree_built 1
set start $::env(ECO_MARGIN_FROM)
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Note every cell with its master and place, and lock them
remove_fillers
set kept {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}

# Time the routed wires of both corners
global_route -start_incremental
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  puts [format "margin: before, %s hold %.2f ps" $corner [worst_slack -min -corner $corner]]
}

# Repair hold on every net to the margin
# The margin is the layout's fast-corner slack of the path that sign-off rates as the worst of the base release,
# so only paths that the change or the swaps pushed below it get delay cells.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
foreach corner {slow fast} {
  puts [format "margin: after, %s hold %.2f ps" $corner [worst_slack -min -corner $corner]]
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Check that no earlier cell moved or changed, and collect the nets of the new cells
set added 0
set eco_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    if {[dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      fail "$name changed in the hold repair"
    }
    continue
  }
  incr added
  puts "margin: added $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend eco_nets $net
    }
  }
}
set eco_nets [lsort -unique $eco_nets]
puts "margin: $added cells added, [llength $eco_nets] nets to route again"

# Route the new nets again
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/logs/margin_drc.rpt
set violations [detailed_route_num_drvs]

# Fill, supplies and checks
filler_placement $fill_cells
global_connect
check_placement
check_supplies
if {$violations} {
  fail "$violations routing violations after the hold repair"
}

write_db $build/margin.odb
puts "margin: done in [expr {[clock seconds] - $stage_start}] s"

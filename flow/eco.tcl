# Change on the routed database

set ::clock_tree_built 1
set start routed
source flow/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $routing_adjustment

# Unchanged cells stay where they are; only new and resized cells move
remove_fillers
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}

# Edits, named by ECO_EDITS; they leave in eco_nets the nets whose pins changed
global_route -start_incremental
set eco_nets {}
source $::env(ECO_EDITS)
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/logs/eco_drc.rpt
set violations [detailed_route_num_drvs]

# Fill, supplies and checks
filler_placement $fill_cells
global_connect
check_placement
check_supplies
if {$violations} {
  fail "$violations routing violations after the change"
}

write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/eco.v
puts "eco: done in [expr {[clock seconds] - $stage_start}] s"

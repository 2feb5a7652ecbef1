# Hold repair on the routed database

# Time the routed wires of both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "eco: before the repair"
report_worst_slack -min
report_tns -min

# Note every cell and its master
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold in the layout's view of both modes
# Only cells of the layout's own list are taken, so HB delay cells that a flow's repairs may use are left out.
# The settings may add options, such as padding only the ends that miss the margin.
repair_timing -hold -hold_margin $routed_hold_margin {*}[hold_repair_options $routed_hold_missed_only]

# Collect the nets of every new or resized cell
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend eco_nets $net
    }
  }
}
set eco_nets [lsort -unique $eco_nets]
puts "eco: $added cells added and $resized resized, [llength $eco_nets] nets to route again"
report_worst_slack -min

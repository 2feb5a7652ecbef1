# Hold repair of the change's paths on the routed database

# Time the routed wires of both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "eco: before the repair"
report_worst_slack -min
report_tns -min

# Hold every net that the change did not touch
# Only the nets that the edit stage listed may take a delay buffer, so the paths of 1.0 keep their cells.
set block [ord::get_db_block]
set touched {}
set channel [open $build/touched_nets.txt]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $channel
if {![dict size $touched]} {
  fail "$build/touched_nets.txt lists no nets"
}
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "eco: [dict size $touched] nets open to the repair, $held held"

# Note every cell and its master
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold on the change's paths
# The margin is set so that sign-off's extraction leaves the new paths no less hold slack than the worst path of
# 1.0 at either corner.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Release the held nets
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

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

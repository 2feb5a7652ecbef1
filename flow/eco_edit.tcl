# Functional change on the routed database

set ::clock_tree_built 1
set start final
source flow/setup.tcl
set eco $::env(ECO_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $eco/patch.tcl
puts "edit: [llength $patch_cells] cells, [llength $patch_flops] flops and [llength $patch_nets] nets to add,\
  [llength $patch_reconnect] endpoints to reconnect, [llength $patch_remove] flops to remove"

# Note every cell but the fill, with its master, place and orientation
proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set start_cells [cell_states]

# Clock tree, from the clock ports through buffers, inverters and clock gates
# Its cells are never swept, even where a removed flop leaves a leaf without sinks.
set clock_tree {}
set frontier {}
foreach port {clk reg_clk} {
  lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] || [dict exists $clock_tree [$inst getName]]} continue
      dict set clock_tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
puts "edit: [dict size $clock_tree] cells in the clock tree"

# Scan chains of 1.0
set chains {}
set chain_clocks {}
set channel [open $::env(ECO_BASE)/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(.*)$} $line -> index clock count flops]} {
    if {[llength $flops] != $count} {
      fail "chain $index lists [llength $flops] flops, not $count"
    }
    dict set chains $index $flops
    dict set chain_clocks $index $clock
  }
}
close $channel
if {![dict size $chains]} {
  fail "no scan chains in $::env(ECO_BASE)/scan_chains.txt"
}

# Free the rows and hold every placed cell where it stands
remove_fillers
set kept {}
set fill_left 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr fill_left
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept [$inst getName]
  }
}
if {$fill_left} {
  fail "$fill_left fill cells are left after remove_fillers"
}
puts "edit: [llength $kept] cells locked"

global_route -start_incremental

# Nets whose pins change, by name, for routing again
# Names are kept rather than objects, since the sweep below destroys cells and nets.
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}
proc touched_nets {} {
  global touched block
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Registers that synthesis names after a new kind
foreach rename $patch_rename {
  set inst [$block findInst [dict get $rename from]]
  if {$inst eq "NULL"} {
    fail "register [dict get $rename from] is not in the database"
  }
  $inst rename [dict get $rename to]
  foreach index [dict keys $chains] {
    dict set chains $index [lmap flop [dict get $chains $index] {
      expr {$flop eq [dict get $rename from] ? [dict get $rename to] : $flop}
    }]
  }
}

# New nets
set new_nets {}
foreach name $patch_nets {
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name is already in the database"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}

# Net of a reference: a new net, an input port, or the output of a cell in the database
proc patch_net {reference} {
  global new_nets block
  if {[dict exists $reference net]} {
    return [dict get $new_nets [dict get $reference net]]
  }
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "input port [dict get $reference port] has no net"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst [dict get $reference inst]]
  if {$inst eq "NULL"} {
    fail "cell [dict get $reference inst] is not in the database"
  }
  set iterm [$inst findITerm [dict get $reference pin]]
  if {$iterm eq "NULL"} {
    fail "cell [dict get $reference inst] has no pin [dict get $reference pin]"
  }
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[dict get $reference inst]_[dict get $reference pin]_eco"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# New cells of the cones
set added {}
foreach cell $patch_cells {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    fail "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  if {$inst eq "NULL"} {
    fail "cell [dict get $cell name] cannot be made"
  }
  dict for {pin reference} [dict get $cell pins] {
    attach [$inst findITerm $pin] [patch_net $reference]
  }
  lappend added $inst
}

# New flops, as scan flops of the same drive and threshold
set new_flops {}
foreach flop $patch_flops {
  if {![regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(.+)$} [dict get $flop master] -> edge drive vt]} {
    fail "new flop [dict get $flop name] is a [dict get $flop master], which has no scan twin"
  }
  set master [$db findMaster SDF$edge${drive}_ASAP7_75t_$vt]

  # Escape the brackets as the netlist reader does for the flops of 1.0, or the parasitics written for the
  # new flops name instances that timing cannot find.
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} [dict get $flop name]]]
  if {$inst eq "NULL"} {
    fail "flop [dict get $flop name] cannot be made"
  }
  dict for {pin reference} [dict get $flop pins] {
    attach [$inst findITerm $pin] [patch_net $reference]
  }
  lappend added $inst
  lappend new_flops [list $inst [dict get $flop clock_pin] [dict get $flop clock] [dict get $flop domain]]
}

# Changed endpoints onto their new cones
foreach change $patch_reconnect {
  set net [patch_net [dict get $change to]]
  if {[dict exists $change port]} {
    set bterm [$block findBTerm [dict get $change port]]
    touch [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    touch $net
  } else {
    set inst [$block findInst [dict get $change inst]]
    if {$inst eq "NULL"} {
      fail "endpoint cell [dict get $change inst] is not in the database"
    }
    attach [$inst findITerm [dict get $change pin]] $net
  }
}
puts "edit: [llength $added] cells added, [llength $patch_reconnect] endpoints reconnected"

# Removed flops leave their chains, each successor taking the removed flop's scan input
proc chain_of {flop} {
  global chains
  dict for {index flops} $chains {
    set position [lsearch -exact $flops $flop]
    if {$position >= 0} {
      return [list $index $position]
    }
  }
  return {}
}
set removed {}
foreach name $patch_remove {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "flop $name is not in the database"
  }
  set place [chain_of $name]
  if {![llength $place]} {
    fail "flop $name is in no scan chain"
  }
  lassign $place index position
  set flops [dict get $chains $index]
  set scan_input [[$inst findITerm SI] getNet]
  if {$position + 1 < [llength $flops]} {
    attach [[$block findInst [lindex $flops [expr {$position + 1}]]] findITerm SI] $scan_input
  } else {
    set port [$block findBTerm "scan_out\[$index\]"]
    touch [$port getNet]
    $port disconnect
    $port connect $scan_input
  }
  dict set chains $index [lreplace $flops $position $position]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  dict set removed $name 1
  odb::dbInst_destroy $inst
}

# Sweep the logic that drives nothing any more, until none is left
proc loads_of {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set swept 0
set work [dict keys $touched]
while {[llength $work]} {
  set next {}
  foreach name $work {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [loads_of $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {![llength $drivers]} {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [lindex $drivers 0]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $clock_tree [$inst getName]] || [$inst isDoNotTouch]
        || [regexp {^(TAPCELL|FILLER|DECAP|SDF|DFF|ICG)} [$master getName]]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
        set busy 1
      }
    }
    if {$busy} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs [$pin_net getName]
      } else {
        touch $pin_net
        lappend next [$pin_net getName]
      }
    }
    dict set removed [$inst getName] 1
    odb::dbInst_destroy $inst
    incr swept
    foreach output $outputs {
      set output_net [$block findNet $output]
      if {$output_net ne "NULL" && ![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} {
        odb::dbNet_destroy $output_net
      }
    }
  }
  set work $next
}
puts "edit: [dict size $removed] cells removed, $swept of them logic that drove nothing"

# Nets with loads but no driver would be a broken patch
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ![loads_of $net]} continue
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven 1
    }
  }
  if {!$driven} {
    if {$open < 10} {
      puts "  net [$net getName] has loads but no driver"
    }
    incr open
  }
}
if {$open} {
  fail "$open nets are left without a driver"
}

# First places of the new cells, at the mean of the placed cells and pins that they connect to
proc neighbour_places {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lappend points [dict get $placed [$neighbour getName]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  return $points
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [$box xCenter] [$box yCenter]]
  }
}
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
  set later {}
  set places {}
  foreach inst $waiting {
    set points [neighbour_places $inst $placed]
    if {![llength $points]} {
      lappend later $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places [$inst getName] [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
  dict for {name point} $places {
    dict set placed $name $point
    set inst [$block findInst $name]
    $inst setLocation [expr {[lindex $point 0] - [[$inst getMaster] getWidth] / 2}] \
      [expr {[lindex $point 1] - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
if {[llength $waiting]} {
  fail "[llength $waiting] new cells connect to nothing placed, such as [[lindex $waiting 0] getName]"
}

# Spread the new cells from those first places, every other cell being locked
# Placed only at their neighbours, the new cells of a unit pile up where its logic already fills the rows and
# its wires the tracks, and the router cannot close there. The placer moves them on to room for cells and routes.
global_placement -incremental -routability_driven -density 0.6

# Distance from a cell to a point
proc distance {inst x y} {
  set box [$inst getBBox]
  expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}
}

# Clock leaf nets of a root: nets that drive flop clock pins, reached from the root through tree buffers
proc clock_leaves {root} {
  global block
  if {[dict exists $root port]} {
    set start [[$block findBTerm [dict get $root port]] getNet]
  } else {
    set start [[[$block findInst [dict get $root inst]] findITerm [dict get $root pin]] getNet]
  }
  set leaves {}
  set frontier [list $start]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set drives_flops 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set drives_flops 1
        } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      if {$drives_flops} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}
proc nearest_leaf {leaves inst} {
  set box [$inst getBBox]
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set distance [distance [$iterm getInst] [$box xCenter] [$box yCenter]]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
  }
  return $best
}

# Chain flops that may take a new flop ahead of them, with their places
# The second stage of a synchronizer stays right behind its first, so it takes none.
set chain_places {}
dict for {index flops} $chains {
  set previous ""
  foreach flop $flops {
    set candidate [$block findInst $flop]
    set follows_data [expr {$previous ne "" && [[$previous findITerm QN] getNet] eq [[$candidate findITerm D] getNet]}]
    set previous $candidate
    if {$follows_data} continue
    set box [$candidate getBBox]
    lappend chain_places [list $index $flop [$box xCenter] [$box yCenter]]
  }
}

# Clock, scan enable and chain place of each new flop
set leaf_cache {}
set leaf_groups {}
foreach entry $new_flops {
  lassign $entry inst clock_pin root domain
  if {![dict exists $leaf_cache $root]} {
    dict set leaf_cache $root [clock_leaves $root]
  }
  set leaf [nearest_leaf [dict get $leaf_cache $root] $inst]
  if {$leaf eq ""} {
    fail "no clock leaf of $root for [$inst getName]"
  }
  dict lappend leaf_groups [$leaf getName] [list $inst $clock_pin]

  # Nearest flop of a chain on the same clock, which is not the second stage of a synchronizer
  set box [$inst getBBox]
  set best ""
  set best_distance 1e30
  foreach place $chain_places {
    lassign $place index flop x y
    if {[dict get $chain_clocks $index] ne $domain} continue
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $index $flop]
    }
  }
  if {$best eq ""} {
    fail "no chain on $domain takes [$inst getName]"
  }
  lassign $best index successor
  set successor_inst [$block findInst $successor]
  attach [$inst findITerm SE] [[$successor_inst findITerm SE] getNet]
  attach [$inst findITerm SI] [[$successor_inst findITerm SI] getNet]
  attach [$successor_inst findITerm SI] [[$inst findITerm QN] getNet]
  set flops [dict get $chains $index]
  set chain_name [string map {\\ {}} [$inst getName]]
  dict set chains $index [linsert $flops [lsearch -exact $flops $successor] $chain_name]
  lappend chain_places [list $index $chain_name [$box xCenter] [$box yCenter]]
  puts "edit: [$inst getName] stitched into chain $index ahead of $successor"
}

# A leaf buffer of its own for the new flops at each leaf
# It copies the nearest leaf's buffer, hangs on that buffer's input net and stands beside it, so the new
# flops see the same insertion delay, the leaves of 1.0 keep their loads, and their input net gains only
# a pin.
foreach {leaf_name group} $leaf_groups {
  set leaf [$block findNet $leaf_name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    fail "clock leaf $leaf_name has no driver"
  }
  set parent [[$driver findITerm A] getNet]
  set name "eco1_clkbuf_[string map {clknet_ {}} $leaf_name]"
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set output [odb::dbNet_create $block "eco1_[string trimleft $leaf_name _]"]
  $output setSigType CLOCK
  attach [$buffer findITerm A] $parent
  attach [$buffer findITerm Y] $output
  foreach member $group {
    lassign $member inst clock_pin
    attach [$inst findITerm $clock_pin] $output
  }
  set count [llength $group]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts "edit: $count new flops clocked from $name, beside $leaf_name"
}

# Register clocks that change root
foreach change $patch_clocks {
  set inst [$block findInst [dict get $change inst]]
  set root [dict get $change clock]
  if {![dict exists $leaf_cache $root]} {
    dict set leaf_cache $root [clock_leaves $root]
  }
  attach [$inst findITerm [dict get $change pin]] [nearest_leaf [dict get $leaf_cache $root] $inst]
}

# Chain description, in the format of the placement stage
set description [open $eco/scan_chains.txt w]
puts $description "# Scan chains in shift order, scan_in to scan_out; each flop's QN drives the next SI"
dict for {index flops} $chains {
  puts $description "chain $index [dict get $chain_clocks $index] [llength $flops] [join $flops { }]"
}
close $description

# Legal places for the new cells, every other cell locked
global_connect
detailed_placement
check_placement

# Timing repair of the new logic
# Every cell of 1.0 and every net that the patch did not touch is held, so the repairs size and buffer only
# the new cells and the touched nets. A second setup pass then may swap cells of 1.0 to another threshold,
# which keeps their width, so that none of them moves.
proc hold_start_cells {state} {
  global block start_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch $state
    }
  }
}
hold_start_cells 1
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach net [touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "edit: before the repair of the new logic"
report_worst_slack -max
report_worst_slack -min
set before_repair [cell_states]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 25
hold_start_cells 0
repair_timing -setup -setup_margin 25 -sequence vt_swap -skip_cell_moves
hold_start_cells 1
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]] || [lindex [dict get $before_repair [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
      set wire [expr {[$iterm getNet] ne "NULL" ? [[$iterm getNet] getWire] : "NULL"}]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "edit: after the repair of the new logic"
report_worst_slack -max
report_worst_slack -min

# Release the holds
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach name $kept {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Figures against 1.0
set added_count 0
set resized 0
set moved 0
set end_cells [cell_states]
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr added_count
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[lindex $state 0] ne $master} {
    incr resized
  }
  if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
    if {$moved < 10} {
      puts "  $name moved from $location to [lindex $state 1]"
    }
    incr moved
  }
}
set removed_count 0
foreach name [dict keys $start_cells] {
  if {![dict exists $end_cells $name]} {
    incr removed_count
  }
}
set wired [llength [touched_nets]]
puts "edit: $added_count cells added, $removed_count removed, $resized resized, $moved moved; $wired nets to route again"
check_slvt_share 32
if {$moved} {
  fail "$moved cells of 1.0 moved"
}

# Touched nets, for the router's report
set channel [open $eco/touched_nets.txt w]
foreach net [touched_nets] {
  puts $channel [$net getName]
}
close $channel

write_db $eco/edited.odb
puts "edit: done in [expr {[clock seconds] - $stage_start}] s"

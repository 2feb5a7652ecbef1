# Designed clock tree

# The tree of clk is built by structure, level by level from the registers up: leaf buffers beside their
# registers, distribution buffers, taps, two arms and a centre buffer, and a root at the clock pin. Every register
# is two cells below a tap: a distribution buffer or its clock gate, then a leaf buffer sized by its load. A lane
# gate sits at the level of a tap. The cells of each level come from the settings (clock_trunk), and a last pass
# resizes the distribution and leaf buffers by their measured arrivals. reg_clk, which meets clk only through
# bounded crossings, is left to the tree builder.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tree_cells {}
set tree_nets {}

proc trunk_setting {name} {
  if {![dict exists $::clock_trunk $name]} {
    fail "the settings' clock_trunk has no $name"
  }
  return [dict get $::clock_trunk $name]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name"
  }
  return $master
}

# Place of a pin in microns, from its instance's centre
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Groups of items by place
# Each cut halves the longer side of the group's bounding box, and the counts on both sides follow the number of
# groups that each side gets, so that groups come out of even size and compact. Where a span is given, a group
# whose bounding box is larger along x plus y is cut again.
proc split_groups {items groups {span 0}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups <= 1} {
    if {$span <= 0 || $width + $height <= $span} {
      return [list $items]
    }
    set groups 2
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set first [expr {$groups / 2}]
  set count [expr {round([llength $items] * double($first) / $groups)}]
  concat [split_groups [lrange $sorted 0 $count-1] $first $span] \
    [split_groups [lrange $sorted $count end] [expr {$groups - $first}] $span]
}

proc group_count {items size} {
  expr {max(1, int(ceil([llength $items] / double($size))))}
}

# New driver for a group of items, placed at their centroid
# An item is {x y iterm}: a register or memory clock pin, or the input of a driver of the level below. The
# driver's input is left open for the level above, and returned as an item.
proc add_driver {name cell items} {
  set master [master_of $cell]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  foreach item $items {
    [lindex $item 2] connect $net
  }
  lassign [centroid $items] x y
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  lappend ::tree_cells $inst
  lappend ::tree_nets $net
  list $x $y [$inst findITerm A]
}

proc add_level {prefix cell items size} {
  set drivers {}
  set index 0
  foreach group [split_groups $items [group_count $items $size]] {
    lappend drivers [add_driver ${prefix}_$index $cell $group]
    incr index
  }
  return $drivers
}

# A gate moved to the centroid of what it drives, as an item of the level above
proc gate_item {gate cell items} {
  set master [master_of $cell]
  $gate swapMaster $master
  lassign [centroid $items] x y
  $gate setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
  $gate setPlacementStatus PLACED
  lappend ::tree_cells $gate
  lappend ::tree_nets [[$gate findITerm GCLK] getNet]
  list $x $y [$gate findITerm CLK]
}

# Loads of clk
# Every load comes off the clock net here and goes back on behind its driver.
set clock_net [[$block findBTerm clk] getNet]
set free_pins {}
set memory_pins {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memory_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isSequential]} {
    lappend free_pins [concat [pin_place $iterm] $iterm]
  } else {
    fail "clk reaches [$inst getName] ([$master getName]), which is no register, memory or clock gate"
  }
  $iterm disconnect
}

# Gates: lane gates with a subtree of their own, the others with one leaf buffer each
set lane_gates {}
set inferred_gates {}
foreach gate $gates {
  set bits [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  if {$bits > [trunk_setting lane_gate_bits]} {
    lappend lane_gates $gate
  } else {
    lappend inferred_gates $gate
  }
}
puts "clock trunk: [llength $free_pins] free registers, [llength $memory_pins] memory pins,\
  [llength $lane_gates] lane gates and [llength $inferred_gates] inferred gates"

# Registers behind a gate, off its output
proc gated_pins {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend pins [concat [pin_place $iterm] $iterm]
    $iterm disconnect
  }
  return $pins
}

# Leaf buffer for a group, sized by its number of registers
proc leaf_cell {count} {
  foreach {most cell} [trunk_setting leaf_cells] {
    if {$count <= $most} {
      return $cell
    }
  }
  fail "no leaf cell in the settings drives $count registers"
}

proc add_leaves {prefix items} {
  set drivers {}
  set index 0
  foreach group [split_groups $items [group_count $items [trunk_setting leaf_loads]]] {
    lappend drivers [add_driver ${prefix}_$index [leaf_cell [llength $group]] $group]
    incr index
  }
  return $drivers
}

# Leaf level: free registers in clusters, and a driver for each memory clock pin
set leaves [add_leaves clock_leaf $free_pins]
set index 0
foreach iterm $memory_pins {
  lappend leaves [add_driver clock_memory_$index [trunk_setting memory_cell] [list [concat [pin_place $iterm] $iterm]]]
  incr index
}

# Distribution level, with each inferred gate beside it over leaf buffers of its registers
# A gate's registers get two leaves where they are too many or too spread for one (more than gated_leaf_loads, or
# a span over gated_leaf_span along x plus y), and such a gate the larger cell of the settings. More leaves would
# spread the gate's own net beyond the slew limit.
set distribution [add_level clock_distribution [trunk_setting distribution_cell] $leaves [trunk_setting distribution_loads]]
foreach gate $inferred_gates {
  set pins [gated_pins $gate]
  set gate_leaves {}
  set groups [group_count $pins [trunk_setting gated_leaf_loads]]
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]
      > [trunk_setting gated_leaf_span]} {
    set groups [expr {max($groups, 2)}]
  }
  foreach group [split_groups $pins $groups] {
    set leaf [add_driver clock_gated_leaf_[llength $distribution]_[llength $gate_leaves] [leaf_cell [llength $group]] $group]
    [lindex $leaf 2] connect [[$gate findITerm GCLK] getNet]
    lappend gate_leaves $leaf
  }
  set cells [trunk_setting gate_cells]
  lappend distribution [gate_item $gate [lindex $cells [expr {min([llength $gate_leaves], [llength $cells]) - 1}]] $gate_leaves]
}

# Taps
# The core is cut into columns of equal width, and each column's distribution buffers and gates into groups of
# at most tap_loads, so that no tap spans more than its column however few loads it has.
set columns [trunk_setting tap_columns]
set left [expr {[$core xMin] / double($dbu)}]
set column_width [expr {[$core dx] / double($dbu) / $columns}]
set taps {}
for {set column 0} {$column < $columns} {incr column} {
  set items {}
  foreach item $distribution {
    if {min($columns - 1, int(([lindex $item 0] - $left) / $column_width)) == $column} {
      lappend items $item
    }
  }
  if {![llength $items]} continue
  foreach group [split_groups $items [group_count $items [trunk_setting tap_loads]]] {
    lappend taps [add_driver clock_tap_[llength $taps] [trunk_setting tap_cell] $group]
  }
}

# Arms, in each half of the strip over at most arm_loads taps
# An arm stands at the centre of its taps, but no further than arm_reach from the middle of the strip, so that the
# centre's net stays short enough for its slew.
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set mid_height [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set west {}
set east {}
foreach tap $taps {
  if {[lindex $tap 0] < $middle} {
    lappend west $tap
  } else {
    lappend east $tap
  }
}
set arms {}
foreach half [list $west $east] {
  foreach group [split_groups $half [group_count $half [trunk_setting arm_loads]]] {
    set arm [add_driver clock_arm_[llength $arms] [trunk_setting arm_cell] $group]
    set reach [trunk_setting arm_reach]
    lset arm 0 [expr {min($middle + $reach, max($middle - $reach, [lindex $arm 0]))}]
    lset arm 1 $mid_height
    set inst [[lindex $arm 2] getInst]
    $inst setLocation [expr {round([lindex $arm 0] * $dbu - [[$inst getMaster] getWidth] / 2)}] \
      [expr {round($mid_height * $dbu - [[$inst getMaster] getHeight] / 2)}]
    lappend arms $arm
  }
}

# Lane gates at the level of the arms
# Each is fed by a buffer beside the centre and drives one tap of its own, so that its lane is clocked through as
# many buffers as the rest, an arm, a tap, distribution buffers and leaves, with the gate between the first two.
# Fed from the centre without the buffer, the lanes came 20 ps early; fed from an arm, one cell late. The feed
# stands at the centre, where it keeps the centre's net short, and its own net reaches the gate.
set lane_taps {}
set index 0
foreach gate $lane_gates {
  set pins [gated_pins $gate]
  set lane_leaves [add_leaves clock_lane_leaf_$index $pins]
  set lane_distribution [add_level clock_lane_distribution_$index [trunk_setting distribution_cell] $lane_leaves \
    [trunk_setting distribution_loads]]
  set lane_tap [add_driver clock_lane_tap_$index [trunk_setting tap_cell] $lane_distribution]
  lappend lane_taps $lane_tap
  [lindex $lane_tap 2] connect [[$gate findITerm GCLK] getNet]
  set gate_input [gate_item $gate [trunk_setting lane_gate_cell] [list $lane_tap]]
  set feed [add_driver clock_lane_feed_$index [trunk_setting lane_feed_cell] [list $gate_input]]
  lset feed 0 $middle
  lset feed 1 $mid_height
  set inst [[lindex $feed 2] getInst]
  $inst setLocation [expr {round($middle * $dbu - [[$inst getMaster] getWidth] / 2)}] \
    [expr {round($mid_height * $dbu - [[$inst getMaster] getHeight] / 2)}]
  lappend arms $feed
  incr index
}

# Centre buffer in the middle of the strip, where the settings name one; without it the root drives the arms
set upper $arms
if {[trunk_setting centre_cell] ne ""} {
  set centre [add_driver clock_centre [trunk_setting centre_cell] $arms]
  set inst [[lindex $centre 2] getInst]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {round($middle * $dbu - [[$inst getMaster] getWidth] / 2)}] $y
  set upper [list $centre]
}
puts "clock trunk: arms at [join [lmap arm $arms {format %.1f [lindex $arm 0]}] {, }] um"

# Root at the pin
set pin [$block findBTerm clk]
set pin_box [$pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {min([$core yMax] / double($dbu) - 1.0, max([$core yMin] / double($dbu) + 1.0, ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu))}]
set root_master [master_of [trunk_setting root_cell]]
set root [odb::dbInst_create $block $root_master clock_root]
$root setLocation [expr {round($pin_x * $dbu - [$root_master getWidth] / 2)}] [expr {round($pin_y * $dbu - [$root_master getHeight] / 2)}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
set root_net [odb::dbNet_create $block clock_root_clock]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net
foreach item $upper {
  [lindex $item 2] connect $root_net
}
lappend tree_cells $root
lappend tree_nets $root_net

# Trunk wires: the root, centre and arm nets wide on the upper clock layers, the taps' at double width below
create_ndr -name clock_trunk -width [trunk_setting trunk_width] -spacing *2
create_ndr -name clock_tap -width *2 -spacing *2
proc output_net {item} {
  set inst [[lindex $item 2] getInst]
  [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet
}
foreach {nets rule layers} [list [concat [list $root_net] [lmap item [lsort -unique [concat $upper $arms]] {output_net $item}]] \
    clock_trunk [trunk_setting trunk_layers] [lmap item [concat $taps $lane_taps] {output_net $item}] clock_tap \
    [trunk_setting tap_layers]] {
  foreach net $nets {
    assign_ndr -ndr $rule -net [$net getName]
    set_net_routing -layers $layers [get_nets [$net getName]]
  }
}

puts "clock trunk: [llength $tree_cells] cells: root, centre, [llength $arms] arms and lane gates,\
  [expr {[llength $taps] + [llength $lane_taps]}] taps, [llength $distribution] distribution buffers and inferred gates"

# Legal places for the new cells
global_connect
detailed_placement

# Balance by measured arrival
# Wire lengths and loads differ from branch to branch, so each tap, distribution buffer and leaf buffer takes the
# smallest size of its level's list that brings the mean arrival at its registers within balance_tolerance of the
# mean of all, or else the nearest, with the slew at the registers kept under the aim and at the driver's own
# loads under pin_slew, below the constraints' limit for the clock path. The smallest size is taken
# since a larger cell costs clock power at every edge.
# The arrivals come from a global route, since the estimates of placement misjudge the long wires of the trunk and
# the taps by up to 15 ps against extraction, differently by level.
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $routing_adjustment
global_route -congestion_iterations 50
estimate_parasitics -global_routing

proc sink_pins {inst} {
  set pins {}
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    } else {
      set pins [concat $pins [sink_pins $load]]
    }
  }
  return $pins
}

proc arrival_of {pins} {
  set total 0.0
  set slew 0.0
  set worst ""
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    set pin_slew [get_property $pin slew_max_rise]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set worst [get_full_name $pin]
    }
  }
  list [expr {$total / [llength $pins]}] $slew $worst
}

set all_sinks [sink_pins $root]
set target [expr {[lindex [arrival_of $all_sinks] 0] + [trunk_setting balance_offset]}]
puts "clock trunk: mean arrival [format %.1f $target] ps over [llength $all_sinks] clock pins before balancing"

proc load_pins {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set pins {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc balance {drivers sizes} {
  set changed 0
  foreach inst $drivers {
    set pins [sink_pins $inst]
    set loads [load_pins $inst]
    set best ""
    foreach size $sizes {
      $inst swapMaster [master_of $size]
      lassign [arrival_of $pins] arrival slew
      if {$slew > $::clock_slew_target * [trunk_setting slew_share]} continue
      if {[lindex [arrival_of $loads] 1] > [trunk_setting pin_slew]} continue
      set error [expr {abs($arrival - $::target)}]
      if {$error <= [trunk_setting balance_tolerance]} {
        set best [list $size $error]
        break
      }
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $size $error]
      }
    }
    if {$best eq ""} {
      set best [list [lindex $sizes end] 0]
    }
    $inst swapMaster [master_of [lindex $best 0]]
    incr changed
  }
  return $changed
}

set tap_buffers {}
set distribution_buffers {}
set leaf_buffers {}
foreach inst $tree_cells {
  if {[string match clock_*tap* [$inst getName]]} {
    lappend tap_buffers $inst
  } elseif {[string match clock_*distribution* [$inst getName]]} {
    lappend distribution_buffers $inst
  } elseif {[string match clock_*leaf* [$inst getName]] || [string match clock_memory* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
foreach round {1 2} {
  balance $tap_buffers [trunk_setting tap_sizes]
  balance $distribution_buffers [trunk_setting distribution_sizes]
  balance $inferred_gates [trunk_setting gate_sizes]
  balance $leaf_buffers [trunk_setting leaf_sizes]
  lassign [arrival_of $all_sinks] mean slew worst
  puts "clock trunk: round $round, mean arrival [format %.1f $mean] ps, slew at most [format %.1f $slew] ps at $worst"
}
set channel [open $build/logs/clock_balance.tsv w]
puts $channel "# driver\tcell\tmean arrival at its clock pins, ps (global route estimate)"
foreach inst [concat $tap_buffers $distribution_buffers $leaf_buffers] {
  puts $channel "[$inst getName]\t[[$inst getMaster] getName]\t[format %.2f [lindex [arrival_of [sink_pins $inst]] 0]]"
}
close $channel
unset_propagated_clock [all_clocks]
detailed_placement

# The tree kept as built
foreach inst $tree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}

# reg_clk by the tree builder, with the tree of clk left out
set reg_clock_net [[$block findBTerm reg_clk] getNet]
foreach iterm [$reg_clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    fail "reg_clk reaches memory [[$iterm getInst] getName], which the designed tree does not serve"
  }
}
set_cts_config -skip_nets [concat [list [$clock_net getName]] [lmap net $tree_nets {$net getName}]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  {*}[clock_tree_targets $clock_slew_target $clock_skew_target]

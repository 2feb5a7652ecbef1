# Floorplan and scan targets
# Seen to fail on the placed database against the starting utilization target, and on copies of it with a memory
# turned to R0, an eq0_ port moved under lane 1, one flop taken off its chain, and a pin reference with two eq0_
# ports exchanged. With exact pin places (release 2.0 layout), seen to fail on copies of its pin reference with
# fe_valid moved one M7 track (64 nm) east and with fe_valid left out. With spare cells, seen to fail on a copy of
# a placed layout of release 2.0's netlist with a spare flop put at the head of chain 0.

set stage $::env(CHECK_STAGE)
if {![file exists $::env(BUILD_DIR)/$stage.odb]} {
  puts "FLOW FAIL: $::env(BUILD_DIR)/$stage.odb is missing"
  exit 1
}
set ::clock_tree_built [expr {$stage ne "placed"}]
set start $stage
source flow/setup.tcl
source flow/regions.tcl
puts "floorplan check: $stage layout"

# Misses are collected, so that one run shows them all
# A miss or a script error ends its own group of checks only; the run fails at the end if there was any.
rename fail stop
proc fail {message} {
  return -code error -errorcode {CHECK MISS} $message
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set spans [region_spans]
proc microns {value} {
  expr {$value / double($::dbu)}
}

# Outline of the settings, and its aspect where they fix one
proc check_outline {} {
  lassign $::outline width height
  if {abs([microns [$::die dx]] - $width) > 0.001 || abs([microns [$::die dy]] - $height) > 0.001} {
    fail [format "the die is %.3f x %.3f um, not the outline of %s x %s um" [microns [$::die dx]] [microns [$::die dy]] $width $height]
  }
  set aspect [expr {[$::die dx] / double([$::die dy])}]
  if {$::outline_aspect ne "" && abs($aspect - $::outline_aspect) > 0.1} {
    fail [format "the outline is %.2f to 1, not %s to 1" $aspect $::outline_aspect]
  }
  puts [format "check: outline %.2f x %.2f um, %.2f to 1" [microns [$::die dx]] [microns [$::die dy]] $aspect]
}

# Utilization, against the starting target where one is given
proc check_utilization {} {
  source scripts/utilization.tcl
}

# Memories legal, with their halos and channels
proc check_memories_legal {} {
  check_macros $::macro_halo $::macro_channel
}

# No cell inside a memory's keep-out
proc check_keepouts {} {
  set halo [expr {round($::macro_halo * $::dbu)}]
  set zones {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set inside 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        if {$inside < 10} {
          puts "  [$inst getName] stands inside the keep-out of $name"
        }
        incr inside
      }
    }
  }
  if {$inside} {
    fail "$inside cells inside the keep-outs of the memories"
  }
  puts "check: no cell inside the $::macro_halo um keep-out of any of [llength $zones] memories"
}

# Memories where the plan puts them
# Delay lines stand against the north edge in their own lane with their pins towards the FFT. The record banks
# stand against the north edge in the controller region, pins facing each other, and the grant queue against the
# south edge below the west bank, pins facing the same channel.
proc expect_memory {name region orient edge} {
  set inst [$::block findInst $name]
  set box [$inst getBBox]
  lassign [dict get $::spans $region] x0 x1
  if {[microns [$box xMin]] < $x0 - 0.01 || [microns [$box xMax]] > $x1 + 0.01} {
    fail "memory $name lies outside region $region"
  }
  if {[$inst getOrient] ne $orient} {
    fail "memory $name has orientation [$inst getOrient], not $orient"
  }
  if {$edge eq "north" && [$::core yMax] - [$box yMax] > $::dbu} {
    fail "memory $name does not stand against the north edge"
  }
  if {$edge eq "south" && [$box yMin] - [$::core yMin] > $::dbu} {
    fail "memory $name does not stand against the south edge"
  }
}

proc check_memories_planned {} {
  set found 0
  foreach lane {0 1 2 3} {
    set names [memories "u_lane$lane.u_delay.*" fakeregfile_128x64]
    if {[llength $names] != 1} {
      fail "lane $lane has [llength $names] delay line memories, not one"
    }
    expect_memory $names lane$lane [expr {$lane < 2 ? "MY" : "R0"}] north
    incr found
  }
  set banks [memories "u_ctrl.*" fakeram_256x64]
  set queue [memories "u_ctrl.*" fakeram7_128x64]
  if {[llength $banks] != 2 || [llength $queue] != 1} {
    fail "the controller has [llength $banks] record banks and [llength $queue] grant queues, not two and one"
  }
  set banks [lsort -command {apply {{a b} {
    expr {[[[$::block findInst $a] getBBox] xMin] - [[[$::block findInst $b] getBBox] xMin]}
  }}} $banks]
  expect_memory [lindex $banks 0] control MY north
  expect_memory [lindex $banks 1] control R0 north
  expect_memory $queue control MY south
  incr found 3

  set total 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr total
    }
  }
  if {$total != $found} {
    fail "$total memories, of which $found are in the plan"
  }
  puts "check: $found memories in their regions, against their edges, pins towards their logic"
}

# Pin sides by interface
# Each rule gives the ports, their edge, and the region whose span they must lie in (none: anywhere on the edge)
set pin_rules {
  {fe_*      north filter}
  {clk       north fft}
  {rst_n     north fft}
  {eq0_*     south lane0}
  {eq1_*     south lane1}
  {eq2_*     south lane2}
  {eq3_*     south lane3}
  {grant_*   east  {}}
  {report_*  east  {}}
  {reg_*     east  {}}
  {scan_*    west  {}}
}

proc check_pins {} {
  set sides {}
  set wrong 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach candidate $::pin_rules {
      if {[string match [lindex $candidate 0] $name]} {
        set rule $candidate
        break
      }
    }
    if {$rule eq ""} {
      fail "port $name belongs to no interface of the plan"
    }
    lassign $rule pattern side region
    set box [$bterm getBBox]
    set edges {}
    if {[$box yMax] >= [$::die yMax]} {lappend edges north}
    if {[$box yMin] <= [$::die yMin]} {lappend edges south}
    if {[$box xMax] >= [$::die xMax]} {lappend edges east}
    if {[$box xMin] <= [$::die xMin]} {lappend edges west}
    if {$side ni $edges} {
      puts "  port $name lies on the [join $edges { and }] edge, not $side"
      incr wrong
    } elseif {$region ne ""} {
      lassign [dict get $::spans $region] x0 x1
      set x [microns [$box xCenter]]
      if {$x < $x0 || $x > $x1} {
        puts [format "  port %s at x = %.2f um lies outside region %s (%.2f to %.2f um)" $name $x $region $x0 $x1]
        incr wrong
      }
    }
    dict incr sides $pattern
  }
  if {$wrong} {
    fail "$wrong ports off the side or span of their interface"
  }
  foreach rule $::pin_rules {
    if {![dict exists $sides [lindex $rule 0]]} {
      fail "no port matches [lindex $rule 0]"
    }
  }
  puts "check: [tcl::mathop::+ {*}[dict values $sides]] signal ports on the sides of their interfaces"
}

# Pin order and layers of the reference abstract, where the settings name one
proc check_pin_order {} {
  if {$::pin_reference eq ""} {
    puts "check: the settings name no pin reference"
    return
  }
  source flow/pins.tcl
  set reference [reference_pins $::pin_reference]
  set design {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set edges {}
    if {[$box yMax] >= [$::die yMax]} {lappend edges north}
    if {[$box yMin] <= [$::die yMin]} {lappend edges south}
    if {[$box xMax] >= [$::die xMax]} {lappend edges east}
    if {[$box xMin] <= [$::die xMin]} {lappend edges west}
    if {[llength $edges] != 1} {
      fail "port [$bterm getName] lies on [llength $edges] edges"
    }
    set edge [lindex $edges 0]
    set along [microns [expr {$edge in {north south} ? [$box xCenter] : [$box yCenter]}]]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend design [list [$bterm getName] $layer $edge $along]
  }
  foreach edge {north south east west} {
    set expected [edge_order $reference $edge]
    set found [edge_order $design $edge]
    if {$expected ne $found} {
      set index 0
      while {[lindex $expected $index] eq [lindex $found $index]} {
        incr index
      }
      fail "pin order on the $edge edge departs from $::pin_reference at place $index: [lindex $found $index], not [lindex $expected $index]"
    }
  }
  set other 0
  foreach pin $design {
    set match [lsearch -inline -exact -index 0 $reference [lindex $pin 0]]
    if {[lindex $match 1] ne [lindex $pin 1]} {
      if {$other < 10} {
        puts "  port [lindex $pin 0] is on [lindex $pin 1], not [lindex $match 1]"
      }
      incr other
    }
  }
  if {$other} {
    fail "$other ports are on other layers than in $::pin_reference"
  }
  puts "check: [llength $design] pins in the order and on the layers of $::pin_reference on every edge"
}

# Pin shapes of the reference abstract, where the settings keep its exact places
# Every shape of every signal pin must match the reference on the same layer within 1 nm, with no pin or shape
# missing or extra on either side.
proc reference_shapes {lef} {
  if {![file exists $lef]} {
    fail "the pin reference $lef is missing"
  }
  set channel [open $lef]
  set lines [split [read $channel] \n]
  close $channel
  set shapes {}
  set name ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set supply 0
      set layer ""
      set boxes {}
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set supply 1
    } elseif {[regexp {^\s*LAYER\s+(\w+)} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$layer eq ""} {
        fail "pin $name of $lef has a rectangle before any layer"
      }
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*(POLYGON|VIA)\M} $line]} {
      fail "pin $name of $lef has a shape other than a rectangle"
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
      set name ""
      if {$supply} continue
      if {![llength $boxes]} {
        fail "pin $ended of $lef has no rectangle"
      }
      dict set shapes $ended [lsort $boxes]
    }
  }
  if {![dict size $shapes]} {
    fail "$lef holds no signal pins"
  }
  return $shapes
}

proc same_shapes {expected found} {
  if {[llength $expected] != [llength $found]} {
    return 0
  }
  foreach a $expected b $found {
    if {[lindex $a 0] ne [lindex $b 0]} {
      return 0
    }
    foreach u [lrange $a 1 end] v [lrange $b 1 end] {
      if {abs(round($u * 1000) - round($v * 1000)) > 1} {
        return 0
      }
    }
  }
  return 1
}

proc check_pin_places {} {
  if {$::pin_placement ne "exact"} {
    puts "check: the settings keep the pin order only ($::pin_placement)"
    return
  }
  if {$::pin_reference eq ""} {
    fail "the settings ask for exact pin places and name no pin reference"
  }
  set reference [reference_shapes $::pin_reference]
  set design {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    dict set design [$bterm getName] [lsort $boxes]
  }

  # Compare both ways, so that a pin missing on either side counts
  set moved 0
  set missing 0
  set extra 0
  dict for {name boxes} $reference {
    if {![dict exists $design $name]} {
      puts "  port $name of $::pin_reference is not in the layout"
      incr missing
    } elseif {![same_shapes [lsort -real -index 1 [lsort -real -index 2 $boxes]] \
                            [lsort -real -index 1 [lsort -real -index 2 [dict get $design $name]]]]} {
      if {$moved < 10} {
        puts "  port $name is [dict get $design $name], not [dict get $reference $name]"
      }
      incr moved
    }
  }
  foreach name [dict keys $design] {
    if {![dict exists $reference $name]} {
      puts "  port $name is not in $::pin_reference"
      incr extra
    }
  }
  if {$moved || $missing || $extra} {
    fail "$moved signal pins differ from $::pin_reference in layer or shape, $missing are missing from the layout and $extra are not in the reference"
  }
  puts "check: all [dict size $design] signal pins on the layers and rectangles of $::pin_reference within 1 nm"
}

# Scan chains, traced through the netlist
# From each scan input the walk follows buffers and inverters to the one scan input (SI) or scan output that the
# net reaches, then on from that flop's output, until it reaches the chain's scan output.
proc passes_on {master} {
  regexp {^(BUF|HB|INV|CKINV)} $master
}

proc reached {net} {
  set scan_inputs {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs [$inst getName]
      } elseif {[passes_on $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  list $scan_inputs $ports
}

# Spare cells, where the settings place them, are no functional flops or gates and belong on no chain
proc spare {inst} {
  expr {[llength $::spare_cells] && [string match spare_* [$inst getName]]}
}

proc check_chains {} {
  set scan_flops {}
  set spares 0
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[spare $inst]} {
        incr spares
        continue
      }
      dict set scan_flops [$inst getName] ""
    }
  }
  set chain_count 0
  foreach bterm [$::block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      incr chain_count
    }
  }
  if {$chain_count != 17} {
    fail "the block has $chain_count scan inputs, not 17"
  }

  set chains {}
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    if {$net eq "NULL"} {
      fail "scan_in\[$index\] drives nothing"
    }
    set chain {}
    set from "scan_in\[$index\]"
    while {1} {
      lassign [reached $net] scan_inputs ports
      if {[llength $scan_inputs] + [llength $ports] != 1} {
        fail "chain $index forks or breaks after $from, reaching [llength $scan_inputs] scan inputs and [llength $ports] scan outputs"
      }
      if {[llength $ports]} {
        if {[lindex $ports 0] ne "scan_out\[$index\]"} {
          fail "chain $index ends at [lindex $ports 0]"
        }
        break
      }
      set flop [lindex $scan_inputs 0]
      if {![dict exists $scan_flops $flop]} {
        fail "chain $index passes the spare flop $flop"
      }
      if {[dict get $scan_flops $flop] ne ""} {
        fail "flop $flop is on chain [dict get $scan_flops $flop] and again on chain $index"
      }
      dict set scan_flops $flop $index
      lappend chain $flop
      set net [[[$::block findInst $flop] findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "flop $flop on chain $index drives nothing"
      }
      set from $flop
    }
    if {![llength $chain]} {
      fail "chain $index holds no flop"
    }

    # A synchronizer's first stage would end the chain on an asynchronous capture
    if {[string match *first_stage* [lindex $chain end]]} {
      fail "chain $index ends on the synchronizer stage [lindex $chain end]"
    }
    lappend chains $chain
    lappend lengths [llength $chain]
  }
  set unchained [lsearch -all -exact [dict values $scan_flops] ""]
  if {[llength $unchained]} {
    fail "[llength $unchained] of [dict size $scan_flops] scan flops are on no chain"
  }
  puts "check: $chain_count chains hold all [dict size $scan_flops] scan flops once, lengths [join $lengths { }]"
  if {[llength $::spare_cells]} {
    puts "check: $spares spare flops on no chain"
  }

  # Sixteen chains on clk, the last on reg_clk
  set index 0
  foreach chain $chains {
    set clock [expr {$index < 16 ? "clk" : "reg_clk"}]
    set members {}
    foreach cell [all_registers -clock $clock -cells] {
      dict set members [[$::block findInst [get_full_name $cell]] getName] 1
    }
    foreach flop $chain {
      if {![dict exists $members $flop]} {
        fail "flop $flop on chain $index is not clocked by $clock"
      }
    }
    incr index
  }
  puts "check: chains 0 to 15 on clk and chain 16 on reg_clk"

  # Chains as the stitching step recorded them
  set description $::env(BUILD_DIR)/scan_chains.txt
  if {![file exists $description]} {
    fail "$description is missing"
  }
  set channel [open $description]
  set recorded {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain\s+(\d+)\s+\S+\s+\d+\s+(.*)$} $line -> index names]} {
      dict set recorded $index [lmap name $names {
        set inst [$::block findInst $name]
        expr {$inst eq "NULL" ? $name : [$inst getName]}
      }]
    }
  }
  close $channel
  for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $recorded $index] || [dict get $recorded $index] ne [lindex $chains $index]} {
      fail "chain $index differs from its record in $description"
    }
  }
  puts "check: every chain matches its record in [file tail $description]"
}

# Scan enable at every scan flop and clock gate, through buffers and pairs of inverters
proc check_scan_enable {} {
  set enabled {}
  set inverted 0
  set queue [list [list [[$::block findBTerm scan_en] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[passes_on $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$parity ^ [string match *INV* $master]}]]
      } elseif {[regexp {^(SDF|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE"} {
        dict set enabled [$inst getName] 1
        incr inverted $parity
      }
    }
  }
  if {$inverted} {
    fail "$inverted scan flops or clock gates take scan_en inverted"
  }
  set missing 0
  set gates 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG)} $master] && ![spare $inst]} {
      if {![dict exists $enabled [$inst getName]]} {
        incr missing
      }
      if {[string match ICG* $master]} {
        incr gates
      }
    }
  }
  if {$missing} {
    fail "$missing scan flops or clock gates do not take scan_en at SE"
  }
  puts "check: scan_en reaches all [dict size $enabled] scan flops and clock gates ($gates gates) at SE"
}

# Routing layers
# The limits name the top signal and supply layers. The flow's settings, the ports, the supply mesh and, once
# routed, every signal wire are held to them.
proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    fail "$name is no routing layer"
  }
  $layer getRoutingLevel
}

proc check_layers {} {
  set limits_file signoff/$::env(DESIGN_TOP).limits.toml
  if {![file exists $limits_file]} {
    fail "$limits_file is missing"
  }
  set channel [open $limits_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $text -> top_layer] ||
      ![regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
    fail "$limits_file names no top_layer and top_supply_layer"
  }
  set top_level [level $top_layer]
  set supply_level [level $top_supply_layer]

  # Settings of the flow
  set settings 0
  foreach script [glob flow/*.tcl] {
    set channel [open $script]
    foreach line [split [read $channel] \n] {
      if {![regexp {^\s*set_routing_layers\s} $line]} continue
      foreach {all option low high} [regexp -all -inline {(-signal|-clock)\s+(\w+)-(\w+)} $line] {
        if {[level $high] > $top_level} {
          fail "$script routes $option nets up to $high, above $top_layer"
        }
        incr settings
      }
    }
    close $channel
  }
  if {!$settings} {
    fail "no flow script sets the routing layers"
  }
  puts "check: $settings routing layer settings in the flow reach $top_layer at most"

  # Ports
  set supplies 0
  foreach bterm [$::block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    incr supplies $supply
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply && $layer ne $top_supply_layer} {
          fail "supply pin [$bterm getName] has a shape on $layer, not $top_supply_layer"
        }
        if {!$supply && [level $layer] > $top_level} {
          fail "port [$bterm getName] has a shape on $layer, above $top_layer"
        }
      }
    }
  }
  if {$supplies < 2} {
    fail "the block has $supplies supply pins"
  }
  puts "check: signal ports on $top_layer or below, supply pins on $top_supply_layer"

  # Supply mesh on every layer above the signals
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set levels {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL"} {
          dict set levels [[$box getTechLayer] getRoutingLevel] 1
        }
      }
    }
    for {set level [expr {$top_level + 1}]} {$level <= $supply_level} {incr level} {
      if {![dict exists $levels $level]} {
        fail "supply net [$net getName] has no straps on routing level $level"
      }
    }
  }
  puts "check: both supply meshes have straps on every layer above $top_layer up to $top_supply_layer"

  # Signal wires of a routed layout, from its DEF
  # A via that touches a layer above the limit counts as a wire there
  if {$::stage eq "placed"} {
    puts "check: no signal wires before routing"
    return
  }
  set def_file $::env(BUILD_DIR)/$::stage.def
  if {![file exists $def_file]} {
    fail "$def_file is missing"
  }
  set high {}
  foreach via [$::tech getVias] {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        dict set high [$via getName] 1
      }
    }
  }
  set channel [open $def_file]
  set section ""
  set via ""
  set net ""
  set nets 0
  set routed {}
  set over {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^(VIAS|NETS|SPECIALNETS)\s} $line -> section]} continue
    if {[regexp {^END\s+(VIAS|NETS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "VIAS"} {
      regexp {^\s*-\s+(\S+)} $line -> via
      foreach layer [regexp -all -inline {\mM\d+\M} $line] {
        if {[level $layer] > $top_level} {
          dict set high $via 1
        }
      }
    } elseif {$section eq "NETS"} {
      if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
        incr nets
      }
      if {![regexp {\m(ROUTED|NEW)\M} $line]} continue
      dict set routed $net 1
      foreach word [regexp -all -inline {\m[A-Za-z]\w*\M} $line] {
        if {([regexp {^M\d+$} $word] && [level $word] > $top_level) || [dict exists $high $word]} {
          dict set over $net 1
        }
      }
    }
  }
  close $channel
  if {[dict size $routed] < $nets / 2} {
    fail "$def_file has wires on [dict size $routed] of $nets signal nets"
  }
  if {[dict size $over]} {
    fail "[dict size $over] signal nets have wires above $top_layer, such as [lrange [dict keys $over] 0 4]"
  }
  puts "check: [dict size $routed] of $nets signal nets routed, none above $top_layer"
}

# Every group, then the verdict
set misses 0
foreach group {check_outline check_utilization check_memories_legal check_keepouts check_memories_planned check_pins
               check_pin_order check_pin_places check_chains check_scan_enable check_layers} {
  if {[catch {$group} message]} {
    puts "MISS ($group): $message"
    incr misses
  }
}
if {$misses} {
  stop "$misses of 11 groups of floorplan and scan checks missed"
}
puts "floorplan check: pass"

# Metal-only change on the final database

set ::clock_tree_built 1
set start final
source flow/setup.tcl
source flow/eco2_wires.tcl
source $::env(ECO_HOOKS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set eco $::env(ECO_DIR)
set mapping_file $::env(ECO_MAPPING)
set new_prefix $::env(ECO_NEW_PREFIX)

# Highest layer that the change may route on; every layer above it stays as it is
set top_layer $::env(ECO_TOP_LAYER)
if {[$tech findLayer $top_layer] eq "NULL" || [[$tech findLayer $top_layer] getRoutingLevel] == 0} {
  fail "$top_layer is no routing layer"
}
set frozen_level [expr {[[$tech findLayer $top_layer] getRoutingLevel] + 1}]

# Highest layer that the changed nets are routed on, at most the top layer. One below it keeps them off the vias
# into the frozen layers, so that the router has no cause to move a net that runs on those.
set route_layer $::env(ECO_ROUTE_TOP_LAYER)
if {[$tech findLayer $route_layer] eq "NULL"
    || [[$tech findLayer $route_layer] getRoutingLevel] == 0
    || [[$tech findLayer $route_layer] getRoutingLevel] >= $frozen_level} {
  fail "$route_layer is no routing layer at or below $top_layer"
}

# Record the start's wires for the route stage's comparison
set signatures [wire_signatures $frozen_level]
set channel [open $eco/start_wires.tsv w]
dict for {name signature} $signatures {
  puts $channel [join [list $name {*}$signature] \t]
}
close $channel
puts "edit: wires of [dict size $signatures] nets recorded"

# Read the mapping
set rows {}
set unloaded {}
set channel [open $mapping_file]
set line_number 0
foreach line [split [read $channel] \n] {
  incr line_number
  if {[regexp {^\s*(#|$)} $line] || [string match "instance\t*" $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 4 || [lsearch -exact [lrange $fields 0 2] ""] >= 0} {
    fail "$mapping_file:$line_number is no row of instance, pin, net and function: $line"
  }
  # A row that leaves a net of 2.1 without a load joins nothing: it names the driver whose logic the change leaves
  # dead, so that the check below lets that net go unloaded.
  if {[lindex $fields 3] eq "left without a load"} {
    dict set unloaded [lindex $fields 2] [lindex $fields 0]/[lindex $fields 1]
    continue
  }
  lappend rows [concat $line_number $fields]
}
close $channel
if {![llength $rows]} {
  fail "$mapping_file has no rows"
}
puts "edit: [llength $rows] rows in $mapping_file"

# Spare types by index within a group, from the settings
set spare_types {}
foreach {master count level} $spare_cells {
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend spare_types [list $master $level]
  }
}
lassign $spare_tie_cells tie_high_master tie_low_master

# Check a spare group's tie cells and nets once
set checked_groups {}
proc check_group {group} {
  global block checked_groups tie_high_master tie_low_master
  if {[dict exists $checked_groups $group]} {
    return
  }
  foreach {level suffix master pin} [list 1 high $tie_high_master H 0 low $tie_low_master L] {
    set tie [$block findInst ${group}_tie_$suffix]
    if {$tie eq "NULL"} {
      fail "spare group $group has no tie cell ${group}_tie_$suffix"
    }
    if {[[$tie getMaster] getName] ne $master} {
      fail "${group}_tie_$suffix is a [[$tie getMaster] getName], not a $master"
    }
    set net [$block findNet ${group}_$suffix]
    if {$net eq "NULL"} {
      fail "spare group $group has no tie net ${group}_$suffix"
    }
    set iterm [$tie findITerm $pin]
    if {[$iterm getNet] ne $net} {
      fail "${group}_tie_$suffix/$pin does not drive ${group}_$suffix"
    }
  }
  dict set checked_groups $group 1
}

# Check every row before any change
set joins {}
set spares_used {}
set new_nets {}
set cleared_nets {}
foreach row $rows {
  lassign $row line_number instance pin net_name function
  set where "$mapping_file:$line_number"
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    fail "$where: no instance $instance"
  }
  set master [$inst getMaster]
  set spare [regexp {^(spare_\d+_\d+)_(\d+)$} $instance -> group index]
  if {$spare} {
    check_group $group
    set type [lindex $spare_types $index]
    if {$type eq ""} {
      fail "$where: $instance has index $index, beyond the [llength $spare_types] spares of a group"
    }
    lassign $type planned_master level
    if {[$master getName] ne $planned_master} {
      fail "$where: $instance is a [$master getName], where the settings place a $planned_master"
    }
  }
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
    fail "$where: [$master getName] $instance has no signal pin $pin"
  }
  set iterm [$inst findITerm $pin]
  if {[dict exists $joins $instance/$pin]} {
    fail "$where: $instance/$pin is joined twice"
  }
  set old [$iterm getNet]

  if {$spare} {
    set tie [expr {$level ? "${group}_high" : "${group}_low"}]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$old ne "NULL"} {
        fail "$where: output $instance/$pin already drives [$old getName]"
      }
    } elseif {$old eq "NULL" || [$old getName] ne $tie} {
      fail "$where: $instance/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not on its tie net $tie"
    }
    dict set spares_used $instance $group
  } elseif {[string match spare_* $instance]} {
    fail "$where: $instance is no spare of a group"
  } else {
    if {$old eq "NULL"} {
      fail "$where: $instance/$pin of release 2.1 is on no net"
    }
    if {[$inst isDoNotTouch]} {
      fail "$where: $instance is dont_touch"
    }
  }

  # New nets by prefix; every other net must exist, and a dont_touch one only as a clock leaf
  set net [$block findNet $net_name]
  if {[string match ${new_prefix}* $net_name]} {
    if {$net ne "NULL"} {
      fail "$where: new net $net_name already exists"
    }
    dict set new_nets $net_name 1
  } else {
    if {$net eq "NULL"} {
      fail "$where: no net $net_name"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      fail "$where: $net_name is a supply net"
    }
    if {[$mterm getIoType] eq "OUTPUT" && [llength [lsearch -all -inline -exact [lmap it [$net getITerms] {$it isOutputSignal}] 1]] + [llength [$net getBTerms]] > 0} {
      fail "$where: $net_name already has a driver"
    }
    if {[$mterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} {
      if {![regexp {^clock_(gated_)?leaf_} $net_name]} {
        fail "$where: $instance/$pin joins $net_name, which is no free or gated clock leaf"
      }
      if {[$mterm getSigType] ne "CLOCK"} {
        fail "$where: $net_name is a clock leaf, and $instance/$pin no clock pin"
      }
    }
    # A spare input may also move to the other tie net of its own group, for a constant of the other level.
    if {[$net isDoNotTouch]} {
      set own_tie [expr {$spare && $net_name in [list ${group}_high ${group}_low]}]
      if {![regexp {^clock_(gated_)?leaf_} $net_name] && !$own_tie} {
        fail "$where: $net_name is dont_touch and no clock leaf"
      }
      dict set cleared_nets $net_name 1
    }
  }
  dict set joins $instance/$pin [list $iterm $net_name [expr {$old eq "NULL" ? "" : [$old getName]}]]
}

# A spare put to use drives a net, and its flop keeps scan enable and scan input tied low
dict for {instance group} $spares_used {
  set inst [$block findInst $instance]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL" && ![dict exists $joins $instance/[$mterm getName]]} {
      fail "spare $instance is used, but the mapping leaves its output [$mterm getName] open"
    }
  }
  foreach pin {SE SI} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [dict exists $joins $instance/$pin]} {
      fail "the mapping joins $instance/$pin, which stays tied low"
    }
  }
}
puts "edit: [dict size $spares_used] spares used, [dict size $new_nets] new nets, [dict size $cleared_nets] clock leaf nets"

# Route the change on the lower layers alone
set_routing_layers -signal M2-$route_layer -clock M2-$route_layer
set_global_routing_layer_adjustment M2-$route_layer $routing_adjustment
global_route -start_incremental

# Clear dont_touch on the spares used, their groups' tie nets and the clock leaf nets, which the layout
# otherwise refuses to reconnect
set held_nets {}
dict for {instance group} $spares_used {
  [$block findInst $instance] setDoNotTouch 0
  foreach suffix {high low} {
    dict set held_nets ${group}_$suffix 1
  }
}
foreach name [dict keys $cleared_nets] {
  dict set held_nets $name 1
}
foreach name [dict keys $held_nets] {
  [$block findNet $name] setDoNotTouch 0
}

# Join each pin to its net, after taking it off its tie or old net
foreach name [dict keys $new_nets] {
  odb::dbNet_create $block $name
}
set changed {}
dict for {pin join} $joins {
  lassign $join iterm net_name old_name
  if {$old_name ne ""} {
    $iterm disconnect
    dict set changed $old_name 1
  }
  $iterm connect [$block findNet $net_name]
  dict set changed $net_name 1
}

# Each changed net has exactly one driver and some load
dict for {name _} $changed {
  set net [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "net $name has $drivers drivers after the change"
  }
  if {!$loads && ![dict exists $unloaded $name]} {
    fail "net $name has no load after the change"
  }
  if {$loads && [dict exists $unloaded $name]} {
    fail "net $name, which the mapping leaves without a load, still has $loads"
  }
}

# Wires above the change's layers stay as they are, so a changed net with any fails the edit. Where ECO_UPPER_WIRES
# is reroute, such nets are routed anew on the lower layers too, for a trial: the router takes the wires off every
# net whose pins change, so their shapes above the top layer are lost, and sign-off's frozen layers will fail.
set upper {}
dict for {name _} $changed {
  set items [upper_items [wire_items [$block findNet $name]] $frozen_level]
  if {[llength $items]} {
    lappend upper $name "$name ([llength $items] shapes on [join [lsort -unique [lmap item $items {lindex $item 0}]] {, }])"
  }
}
if {[llength $upper] && $::env(ECO_UPPER_WIRES) ne "reroute"} {
  fail "[expr {[llength $upper] / 2}] changed nets have wires above $top_layer, which the change may not touch:\n  [join [dict values $upper] "\n  "]"
}
foreach line [dict values $upper] {
  puts "edit: TRIAL, wires above $top_layer given up: $line"
}
set channel [open $eco/upper_rerouted.txt w]
puts -nonewline $channel [join [concat [dict keys $upper] {{}}] \n]
close $channel

# Route the changed nets again
dict for {name _} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
net_routing_layers [get_nets [dict keys $changed]] M2-$route_layer
global_route -end_incremental

# Changed nets, and the nets and spares that are held again after routing
set channel [open $eco/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open $eco/held.txt w]
foreach name [lsort [dict keys $held_nets]] {
  puts $channel "net $name"
}
foreach name [lsort [dict keys $spares_used]] {
  puts $channel "cell $name"
}
close $channel
set channel [open $eco/joins.tsv w]
puts $channel [join {instance pin net old_net} \t]
dict for {pin join} $joins {
  lassign $join iterm net_name old_name
  puts $channel [join [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name $old_name] \t]
}
close $channel
puts "edit: [dict size $changed] nets changed: [join [lsort [dict keys $changed]] { }]"

write_db $eco/edited.odb
puts "edit: done in [expr {[clock seconds] - $stage_start}] s"

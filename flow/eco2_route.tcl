# Routing of a metal-only change

set ::clock_tree_built 1
set start edited
source flow/setup.tcl
source flow/eco2_wires.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer $::env(ECO_TOP_LAYER)
set frozen_level [expr {[[$tech findLayer $top_layer] getRoutingLevel] + 1}]

# Changed nets and the wires of the start
set channel [open $build/changed_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
set start_wires {}
set channel [open $build/start_wires.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name all upper
  dict set start_wires $name [list $all $upper]
}
close $channel
set channel [open $build/upper_rerouted.txt]
set given_up [split [string trim [read $channel]] \n]
close $channel
if {![llength $changed] || ![dict size $start_wires]} {
  fail "the edit stage left no changed nets or no wires of the start"
}
puts "route: [llength $changed] changed nets"

# Detail the changed nets on the global routes of the edit. The router routes anew every net with wire above its top
# layer, so it keeps release 2.1's range, and the check below holds the layers above the change's to the start.
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold every other net with wires above the top layer, which the router would otherwise move out of the way of the
# new wires, and wire anew on the frozen layers
set held_upper {}
dict for {name wires} $start_wires {
  lassign $wires all upper
  if {$upper == [zlib crc32 {}] || $name in $changed} continue
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_upper $net
  }
}
puts "route: [llength $held_upper] nets with wires above $top_layer held"

detailed_route -output_drc $build/logs/routed_drc.rpt -droute_end_iter 64
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
foreach net $held_upper {
  $net setDoNotTouch 0
}

# Every changed net with two pins or more wired; a net that the change leaves with its driver alone has none
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "route: $name is left with one pin and no wire"
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

# Wires against the start: every net whose wire differs is rerouted, and none may differ above the top layer
set rerouted {}
set upper_changed {}
set ends [wire_signatures $frozen_level]
dict for {name signature} $ends {
  if {![dict exists $start_wires $name]} {
    lappend rerouted $name
    if {[lindex $signature 1] != [zlib crc32 {}]} {
      lappend upper_changed $name
    }
    continue
  }
  lassign [dict get $start_wires $name] all upper
  if {[lindex $signature 0] != $all} {
    lappend rerouted $name
  }
  if {[lindex $signature 1] != $upper} {
    lappend upper_changed $name
  }
}
foreach name [dict keys $start_wires] {
  if {![dict exists $ends $name]} {
    lappend upper_changed $name
  }
}
set others [lmap name $rerouted {expr {$name in $changed ? [continue] : $name}}]
set channel [open $build/rerouted_nets.txt w]
puts $channel "# Nets whose wires differ from release 2.1's final database, written by the route stage of the metal-only change"
foreach name [lsort $rerouted] {
  puts $channel "$name\t[expr {$name in $changed ? "changed" : "moved"}]"
}
close $channel
puts "route: [llength $rerouted] nets rerouted, [llength $others] of them beside the [llength $changed] changed nets"
foreach name [lrange [lsort $others] 0 19] {
  puts "  moved: $name"
}

if {[llength $unrouted]} {
  fail "[llength $unrouted] changed nets have no wire: [join $unrouted { }]"
}
# Nets whose wires above the top layer a trial gave up must have none left there
set lost {}
foreach name $given_up {
  if {$name ni $upper_changed} continue
  if {[llength [upper_items [wire_items [$block findNet $name]] $frozen_level]]} {
    continue
  }
  lappend lost $name
  set upper_changed [lsearch -all -inline -exact -not $upper_changed $name]
}
if {[llength $lost]} {
  puts "route: TRIAL, [llength $lost] changed nets lost their wires above $top_layer: [join $lost { }]"
}
foreach name [lrange $upper_changed 0 9] {
  set net [$block findNet $name]
  set items [expr {$net eq "NULL" ? {} : [upper_items [wire_items $net] $frozen_level]}]
  puts "  changed above $top_layer: $name, now [llength $items] shapes on [join [lsort -unique [lmap item $items {lindex $item 0}]] {, }]"
  if {[info exists ::env(ECO_ROUTE_DUMP)]} {
    foreach item $items { puts "    after: $item" }
  }
}
if {[llength $upper_changed]} {
  fail "[llength $upper_changed] nets changed above $top_layer: [join [lrange $upper_changed 0 19] { }]"
}
if {$violations} {
  fail "$violations routing violations"
}
puts "route: no other wire above $top_layer changed"

# Hold the spares used, their tie nets and the clock leaves again
set channel [open $build/held.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line kind name
  if {$kind eq "net"} {
    [$block findNet $name] setDoNotTouch 1
  } else {
    [$block findInst $name] setDoNotTouch 1
  }
}
close $channel

write_db $build/routed.odb
puts "route: done in [expr {[clock seconds] - $stage_start}] s"

# Routing of the nets that a functional change touched

set ::clock_tree_built 1
set start edited
source flow/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Nets without wires, the touched ones and the new ones
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
puts "route: [llength $open] nets to route"

detailed_route -output_drc $build/logs/routed_drc.rpt -droute_end_iter 64
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"

# Nets still without wires
set unrouted 0
foreach name $open {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    if {$unrouted < 10} {
      puts "  net $name has no wire"
    }
    incr unrouted
  }
}
if {$unrouted} {
  fail "$unrouted nets are left without wires"
}
if {$violations} {
  fail "$violations routing violations"
}

write_db $build/routed.odb
puts "route: done in [expr {[clock seconds] - $stage_start}] s"

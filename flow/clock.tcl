# Clock tree

set start placed
source flow/setup.tcl
set block [ord::get_db_block]

# Memory clock pins
# They come off the clock nets while the tree is built, so that the tree builder puts no macro tree of its own
# ahead of the registers, and go back on afterwards behind drivers of their own.
set memory_clocks {}
foreach clock_port {clk reg_clk} {
  set clock_net [[$block findBTerm $clock_port] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend memory_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "clock: [llength $memory_clocks] memory clock pins held back"

# Register tree
# LVT buffers keep the insertion delay short; the SDC's clock slew limit of 80 ps holds at the slow corner
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L

# Memory clock drivers
# Each pin gets a strong buffer fed from the input of the nearest leaf buffer, so that it is clocked with the
# registers around it rather than ahead of them
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  foreach load [$output getITerms] {
    if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach iterm $memory_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set driver [odb::dbInst_create $block $driver_master memory_clock_$index]
  set net [odb::dbNet_create $block memory_clock_${index}_net]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  [$driver findITerm Y] connect $net
  $iterm connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] driven beside [$nearest getName]"
  incr index
}
global_connect
detailed_placement

# Constraints again, with propagated clocks and port budgets from the mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_min_period

# Timing repair
# The HB delay cells, barred by the platform's list, pad hold paths with less area than buffers
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# Checks and reports
check_macros 2.0 10.0
check_supplies
check_endpoints $build/logs/unconstrained_cts.txt
check_slvt_share 32
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db $build/cts.odb
puts "clock: done in [expr {[clock seconds] - $stage_start}] s"

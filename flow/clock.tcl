# Clock tree

set start placed
source flow/setup.tcl
set block [ord::get_db_block]

# Tree of clk by structure, where the settings ask for it, or by the tree builder
if {$clock_structure eq "trunk"} {
  source flow/clock_trunk.tcl
} else {
  # Memory clock pins
  # They come off the clock nets while the tree is built, so that the tree builder puts no macro tree of its own
  # ahead of the registers, and go back on afterwards behind drivers of their own.
  set memory_clocks {}
  foreach clock_port {clk reg_clk} {
    set clock_net [[$block findBTerm $clock_port] getNet]
    foreach iterm [$clock_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_clocks [list $iterm $clock_port]
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $memory_clocks] memory clock pins held back"

  # Register tree
  # LVT buffers keep the insertion delay short; the SDC's clock slew limit of 80 ps holds at the slow corner, and the
  # settings may aim the tree's slew and skew lower
  set leaf_options {}
  if {$clock_leaf_loads ne ""} {
    lappend leaf_options -sink_clustering_size $clock_leaf_loads
  }
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root {*}$leaf_options \
    {*}[clock_tree_targets $clock_slew_target $clock_skew_target]

  # Memory clock drivers
  # Each pin gets a strong buffer fed from the input of the nearest leaf buffer of its own clock, so that it is
  # clocked with the registers around it rather than ahead of them. Only buffers reached from the clock port
  # through buffers count: a leaf behind a lane clock gate would stop the memory with the lane.
  proc leaf_buffers {clock_port} {
    set block [ord::get_db_block]
    set leaves {}
    set frontier [list [[$block findBTerm $clock_port] getNet]]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![string match BUF* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "A"} continue
          set output [[$inst findITerm Y] getNet]
          if {$output eq "NULL"} continue
          lappend next $output
          foreach sink [$output getITerms] {
            if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
              lappend leaves $inst
              break
            }
          }
        }
      }
      set frontier $next
    }
    return $leaves
  }
  set driver_master [[ord::get_db] findMaster $clock_root]
  set index 0
  foreach memory_clock $memory_clocks {
    lassign $memory_clock iterm clock_port
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 1e30
    foreach leaf [leaf_buffers $clock_port] {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    if {$nearest eq ""} {
      fail "no leaf buffer of $clock_port reaches [[$iterm getInst] getName]"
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
}

# Constraints again, with propagated clocks and port budgets from the mean arrival
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_min_period

# Timing repair
# Where the settings free them, the HB delay cells, barred by the platform's list, pad hold paths with less area
# than buffers
if {[llength $hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -setup -setup_margin $setup_margin
if {$clock_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

# Checks and reports
check_macros $macro_halo $macro_channel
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

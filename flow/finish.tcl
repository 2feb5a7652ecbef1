# Finishing

set ::clock_tree_built 1
set start $::env(FINISH_FROM)
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill what an earlier stage left open
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# Taps where the floorplan put them
# The placed DEF lists every tap as fixed, so each must still stand there with the same master and orientation.
set channel [open $build/placed.def]
set taps {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*-\s+(\S+)\s+(TAPCELL\S*)\s.*FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
    lappend taps [list $name $master $x $y $orient]
  }
}
close $channel
if {![llength $taps]} {
  fail "the placed DEF lists no taps"
}
set database_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
set lost 0
foreach tap $taps {
  lassign $tap name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]
      || [$inst getOrient] ne [dict get $database_orient $orient]} {
    if {$lost < 10} {
      puts "  tap $name ($master at $x $y $orient) is missing or moved"
    }
    incr lost
  }
}
if {$lost} {
  fail "$lost of [llength $taps] taps are missing or moved"
}
puts "finish: [llength $taps] taps kept"

# Every row filled from end to end
# Cells are collected by the row they stand in; whatever length of a row they leave uncovered is a gap.
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set position [$box xMin]
  set pieces {}
  if {[dict exists $spans [$box yMin]]} {
    set pieces [lsort -integer -index 0 [dict get $spans [$box yMin]]]
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    if {$x0 > $position} {
      if {$gaps < 10} {
        puts [format "  row %s open from %.3f to %.3f um" [$row getName] [expr {$position / double($dbu)}] [expr {$x0 / double($dbu)}]]
      }
      incr gaps
    }
    set position [expr {max($position, $x1)}]
  }
  if {$position < [$box xMax]} {
    if {$gaps < 10} {
      puts [format "  row %s open from %.3f um to its end" [$row getName] [expr {$position / double($dbu)}]]
    }
    incr gaps
  }
  incr rows
}
if {$gaps} {
  fail "$gaps gaps in the rows"
}
puts "finish: all $rows rows filled"

# Final database, DEF and netlist
# They are written before any extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
puts "finish: done in [expr {[clock seconds] - $stage_start}] s"

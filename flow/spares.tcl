# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Masters of the mix and the tie cells
set tie_masters {}
foreach {level name} [list 1 [lindex $spare_tie_cells 0] 0 [lindex $spare_tie_cells 1]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fail "the spare tie cell $name is not in the libraries"
  }
  dict set tie_masters $level $master
}
set mix {}
foreach {name count level} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fail "the spare cell $name is not in the libraries"
  }
  if {$level ni {0 1}} {
    fail "the spare cell $name is tied to $level, not 0 or 1"
  }
  lappend mix $master $count $level
}

# Groups at their grid points
# Each group is laid out in a stack of four rows around its point, and detailed placement makes it legal. Every input
# goes to the group's own TIEHI or TIELO cell by the level of its type; outputs stay open.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set points [spare_points]
set spares {}
set tie_nets {}
foreach point $points {
  lassign $point column row x y
  set group [format "spare_%02d_%d" $column $row]

  set nets {}
  set cells {}
  foreach level {1 0} {
    set suffix [expr {$level ? "high" : "low"}]
    set tie [odb::dbInst_create $block [dict get $tie_masters $level] ${group}_tie_$suffix]
    set net [odb::dbNet_create $block ${group}_$suffix]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set nets $level $net
    lappend cells $tie
    lappend tie_nets $net
  }

  set index 0
  foreach {master count level} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${group}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $level]
        }
      }
      lappend cells $inst
      incr index
    }
  }

  # Lay the group out in four rows from its point, west to east
  set widths [lmap inst $cells {expr {[[$inst getMaster] getWidth]}}]
  set row_width [expr {[tcl::mathop::+ {*}$widths] / 4}]
  set x0 [expr {round($x * $dbu - $row_width / 2)}]
  set cursor $x0
  set bottom [expr {round($y * $dbu) - 2 * $row_height}]
  foreach inst $cells width $widths {
    if {$cursor > $x0 && $cursor + $width > $x0 + $row_width + $width / 2} {
      set cursor $x0
      incr bottom $row_height
    }
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    incr cursor $width
  }
  lappend spares {*}$cells
}
global_connect
puts "spares: [llength $spares] cells in [llength $points] groups of [expr {[llength $spares] / [llength $points]}]"

# Keep them through every repair
# The flops are kept too: their clock pins are tied, so the clock tree builder never takes them for sinks. A change
# that puts a spare to use must clear dont_touch on it and on its tie net first, or reconnecting it stops.
set_dont_touch [get_cells [lmap inst $spares {$inst getName}]]
set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]
puts "spares: [llength $spares] cells and [llength $tie_nets] tie nets kept from repairs"

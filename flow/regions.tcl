# Regions of the floorplan

# Units by region
set region_units {
  filter  {u_pfb}
  lane0   {u_lane0}
  lane1   {u_lane1}
  fft     {u_fft u_perm}
  lane2   {u_lane2}
  lane3   {u_lane3}
  control {u_ctrl u_regs}
}

# Spans in um across the core: the weights of the settings' region plan scaled to the core, and each pair of lanes
# split in halves
proc region_spans {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / double($dbu)}]
  set width [expr {[$core dx] / double($dbu)}]
  set total [tcl::mathop::+ {*}[dict values $::region_plan]]

  set spans {}
  set x $left
  foreach {name plan} $::region_plan {
    set next [expr {$x + $plan * $width / $total}]
    dict set spans $name [list $x $next]
    set x $next
  }
  foreach {pair first second} {lanes01 lane0 lane1 lanes23 lane2 lane3} {
    lassign [dict get $spans $pair] x0 x1
    set middle [expr {($x0 + $x1) / 2}]
    dict set spans $first [list $x0 $middle]
    dict set spans $second [list $middle $x1]
  }
  return $spans
}

# Names of the memories of one master whose instance names match a pattern
proc memories {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

# Places of the spare cell groups in um, as {column row x y}: the settings' grid of columns and rows laid evenly
# over the core, each point taken to the nearest place clear of every memory and its halo by 2 um, about half a
# legalized group's width
proc spare_points {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / double($dbu)}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set width [expr {[$core dx] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]
  lassign $::spare_grid columns rows
  set clearance [expr {$::macro_halo + 2.0}]

  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box yMin] / double($dbu) - $clearance}] \
      [expr {[$box xMax] / double($dbu) + $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
  }

  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$left + ($column + 0.5) * $width / $columns}]
      set y [expr {$bottom + ($row + 0.5) * $height / $rows}]

      # Step out of a keep-out across its nearest edge that stays in the core; repeat for abutting keep-outs
      for {set step 0} {$step < 4} {incr step} {
        set moved 0
        foreach box $keepouts {
          lassign $box x0 y0 x1 y1
          if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
          set best {}
          foreach {distance nx ny} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
                                         [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
            if {$nx < $left + $clearance || $nx > $left + $width - $clearance ||
                $ny < $bottom + $clearance || $ny > $bottom + $height - $clearance} continue
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $nx $ny]
            }
          }
          lassign $best distance x y
          set moved 1
        }
        if {!$moved} break
      }
      lappend points [list $column $row $x $y]
    }
  }
  return $points
}

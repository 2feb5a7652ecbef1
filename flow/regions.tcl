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

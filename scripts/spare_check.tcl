# Spare cells
# Seen to fail on copies of a final database of release 2.0's netlist with spares: one spare inverter removed, one
# spare NAND input moved from its tie to a functional net, one spare flop's clock pin moved to a clock leaf net, and
# one spare inverter's output put on a net; and on that database with a reach of 30 um, against its 32.5 um.

set build $::env(BUILD_DIR)
set stage $::env(CHECK_STAGE)
source flow/checks.tcl
source $::env(FLOW_SETTINGS)
source flow/regions.tcl

if {![llength $spare_cells]} {
  fail "the settings $::env(FLOW_SETTINGS) place no spare cells"
}
if {![file exists $build/$stage.odb]} {
  fail "$build/$stage.odb is missing"
}
read_db $build/$stage.odb
puts "spare check: $stage layout"

# Misses are collected, so that one run shows them all
set misses 0
proc lookup {dictionary keys default} {
  if {[dict exists $dictionary {*}$keys]} {
    return [dict get $dictionary {*}$keys]
  }
  return $default
}
proc miss {message} {
  global misses
  puts "  MISS: $message"
  incr misses
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spans [region_spans]

# Connections of a metal-only change, where one is mapped: each row joins one pin to one net
set mapped {}
set mapping_file [expr {[info exists ::env(SPARE_MAPPING)] ? $::env(SPARE_MAPPING) : ""}]
if {$mapping_file ne ""} {
  if {![file exists $mapping_file]} {
    fail "the mapping $mapping_file is missing"
  }
  set channel [open $mapping_file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "instance\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      fail "$mapping_file: a row without four fields: $line"
    }
    lassign $fields inst_name pin net_name
    dict set mapped $inst_name $pin $net_name
  }
  close $channel
  puts "spare check: [dict size $mapped] cells in the mapping $mapping_file"
}
proc region_of {x} {
  foreach region {filter lane0 lane1 fft lane2 lane3 control} {
    lassign [dict get $::spans $region] x0 x1
    if {$x >= $x0 && $x < $x1} {
      return $region
    }
  }
  return outside
}
lassign $spare_tie_cells tie_high tie_low

# Plan of the settings: each group's types, and the count of each type by region
set group_plan {}
foreach {master count level} $spare_cells {
  dict incr group_plan $master $count
}
dict incr group_plan $tie_high
dict incr group_plan $tie_low
set points {}
set expected {}
foreach point [spare_points] {
  lassign $point column row x y
  set group [format "spare_%02d_%d" $column $row]
  dict set points $group [list $x $y]
  dict for {master count} $group_plan {
    dict set expected [region_of $x] $master [expr {[lookup $expected [list [region_of $x] $master] 0] + $count}]
  }
}
puts "spare check: [dict size $points] groups of [tcl::mathop::+ {*}[dict values $group_plan]] cells planned"

# Spares in the layout, by group, type and region
set found {}
set members {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^(spare_\d+_\d+)_} $name -> group] || ![dict exists $points $group]} {
    miss "$name belongs to no planned group"
    continue
  }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set region [region_of [expr {[$box xCenter] / double($dbu)}]]
  dict set found $region $master [expr {[lookup $found [list $region $master] 0] + 1}]
  dict lappend members $group $inst
  lappend spares $inst
}

# Counts by type and region
foreach region {filter lane0 lane1 fft lane2 lane3 control outside} {
  set masters [lsort -unique [concat [dict keys [lookup $expected [list $region] {}]] [dict keys [lookup $found [list $region] {}]]]]
  foreach master $masters {
    set planned [lookup $expected [list $region $master] 0]
    set placed [lookup $found [list $region $master] 0]
    puts [format "spare check: %-8s %-22s %4d planned %4d placed" $region $master $planned $placed]
    if {$planned != $placed} {
      miss "$region holds $placed spare $master, not $planned"
    }
  }
}

# Each group whole, near its point
set reach 0.0
dict for {group point} $points {
  if {![dict exists $members $group]} {
    miss "group $group is missing"
    continue
  }
  set counts {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict get $members $group] {
    dict incr counts [[$inst getMaster] getName]
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter] / double($dbu)}]
    set sum_y [expr {$sum_y + [$box yCenter] / double($dbu)}]
  }
  dict for {master count} $group_plan {
    if {[lookup $counts [list $master] 0] != $count} {
      miss "group $group holds [lookup $counts [list $master] 0] $master, not $count"
    }
  }
  set size [llength [dict get $members $group]]
  dict set points $group [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}

# Ties: every input on its group's tie net of the planned level, every tie net driven by its tie cell alone and read
# by spares of its group alone, and every output open
set levels {}
foreach {master count level} $spare_cells {
  dict set levels $master $level
}
set tied 0
set open 0
set joined 0
set used {}
foreach inst $spares {
  set name [$inst getName]
  regexp {^(spare_\d+_\d+)_} $name -> group
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set region [region_of [expr {[$box xCenter] / double($dbu)}]]
  if {[dict exists $mapped $name]} {
    dict set used $region $master [expr {[lookup $used [list $region $master] 0] + 1}]
  } elseif {![$inst isDoNotTouch]} {
    miss "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    if {[dict exists $mapped $name [$mterm getName]]} {
      set want [dict get $mapped $name [$mterm getName]]
      if {$net eq "NULL"} {
        miss "mapped pin $pin is unconnected, not on $want"
      } elseif {[$net getName] ne $want} {
        miss "mapped pin $pin is on net [$net getName], not $want"
      } else {
        incr joined
      }
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$master in [list $tie_high $tie_low]} continue
      if {$net ne "NULL"} {
        miss "output $pin drives net [$net getName]"
      } else {
        incr open
      }
      continue
    }
    set level [lookup $levels [list $master] ""]
    set want [expr {$level eq "1" ? "${group}_high" : "${group}_low"}]
    if {$net eq "NULL"} {
      miss "input $pin is unconnected"
    } elseif {[$net getName] ne $want} {
      miss "input $pin is on net [$net getName], not $want"
    } else {
      incr tied
    }
    if {[$mterm getSigType] eq "CLOCK" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      miss "clock pin $pin is on clock net [$net getName]"
    }
  }
}
foreach group [dict keys $points] {
  foreach suffix {high low} master [list $tie_high $tie_low] {
    set net [$block findNet ${group}_$suffix]
    if {$net eq "NULL"} {
      miss "tie net ${group}_$suffix is missing"
      continue
    }
    if {![$net isDoNotTouch]} {
      miss "tie net ${group}_$suffix is not dont_touch"
    }
    if {[llength [$net getBTerms]]} {
      miss "tie net ${group}_$suffix reaches a port"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {[$inst getName] ne "${group}_tie_$suffix" || [[$inst getMaster] getName] ne $master} {
          miss "tie net ${group}_$suffix is driven by [$inst getName]"
        }
        incr drivers
      } elseif {![string match ${group}_* [$inst getName]]} {
        miss "tie net ${group}_$suffix reaches [$inst getName]/[[$iterm getMTerm] getName] outside its group"
      }
    }
    if {$drivers != 1} {
      miss "tie net ${group}_$suffix has $drivers drivers"
    }
  }
}
puts "spare check: [llength $spares] spares, $tied inputs tied in their groups, $open outputs open"

# Mapped pins of the change: every spare row on its net, and every other cell's row too
if {$mapping_file ne ""} {
  dict for {inst_name pins} $mapped {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      miss "the mapping's cell $inst_name is not in the layout"
      continue
    }
    if {[string match spare_* $inst_name]} continue
    dict for {pin_name net_name} $pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        miss "mapped pin $inst_name/$pin_name is not on net $net_name"
      } else {
        incr joined
      }
    }
  }
  set mapped_pins 0
  dict for {inst_name pins} $mapped {
    incr mapped_pins [dict size $pins]
  }
  if {$joined != $mapped_pins} {
    miss "$joined of the mapping's $mapped_pins pins are on their nets"
  }
  foreach region {filter lane0 lane1 fft lane2 lane3 control} {
    foreach master [lsort [dict keys [lookup $found [list $region] {}]]] {
      set total [lookup $found [list $region $master] 0]
      set taken [lookup $used [list $region $master] 0]
      puts [format "spare check: %-8s %-22s %4d used %4d left" $region $master $taken [expr {$total - $taken}]]
    }
  }
  puts "spare check: $joined mapped pins on their nets"
}

# Reach: from every free micron of the core to the nearest group's centre, along x and y
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
set worst {0 0 0}
for {set x [expr {ceil([$core xMin] / double($dbu))}]} {$x <= [$core xMax] / double($dbu)} {set x [expr {$x + 1}]} {
  for {set y [expr {ceil([$core yMin] / double($dbu))}]} {$y <= [$core yMax] / double($dbu)} {set y [expr {$y + 1}]} {
    set free 1
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set nearest 1e9
    foreach centre [dict values $points] {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
}
lassign $worst distance x y
puts [format "spare check: every free point of the core within %.1f um of a group, worst at (%.0f, %.0f) um" $distance $x $y]
if {$distance > $spare_reach} {
  miss [format "the point (%.0f, %.0f) um lies %.1f um from the nearest group, over %s um" $x $y $distance $spare_reach]
}

if {$misses} {
  fail "$misses misses among the spare cells"
}
puts "spare check: pass"

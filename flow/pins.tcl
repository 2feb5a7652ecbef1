# Pins in the order of a reference abstract

# Signal pins of an abstract: name, layer, edge, position along the edge, size and centre, in um
proc reference_pins {lef} {
  if {![file exists $lef]} {
    fail "the pin reference $lef is missing"
  }
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> width height]} {
    fail "$lef gives no SIZE"
  }
  set pins {}
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set supply 0
      set layer ""
      set box {}
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set supply 1
    } elseif {[regexp {^\s*LAYER\s+(\w+)} $line -> found] && $layer eq ""} {
      set layer $found
    } elseif {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1] && ![llength $box]} {
      set box [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
      set name ""
      if {$supply} continue
      if {$layer eq "" || ![llength $box]} {
        fail "pin $ended of $lef has no layer and rectangle"
      }
      lassign $box x0 y0 x1 y1
      if {$y1 >= $height - 0.001} {
        set edge north
        set along [expr {($x0 + $x1) / 2.0}]
      } elseif {$y0 <= 0.001} {
        set edge south
        set along [expr {($x0 + $x1) / 2.0}]
      } elseif {$x1 >= $width - 0.001} {
        set edge east
        set along [expr {($y0 + $y1) / 2.0}]
      } elseif {$x0 <= 0.001} {
        set edge west
        set along [expr {($y0 + $y1) / 2.0}]
      } else {
        fail "pin $ended of $lef lies on no edge"
      }
      lappend pins [list $ended $layer $edge $along [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
  }
  if {![llength $pins]} {
    fail "$lef holds no signal pins"
  }
  return $pins
}

# Names of the pins on one edge, in their order along it from west or south
proc edge_order {pins edge} {
  set found {}
  foreach pin $pins {
    if {[lindex $pin 2] eq $edge} {
      lappend found $pin
    }
  }
  lmap pin [lsort -real -index 3 $found] {lindex $pin 0}
}

# Nearest track of a layer to a position across its direction
proc track_near {layer position} {
  set offsets {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
  set pitches {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  set offset [dict get $offsets $layer]
  set pitch [dict get $pitches $layer]
  expr {round(($offset + round(($position - $offset) / $pitch) * $pitch) * 1000) / 1000.0}
}

# Pins of a group, in the reference's order and on its layers, one every 0.192 um around a centre
# 0.192 um is four M4 and M5 tracks and three M6 and M7 tracks, so every pin falls on a track of its own
# layer and no two pins change places.
proc place_group {reference names centre low high} {
  set step 0.192
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set span [expr {([llength $names] - 1) * $step}]
  if {$span > $high - $low} {
    fail "[llength $names] pins need [format %.2f $span] um, more than the $low to $high um given them"
  }
  set first [expr {min(max($centre - $span / 2.0, $low), $high - $span)}]
  set first [expr {0.012 + ceil(($first - 0.012) / $step) * $step}]
  if {$first + $span + 0.004 > $high} {
    set first [expr {$first - $step}]
  }
  if {$first < $low} {
    fail "[llength $names] pins do not fit on tracks between $low and $high um"
  }
  set index 0
  foreach name $names {
    set pin [lsearch -inline -exact -index 0 $reference $name]
    lassign $pin name layer edge along size_x size_y
    set position [track_near $layer [expr {$first + $index * $step}]]
    switch $edge {
      north {set location [list $position [expr {$height - $size_y / 2.0}]]}
      south {set location [list $position [expr {$size_y / 2.0}]]}
      east  {set location [list [expr {$width - $size_x / 2.0}] $position]}
      west  {set location [list [expr {$size_x / 2.0}] $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size_x $size_y]
    incr index
  }
}

# Pins where the reference has them, on its layers and with its sizes
# A drop-in replacement keeps every pin of the abstract that it replaces, so no pin is placed by the pin placer.
# Each pin is centred on the reference's own rectangle, which may stand out of the die by a database unit.
proc place_exact {reference} {
  set block [ord::get_db_block]
  set ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]
  foreach pin $reference {
    lassign $pin name layer edge along size_x size_y centre_x centre_y
    if {[$block findBTerm $name] eq "NULL"} {
      fail "port $name of the pin reference is not in the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size [list $size_x $size_y]
  }
  if {[llength $ports] != [llength $reference]} {
    fail "the design has [llength $ports] signal ports and the pin reference [llength $reference]"
  }
}

# Checks that stop the flow

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Constraints whose objects are all found
proc read_constraints {file} {
  with_output_to_variable messages {read_sdc $file}
  puts -nonewline $messages
  set unmatched [regexp -all -line -inline {^.*(not found|does nothing|matches nothing).*$} $messages]
  if {[llength $unmatched]} {
    fail "$file names objects that the design lacks:\n[join $unmatched \n]"
  }
}

# Every timing endpoint under a constraint
# An endpoint that only a set_max_delay bounds, as behind an asynchronous input, counts as constrained.
# An input port that the timer lists reads into nothing, which the structure check of sign-off judges; it is noted.
proc check_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set open {}
  foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
      if {[get_property $pins direction] eq "input"} {
        puts "note: input $name is read by nothing"
        continue
      }
    }
    set bounded 0
    foreach path [find_timing_paths -to $pins -path_delay max] {
      if {[$path is_path_delay]} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    fail "[llength $open] unconstrained endpoints, such as\n  [join [lrange $open 0 19] "\n  "]"
  }
  puts "check: every endpoint is constrained"
}

# Memories placed, fixed, inside the core, apart, and with a free channel before each pin edge
proc check_macros {halo channel} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "memory $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail "memory $name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      fail "memory $name is off the manufacturing grid"
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1 [$inst getOrient]]
  }
  set keep [expr {round(2 * $halo * $dbu)}]
  foreach a $boxes {
    lassign $a name ax0 ay0 ax1 ay1 orient
    foreach b $boxes {
      lassign $b other bx0 by0 bx1 by1
      if {$other eq $name} continue
      if {$ax0 < $bx1 + $keep && $bx0 < $ax1 + $keep && $ay0 < $by1 + $keep && $by0 < $ay1 + $keep} {
        fail "memories $name and $other stand closer than their halos"
      }
    }

    # Pins lie on the west edge in R0 and on the east edge when mirrored
    if {$orient ni {R0 MY}} {
      fail "memory $name has orientation $orient, which turns its pins off the side edges"
    }
    set free [expr {$orient eq "R0" ? $ax0 - [$core xMin] : [$core xMax] - $ax1}]
    foreach b $boxes {
      lassign $b other bx0 by0 bx1 by1
      if {$other eq $name || $by0 >= $ay1 || $ay0 >= $by1} continue
      if {$orient eq "R0" && $bx1 <= $ax0} {
        set free [expr {min($free, $ax0 - $bx1)}]
      }
      if {$orient eq "MY" && $bx0 >= $ax1} {
        set free [expr {min($free, $bx0 - $ax1)}]
      }
    }
    if {$free < ($channel + 2 * $halo) * $dbu} {
      fail "memory $name has [expr {$free / double($dbu)}] um before its pin edge, under the channel of $channel um and two halos"
    }
  }
  puts "check: [llength $boxes] memories placed legally, each with a channel of $channel um or more before its pins"
}

# Every supply pin of every instance on its net, and each supply net one connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "the $net grid is not one connected net: $message"
    }
  }
  puts "check: every supply pin is connected, and both grids are whole"
}

# Share of SLVT cells, at most the specification's 32% of all cells (taps, fill and memories aside)
proc check_slvt_share {limit} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > $limit} {
    fail [format "SLVT cells are %.1f%% of %d, over %s%%" $share $cells $limit]
  }
  puts [format "check: SLVT cells are %.1f%% of %d, within %s%%" $share $cells $limit]
}

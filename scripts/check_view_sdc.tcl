# Written constraints of one mode against their source
# Seen to fail on the functional and shift files that the views rule wrote from the layout constraints, and on
# copies of a right shift file with the clk period or waveform changed, with scan_en's case value changed, with the
# reset set_max_delay left out or one of its two ports taken off, with one scan_en budget changed, and with a
# set_clock_groups added, which this check does not read.

if {[llength $argv] != 4} {
  puts "usage: tclsh scripts/check_view_sdc.tcl WRITTEN_SDC SOURCE_SDC NETLIST TOP"
  exit 2
}
lassign $argv written_file source_file netlist_file top
set limit 10

proc fail {message} {
  puts "view constraints: FAIL: $message"
  exit 1
}

# Read the ports of the top module
set ports {}
set inside 0
if {[catch {open $netlist_file} channel]} {
  fail "the netlist cannot be read: $channel"
}
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
    set inside [expr {$name eq $top}]
    continue
  }
  if {!$inside} continue
  if {$line eq "endmodule"} break
  if {![regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction high low names]} continue
  foreach name [split $names ,] {
    set name [string trimleft [string trim $name] \\]
    if {$high eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
close $channel
if {![dict size $ports]} {
  fail "$netlist_file has no ports of module $top"
}
puts "view constraints: [dict size $ports] ports of $top from $netlist_file"

# Objects are kept as kind:name, so that lists of them can be nested and flattened
proc objects {value} {
  set found {}
  foreach item $value {
    if {[regexp {^(port|clock|pin|lib_cell):} $item]} {
      lappend found $item
    } elseif {[llength $item] == 1 && [lindex $item 0] eq $item} {
      error "'$item' is no design object"
    } else {
      lappend found {*}[objects $item]
    }
  }
  return $found
}

proc glob_pattern {pattern} {
  string map {\[ \\\[ \] \\\] \\ \\\\} $pattern
}

proc sdc_get_ports {args} {
  global ports
  set quiet [expr {[lindex $args 0] eq "-quiet"}]
  if {$quiet} {
    set args [lrange $args 1 end]
  }
  set found {}
  foreach pattern [concat {*}$args] {
    set matched [lsearch -all -inline -glob [lsort [dict keys $ports]] [glob_pattern $pattern]]
    if {![llength $matched] && !$quiet} {
      error "get_ports $pattern matches no port"
    }
    foreach name $matched {
      lappend found port:$name
    }
  }
  return $found
}

proc sdc_get_clocks {args} {
  global side clocks
  set found {}
  foreach pattern [concat {*}$args] {
    set matched [lsearch -all -inline -glob [lsort [dict keys [dict get $clocks $side]]] [glob_pattern $pattern]]
    if {![llength $matched]} {
      error "get_clocks $pattern matches no clock"
    }
    foreach name $matched {
      lappend found clock:$name
    }
  }
  return $found
}

proc sdc_get_named {kind args} {
  lmap name [concat {*}$args] { string cat $kind: $name }
}

proc sdc_all_ports {wanted} {
  global ports
  set found {}
  dict for {name direction} $ports {
    if {$direction eq $wanted} {
      lappend found port:$name
    }
  }
  return $found
}

proc sdc_all_clocks {} {
  global side clocks
  lmap name [dict keys [dict get $clocks $side]] { string cat clock: $name }
}

proc number {value} {
  if {![string is double -strict $value]} {
    error "'$value' is no number"
  }
  format %.3f $value
}

# Split the words of a command into options and positional values, with every option known
proc parse {command words flags valued} {
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {$word in $valued} {
      incr index
      if {$index >= [llength $words]} {
        error "$command $word has no value"
      }
      dict lappend options $word [lindex $words $index]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "$command has the option $word, which this check does not read"
    } else {
      lappend positional $word
    }
  }
  list $options $positional
}

proc sdc_create_clock {args} {
  global side clocks
  lassign [parse create_clock $args {-add} {-name -period -waveform -comment}] options positional
  if {![dict exists $options -period]} {
    error "create_clock has no period"
  }
  set period [number [lindex [dict get $options -period] end]]
  set sources [lsort [objects $positional]]
  if {[dict exists $options -name]} {
    set name [lindex [dict get $options -name] end]
  } else {
    set name [lindex [split [lindex $sources 0] :] 1]
  }
  if {[dict exists $options -waveform]} {
    set waveform [lmap edge [lindex [dict get $options -waveform] end] { number $edge }]
  } else {
    set waveform [list [number 0] [number [expr {$period / 2.0}]]]
  }
  dict set clocks $side $name [list period $period waveform $waveform sources $sources]
}

proc sdc_set_propagated_clock {args} {
  global side propagated
  foreach object [objects $args] {
    dict set propagated $side $object 1
  }
}

proc sdc_set_case_analysis {value args} {
  global side cases
  set known {0 0 zero 0 1 1 one 1 rise rising rising rising fall falling falling falling}
  if {![dict exists $known $value]} {
    error "set_case_analysis has the value $value"
  }
  set value [dict get $known $value]
  foreach object [objects $args] {
    dict set cases $side $object $value
  }
}

# An exception is kept as its single paths (type, check, value, flags, start, throughs, end), so that the same set
# of paths compares equal however the exceptions were merged or split
proc edges {options plain rise fall} {
  set found {}
  foreach {option kinds} [list $plain {rise fall} $rise rise $fall fall] {
    if {![dict exists $options $option]} continue
    foreach list [dict get $options $option] {
      foreach object [objects $list] {
        foreach kind $kinds {
          lappend found "$kind $object"
        }
      }
    }
  }
  return $found
}

proc exception {type args} {
  global side exceptions
  set flags {-setup -hold -rise -fall -ignore_clock_latency -start -end -reset_path}
  set valued {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}
  lassign [parse $type $args $flags $valued] options positional
  set value {}
  if {$type ne "false_path"} {
    if {[llength $positional] != 1} {
      error "set_$type has the values $positional"
    }
    set value [number [lindex $positional 0]]
  } elseif {[llength $positional]} {
    error "set_false_path has the values $positional"
  }

  # Find the checks that the exception applies to
  set setup [dict exists $options -setup]
  set hold [dict exists $options -hold]
  switch $type {
    false_path { set checks [expr {$setup == $hold ? {setup hold} : ($setup ? "setup" : "hold")}] }
    max_delay { set checks setup }
    min_delay { set checks hold }
    multicycle_path { set checks [expr {$hold ? "hold" : "setup"}] }
  }
  set marks {}
  foreach flag {-ignore_clock_latency -start -end -reset_path} {
    if {[dict exists $options $flag]} {
      lappend marks $flag
    }
  }
  if {[dict exists $options -rise] != [dict exists $options -fall]} {
    lappend marks [expr {[dict exists $options -rise] ? "-rise" : "-fall"}]
  }

  # Expand the points into single paths
  set starts [edges $options -from -rise_from -fall_from]
  set ends [edges $options -to -rise_to -fall_to]
  if {![llength $starts]} {
    set starts *
  }
  if {![llength $ends]} {
    set ends *
  }
  set routes [list {}]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word ni {-through -rise_through -fall_through}} continue
    incr index
    set points [edges [dict create -through [list [lindex $args $index]]] -through -rise_through -fall_through]
    if {$word ne "-through"} {
      set kind [expr {$word eq "-rise_through" ? "rise" : "fall"}]
      set points [lsearch -all -inline $points "$kind *"]
    }
    set longer {}
    foreach route $routes {
      foreach point $points {
        lappend longer [concat $route [list $point]]
      }
    }
    set routes $longer
  }
  foreach check $checks {
    foreach start $starts {
      foreach route $routes {
        foreach end $ends {
          set path [concat $type $check $value $marks from $start]
          foreach point $route {
            lappend path through {*}$point
          }
          dict set exceptions $side [concat $path to $end] {}
        }
      }
    }
  }
}

proc port_delay {kind args} {
  global side delays referenced
  set flags {-clock_fall -level_sensitive -rise -fall -max -min -add_delay -source_latency_included
             -network_latency_included}
  lassign [parse set_${kind}_delay $args $flags {-clock -reference_pin}] options positional
  if {[llength $positional] != 2} {
    error "set_${kind}_delay has the values $positional"
  }
  lassign $positional value targets
  set value [number $value]
  set clock -
  if {[dict exists $options -clock]} {
    set clock [lindex [dict get $options -clock] end]
    if {![regexp {^clock:} $clock]} {
      set clock clock:$clock
    }
  }
  set clock_edge [expr {[dict exists $options -clock_fall] ? "fall" : "rise"}]
  set transitions [expr {[dict exists $options -rise] == [dict exists $options -fall] ? {rise fall} :
                         ([dict exists $options -rise] ? "rise" : "fall")}]
  set sides [expr {[dict exists $options -max] == [dict exists $options -min] ? {max min} :
                   ([dict exists $options -max] ? "max" : "min")}]
  foreach object [objects $targets] {
    foreach transition $transitions {
      foreach limit $sides {
        set key "$kind $object, $transition $limit, from $clock_edge of $clock"
        dict set delays $side $key $value
        dict set referenced $side $key [dict exists $options -reference_pin]
      }
    }
  }
}

# Constraints read but not compared
set passed_by {current_design set_clock_uncertainty set_load set_driving_cell set_max_transition set_timing_derate}
proc passed {command args} {
  global side skipped
  set count [expr {[dict exists $skipped $side $command] ? [dict get $skipped $side $command] : 0}]
  dict set skipped $side $command [incr count]
}

# Read one file into its own interpreter, with the SDC commands recording into the side's tables
proc read_side {name file} {
  global side clocks propagated cases exceptions delays referenced skipped passed_by
  set side $name
  foreach table {clocks propagated cases exceptions delays referenced skipped} {
    dict set $table $side {}
  }
  set reader [interp create]
  $reader eval {rename unknown {}}
  $reader eval {proc unknown {args} { error "[lindex $args 0] is a command that this check does not read" }}
  foreach {command target} {
    get_ports sdc_get_ports get_clocks sdc_get_clocks all_clocks sdc_all_clocks create_clock sdc_create_clock
    set_propagated_clock sdc_set_propagated_clock set_case_analysis sdc_set_case_analysis
  } {
    $reader alias $command $target
  }
  $reader alias get_pins sdc_get_named pin
  $reader alias get_lib_cells sdc_get_named lib_cell
  $reader alias all_inputs sdc_all_ports input
  $reader alias all_outputs sdc_all_ports output
  foreach type {false_path max_delay min_delay multicycle_path} {
    $reader alias set_$type exception $type
  }
  foreach kind {input output} {
    $reader alias set_${kind}_delay port_delay $kind
  }
  foreach command $passed_by {
    $reader alias $command passed $command
  }
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
  if {[catch {$reader eval [list source $file]} message]} {
    fail "$file: $message"
  }
  interp delete $reader
  puts [format "view constraints: %s %s: %d clocks, %d case values, %d exception paths, %d port delays" \
    $name $file [dict size [dict get $clocks $side]] [dict size [dict get $cases $side]] \
    [dict size [dict get $exceptions $side]] [dict size [dict get $delays $side]]]
}

read_side source $source_file
read_side written $written_file

# Compare the tables
set differences 0
proc differ {what lines} {
  global differences limit
  incr differences [llength $lines]
  foreach line [lrange $lines 0 [expr {$limit - 1}]] {
    puts "  $what: $line"
  }
  if {[llength $lines] > $limit} {
    puts "  $what: and [expr {[llength $lines] - $limit}] more"
  }
}

proc shown {side value} {
  expr {$value eq "" ? "" : " ($side $value)"}
}

proc compare {what table} {
  set source [dict get $table source]
  set written [dict get $table written]
  set lines {}
  foreach key [lsort [dict keys $source]] {
    if {![dict exists $written $key]} {
      lappend lines "$key is missing[shown source [dict get $source $key]]"
    } elseif {[dict get $written $key] ne [dict get $source $key]} {
      lappend lines "$key is [dict get $written $key], source [dict get $source $key]"
    }
  }
  foreach key [lsort [dict keys $written]] {
    if {![dict exists $source $key]} {
      lappend lines "$key is not in the source[shown written [dict get $written $key]]"
    }
  }
  puts [format "view constraints: %-16s %5d in the source, %5d written, %d differ" \
    $what [dict size $source] [dict size $written] [llength $lines]]
  differ $what $lines
}

foreach {what table} {clocks clocks "case analysis" cases exceptions exceptions "port delays" delays} {
  compare $what [set $table]
}
dict for {name clock} [dict get $clocks written] {
  puts "  clock $name: period [dict get $clock period], waveform [dict get $clock waveform]"
}
dict for {object value} [dict get $cases written] {
  puts "  case analysis $object: $value"
}

# Check that the clocks are propagated and the port budgets reach the built tree
set lines {}
dict for {name clock} [dict get $clocks written] {
  if {![dict exists $propagated written clock:$name]} {
    lappend lines "clock $name is ideal"
  }
}
set unreferenced [llength [lsearch -all [dict values [dict get $referenced written]] 0]]
if {$unreferenced} {
  lappend lines "$unreferenced of [dict size [dict get $referenced written]] port delays have no reference pin"
}
puts [format "view constraints: %-16s %d clocks propagated, %d of %d port delays from a register clock pin" \
  "built tree" [dict size [dict get $propagated written]] \
  [expr {[dict size [dict get $referenced written]] - $unreferenced}] [dict size [dict get $referenced written]]]
differ "built tree" $lines

# List what was read and not compared
foreach name {source written} {
  set counts [lmap {command count} [dict get $skipped $name] { string cat "$command $count" }]
  puts "view constraints: not compared in the $name: [join $counts {, }]"
}

if {$differences} {
  fail "$differences entries of $written_file differ from $source_file"
}
puts "view constraints: PASS: $written_file holds the clocks, case analysis, exceptions and port delays of $source_file"

# Threshold swaps for setup in one mode

set ::clock_tree_built 1
set start $::env(ECO_SWAP_FROM)
source flow/setup.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set mode [file rootname [file tail $::env(LAYOUT_SDC)]]

# Read the base budget
set channel [open $::env(ECO_BUDGET)]
set worst {}
set required {}
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    worst {dict set worst [lindex $line 1] [lindex $line 2]}
    required {dict set required [lindex $line 1],[lindex $line 2] [lindex $line 3]}
  }
}
close $channel
if {[dict size $worst] != 2 || ![dict size $required]} {
  fail "$::env(ECO_BUDGET) holds no budget"
}

# Setup slack of one endpoint in ps
# An output is judged against its required time in the base database. The layout takes the port budgets from
# a reference register at the mean clock arrival, and the change moved that reference by up to 20 ps, where
# sign-off's reference moved under 1 ps.
proc setup_slack {corner endpoint} {
  set path [lindex [find_timing_paths -path_delay max -corner $corner -to $endpoint] 0]
  set key $corner,[get_full_name $endpoint]
  if {[dict exists $::required $key]} {
    return [expr {[dict get $::required $key] - [$path data_arrival_time] * 1e12}]
  }
  return [expr {[$path slack] * 1e12}]
}

# Next faster threshold of the same cell, if it has the same width and may be used
proc faster_master {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL faster] && ![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L faster]} {
    return ""
  }
  foreach pattern $::env(DONT_USE_LAYOUT) {
    if {[string match $pattern $faster]} {
      return ""
    }
  }
  set other [[ord::get_db] findMaster $faster]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
    return ""
  }
  return $faster
}

# Endpoints below the base figure: registers by their slack, every output by its base budget
set changed {}
foreach corner $::env(ECO_SWAP_CORNERS) {
  set target [dict get $worst $corner]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max $target] {
    if {![dict exists $required $corner,[get_full_name [$path pin]]]} {
      lappend endpoints [$path pin]
    }
  }
  foreach port [all_outputs] {
    if {[dict exists $required $corner,[get_full_name $port]]} {
      lappend endpoints $port
    }
  }
  set short 0
  foreach endpoint $endpoints {
    set slack [setup_slack $corner $endpoint]
    if {$slack >= $target} continue
    incr short
    set before $slack

    # Try each cell of the worst path one threshold faster, and keep the swap that gains most
    while {$slack < $target} {
      set path [lindex [find_timing_paths -path_delay max -corner $corner -to $endpoint] 0]
      set best ""
      set best_slack $slack
      foreach point [$path points] {
        set pin [$point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set faster [faster_master $inst]
        if {$faster eq ""} continue
        set slower [[$inst getMaster] getName]
        replace_cell [$inst getName] $faster
        set trial [setup_slack $corner $endpoint]
        replace_cell [$inst getName] $slower
        if {$trial > $best_slack + 0.01} {
          set best [list $inst $faster]
          set best_slack $trial
        }
      }
      if {$best eq ""} break
      lassign $best inst faster
      if {![dict exists $changed [$inst getName]]} {
        dict set changed [$inst getName] [[$inst getMaster] getName]
      }
      replace_cell [$inst getName] $faster
      set slack $best_slack
    }
    puts [format "swap: %s %s %s from %.2f to %.2f ps (base %.2f)" $mode $corner [get_full_name $endpoint] $before $slack $target]
  }
  puts "swap: $mode $corner, $short endpoints below the base figure of [format %.2f $target] ps"
}

# List the swaps
dict for {name master} $changed {
  puts "swap: $name $master -> [[[$block findInst $name] getMaster] getName]"
}
puts "swap: [dict size $changed] cells changed threshold in $mode mode"
foreach corner {slow fast} {
  puts [format "swap: %s %s worst setup %.2f ps" $mode $corner [worst_slack -max -corner $corner]]
}

write_db $build/$::env(ECO_SWAP_TO).odb
puts "swap: done in [expr {[clock seconds] - $stage_start}] s"

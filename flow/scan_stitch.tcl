# Scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops by clock
# Gated lane flops count as clk, since the clock passes their gates with scan_en low
set domains {}
set domain_of {}
foreach clock {clk reg_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if {[string match SDF* [[[$block findInst $name] getMaster] getName]]} {
      lappend flops $name
      dict set domain_of $name $clock
    }
  }
  dict set domains $clock $flops
}
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
set clocked [expr {[llength [dict get $domains clk]] + [llength [dict get $domains reg_clk]]}]
if {$clocked != $scan_count} {
  fail "$scan_count scan flops, but $clocked of them on clk or reg_clk alone"
}

# Asynchronous inputs: those without an input delay
check_setup -verbose -no_input_delay > $build/logs/asynchronous_inputs.txt
set asynchronous_inputs {}
set channel [open $build/logs/asynchronous_inputs.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> port]} {
    lappend asynchronous_inputs $port
  }
}
close $channel

# Source of a flop's data pin, through buffers and inverters: a port name, an instance name, or nothing
proc data_source {inst_name} {
  set block [ord::get_db_block]
  set net [[[$block findInst $inst_name] findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Synchronizers
# A first stage takes its data from an asynchronous input or from a flop of the other clock. Its second stage
# follows it directly in the chain, so the first stage feeds only the flop after it and never ends a chain.
set first_stages {}
set second_stage_of {}
set sources {}
dict for {flop clock} $domain_of {
  set source [data_source $flop]
  dict set sources $flop $source
  if {$source in $asynchronous_inputs} {
    dict set first_stages $flop $clock
  } elseif {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
    dict set first_stages $flop $clock
  }
}
dict for {flop source} $sources {
  if {[dict exists $first_stages $source]} {
    if {[dict exists $second_stage_of $source]} {
      fail "synchronizer stage $source feeds two flops"
    }
    dict set second_stage_of $source $flop
  }
}
dict for {flop clock} $first_stages {
  if {![dict exists $second_stage_of $flop]} {
    fail "synchronizer stage $flop has no second stage"
  }
}
puts "scan: [dict size $first_stages] synchronizers kept in order within their chains"

# Chain links: a flop, or a synchronizer's two stages, at the first flop's place
proc links_of {flops} {
  global first_stages second_stage_of
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set seconds {}
  foreach second [dict values $second_stage_of] {
    dict set seconds $second 1
  }
  set links {}
  foreach flop $flops {
    if {[dict exists $seconds $flop]} continue
    set members [list $flop]
    if {[dict exists $second_stage_of $flop]} {
      lappend members [dict get $second_stage_of $flop]
    }
    set box [[$block findInst $flop] getBBox]
    lappend links [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $members]
  }
  return $links
}

# Order by location: bands of four rows, run east and west in turn
proc snake {links} {
  set bands {}
  foreach link $links {
    lassign $link x y members
    dict lappend bands [expr {int(floor($y / 1.08))}] $link
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 0 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach link $row {
      lappend order {*}[lindex $link 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Chain from scan_in[index] through the flops to scan_out[index]
# The scan output's former driver, the tied placeholder of the RTL, is removed with its tie cell once unread.
proc stitch {index flops} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]

  foreach flop $flops {
    set inst [$block findInst $flop]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[llength $flops]_$flop"]
      $output connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set placeholder [$port getNet]
  if {$placeholder ne "NULL"} {
    set ties {}
    foreach iterm [$placeholder getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend ties [$input getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
    }
    $port disconnect
    odb::dbNet_destroy $placeholder
    foreach tie $ties {
      if {[llength [$tie getITerms]] == 1} {
        set tie_cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
        odb::dbInst_destroy $tie_cell
      }
    }
  }
  $port connect $previous
}

# Sixteen chains on clk in slices from west to east, one on reg_clk
set clk_links [lsort -real -index 0 [links_of [dict get $domains clk]]]
set clk_total [llength [dict get $domains clk]]
set chains {}
set taken 0
set slice {}
foreach link $clk_links {
  lappend slice $link
  incr taken [llength [lindex $link 2]]
  if {$taken >= $clk_total * ([llength $chains] + 1) / 16.0 || $link eq [lindex $clk_links end]} {
    lappend chains [snake $slice]
    set slice {}
  }
}
if {[llength $chains] != 16} {
  fail "the clk flops form [llength $chains] chains, not 16"
}
lappend chains [snake [links_of [dict get $domains reg_clk]]]

set description [open $build/scan_chains.txt w]
puts $description "# Scan chains in shift order, scan_in to scan_out; each flop's QN drives the next SI"
set index 0
foreach chain $chains {
  stitch $index $chain
  set clock [expr {$index < 16 ? "clk" : "reg_clk"}]
  puts "scan: chain $index on $clock, [llength $chain] flops"
  puts $description "chain $index $clock [llength $chain] [join $chain { }]"
  incr index
}
close $description

# Scan enable tree
# The enable reaches every scan flop and clock gate. Its loads go in groups of up to 24, in location order,
# each behind a buffer at the group's centre, and the buffers likewise, until one buffer drives them all.
proc group_centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
}
set scan_enable [$block findNet scan_en]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set level 0
while {1} {
  set loads [lsearch -all -inline -not -exact [lmap iterm [$scan_enable getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] == 1 && $level > 0} break
  set points [lmap iterm $loads {
    set box [[$iterm getInst] getBBox]
    list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] [list $iterm]
  }]
  set ordered [snake [lsort -real -index 0 $points]]
  set groups [expr {max(1, int(ceil([llength $ordered] / 24.0)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * [llength $ordered] / $groups}] [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
    set name scan_enable_${level}_$group
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation {*}[group_centre $members]
    $buffer setPlacementStatus PLACED
  }
  puts "scan: scan_en tree level $level, $groups buffers"
  incr level
}

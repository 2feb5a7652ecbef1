# Scan flops

# Every flop is replaced by the scan flop of the same drive and threshold, DFFHQN by SDFH and DFFLQN by SDFL,
# under the same name and on the same nets. Both store the complement at QN, so the function is unchanged while
# scan_en is low. The test enables join scan_en here, and the scan inputs are stitched by location after the
# first global placement. The masters differ in pins, so each flop is made anew rather than swapped.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "the netlist has no scan_en net"
}
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(.+)$} $master -> edge drive vt]} {
    set scan_master [[ord::get_db] findMaster SDF$edge${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      fail "no scan flop replaces $master at [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "  [$inst getName] ($master) has no scan twin"
    incr plain
  }
}
if {$plain} {
  fail "$plain flops or latches are left without scan"
}
puts "scan: $swapped flops swapped for scan flops"

# Test enables of the clock gates
# Synthesis ties the test enable of every gate that it infers low. Each gate takes scan_en instead, so that shift
# mode clocks every flop behind it, and a tie cell that is left with no load is removed.
set joined 0
set released {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend released $net
  }
  $test_enable connect $scan_enable
  incr joined
}
set ties 0
foreach net [lsort -unique $released] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]]} continue
  set driver [[lindex $iterms 0] getInst]
  if {![string match TIE* [[$driver getMaster] getName]]} continue
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr ties
}
puts "scan: $joined clock gate test enables joined to scan_en, $ties tie cells removed"

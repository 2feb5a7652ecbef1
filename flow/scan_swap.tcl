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

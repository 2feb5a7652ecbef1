# Hold buffers at the scan chain heads

# Give every scan input three hold buffers before its chain's first flop
# The buffers that placement put there were taken out again by the functional repairs, which see no path
# through the scan inputs, and the first flops of chains 0 and 1 missed shift-mode hold by 40 ps at SS. Two buffers still left
# chain 0 3 ps short at FF, behind its long wire from the west edge.
set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set port_net [$bterm getNet]
  set heads {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend heads $iterm
    }
  }
  if {![llength $heads]} continue

  set head [lindex $heads 0]
  lassign [[$head getInst] getLocation] head_x head_y
  $head disconnect
  set previous $port_net
  foreach stage {0 1 2} {
    set buffer [odb::dbInst_create $block $hold_master scan_in_${index}_eco_hold_$stage]
    set net [odb::dbNet_create $block scan_in_${index}_eco_hold_${stage}_net]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $head_x $head_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend eco_nets $net
    set previous $net
  }
  $head connect $previous
  lappend eco_nets $port_net
  incr added
  puts "eco: scan_in\[$index\] gets three hold buffers before [[$head getInst] getName]"
}
global_connect
puts "eco: $added scan inputs buffered"

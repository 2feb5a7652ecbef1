# SLVT share of cells
# Seen to fail on a copy of the final database whose RVT and LVT buffers and inverters were swapped to SLVT.

set build $::env(BUILD_DIR)
set stage $::env(CHECK_STAGE)
source flow/checks.tcl

if {![file exists $build/$stage.odb]} {
  fail "$build/$stage.odb is missing"
}
read_db $build/$stage.odb
puts "SLVT share: $stage layout"

# Cells by threshold, taps, fill and memories aside
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    fail "cell [$inst getName] ($master) has no threshold flavour"
  }
  dict incr counts $flavour
}
dict for {flavour count} $counts {
  puts [format "SLVT share: %-4s %6d cells" [dict get {R RVT L LVT SL SLVT} $flavour] $count]
}

# The specification's limit
check_slvt_share 32

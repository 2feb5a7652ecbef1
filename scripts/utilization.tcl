# Utilization of the core
# Seen to fail on the placed database against the starting target of 46%, which it misses (about 73%).

set build $::env(BUILD_DIR)
set stage $::env(CHECK_STAGE)
if {[info commands fail] eq ""} {
  source flow/checks.tcl
}

# Database, unless the caller has one open
if {[ord::get_db_block] eq "NULL"} {
  if {![file exists $build/$stage.odb]} {
    fail "$build/$stage.odb is missing"
  }
  read_db $build/$stage.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells, taps and memories over the core, fill and decap aside
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set areas {cells 0.0 taps 0.0 memories 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas memories [expr {[dict get $areas memories] + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}
set used [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization: %s layout, core %.1f um2" $stage $core_area]
dict for {kind area} $areas {
  puts [format "utilization: %-8s %9.1f um2" $kind $area]
}
puts [format "utilization: %.1f%% of the core" $utilization]

# Starting target, where one is given
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
  set target $::env(UTILIZATION_TARGET)
  set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 3}]
  if {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.1f%% is not within %s points of the starting target of %s%%" $utilization $tolerance $target]
  }
  puts [format "check: utilization %.1f%% within %s points of %s%%" $utilization $tolerance $target]
}

# Power grid

set start floorplan
source flow/setup.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 under every row, a mesh from M5 to M9, and the block's supply pins on the M9 straps.
# Signals route on M1 to M7, so the M5 to M7 straps are narrow; M8 and M9 carry the current along and across the
# strip. Their widths and pitches are the settings'. For release 1.0, halving the M6 and M7 pitches from 10.8 and
# 21.6 um, and the M8 and M9 pitches from 14.4 and 28.8 um, cut the mean static drop on a trial netlist from 81 to
# 19 mV, at the same estimated power.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The cut pitches keep the V6, V7 and V8 arrays at the deck's spacing, which the default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories
# Their supply pins are M4 bars across the whole macro, joined to the M5 straps that pass over it
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_supplies

write_db $build/grid.odb
puts "grid: done in [expr {[clock seconds] - $stage_start}] s"

# Floorplan

set start netlist
source flow/setup.tcl
source flow/regions.tcl

# Outline
# The die is the frozen outline. The core holds the whole numbers of rows and sites nearest to the outline less
# 1.08 um on each side, from 1.08 um in at the lower left, so its upper and right margins differ from that by less
# than half a row or a site (1.076 um on the right).
lassign $outline outline_width outline_height
set margin 1.08
set rows [expr {round(($outline_height - 2 * $margin) / 0.27)}]
set sites [expr {round(($outline_width - 2 * $margin) / 0.054)}]
set core_right [expr {$margin + $sites * 0.054}]
set core_top [expr {$margin + $rows * 0.27}]
if {$core_right > $outline_width - 1.0 || $core_top > $outline_height - 1.0} {
  fail "the core of $sites sites and $rows rows leaves less than 1 um to the outline"
}
initialize_floorplan -die_area [list 0 0 $outline_width $outline_height] \
  -core_area [list $margin $margin $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set spans [region_spans]
puts "floorplan: core $core_left $core_bottom $core_right $core_top, $rows rows"
dict for {name span} $spans {
  puts [format "floorplan: region %-8s %6.1f to %6.1f um" $name {*}$span]
}

# Memories
# Each has a halo of its own. Its pins lie on the west edge in R0, so MY turns them east.
# A memory's M4 pins sit on tracks when its y is a multiple of the M4 pitch, so every y is rounded down to it.
set halo $macro_halo
set channel $macro_channel
proc track_floor {y} {
  expr {floor($y / 0.048) * 0.048}
}

# A memory's signal pins are 24 nm stubs on its pin edge, 24 nm from M4 supply stripes that run inside it. Where
# a via lands on a stub, its M4 enclosure can reach the stripe, and how far depends on where the M3 and M5
# tracks (a common period of 0.144 um) cross the stub. A delay line placed at one phase of that period left 413
# spacing faults at its pins, and its neighbour at another none, so every delay line is moved, by less than one
# period away from its halo's neighbour, to the phase at which its pins routed clean.
proc pin_phase_x {x width orient direction} {
  set period 0.144
  if {$orient eq "MY"} {
    set edge [expr {$x + $width}]
    set phase 0.132
  } else {
    set edge $x
    set phase 0.027
  }
  set steps [expr {($edge - $phase) / $period}]
  set steps [expr {$direction eq "east" ? ceil($steps) : floor($steps)}]
  expr {round(($x + $phase + $steps * $period - $edge) * 1000) / 1000.0}
}

# Delay lines
# Lanes 0 and 1 lie west of the FFT and lanes 2 and 3 east of it. Each memory takes the far end of its lane,
# with its pins towards the FFT, whose data it stores, and the lane's logic in the channel between.
foreach lane {0 1 2 3} {
  set names [memories "u_lane$lane.u_delay.*" fakeregfile_128x64]
  if {[llength $names] != 1} {
    fail "lane $lane has [llength $names] delay line memories, not one"
  }
  set master [[$block findInst $names] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  lassign [dict get $spans lane$lane] x0 x1
  if {$lane < 2} {
    set x [expr {$x0 + $halo}]
    set orient MY
    set direction east
  } else {
    set x [expr {$x1 - $halo - $width}]
    set orient R0
    set direction west
  }
  place_macro -macro_name $names -location [list [pin_phase_x $x $width $orient $direction] [track_floor [expr {$core_top - $height}]]] -orientation $orient
}

# Record banks and grant queue
# The two banks face each other across the logic channel between them, either at the two ends of the controller
# region or, where the settings give the channel's width, at its west end, nearest the lanes.
# The grant queue stands below the west bank, its pins facing the same channel, and against the south edge, so
# that the corridor between it and the bank is as wide as it can be for the wires between lanes and controller.
set banks [memories "u_ctrl.*" fakeram_256x64]
set queue [memories "u_ctrl.*" fakeram7_128x64]
if {[llength $banks] != 2 || [llength $queue] != 1} {
  fail "the controller has [llength $banks] record banks and [llength $queue] grant queues, not two and one"
}
lassign [dict get $spans control] x0 x1
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_bottom [track_floor [expr {$core_top - $bank_height}]]
place_macro -macro_name [lindex $banks 0] -location [list [expr {$x0 + $halo}] $bank_bottom] -orientation MY
if {$bank_channel eq ""} {
  set east_bank_x [expr {$x1 - $bank_width}]
} else {
  set east_bank_x [expr {$x0 + $halo + $bank_width + $bank_channel}]
}
place_macro -macro_name [lindex $banks 1] -location [list $east_bank_x $bank_bottom] -orientation R0
place_macro -macro_name $queue -location [list [expr {$x0 + $halo}] [track_floor [expr {$core_bottom + 0.048}]]] -orientation MY

check_macros $halo $channel

# Pins
# The front end lies north over the filter, the equalizer south under each lane, the MAC links and the register
# port east, and the test port west.
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}
proc edge_span {span} {
  format "%.2f-%.2f" {*}$span
}
set_io_pin_constraint -pin_names [port_names fe_*] -region top:[edge_span [dict get $spans filter]]
set_io_pin_constraint -pin_names [port_names rst_n] -region top:[edge_span [dict get $spans fft]]

# The clock enters at the centroid of the four lanes, which the FFT region is centred on
set centroid [expr {([tcl::mathop::+ {*}[dict get $spans lane0] {*}[dict get $spans lane1] {*}[dict get $spans lane2] {*}[dict get $spans lane3]]) / 8.0}]
set_io_pin_constraint -pin_names clk -region top:[edge_span [list [expr {$centroid - 1}] [expr {$centroid + 1}]]]
foreach lane {0 1 2 3} {
  set_io_pin_constraint -pin_names [port_names eq${lane}_*] -region bottom:[edge_span [dict get $spans lane$lane]]
}
# The east pins keep below a bank that stands against the east edge
set east_ports [port_names {grant_* report_* reg_*}]
set east_top $outline_height
if {$east_bank_x + $bank_width > $core_right - $halo} {
  set east_top [expr {$bank_bottom - $halo}]
}
set_io_pin_constraint -pin_names $east_ports -region right:[edge_span [list 0 $east_top]]
set_io_pin_constraint -pin_names [port_names scan_*] -region left:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# Pins in the order of the reference abstract
# Where the settings name one, each interface keeps the place that the pin placer chose for it, and its pins are
# laid out again around the middle of that place in the order and on the layers of the reference.
if {$pin_reference ne "" && $pin_placement eq "exact"} {
  source flow/pins.tcl
  set reference [reference_pins $pin_reference]
  place_exact $reference
  puts "floorplan: [llength $reference] pins placed where $pin_reference has them"
} elseif {$pin_reference ne ""} {
  source flow/pins.tcl
  set reference [reference_pins $pin_reference]
  set fft_span [dict get $spans fft]
  set pin_groups [list \
    north {fe_*} [dict get $spans filter] \
    north {clk} [list [expr {$centroid - 1}] [expr {$centroid + 1}]] \
    north {rst_n} $fft_span \
    south {eq0_*} [dict get $spans lane0] \
    south {eq1_*} [dict get $spans lane1] \
    south {eq2_*} [dict get $spans lane2] \
    south {eq3_*} [dict get $spans lane3] \
    east {grant_* report_* reg_*} [list 0.5 $east_top] \
    west {scan_*} [list 0.5 [expr {$outline_height - 0.5}]]]
  set placed 0
  foreach {edge patterns span} $pin_groups {
    set names {}
    foreach name [edge_order $reference $edge] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          break
        }
      }
    }
    set along {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        fail "port $name of the pin reference is not in the design"
      }
      set box [$bterm getBBox]
      lappend along [expr {($edge in {north south} ? [$box xCenter] : [$box yCenter]) / double($dbu)}]
    }
    set centre [expr {[tcl::mathop::+ {*}$along] / [llength $along]}]
    place_group $reference $names $centre {*}$span
    incr placed [llength $names]
  }
  if {$placed != [llength $reference]} {
    fail "$placed of the [llength $reference] pins of $pin_reference were placed in its order"
  }
  puts "floorplan: $placed pins placed in the order and on the layers of $pin_reference"
}

# Taps and row cuts around the memories
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Scan flops
source flow/scan_swap.tcl

write_db $build/floorplan.odb
puts "floorplan: done in [expr {[clock seconds] - $stage_start}] s"

# Port timing, flat or by the timing model

set side $::env(PORT_SIDE)
set corner $::env(PORT_CORNER)
set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)
source flow/checks.tcl
if {$side ni {flat model file} || $corner ni {ss ff}} {
  fail "port timing: side $side or corner $corner unknown"
}
puts "port timing: $side at $corner"

# One corner alone
define_corners $corner
foreach library [concat $::env([dict get {ss SLOW_LIBS ff FAST_LIBS} $corner]) $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $library
}

# Block, flat from the final database or as its model in a wrapper of the same ports
# The model is timed twice: under the derates of the constraints, as the top times it, and without a derate on
# its own arcs, which gives the figures as the file holds them.
if {$side eq "flat"} {
  read_db $::env(BUILD_DIR)/final.odb
} else {
  read_liberty -corner $corner $views/${top}_$corner.lib
  read_verilog $::env(PORT_WRAPPER)
  link_design ${top}_wrapper
}

# Functional constraints
# The budgets are set before the clocks are propagated, so that they count from the clock pins as the model's
# arcs do and not from the mean arrival at the registers.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics of the flat block
if {$side eq "flat"} {
  read_spef $views/${top}_$corner.spef
}
if {$side eq "file"} {
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells ${top}_$corner/$top]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells ${top}_$corner/$top]
}

# Zero budgets and uncertainty
# Slack then reads directly as the model's figures: setup is the period less the setup slack, hold the negative
# hold slack, and the clock-to-output delays the period less the setup slack and the hold slack.
set_clock_uncertainty 0 [all_clocks]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set base [regsub {\[.*} $name {}]
  if {[regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_.*)$} $base]} continue
  set clock [expr {$base in {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata} ? "reg_clk" : "clk"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend ports [list $name [get_property $port direction] $clock]
}
if {[llength $ports] < 300} {
  fail "port timing: only [llength $ports] functional ports"
}

# Figures of each port, with the register behind it in the flat block
set channel [open $::env(PORT_REPORT) w]
puts $channel "port,direction,clock,late_ps,early_ps,register"
set timed 0
foreach entry $ports {
  lassign $entry name direction clock
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  if {$late eq "INF" || $early eq "INF"} {
    puts $channel "$name,$direction,$clock,,,"
    continue
  }
  set register ""
  if {$side eq "flat"} {
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -from $port -path_delay max] 0]
      set register [regsub {/[^/]*$} [get_full_name [get_property $path endpoint]] {}]
    } else {
      set path [lindex [find_timing_paths -to $port -path_delay max] 0]
      set register [regsub {/[^/]*$} [get_full_name [get_property $path startpoint]] {}]
    }
  }
  if {$direction eq "input"} {
    set late [expr {$period - $late}]
    set early [expr {-$early}]
  } else {
    set late [expr {$period - $late}]
  }
  puts $channel [format "%s,%s,%s,%.2f,%.2f,%s" $name $direction $clock $late $early $register]
  incr timed
}
close $channel
puts "port timing: $timed of [llength $ports] ports timed, written to $::env(PORT_REPORT)"

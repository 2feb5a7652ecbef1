# Layout settings, release 1.0

# Floorplan
# Outline in um, fixed from the frozen netlist at 46% starting utilization, five to one
set outline {450.95 89.91}
set outline_aspect 5.0

# Region weights from west to east, the plan's widths of its 360 um outline
set region_plan {filter 72 lanes01 66 fft 63 lanes23 66 control 80}

# Memory keep-out and the free channel before each pin edge
set macro_halo 2.0
set macro_channel 10.0

# Record banks at the two ends of the controller region
set bank_channel {}
set tap_distance 25

# Abstract whose pin order and layers the pins keep, if any, and whether they keep its exact places
set pin_placement order
set pin_reference {}

# Power grid straps: layer, width, spacing, pitch and offset in um
set grid_straps {
  M5 0.12  0.072 5.4  0.3
  M6 0.288 0.096 5.4  0.513
  M7 0.544 0.096 10.8 2.0
  M8 1.6   2.0   7.2  2.0
  M9 1.6   2.0   14.4 4.0
}

# Placement
set placement_density 0.6

# Spare cells, placed after the scan chains: master, count and tie level of each type in a group, the grid of groups
# in columns and rows, the TIEHI and TIELO cells, and the distance in um from any free point of the core to the
# nearest group; none where empty
set spare_cells {}
set spare_grid {}
set spare_tie_cells {}
set spare_reach {}

# Clock tree
# Built by the tree builder, or by structure (trunk) with the cells of clock_trunk
set clock_structure builder
set clock_trunk {}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L
# Aims of the tree at the slow corner in ps, slew at the register clock pins and skew; none where empty
set clock_slew_target {}
set clock_skew_target {}
# Registers per leaf buffer; the tree builder's choice where empty
set clock_leaf_loads {}

# Repair
# Hold repaired after the tree (1) or only after global route (0)
set clock_hold_repair 1
# Margins in ps. The HB delay cells, barred by the platform's list, are freed for hold repair.
set setup_margin 25
set hold_margin 10
set routed_hold_margin 10
set routed_hold_missed_only 0
set hold_cells {*/HB*}
set correlated_estimates 0

# Routing
set routing_adjustment 0.25

# Layout settings, compact derivative of release 1.1

# Floorplan
# Same height as release 1.1; the width gives 60% starting utilization on a fresh synthesis of the 1.1 source
set outline {355.374 89.91}
set outline_aspect {}

# Region weights from west to east: each region's placed area with its memories, for equal density
set region_plan {filter 1478 lanes01 3775 fft 1896 lanes23 3770 control 7554}

# Memory keep-out and the free channel before each pin edge
set macro_halo 2.0
set macro_channel 10.0

# Record banks at the west end of the controller region, facing each other across a channel of this width
set bank_channel 30.0
set tap_distance 25

# Abstract whose pin order and layers the pins keep, if any, and whether they keep its exact places
set pin_placement order
set pin_reference views/limpkin.lef

# Power grid straps: layer, width, spacing, pitch and offset in um
set grid_straps {
  M5 0.12  0.072 5.4  0.3
  M6 0.288 0.096 5.4  0.513
  M7 0.544 0.096 10.8 2.0
  M8 1.6   2.0   7.2  2.0
  M9 1.6   2.0   14.4 4.0
}

# Placement
set placement_density 0.7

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
set clock_slew_target 55
set clock_skew_target 20
# Registers per leaf buffer; the tree builder's choice where empty
set clock_leaf_loads {}

# Repair
# Hold repaired after the tree (1) or only after global route (0)
set clock_hold_repair 1
# Margins in ps. Hold is padded only with cells of the layout's own list, and before routing on estimates that
# follow the extraction rules.
set setup_margin 25
set hold_margin 12
set routed_hold_margin 10
set routed_hold_missed_only 1
set hold_cells {}
set correlated_estimates 1

# Routing
set routing_adjustment 0.25

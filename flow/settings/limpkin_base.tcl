# Layout settings, release 2.1: release 2.0's netlist with a designed clock tree and spare cells

# Floorplan
# Outline of the compact derivative, which this netlist replaces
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
set pin_placement exact
set pin_reference views/compact/limpkin.lef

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

# Spare cells, placed after the scan chains (plan, section Spare cells): master, count and tie level of each type in
# a group, the grid of groups in columns and rows, the TIEHI and TIELO cells, and the distance in um from any free
# point of the core to the nearest group
set spare_cells {
  SDFHx1_ASAP7_75t_R  2 0
  INVx1_ASAP7_75t_R   4 0
  NAND2x1_ASAP7_75t_R 2 0
  NOR2x1_ASAP7_75t_R  2 1
  AND2x2_ASAP7_75t_R  1 0
  OR2x2_ASAP7_75t_R   1 1
  AO22x1_ASAP7_75t_R  2 1
  AO32x1_ASAP7_75t_R  2 1
  AO221x1_ASAP7_75t_R 1 1
  OA332x1_ASAP7_75t_R 1 1
  BUFx2_ASAP7_75t_R   2 1
}
set spare_grid {12 3}
set spare_tie_cells {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set spare_reach 33

# Clock tree
# clk by structure (plan, section Clock tree of release 2.1); reg_clk by the tree builder with the aims below
set clock_structure trunk
set clock_trunk {
  root_cell BUFx24_ASAP7_75t_L
  centre_cell BUFx24_ASAP7_75t_L
  arm_cell BUFx24_ASAP7_75t_L
  arm_loads 6
  arm_reach 88
  tap_cell BUFx24_ASAP7_75t_L
  tap_columns 8
  tap_loads 12
  tap_sizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  distribution_cell BUFx24_ASAP7_75t_L
  distribution_loads 8
  distribution_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  gate_cells {ICGx1_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  lane_gate_bits 256
  lane_gate_cell ICGx5_ASAP7_75t_L
  lane_feed_cell BUFx24_ASAP7_75t_L
  leaf_loads 45
  leaf_cells {16 BUFx8_ASAP7_75t_L 48 BUFx12_ASAP7_75t_L 64 BUFx16f_ASAP7_75t_L}
  leaf_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  gated_leaf_loads 48
  gated_leaf_span 60
  memory_cell BUFx12_ASAP7_75t_L
  trunk_layers M6-M7
  slew_share 0.7
  balance_tolerance 3
  balance_offset 0
  pin_slew 52
  trunk_width *2
  tap_layers M5-M6
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root BUFx12_ASAP7_75t_L
set clock_slew_target 55
set clock_skew_target 20
set clock_leaf_loads 45

# Repair
# Hold repaired only after global route, whose wires the designed tree is balanced on
set clock_hold_repair 0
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

# libraries
# The register file's view is read only so that the constraints find the cell
# that they derate. Every instance of it sits inside the partitions.
set vt_flavors {L}
set macro_lefs [list $::env(PARTITION_DIR)/hbsr_port.lef]
set macro_libs [list $::env(PARTITION_DIR)/hbsr_port_CORNER.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib]
set supply_nets {VDD VSS}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
# every stage that repairs hold may use the kit's delay cells, as in the partition
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# outline
# Columns from the west: three partitions with plain channels between them,
# then the column of the channel slices. Rows from the south: edge strip,
# south partitions, spine, north partitions, edge strip. Partitions sit on a
# grid that keeps their M3 and M5 pins on the top's tracks.
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set partition_x_grid 0.432
set channel_width 10.0
set east_column 30.0
set edge_strip 14.04
set spine_height 90.18
set north_row {u_port0 u_port1 u_port2}
set south_row {u_port3 u_port4 u_port5}
set partition_halo 1.08

# pins
set vertical_pin_layers {M5 M7}
set horizontal_pin_layers {M4 M6}
set side_pins {
  right 0.75 1.00 {m0_axi_*}
  right 0.50 0.75 {m1_axi_*}
  right 0.25 0.50 {m2_axi_*}
  right 0.00 0.25 {m3_axi_*}
  left  0.40 0.60 {apb_* noc_clk pclk noc_rst_n presetn scan_en test_mode scan_in* scan_out*}
}

# power grid
# The bumps stand on one 50 um array centred on the block, VDD and VSS
# alternating as on a checkerboard: the bump at column i and row j, counted
# from the south-west one, is VDD where i + j is even.
set rail_width 0.018
set core_straps {
  M5 0.12 0.072 2.16 1.50
  M6 0.288 0.096 4.32 1.504
  M7 0.544 4.856 10.8 2.0
}
# Each net's bumps now stand 70.7 um apart, so the mesh carries current further
# than in the first pass. Straps of 2.0 um, the widest that M8 and M9 take, at
# a 5 um pitch give each net 2.5 times the metal of 1.6 um straps every 10 um.
# The mesh starts a quarter pitch before the first bump, so that three straps
# of each net pass under every pad.
set mesh_straps {
  M8 2.0 0.5 5.0
  M9 2.0 0.5 5.0
}
set mesh_shift -1.25
set cut_pitches {M6 0.078 M8 0.114}
set bump_pitch 50.0
set bump_pad 16.0
set source_spacing 4.0

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set scan_enable scan_en
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exceptions {}
# Six noc_clk chains of about 2,090 flops keep the top's chains no longer than
# the partitions' 2,227, so the tester's shift is set by the partitions.
set scan_chains {
  {scan_in[0] scan_out[0] noc_clk}
  {scan_in[1] scan_out[1] noc_clk}
  {scan_in[2] scan_out[2] noc_clk}
  {scan_in[28] scan_out[28] noc_clk}
  {scan_in[29] scan_out[29] noc_clk}
  {scan_in[30] scan_out[30] noc_clk}
  {scan_in[3] scan_out[3] pclk}
}
set scan_chain_head {*_sync.meta*}
set scan_band 2.16
set scan_out_buffer BUFx2_ASAP7_75t_L

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set routing_adjustment 0.25

# clock tree
# Eleven gates stop the crossbar's slices and the monitor. Each stands with its
# enable register at the mean location of the registers behind it.
set slice_gate_cell u_clk_ctrl.u_gate.u_icg
set slice_enable_register {u_clk_ctrl.enable$*}
set slice_gate_count 11
set gate_wire_limit 60
set gate_buffer BUFx4_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 65
set clock_max_skew 30
set clock_cluster_size 32
set clock_cluster_diameter 40
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trunk_cells {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_column_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set root_delay_sizes {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set balance_corner slow
set balance_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# the partition's minimum input delays assume the top's registers at most 15 ps ahead of its mean
set balance_limit 15
# An aim after the top's mean helped some partitions' inputs at SS and cost
# others their hold at FF, so the partitions aim at the mean.
set balance_offset 0
set port_buffers_kept 1
set port_buffer BUFx2_ASAP7_75t_L

# timing repair
set setup_margin 10
set hold_margin 6
set other_modes {shift hydrus_bsr_shift.sdc}
set eco_setup_margin 10

# routing
# M1 is left to pin access, since signal wires on M1 over a cell's own V0 broke V0.M1.AUX.3
set route_bottom_layer M2
set route_top_layer M7
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ============================================================================
# settings.tcl   Layout settings of efmd_chip by stage
# ============================================================================

set design_top        efmd_chip
set platform_dir      $::env(PLATFORM_DIR)
set thread_count      4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set sram_master       RM_IHPSG13_1P_1024x64_c2_bm_bist

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/$sram_master.lef]

# The platform's copy of the SRAM Liberty gives the output load limit in
# farads under a pF unit, which reads as nearly no load. The kit's own copy
# gives it in pF, so every stage reads the kit's.
set sram_lib_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set slow_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]

set dont_use_cells {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Wire values for estimates, in kohm/um and pF/um, fitted to sign-off's
# extraction at maximum RC: layers against the global routes of run 5,
# signal and clock wires against its placement.
set layer_rc {
  Metal1     6.90E-04  1.93E-04
  Metal2     4.52E-04  2.03E-04
  Metal3     4.45E-04  1.63E-04
  Metal4     4.41E-04  1.63E-04
  Metal5     4.42E-04  1.73E-04
  TopMetal1  1.25E-05  1.34E-04
}
set wire_rc_signal    {9.1E-04  1.84E-04}
set wire_rc_clock     {1.55E-03 1.84E-04}

# Cut resistance in kohm, as in the technology LEF and at sign-off. The
# platform's RC script sets a tenth of it, and the database keeps it.
set cut_rc {
  Cont 22.0E-03  Via1 20.0E-03  Via2 20.0E-03  Via3 20.0E-03  Via4 20.0E-03
  TopVia1 4.0E-03  TopVia2 2.2E-03
}

# Extraction by the kit's rules at their nominal model; sign-off scales the
# capacitance by corner (maximum RC at slow, minimum at fast).
set extraction_rules  $platform_dir/IHP_rcx_patterns.rules
set corner_cap_scale  {slow 1.12 fast 0.88}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die, pad ring and core box in microns
set die_size          3580.0
set io_length         180.0
set io_offset         140.0
set bondpad_size      70.0
set core_margin       360.0

# The north-west quarter of the die stays free for analog. The L keeps a
# band of l_gap outside its inner edges for the supply ring.
set reserved_x        [expr {$die_size / 2.0}]
set reserved_y        [expr {$die_size / 2.0}]
set l_gap             40.0

set place_site        CoreSite
set io_site_width     1.0
set corner_master     sg13g2_Corner
set bondpad_master    bondpad_70x70
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Pads by edge, in order along the edge (west and east bottom to top, south
# and north left to right). They spread evenly over the edge, the west edge
# only below the reserved corner and the north edge only over pads_north_span
# microns east of it.
set pad_edge_margin   10.0
set pads_north_span   400.0
set pads_west {
  fe_clk fe_lpp fe_wob_0 fe_wob_1 fe_wob_2 fe_wob_3 iovdd_0 iovss_0
  fe_wob_4 fe_wob_5 fe_wob_6 fe_wob_7 vss_0 vdd_0
}
set pads_south {
  fe_bits_0 fe_bits_1 fe_bits_2 fe_bits_3 fe_bits_4 fe_bits_5 fe_bits_6
  fe_bits_7 vdd_1 vss_1 hc_clk hc_valid hc_data_0 hc_data_1 hc_data_2
  hc_data_3 hc_rst_n iovdd_1 iovss_1 clk rst_n vdd_2 vss_2 test_mode scan_en
}
set pads_east {
  vdd_3 vss_3 ho_data_0 ho_data_1 ho_data_2 ho_data_3 ho_data_4 ho_data_5
  ho_data_6 ho_data_7 iovdd_2 ho_valid ho_clk ho_start iovss_2 ho_data_8
  ho_data_9 ho_data_10 ho_data_11 ho_data_12 ho_data_13 ho_data_14
  ho_data_15 vdd_4 vss_4
}
set pads_north {
  vdd_5 vss_5 iovdd_3 iovss_3
}

# Tracks on the cells' grid of 0.48 um by 0.42 um
set track_pitches {
  Metal1    0.48 0.42
  Metal2    0.48 0.42
  Metal3    0.48 0.42
  Metal4    0.48 0.42
  Metal5    0.48 0.42
  TopMetal1 2.28 2.28
  TopMetal2 4.00 4.00
}

set signal_layers     Metal1-TopMetal1
set top_signal_layer  TopMetal1
set grid_layers       {TopMetal1 TopMetal2}

# Share of each layer's tracks kept from the global router, in the balance
# of the clock tree, the routing stage and the ECO. Metal1 holds the cells'
# pins and rails and serves short hops only; Metal2 and Metal3 keep room for
# pin access, which speeds the detailed router up.
set layer_adjustments {
  Metal1    0.80
  Metal2    0.65
  Metal3    0.50
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# SRAM slots: name, orientation and lower-left corner in microns, x from
# the core's west edge (west) or from the L's inner edge (inner), y from the
# L's inner horizontal edge. The comb stands along the south arm under the
# reserved corner, three pairs facing 100 um channels. The east arm holds
# three unrotated macros, two facing a shared channel, and one rotated
# beside them next to the reserved corner.
set sram_slots {
  comb_0   R90   west    20.00  -794.48
  comb_1   R270  west   456.46  -794.48
  comb_2   R90   west   812.92  -794.48
  comb_3   R270  west  1249.38  -794.48
  comb_4   R90   west  1605.84  -794.48
  comb_5   R270  west  2042.30  -794.48
  east_r   R90   inner   20.00    40.58
  east_0   MX    inner  456.46    40.58
  east_1   R0    inner  456.46   477.04
  east_2   R0    inner  456.46   933.50
}

# Slot of each SRAM index, by the frame buffer's groups: block A fills the
# comb's first five, block B the comb's east end and the east arm, where
# SRAMs 6 and 7 share the channel.
set sram_slot_of {
  0 comb_0  1 comb_1  2 comb_2  3 comb_3  4 comb_4
  5 comb_5  6 east_0  7 east_1  8 east_2  9 east_r
}
set sram_index_pattern {\[(\d+)\\?\]}

set macro_halo        10.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Each net's ring is 10 um wide on both layers, 3 um from the other net's.
# On TopMetal2 the grid script narrows the VDD ring to keep the space
# beside a wide line (wide_line_spacing, TM2.bR).
set ring_width        10.0
set ring_spacing      3.0
set ring_offset       4.0

# TopMetal1 straps are 6 um wide. TopMetal1 carries signals too, but the
# routed layout uses about 5 % of its tracks. Against 4 um, the wider straps
# cut the strap resistance by a third and add half again to the TopVia2 cuts
# to TopMetal2 and to the cuts of each via stack. At 8 um the via stacks took
# so many Metal2 to Metal5 tracks that the clock tree missed its skew and
# insertion targets. TopMetal2 carries the supply alone; its straps are 20 um
# wide, which keeps TopMetal2 with its fill at 63 % against the kit's 70 %
# density (one column of fill squares in each gap instead of two at 16 um).
set strap_width       6.0
set tm2_strap_width   20.0
set strap_pitch       75.6
set strap_offset      18.0

# Half-pitch TopMetal1 straps over the standard cells. Each stands 10 um east
# of a mesh strap of the other net, so that the pair blocks one TopMetal1
# channel instead of two. The grid tool drops a strap that comes closer than
# twice the layer's spacing (3.28 um) to one of another net, which rules out
# a tighter pair. The channel between two pairs is then 21.8 um, which holds
# a rail strap and its clearance (16 um). The offset of 18 um puts every
# TopMetal1 strap beside the reserved corner either wholly in the band, where
# it goes, or clear of the ring's inner edges.
set half_pitch_shift  10.0

# A shape of TopMetal1 or TopMetal2 wider than 30 um needs slits (Slt.c), and
# lines wider than 5 um keep 5 um apart (TM2.bR)
set slit_width_max    30.0
set wide_line_spacing 5.0

# Longest Metal1 rail segment between two via stacks, and from a rail's end
# to its first stack, over the south arm
set rail_gap_max      40.0
set rail_end_max      20.0

# An added strap keeps this far from every other TopMetal1 shape. Its ends
# meet the SRAM straps and the mesh, where the router found spacing faults
# between wide TopMetal1 shapes 3.7 um apart.
set rail_clearance    5.0

set sram_strap_width  3.0
set sram_strap_pitch  30.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.60

# Inclusive regions: name, cell patterns, anchor, offset, width and height
# in microns. A south_west box starts at the core's corner, moved east by
# the offset; an east strip runs the core's full height along its east edge.
set placement_regions {
  front_end   {u_core/u_fe/*}            south_west   0.0  300.0 300.0
  host_output {u_core/u_host/u_output*}  east         0.0   60.0   0.0
}
set scan_chain_count  16
set scan_domains {
  u_pad_clk         clk_core
  u_pad_fe_clk      clk_fe
  u_pad_hc_clk      clk_hc
}
set scan_flop_map {
  sg13g2_dfrbp_1    sg13g2_sdfrbp_1
  sg13g2_dfrbp_2    sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Repair by the router's own check after global route, in each cleanup round
# of detailed route and in the ECO. The SRAM's LEF gives its pins the gate
# and diffusion areas of its GDS, so nets into the SRAMs are judged there too.
set antenna_diode      sg13g2_antennanp
set antenna_margin     30
set antenna_eco_rounds 3

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group in each compact group of about spare_group_sinks clk_core
# registers, free or behind a clock gate, and spare_channel_groups along each
# pin channel of the comb
set spare_group_sinks     350
set spare_channel_groups  4
set spare_channel_width   50.0
set spare_row_length      40.0

# Mix of a group: name, cell and count. Every input is tied low, at most
# spare_tie_fanout to a tie cell, and every output is left open.
set spare_tie             sg13g2_tielo
set spare_tie_fanout      8
set spare_mix {
  nand2   sg13g2_nand2_2    3
  nor2    sg13g2_nor2_2     3
  inv     sg13g2_inv_2      2
  aoi21   sg13g2_a21oi_1    1
  aoi22   sg13g2_a22oi_1    1
  mux2    sg13g2_mux2_1     1
  buf     sg13g2_buf_4      2
  flop    sg13g2_dfrbp_1    2
}

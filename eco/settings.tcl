# ============================================================================
# settings.tcl   Settings of the supply strap ECO
# ============================================================================

# Strap places
set strap_shift       6.0
set strap_reach       20.0

# Clearances in um
set tm1_clearance     2.0
set stack_clearance   0.3
set macro_clearance   2.0

# The grid's own vias at a 4 um TopMetal1 strap: Metal1 rail to TopMetal1,
# and TopMetal1 to a 16 um TopMetal2 strap
set stack_vias {
  via1_2_4000_440_1_10_410_410
  via2_3_4000_440_1_10_410_410
  via3_4_4000_440_1_10_410_410
  via4_5_4000_440_1_10_410_410
  via5_6_4000_440_1_4_840_840
}
set top_via_name      via6_7_4000_16000_8_2_1960_1960

# Routing, as in the release's route stage
set layer_adjustments {
  Metal1    0.80
  Metal2    0.65
  Metal3    0.50
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}
set route_iterations  64

# A strap at a hot spot's worst pin where the nearest strap of its net is
# farther than the reach, searched in steps up to the search width
set pin_reach         8.0
set pin_search        16.0
set row_reach         4.0

# A strap that does not fit at its place moves by up to this shift
set fit_shift         6.0
set fit_step          0.48

# An SRAM read net counts as routed round past twice its pins' span and this
set detour_margin     100.0

# Paths under the release's worst setup slack at sign-off (0.436 ns, run 20)
# and a margin for the router's extraction are routed once more
set slow_path_slack   0.46
set slow_path_count   400

# Clock nets that may be routed again; the rest of the tree keeps its wires
set rerouted_clocks   {clknet_*}
set short_clock_length 25.0

# A short row's rails are drawn on to a ring bar of their net this near
set link_reach        30.0

# Via array onto a TopMetal2 strap that the span covers only in part
set short_top_via_name   via6_7_4000_10000_5_2_1960_1960
set short_top_via_height 10.0

# ============================================================================
# crossings.sdc   Clock domain crossings of every mode
# ============================================================================

# In functional use clk_fe and clk_hc have no phase relation to clk_core, so
# hold is not timed across, and setup gives way to a bound of one core period
# without clock latency. In shift the same paths end at data pins that scan_en
# deselects, as every scan chain stays within one clock domain.

# ----------------------------------------------------------------------------
# Front end and core
# ----------------------------------------------------------------------------

# FIFO words, Gray pointers and the overflow toggle cross to clk_core through
# two-flop synchronizers. The bound keeps the pointer bits in Gray order and
# settles each word before the pointer that shows it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# The read pointer and the decode reset cross to clk_fe, under the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# ----------------------------------------------------------------------------
# Command port and core
# ----------------------------------------------------------------------------

# The held packet and its request cross to clk_core by a four-phase
# handshake. The packet is stable for two core cycles before the synchronized
# request is seen, which the bound keeps.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_hc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_hc] -to [get_clocks clk_core]

# The acknowledge and the core reset state cross to clk_hc, under the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_hc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hc]

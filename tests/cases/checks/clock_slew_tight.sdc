# ============================================================================
# clock_slew_tight.sdc   Clock slew limit that no tree meets
# ============================================================================

set_max_transition -clock_path 0.1 [all_clocks]

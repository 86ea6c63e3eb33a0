# ============================================================================
# func.sdc   Functional mode without a clock transition limit
# ============================================================================

create_clock -name clk_core -period 9.433 [get_ports clk]

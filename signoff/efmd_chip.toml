# ============================================================================
# efmd_chip.toml   Sign-off configuration of the decoder chip
# ============================================================================

include = "signoff/efmd_chip.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/efmd_chip.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------------
# Corners: the kit's three, with the pad cells' Liberty at the matching core
# supply (I/O supply at its own nominal for that corner)
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
rc        = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
rc        = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
rc        = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Board load and shift-mode budgets, which the specification leaves to the
# implementation: 5 pF is about 2 pF of trace and 3 pF of controller input;
# shift gives each side 16 ns of the 40 ns test cycle
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "ho_*"
load_ff = 5000

[[timing.port]]
name     = "fe_*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "hc_*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "ho_*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# The output pads' Liberty caps their pin at 2.1 pF and 1.2 ns, below any
# board load, while their tables reach well beyond 5 pF
[[timing.macro_pin]]
name   = ["u_pad_ho_*/pad"]
reason = "board load of 5 pF on the host output pads, inside the pad's own delay tables"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are stitched in the layout: scan inputs share fe_bits and fe_wob,
# scan outputs share ho_data through the RTL's test mux, and the clock gates'
# test pins follow scan_en
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and test_mode low"

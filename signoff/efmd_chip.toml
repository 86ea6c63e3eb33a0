# ============================================================================
# efmd_chip.toml   Sign-off configuration of the decoder chip
# ============================================================================

include = "signoff/efmd_chip.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/efmd_chip.v"
def   = "build/be/results/final.def"
gds   = "build/be/results/final.gds"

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
# Power window of the virus run: two whole block periods, from the first row
# packet of block 1 to that of block 3, so that both blocks fill and drain
# once inside it and the first fill, with the host link idle, stays out
# ----------------------------------------------------------------------------

[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

# Core power of the virus window: 15 % below release 1.4's 19.41 mW
[[goal]]
figure = "core_power_mw"
value  = "power_mw - pad_power_mw"
max    = 16.5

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

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Views: the kit's cells and, since the layout is read from its DEF, the pad
# cells' LEF, layout and netlist beside them
# ----------------------------------------------------------------------------

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Board load and test-mode budgets, which the specification leaves to the
# implementation: 5 pF is about 2 pF of trace and 3 pF of controller input;
# shift and capture give each side 16 ns of the 40 ns test cycle, and the
# tester holds its inputs 4 ns past the clock edge, which covers the core
# tree's insertion delay at the chain heads
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "ho_*"
load_ff = 5000

[[timing.port]]
name     = "fe_*"
modes    = ["shift", "capture"]
input_ns = [4.0, 16.0]

[[timing.port]]
name     = "hc_*"
modes    = ["shift", "capture"]
input_ns = [4.0, 16.0]

[[timing.port]]
name      = "ho_*"
modes     = ["shift", "capture"]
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

# Bond pads that the pad ring places over each pad cell
[[macro]]
name = "bondpad_70x70"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib  = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# ----------------------------------------------------------------------------
# Clock-domain crossings (shift only moves the chains and is not searched)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["bist"]
from   = ["rst_n", "hc_rst_n"]
reason = "the resets have the func structure; with A_BIST_EN high the macros' BIST pins count as flip-flops, so the BIST drivers that the reset clears read as synchronizer stages"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["rst_n"]
reason = "in test mode the reset bypass takes rst_n to every clear without a synchronizer; the tester holds rst_n high from the end of test_setup through every load, capture and unload"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["u_core.u_clk.*", "u_core.u_cmd.*"]
to     = ["ho_data"]
reason = "in test mode two ho_data bits show the last flops of the clk_fe and clk_hc chains, which the layout stitches by location (u_clk.u_rst_fe.released and u_cmd.u_receiver.nibbles[0] in release 1.5), so the entry names their units; each changes only at a shift edge of its own clock, the tester strobes it 36 ns after that edge, and the capture cycle pulses one clock only"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "hc_rst_n"]
reason = "chip and command resets assert at once in every domain and are released through each domain's reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["u_core.u_clk.decode_run", "u_core.u_clk.u_rst_core.released"]
reason = "the decode path's reset clears the FIFO write pointer and its read pointer synchronizer at once through the flush synchronizer, whose output, behind the test-mode bypass, holds the write side in reset and flushed until the second clk_fe edge after the release; the core's reset state stops the command receiver through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_cmd.u_config.ack", "u_core.u_cmd.u_config.drop_ack", "u_core.u_cmd.u_receiver.drop_req",
          "u_core.u_cmd.u_receiver.req", "u_core.u_fe.overflow_toggle", "u_core.u_fe.u_fifo.read_gray",
          "u_core.u_fe.u_fifo.write_gray"]
reason = "four-phase command handshake and its drop report, the FIFO overflow toggle and the Gray pointers, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_fe.u_fifo.g_entry[*].value"]
to     = ["u_core.u_fe.low_nibble", "u_core.u_fe.lpp", "u_core.u_fe.nibble", "u_core.u_fe.wob_sample"]
reason = "FIFO entries are read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_cmd.u_receiver.packet"]
to     = ["u_core.u_cmd.u_config.command"]
reason = "the held packet stays still from the request until the acknowledge has returned low, and the core samples it behind the synchronized request"

[[crossing]]
scheme = "other"
from   = ["fe_bits", "fe_wob"]
to     = ["u_core.u_fe.captured"]
reason = "synchronous to fe_clk with 0.8 to 8.6 ns of input delay; only their scan-data paths carry the 40 ns bound that makes them look asynchronous"

# ----------------------------------------------------------------------------
# Registers that the rtl check leaves unpaired
# ----------------------------------------------------------------------------

# With the wobble loop's step gates the check reads the RTL a second way and
# pairs no register of the FIR's two-dimensional arrays, although synthesis
# keeps their names (line[7][0] in the netlist against line[23] in the
# reading). eqcheck proves the final netlist equal to the RTL with them
# (make equiv-final); here the registers they feed rest on the random runs.
[[retimed]]
registers = ["u_core.u_wob.u_fir.line", "u_core.u_wob.u_fir.pair", "u_core.u_wob.u_fir.product", "u_core.u_wob.u_fir.group_sum"]
reason    = "the check pairs none of the FIR's two-dimensional registers since release 1.5 although their names are kept; the final netlist's proof pairs them"

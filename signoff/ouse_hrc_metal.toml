# ==============================================================================
# ouse_hrc_metal.toml    Sign-off configuration of the metal change
# ==============================================================================

include = ["signoff/ouse_hrc.limits.toml", "signoff/ouse_hrc.feeds.toml"]
name    = "ouse_hrc_metal"
design  = "build/metal/design.json"
patience = 3

[vars]
layout = "build/final/flow/ouse_hrc_metal"

[files]
synth = "build/metal/flow/synth/ouse_hrc.v"
def   = "$layout.def"
gds   = "$layout.gds"

# The kit's functional core behind a model of the macro's own pins, which
# hands every access to the testbench's schedule checks (interface,
# section 7), in RTL and netlist runs alike
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/hrc_tb_sram_model.sv"]

# The kit's clock gate, modelled with checks of its test enable against
# test_mode and scan_en (specification, sections 8.3 and 14.3)
[sim]
models = ["tb/hrc_tb_clock_gate_model.sv"]

# ------------------------------------------------------------------------------
# Frozen base layers of the final revision
# ------------------------------------------------------------------------------

# The change reconnects spare cells of the final revision's routed layout in
# metal and via layers only. Every cell stays in place, fill and ties
# included, and the layers that the change does not need keep their shapes.
[frozen]
start  = "build/final/flow/ouse_hrc_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the final revision's base layers are the ones taken to masks, and the metal change keeps them and every layer that it does not need"

# Each egress pixel within four lines plus 32 cycles of its ingress beat
[[goal]]
figure = "bench_latency_excess_cycles"
max    = 32.0

# Power of the workload, a tenth below release 1.2's 125.0 mW (section 14.1
# of the specification)
[[goal]]
figure = "power_mw"
max    = 112.5

# The 82 nets that the stage's table reconnects in the release 1.4 layout
# (nets_changed.txt), and three more that the router lays again as it
# clears shorts of its first pass
[[goal]]
figure = "nets_rerouted"
max    = 85

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.write_gray*"]
reason = "Gray write pointer, into the read side through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.write_active*"]
reason = "write side out of reset, into the read side, where it clears the read pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_fifo.g_word[*].stored"]
reason = "FIFO words held in flip-flops, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "rx_rst_n"]
modes  = ["func"]
reason = "resets assert asynchronously and are released through hrc_reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from   = ["u_pix_reset_sync.second_stage"]
modes  = ["func"]
reason = "the synchronized pix reset also holds the rx side in reset, asserting its synchronizer at once and released through it in rx_clk"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement, where the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The extra rules run on one core and take over an hour on this die, so the
# main rules are checked on every run, as they are at a release of this size.
[decks]
extra_rules = false

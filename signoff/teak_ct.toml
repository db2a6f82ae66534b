# =============================================================================
# teak_ct.toml : sign-off configuration of the teak_ct block
# =============================================================================

include = "signoff/teak_ct.limits.toml"
design  = "design.json"
patience = 4

# The three functional clocks and the forwarded bf_clk come from one root
# through clock gates, so their edges keep a fixed phase.
related_clocks = [["clk_root", "clk_half", "clk_quarter", "bf_clk"]]

[files]
synth = "build/flow/results/sky130hd/teak_ct/base/1_synth.v"
odb   = "build/flow/results/sky130hd/teak_ct/base/6_final.odb"
gds   = "build/flow/results/sky130hd/teak_ct/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/teak_ct_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/teak_ct_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# -----------------------------------------------------------------------------
# Crossings and inserted logic
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asynchronous reset pin, synchronized on the free clk_root branch"

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
to_ns    = "workload_end_ns"

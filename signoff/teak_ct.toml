# =============================================================================
# teak_ct.toml : sign-off configuration of the teak_ct block
# =============================================================================

include = "signoff/teak_ct.limits.toml"
design  = "design.json"
patience = 4

# The three functional clocks and the forwarded bf_clk come from one root
# through clock gates, so their edges keep a fixed phase.
related_clocks = [["clk_root", "clk_half", "clk_quarter", "bf_clk"]]

# The flow's build folder. A trial on another folder: -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_2_yosys.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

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

# The run-time copy of the LEF carries a gate area on each input pin, so that
# antenna repair protects the nets into the SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM Liberty asks for 0.04 ns on its address, mask and control inputs,
# which no kit cell can drive; these pins are held to the SDC's 0.75 ns instead.
[[timing.macro_pin]]
name   = ["u_*_bank*/u_sram/addr0*", "u_*_bank*/u_sram/addr1*", "u_*_bank*/u_sram/wmask0*",
          "u_*_bank*/u_sram/din0*", "u_*_bank*/u_sram/csb0", "u_*_bank*/u_sram/csb1",
          "u_*_bank*/u_sram/web0"]
reason = "the macro's 0.04 ns input slew limit is met by no cell of the kit"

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

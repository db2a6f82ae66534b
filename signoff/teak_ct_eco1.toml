# =============================================================================
# teak_ct_eco1.toml : sign-off configuration of release 1.3
# =============================================================================

include = ["signoff/teak_ct.limits.toml", "eco/eco1_frozen.toml"]
patience = 4

# signoff reads the paths in design.json from the repository root, so
# make eco1-tree writes a copy of the patched tree's design.json whose
# RTL, bench, test and model paths lead into $eco1/tree.
design = "$eco1/design.json"

related_clocks = [["clk_root", "clk_half", "clk_quarter", "bf_clk"]]

# The patched tree from make eco1-tree, the released flow folder, and the
# last repair's stage of make eco1 with the patched netlist and the ECO
# layout
[vars]
eco1  = "build/eco1"
flow  = "build/flow"
stage = "build/eco1-stage/timing/final"

# -----------------------------------------------------------------------------
# Physical ECO
# -----------------------------------------------------------------------------

# The patched RTL synthesised with the flow's settings, and the released
# layout with the changed cones copied in
[files]
synth = "$stage/synth/1_2_yosys.v"
odb   = "$stage/flow/6_final.odb"
gds   = "$stage/flow/6_final.gds"

# The release layout stays as it was, but for the released gates that the
# patch removes and the registers that it adds, which the committed
# eco/eco1_frozen.toml included above lists by name. Every other released
# cell keeps its place, and every clock cell and sink its clock.
[frozen]
start  = "$flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 adds the silent count of section 5.4 to the release layout"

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
lef  = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

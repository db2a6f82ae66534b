# Teak-CT sign-off limits, from the specification

kind = "block"
kit = "sky130hd"
cells = 70000                      # twice the planned 35,000 placed cells

[limits]
ir_drop_pct = 2                    # static drop on each rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # power on met4 and met5

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0 }

# Clocks: setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name = "clk_root"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 53.332
uncertainty_ns = [0.05, 1.6]

[[timing.clock]]
name = "bf_clk"
modes = ["func"]
period_ns = 53.332
uncertainty_ns = [0.05, 1.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets

[[timing.port]]
name = ["row_*", "col_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["bf_*"]
modes = ["func"]
output_ns = [0.0, 24.0]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput, credit return and memory

[[goal]]
figure = "bench_in_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_out_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_credit_return_cycles"
max = 12

[[goal]]
figure = "macro_area_um2"
min = 2270000                      # eight 512x32 SRAMs of 683.1 x 416.54 um

# Outline: 46% starting utilization of the frozen netlist's cells and
# macros (2,647,996 um2) gives a core of 5,756,512 um2 and, with the
# margins, a die of about 5,860,800 um2 at an aspect of at most 1.5:1

[[goal]]
figure = "die_area_um2"
max = 5861000

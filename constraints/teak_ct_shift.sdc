# ----------------------------------------------------------------------
#  teak_ct_shift.sdc    scan shift mode constraints
# ----------------------------------------------------------------------

# ======================================================================
#  Clocks
# ======================================================================
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ======================================================================
#  Derates
# ======================================================================
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ======================================================================
#  Mode
# ======================================================================
# Shift mode: the root mux passes scan_clk, and scan_en opens every clock
# gate through its test enable, so scan_clk reaches every register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk_root reaches nothing past the root mux in this mode.
set_case_analysis 0 [get_ports clk_root]

# ======================================================================
#  Drivers and loads
# ======================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM view is characterized only to 0.04 ns of input slew, which no
# driver meets at ss. Its pins are held to this design limit instead.
set_max_transition 0.750 [current_design]

# The clock tree is held to the worst stage input slew of its budget at ss
# (0.45 ns, the plan, section 12.9) with a little room, so that no stage
# slows the next by a soft edge.
set_max_transition -clock_path 0.500 [all_clocks]

# ======================================================================
#  Ports
# ======================================================================
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains, west
set scan_in      [get_ports {scan_in[*]}]
set scan_out     [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_outside -max 12.000 $scan_in
set_input_delay  {*}$scan_outside -min  0.000 $scan_in
set_output_delay {*}$scan_outside -max 12.000 $scan_out
set_output_delay {*}$scan_outside -min  0.000 $scan_out

# Functional ports, which shift only through their port registers. bf_clk
# carries scan_clk out through its root gate and is timed as data here.
set data_in      [get_ports {in_data[*] in_valid row_rx_data[*] row_rx_valid[*] row_tx_credit[*] col_rx_data[*] col_rx_valid[*] col_tx_credit[*]}]
set data_out     [get_ports {in_ready row_rx_credit[*] row_tx_data[*] row_tx_valid[*] col_rx_credit[*] col_tx_data[*] col_tx_valid[*] bf_data[*] bf_valid bf_clk}]
set_input_delay  {*}$scan_outside -max 12.000 $data_in
set_input_delay  {*}$scan_outside -min  0.000 $data_in
set_output_delay {*}$scan_outside -max 12.000 $data_out
set_output_delay {*}$scan_outside -min  0.000 $data_out

# ======================================================================
#  Reset
# ======================================================================
# Its bound below runs from the pin itself, so the input delay is taken at
# the clock source and not at the registers' mean arrival.
set_input_delay  0.000 -clock scan_clk [get_ports rst_n]

# rst_n is asynchronous at the pin and enters only a two-flop
# synchronizer. Its path is bounded from the pin, without the clock
# latencies, instead of timed to a clock, and it has no hold requirement.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
#  teak_ct_func.sdc    functional mode constraints
# ----------------------------------------------------------------------

# ======================================================================
#  Clocks
# ======================================================================
create_clock -name clk_root -period 13.333 [get_ports clk_root]

# The divided clocks leave their root gates on aligned rising edges, high
# for one clk_root high phase.
create_generated_clock -name clk_half    -source [get_ports clk_root] -edges {1 2 5} \
    [get_pins u_clocks/u_gate_half/u_cell/GCLK]
create_generated_clock -name clk_quarter -source [get_ports clk_root] -edges {1 2 9} \
    [get_pins u_clocks/u_gate_quarter/u_cell/GCLK]

# Forwarded to the beamformer through its own root gate, in phase with clk_quarter.
create_generated_clock -name bf_clk      -source [get_ports clk_root] -edges {1 2 9} \
    [get_ports bf_clk]

set_clock_uncertainty -setup 0.400 [get_clocks clk_root]
set_clock_uncertainty -setup 0.800 [get_clocks clk_half]
set_clock_uncertainty -setup 1.600 [get_clocks {clk_quarter bf_clk}]
set_clock_uncertainty -hold  0.050 [all_clocks]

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
# Functional mode: the root mux passes clk_root and every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low by the test controller outside scan, and reaches
# nothing past the root mux in this mode.
set_case_analysis 0 [get_ports scan_clk]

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
set root_outside [at_mean_arrival clk_root]

# Local ingress, west
set ingress_in   [get_ports {in_data[*] in_valid}]
set ingress_out  [get_ports in_ready]
set_input_delay  {*}$root_outside -max 5.300 $ingress_in
set_input_delay  {*}$root_outside -min 0.000 $ingress_in
set_output_delay {*}$root_outside -max 5.300 $ingress_out
set_output_delay {*}$root_outside -min 0.000 $ingress_out

# Row links, north, and column links, east
set link_in      [get_ports {row_rx_data[*] row_rx_valid[*] row_tx_credit[*] col_rx_data[*] col_rx_valid[*] col_tx_credit[*]}]
set link_out     [get_ports {row_rx_credit[*] row_tx_data[*] row_tx_valid[*] col_rx_credit[*] col_tx_data[*] col_tx_valid[*]}]
set_input_delay  {*}$root_outside -max 7.300 $link_in
set_input_delay  {*}$root_outside -min 0.000 $link_in
set_output_delay {*}$root_outside -max 7.300 $link_out
set_output_delay {*}$root_outside -min 0.000 $link_out

# Beamformer output, south, against the bf_clk pin
set beamformer   [get_ports {bf_data[*] bf_valid}]
set_output_delay -clock bf_clk -max 24.000 $beamformer
set_output_delay -clock bf_clk -min  0.000 $beamformer

# Scan ports, west, idle in this mode
set scan_in      [get_ports {scan_in[*]}]
set scan_out     [get_ports {scan_out[*]}]
set_input_delay  {*}$root_outside -max 6.667 $scan_in
set_input_delay  {*}$root_outside -min 0.000 $scan_in
set_output_delay {*}$root_outside -max 6.667 $scan_out
set_output_delay {*}$root_outside -min 0.000 $scan_out

# ======================================================================
#  Reset
# ======================================================================
# Its bound below runs from the pin itself, so the input delay is taken at
# the clock source and not at the registers' mean arrival.
set_input_delay  0.000 -clock clk_root [get_ports rst_n]

# rst_n is asynchronous at the pin and enters only a two-flop
# synchronizer. Its path is bounded to half a clk_root period from the
# pin, without the clock latencies, instead of timed to a clock, and it
# has no hold requirement.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

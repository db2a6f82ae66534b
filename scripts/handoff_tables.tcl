# ----------------------------------------------------------------------
#  handoff_tables.tcl    bf_clk latency and bf output timing
# ----------------------------------------------------------------------

source [file dirname [info script]]/load_timing.tcl

proc arrivals {port} {
    set pin [sta::get_port_pin_error port $port]
    return [list [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}] \
                 [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
}

# ======================================================================
#  bf_clk pin
# ======================================================================
# Rising edges only, because the beamformer samples on them. The arrival
# counts from the clk_root edge and takes in the SDC's driving cell there.
set pin [sta::get_port_pin_error port [get_ports bf_clk]]
puts "CHECK clock bf_clk [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
puts "CHECK period [get_property [get_clocks bf_clk] period]"

# ======================================================================
#  Beamformer outputs
# ======================================================================
foreach port [get_ports {bf_data[*] bf_valid}] {
    puts "CHECK output [get_full_name $port] [join [arrivals $port]]"
}
puts "CHECK end"

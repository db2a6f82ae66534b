# ----------------------------------------------------------------------
#  io_placement.tcl    pin sides and regions
# ----------------------------------------------------------------------

source $::env(FLOW_BUILD)/floorplan.tcl

proc pins_on {region pattern} {
    lassign $region edge start end
    set_io_pin_constraint -pin_names [get_ports $pattern] -region $edge:$start-$end
}

# ======================================================================
#  West: clocks, reset, scan and local ingress
# ======================================================================
pins_on $floorplan_pins(west_clock) {clk_root scan_clk}
pins_on $floorplan_pins(west)       {rst_n test_mode scan_en scan_in[*] scan_out[*] in_data[*] in_valid in_ready}

# ======================================================================
#  North and east: links, each near its bank or band
# ======================================================================
foreach link {0 1 2} {
    set low  [expr {16 * $link}]
    set high [expr {$low + 15}]
    foreach {side region} {row north_link col east_link} {
        set bits {}
        foreach bus {rx_data tx_data} {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend bits ${side}_${bus}\[$bit\] }
        }
        foreach bus {rx_valid rx_credit tx_valid tx_credit} { lappend bits ${side}_${bus}\[$link\] }
        pins_on $floorplan_pins($region$link) $bits
    }
}

# ======================================================================
#  South: beamformer output
# ======================================================================
pins_on $floorplan_pins(south_beamformer) {bf_data[*] bf_valid bf_clk}

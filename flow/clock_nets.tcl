# ----------------------------------------------------------------------
#  clock_nets.tcl    clock network net type and routing rule
# ----------------------------------------------------------------------

# Cells that pass the clock on: buffers, inverters, delay cells, clock
# gates and the test mux. Registers and macros end the network.
set ::clock_pass_cells {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate\w+|sdlclkp|dlclkp|mux2)_}
set ::clock_trunk_driver sky130_fd_sc_hd__buf_16

# Every net from the clock ports down to the register and SRAM clock pins.
proc clock_network_nets {block} {
    set nets {}
    foreach port {clk_root scan_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port has no net"
        }
        lappend nets [$bterm getNet]
    }
    set seen [dict create]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {![regexp $::clock_pass_cells [[$inst getMaster] getName]]} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return [lsort -unique $nets]
}

proc clock_net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [[$term getInst] getMaster] }
    }
    return NULL
}

# The lines and taps, which buf_16 cells drive, take the double width and
# spacing rule. Leaf and delay nets stay at the default width, because
# there are thousands of them beside the registers.
proc mark_clock_nets {block} {
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} { error "no clock_trunk rule in the database" }
    set trunks 0
    set nets [clock_network_nets $block]
    foreach net $nets {
        $net setSigType CLOCK
        set driver [clock_net_driver $net]
        if {$driver ne "NULL" && [$driver getName] eq $::clock_trunk_driver} {
            $net setNonDefaultRule $rule
            incr trunks
        }
    }
    puts "Clock nets: [llength $nets], $trunks with clock_trunk"
}

# A list of faults, empty when every clock net carries its type and rule.
proc clock_net_faults {block} {
    set faults {}
    set rule [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} { return [list "no clock_trunk rule in the database"] }
    set count 0
    foreach net [clock_network_nets $block] {
        incr count
        if {[$net getSigType] ne "CLOCK"} {
            lappend faults "[$net getName] is a [$net getSigType] net"
        }
        set driver [clock_net_driver $net]
        if {$driver ne "NULL" && [$driver getName] eq $::clock_trunk_driver} {
            set has [$net getNonDefaultRule]
            if {$has eq "NULL" || [$has getName] ne "clock_trunk"} {
                lappend faults "[$net getName] lacks the clock_trunk rule"
            }
        }
    }
    if {$count < 2} { lappend faults "only $count clock nets found" }
    return $faults
}

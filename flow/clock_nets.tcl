# ----------------------------------------------------------------------
#  clock_nets.tcl    clock network net type and routing rule
# ----------------------------------------------------------------------

# Cells that pass the clock on: buffers, inverters, delay cells, clock
# gates and the test mux. Registers and macros end the network.
set ::clock_pass_cells {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate\w+|sdlclkp|dlclkp|mux2)_}
set ::clock_trunk_driver sky130_fd_sc_hd__buf_16
set ::clock_rule_drivers {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__clkbuf_16}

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
# there are thousands of them beside the registers. A double-spacing rule
# on them (met2 to met4) slowed the repair after global routing eightfold,
# in the global router's congestion passes after each change. A delay
# cell inserted below a line or hub passes the rule on to its own net,
# and such nets confined to met3 and met4 stopped the global router with
# a heap underflow (GRT-0183), so a net that no buf_16 or clkbuf_16
# drives loses the rule. The tree gives it to hub nets and line starts,
# which clkbuf_16 cells drive, itself.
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
        } elseif {$driver ne "NULL" && [$driver getName] ni $::clock_rule_drivers} {
            $net setNonDefaultRule NULL
        }
    }
    puts "Clock nets: [llength $nets], $trunks with clock_trunk"
}

# A list of faults, empty when every clock net carries its type and rule.
proc clock_net_faults {block} {
    set faults {}
    if {[$block findNonDefaultRule clock_trunk] eq "NULL"} { return [list "no clock_trunk rule in the database"] }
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

# ======================================================================
#  Route shape
# ======================================================================
# A clock net must not cross an SRAM, and its global route must stay
# within 1.5 times its half-perimeter. A net crosses a bank when both
# L-shaped paths from its driver to one of its loads pass through the
# bank (shrunk by 2 um, so that pins on its edge do not count). Nets of
# more than two loads are measured against their rectilinear spanning
# tree, which a cluster of sixteen registers needs without any detour.
# The global route is read from the guides, one gcell less on each guide
# for its end and one more of rounding at each end, and is only judged
# once a global route exists.
#
# A net whose pins lie within one gcell pitch is allowed at least three
# gcells of guide. Pins of abutting cells can fall in neighbouring gcells
# of one row, and the router sometimes joins them by a U-turn through the
# next row, which takes exactly three gcells (a 4 um net with 20.7 um of
# guide against 19.8 um by the ratio). A longer detour still fails.
set ::clock_short_guide 3
proc clock_point_of {term} {
    lassign [$term getAvgXY] found x y
    list $x $y
}

proc clock_path_blocked {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box name bx0 by0 bx1 by1
        if {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
            return $name
        }
    }
    return ""
}

proc clock_tree_length {points} {
    set inside [list [lindex $points 0]]
    set outside [lrange $points 1 end]
    set length 0
    while {[llength $outside]} {
        set best -1
        set nearest 0
        set index 0
        foreach point $outside {
            foreach other $inside {
                set distance [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
                if {$best < 0 || $distance < $nearest} {
                    set best $index
                    set nearest $distance
                }
            }
            incr index
        }
        set length [expr {$length + $nearest}]
        lappend inside [lindex $outside $best]
        set outside [lreplace $outside $best $best]
    }
    return $length
}

# The longest global route allowed, all lengths in one unit.
proc clock_route_allowance {reference span gcell {ratio 1.5}} {
    set allowed [expr {$ratio * $reference + 2 * $gcell}]
    if {$span <= $gcell} { set allowed [expr {max($allowed, $::clock_short_guide * $gcell)}] }
    return $allowed
}

proc clock_route_faults {block {ratio 1.5}} {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {2 * $dbu}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
            [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
    set grid [$block getGCellGrid]
    set routed 0
    set gcell 0
    if {$grid ne "NULL" && [llength [set steps [$grid getGridX]]] > 1} {
        set gcell [expr {[lindex $steps 1] - [lindex $steps 0]}]
    }
    set faults {}
    set unrouted {}
    set measured 0
    foreach net [clock_network_nets $block] {
        set driver {}
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [clock_point_of $term] } else { lappend loads [clock_point_of $term] }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {![llength $driver] || ![llength $loads]} continue
        lassign $driver dx dy
        foreach load $loads {
            lassign $load lx ly
            set first [clock_path_blocked $dx $dy $lx $dy $boxes][clock_path_blocked $lx $dy $lx $ly $boxes]
            set second [clock_path_blocked $dx $dy $dx $ly $boxes][clock_path_blocked $dx $ly $lx $ly $boxes]
            if {$first ne "" && $second ne ""} {
                lappend faults "[$net getName] crosses [lindex [split $first] 0]"
                break
            }
        }
        set points [concat [list $driver] $loads]
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set reference [expr {[llength $loads] > 2 ? [clock_tree_length $points] : $span}]
        set guides [$net getGuides]
        if {![llength $guides]} {
            lappend unrouted [list $net $reference]
            continue
        }
        set routed 1
        set length 0
        foreach guide $guides {
            set box [$guide getBox]
            set length [expr {$length + max([$box dx], [$box dy]) - $gcell}]
        }
        incr measured
        if {$length > [clock_route_allowance $reference $span $gcell $ratio]} {
            lappend faults [format "%s routes %.0f um against %.0f um" [$net getName] \
                [expr {$length / double($dbu)}] [expr {$reference / double($dbu)}]]
        }
    }
    if {$routed} {
        foreach item $unrouted {
            lassign $item net reference
            if {$reference > 2 * $gcell} { lappend faults "[$net getName] has no global route" }
        }
    }
    puts "Clock route shape: [llength $boxes] macros, $measured global routes measured"
    return $faults
}

# ----------------------------------------------------------------------
#  clock_balance.tcl    leaf tree delays and timing repair
# ----------------------------------------------------------------------

set ::block [ord::get_db_block]

# Register, gate and SRAM clock pins below a net, through buffers and
# delay cells.
proc sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clkbuf|buf|clkdlybuf4s\d+)_} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                lappend sinks $term
            }
        }
    }
    return $sinks
}

proc load_terms {net} {
    lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }
}

# The sinks of the tree that starts at an input pin.
proc tree_sinks {root} {
    set inst [$root getInst]
    foreach output {GCLK X} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { return [sinks_below [$out getNet]] }
    }
    return [list $root]
}

proc pin_name {term} { return "[[$term getInst] getName]/[[$term getMTerm] getName]" }

proc is_gate {term} { regexp {dlclkp} [[[$term getInst] getMaster] getName] }

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# The late arrival is the slow corner's, the later of the two.
proc slow_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF"} { return "" }
    return $late
}

proc arrivals {terms} {
    set found {}
    foreach term $terms {
        set pin [get_pins -quiet [pin_name $term]]
        if {$pin eq ""} continue
        set arrival [slow_arrival $pin]
        if {$arrival ne ""} { lappend found $arrival }
    }
    return [lsort -real $found]
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Places a delay cell in front of one input pin, beside the pin.
proc delay_pin {term cell name} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign [$term getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [list [pin_name $term]] \
        -location [list [expr {$x / double($dbu) - 6.0}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $name
}

# ======================================================================
#  Wide leaf nets
# ======================================================================
# The tree builder clusters some registers of the wide leaf groups (the
# packer capture, the scheduler address) across a whole SRAM row, and one
# clkbuf_16 over 600 to 1000 um of wire gave up to 0.39 ns of clock-pin
# slew at typical. The registers of such a net are split into tiles of
# leaf_span, each behind a buffer at its centre. repair_clock_nets is no
# help here: it buffers the trunks as well, with small cells, and took
# the insertion from 6.7 to 11.3 ns.
set leaf_span 120.0
set split 0
foreach net [$::block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {clkbuf} [[[$driver getInst] getMaster] getName]]} continue
    set loads [lmap term [load_terms $net] {
        expr {[$term isClocked] ? $term : [continue]}
    }]
    if {[llength $loads] < 4} continue
    set places [lmap term $loads {
        lassign [$term getAvgXY] found x y
        list $term [expr {$x / 1000.0}] [expr {$y / 1000.0}]
    }]
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
            - [tcl::mathfunc::min {*}$ys] <= $leaf_span} continue
    set tiles [dict create]
    foreach place $places {
        dict lappend tiles "[expr {int([lindex $place 1] / $leaf_span)}] [expr {int([lindex $place 2] / $leaf_span)}]" $place
    }
    dict for {tile group} $tiles {
        set sum_x [tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]]
        set sum_y [tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]]
        incr split
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
            -load_pins [lmap member $group { pin_name [lindex $member 0] }] \
            -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
            -buffer_name leaf_split$split -net_name leaf_split$split
    }
}
puts "Wide leaf nets: $split tile buffers"

# ======================================================================
#  Leaf trees
# ======================================================================
# A leaf tree is a leaf clock gate with its registers, or a tree of
# registers that hangs straight off a domain's tap, or one SRAM clock pin.
# Its root is the gate's clock pin or the tap load that starts it. An
# SRAM clock pin loads a delay cell so heavily (2 ns for one cell at ss)
# that it gets a buffer of its own first, and the buffer is the root.
set roots {}
foreach gate {u_gate_free u_gate_root u_gate_half u_gate_quarter} {
    set net [[[$::block findInst u_clocks/$gate/u_cell] findITerm GCLK] getNet]
    while {[llength [$net getITerms]] == 2} {
        set load [lindex [load_terms $net] 0]
        set out [[$load getInst] findITerm X]
        if {$out eq "NULL"} break
        set net [$out getNet]
    }
    foreach term [load_terms $net] {
        if {[is_gate $term]} continue
        if {![llength [lmap sink [tree_sinks $term] { expr {[is_gate $sink] ? $sink : [continue]} }]]} {
            lappend roots $term
        }
    }
}
foreach inst [$::block getInsts] {
    if {[regexp {dlclkp} [[$inst getMaster] getName]] && ![string match u_clocks/* [$inst getName]]} {
        lappend roots [$inst findITerm CLK]
    }
    if {[[$inst getMaster] isBlock]} {
        foreach term [$inst getITerms] {
            if {![$term isClocked]} continue
            set buffer [delay_pin $term sky130_fd_sc_hd__clkbuf_8 [$inst getName]_[[$term getMTerm] getName]]
            lappend roots [[$::block findInst [get_full_name $buffer]] findITerm A]
        }
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# A tree whose registers spread over more than split_spread is replaced
# by the subtrees below its root, so that each gets its own delay.
set split_spread 0.25
set pending $roots
set roots {}
while {[llength $pending]} {
    set root [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set times [arrivals [tree_sinks $root]]
    set out NULL
    foreach output {GCLK X} {
        if {[[$root getInst] findITerm $output] ne "NULL"} { set out [[$root getInst] findITerm $output] }
    }
    if {[llength $times] > 1 && [lindex $times end] - [lindex $times 0] > $split_spread && $out ne "NULL"} {
        foreach term [load_terms [$out getNet]] {
            if {![is_gate $term]} { lappend pending $term }
        }
    } else {
        lappend roots $root
    }
}
puts "Leaf trees: [llength $roots]"

# ======================================================================
#  Balance at ss
# ======================================================================
# Every leaf tree is delayed at its root until its earliest register is
# within limit_margin of the latest register of the block, and never
# past that latest one. The table's delays are a little long, so the
# first pass falls short and the second makes up the rest.
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2  1.00
    sky130_fd_sc_hd__clkdlybuf4s25_2  0.62
    sky130_fd_sc_hd__clkbuf_2         0.22
}
set limit_margin 0.35
set added 0
set latest 0.0
for {set pass 1} {$pass <= 3} {incr pass} {
    set spans {}
    foreach root $roots {
        set times [arrivals [tree_sinks $root]]
        if {![llength $times]} continue
        lappend spans [list $root [lindex $times 0] [lindex $times end]]
        if {$pass == 1} { set latest [expr {max($latest, [lindex $times end])}] }
    }
    set low  [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 1 }]]
    set high [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 2 }]]
    puts [format "Balance pass %d: registers from %.3f to %.3f ns at ss" $pass $low $high]
    if {$pass == 3} break

    set floor [expr {$latest - $limit_margin}]
    foreach span $spans {
        lassign $span root first last
        set gap [expr {min($floor - $first, $latest - $last)}]
        foreach {cell delay} $delay_cells {
            while {$gap > 0.7 * $delay} {
                incr added
                delay_pin $root $cell leaf_delay$added
                set gap [expr {$gap - $delay}]
            }
        }
    }
    estimate_parasitics -placement
}
puts "Leaf delay cells: $added"

# ======================================================================
#  Forwarded clock
# ======================================================================
# bf_clk leaves at the pin's arrival, and the bf registers launch at
# theirs. The pin is matched to the registers' mean by delay cells on the
# short net behind its root gate.
set bf_registers {}
foreach port [$::block getBTerms] {
    if {![string match bf_data* [$port getName]] && [$port getName] ne "bf_valid"} continue
    set inst [[driver_of [$port getNet]] getInst]
    while {![[$inst getMaster] isSequential]} {
        set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
    }
    lappend bf_registers [$inst findITerm CLK]
}
set bf_gate [$::block findInst u_clocks/u_gate_bf/u_cell]
set bf_pin  [sta::get_port_pin_error port [get_ports bf_clk]]
for {set round 1} {$round <= 8} {incr round} {
    set gap [expr {[mean [arrivals $bf_registers]] - [slow_arrival $bf_pin]}]
    if {$gap < 0.1} break
    foreach {cell delay} $delay_cells {
        if {$gap > 0.6 * $delay} break
    }
    set trunk [lindex [load_terms [[$bf_gate findITerm GCLK] getNet]] 0]
    delay_pin $trunk $cell bf_delay$round
    estimate_parasitics -placement
}
puts [format "bf_clk pin %.3f ns, bf registers %.3f ns at ss" [slow_arrival $bf_pin] [mean [arrivals $bf_registers]]]

# ======================================================================
#  Constraints on the built tree
# ======================================================================
# Port budgets now take the registers' mean arrival, so the SDC is read
# again with the flag set.
set ::clock_tree_built 1
read_sdc $::env(TEAK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ======================================================================
#  Timing repair
# ======================================================================
# With both corners loaded, bf_clk at its port takes the slow corner's
# latency at the fast one too, and the bf outputs showed a 2 ns hold miss
# that no buffer chain mends. Their hold is left out of this repair and
# is judged one corner at a time.
repair_timing_helper -setup
set_false_path -hold -to [get_ports {bf_data[*] bf_valid}]
repair_timing_helper -hold
unset_path_exceptions -hold -to [get_ports {bf_data[*] bf_valid}]
report_worst_slack -max
report_worst_slack -min
report_tns

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

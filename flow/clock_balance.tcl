# ----------------------------------------------------------------------
#  clock_balance.tcl    tree delays at ss and timing repair
# ----------------------------------------------------------------------

set ::block [ord::get_db_block]

proc load_terms {net} {
    lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [continue] : $term} }
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc pin_name {term} { return "[[$term getInst] getName]/[[$term getMTerm] getName]" }

# The output net of a buffer, delay cell or clock gate, or NULL for a sink.
proc passes_on {inst} {
    if {![regexp {__(clkbuf|buf|clkdlybuf4s\d+|sdlclkp)_} [[$inst getMaster] getName]]} { return NULL }
    foreach output {X GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { return [$out getNet] }
    }
    return NULL
}

# Register and SRAM clock pins below an input pin, through buffers, delay
# cells and clock gates.
proc sinks_below {term} {
    set net [passes_on [$term getInst]]
    if {$net eq "NULL"} { return [list $term] }
    set sinks {}
    foreach load [load_terms $net] {
        set sinks [concat $sinks [sinks_below $load]]
    }
    return $sinks
}

# The late arrival is the slow corner's, the later of the two.
proc slow_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF"} { return "" }
    return $late
}

# The early arrival is the fast corner's.
proc fast_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    if {$early eq "" || $early eq "INF" || $early eq "-INF"} { return "" }
    return $early
}

proc arrivals {terms {corner slow}} {
    set found {}
    foreach term $terms {
        set pin [get_pins -quiet [pin_name $term]]
        if {$pin eq ""} continue
        set arrival [${corner}_arrival $pin]
        if {$arrival ne ""} { lappend found $arrival }
    }
    return [lsort -real $found]
}

proc mean {values} {
    if {![llength $values]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Delay stages by their delay at ss in front of a buf_16 input, the
# heaviest pin they drive. A delay cell never drives another delay cell or
# a register: a clkdlybuf4s cell has a slow output edge, and in a chain
# each one slowed the next, up to 1.1 ns of slew at ss. So each delay cell
# is followed by a clkbuf_2, which restores the edge, and a chain in front
# of a register or SRAM pin ends in one as well. A chain is built from the
# longest stage down to the shortest. It comes within 0.1 ns of the delay
# asked for and never exceeds the limit, so that no tree is pushed past
# the latest register.
set ::delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2  1.30
    sky130_fd_sc_hd__clkdlybuf4s25_2  0.88
    sky130_fd_sc_hd__clkdlybuf4s15_2  0.80
    sky130_fd_sc_hd__clkbuf_2         0.30
}
set ::restore_cell sky130_fd_sc_hd__clkbuf_2
set ::added 0

proc insert_stage {term cell x y prefix} {
    incr ::added
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [pin_name $term]] -location [list $x $y] \
        -buffer_name $prefix$::added -net_name $prefix$::added]
    return [[sta::sta_to_db_inst $buffer] findITerm A]
}

# Places a chain of delay stages worth about delay ns, and at most limit,
# in front of one input pin, beside the pin, and returns the delay placed.
proc delay_pin {term delay limit prefix} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign [$term getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set sink [expr {[passes_on [$term getInst]] eq "NULL"}]
    set placed [expr {$sink ? 0.30 : 0.0}]
    set stages {}
    foreach {cell step} $::delay_cells {
        while {$placed + $step <= min($delay + 0.1, $limit)} {
            lappend stages $cell
            set placed [expr {$placed + $step}]
        }
    }
    if {![llength $stages] && !($sink && $placed <= min($delay + 0.1, $limit))} { return 0.0 }
    if {$sink} { set term [insert_stage $term $::restore_cell $x $y $prefix] }
    foreach cell $stages {
        if {$cell ne $::restore_cell} {
            set term [insert_stage $term $cell $x $y $prefix]
            set term [insert_stage $term $::restore_cell $x $y $prefix]
        } else {
            set term [insert_stage $term $cell $x $y $prefix]
        }
    }
    return $placed
}

set roots {}
foreach gate {u_gate_free u_gate_root u_gate_half u_gate_quarter} {
    set roots [concat $roots [load_terms [[[$::block findInst u_clocks/$gate/u_cell] findITerm GCLK] getNet]]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# ======================================================================
#  Balance at ss
# ======================================================================
# Every register must arrive within window of the latest one. A subtree
# whose earliest register is too early is delayed at its top input, as
# far as its own latest register allows. One that cannot take the delay
# whole is visited below, down to single registers if need be. All four
# branches are balanced together, because in shift scan_clk reaches every
# register and its skew is their spread. The spread grew by about 0.3 ns
# from placement estimates to the routed layout, so the window leaves
# 0.35 ns of the 0.6 ns skew limit for that.
set window 0.25
proc balance {term floor latest} {
    set times [arrivals [sinks_below $term]]
    if {![llength $times]} return
    set need [expr {$floor - [lindex $times 0]}]
    if {$need < 0.04} return
    set room [expr {$latest - [lindex $times end]}]
    if {$need + 0.12 <= $room - 0.05 || [passes_on [$term getInst]] eq "NULL"} {
        delay_pin $term [expr {$need + 0.15}] [expr {$room - 0.05}] leaf_delay
        return
    }
    foreach load [load_terms [passes_on [$term getInst]]] {
        balance $load $floor $latest
    }
}

set all [arrivals [concat {*}[lmap root $roots { sinks_below $root }]]]
set latest [lindex $all end]
puts [format "Balance before: registers from %.3f to %.3f ns at ss" [lindex $all 0] $latest]
for {set pass 1} {$pass <= 6} {incr pass} {
    set before $::added
    foreach root $roots {
        balance $root [expr {$latest - $window}] $latest
    }
    estimate_parasitics -placement
    set all [arrivals [concat {*}[lmap root $roots { sinks_below $root }]]]
    puts [format "Balance pass %d: registers from %.3f to %.3f ns at ss, %d delay cells" \
        $pass [lindex $all 0] [lindex $all end] $::added]
    if {$::added == $before} break
}

# ======================================================================
#  Forwarded clock
# ======================================================================
# bf_clk leaves at the pin's arrival, and the bf registers launch at
# theirs. In shift mode bf_clk is timed as an output against the mean
# arrival of every register, which lies about 0.3 ns after the bf
# registers at ss, and a pin 0.1 ns after the bf registers missed that
# hold check by 0.15 ns. The pin is brought 0.15 ns after the later of the
# two means at ss by delay stages in front of its port buffer. The line to
# the port scales with the corner unlike the tree, and a pin set at ss
# alone came 0.014 ns before the mean at ff, so the pin is also held
# 0.08 ns after the mean at ff, converted to ss by the pin's own ratio.
# With both corners loaded, a divided clock takes the slow corner's latency
# down to its divider at ff too, so the mean at ff is taken over the
# clk_root registers alone, and the margin allows for the window between
# them and the rest.
set bf_registers {}
foreach port [$::block getBTerms] {
    if {![string match bf_data* [$port getName]] && [$port getName] ne "bf_valid"} continue
    set inst [[driver_of [$port getNet]] getInst]
    while {![[$inst getMaster] isSequential]} {
        set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
    }
    lappend bf_registers [$inst findITerm CLK]
}
set all_registers {}
foreach root $roots {
    foreach sink [sinks_below $root] {
        if {![[[$sink getInst] getMaster] isBlock]} { lappend all_registers $sink }
    }
}
set root_registers {}
foreach gate {u_gate_free u_gate_root} {
    foreach root [load_terms [[[$::block findInst u_clocks/$gate/u_cell] findITerm GCLK] getNet]] {
        foreach sink [sinks_below $root] {
            if {![[[$sink getInst] getMaster] isBlock]} { lappend root_registers $sink }
        }
    }
}
set bf_pin  [sta::get_port_pin_error port [get_ports bf_clk]]
set port_buffer [[driver_of [[$::block findBTerm bf_clk] getNet]] getInst]
for {set round 1} {$round <= 4} {incr round} {
    set target [expr {max([mean [arrivals $bf_registers]], [mean [arrivals $all_registers]]) + 0.15}]
    set gap [expr {$target - [slow_arrival $bf_pin]}]
    set ratio [expr {[slow_arrival $bf_pin] / [fast_arrival $bf_pin]}]
    set fast_gap [expr {[mean [arrivals $root_registers fast]] + 0.08 - [fast_arrival $bf_pin]}]
    set gap [expr {max($gap, $fast_gap * $ratio)}]
    if {$gap < 0.05 || [delay_pin [$port_buffer findITerm A] $gap [expr {$gap + 0.3}] bf_delay] == 0.0} break
    estimate_parasitics -placement
}
puts [format "bf_clk pin %.3f ns, bf registers %.3f ns, all registers %.3f ns at ss" [slow_arrival $bf_pin] \
    [mean [arrivals $bf_registers]] [mean [arrivals $all_registers]]]
puts [format "bf_clk pin %.3f ns, clk_root registers %.3f ns at ff" [fast_arrival $bf_pin] \
    [mean [arrivals $root_registers fast]]]

# The later pin eats into the bf outputs' hold at ff. Each output gets two
# delay gates in front of its port buffer, about 0.4 ns at ff, which its
# 24 ns output budget easily takes. The flow's own hold repair cannot do
# it, because with both corners loaded bf_clk at its port takes the slow
# corner's latency at the fast one too.
set dbu [$::block getDbUnitsPerMicron]
foreach port [$::block getBTerms] {
    set name [$port getName]
    if {![string match bf_data* $name] && $name ne "bf_valid"} continue
    set input [[[driver_of [$port getNet]] getInst] findITerm A]
    lassign [$input getAvgXY] found x y
    foreach stage {1 2} {
        set label bf_hold_[regsub -all {\W} $name _]_$stage
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list [pin_name $input]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $label -net_name $label
    }
}

# ======================================================================
#  Clock net type
# ======================================================================
# The delay stages made new clock nets, which take the clock type so that
# the router and the repairs treat them as clock.
source [file join [file dirname [info script]] clock_nets.tcl]
mark_clock_nets $::block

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

# ----------------------------------------------------------------------
#  clock_rebalance.tcl    clock arrivals and delay stages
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

# ======================================================================
#  Delay stages
# ======================================================================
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
set ::restore_cell  sky130_fd_sc_hd__clkbuf_2
set ::restore_delay 0.30
set ::added 0

proc insert_stage {term cell x y prefix} {
    incr ::added
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [pin_name $term]] -location [list $x $y] \
        -buffer_name $prefix$::added -net_name $prefix$::added]
    return [[sta::sta_to_db_inst $buffer] findITerm A]
}

# Delay stages start 10 um clear of an SRAM's top and bottom edges. The
# rows along a bank's edge carry its pin escapes, and in rx64-r21 and
# rx64-r23 a delay-cell net placed there, beside a hub under row bank 2,
# detoured 55 um for 11 um at global route.
set ::bank_boxes {}
foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set dbu [$::block getDbUnitsPerMicron]
    lappend ::bank_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc clear_of_banks {x y} {
    foreach box $::bank_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 - 10.0 || $x > $x1 + 10.0} continue
        if {$y <= $y0 && $y > $y0 - 10.0} { set y [expr {$y0 - 10.0}] }
        if {$y >= $y1 && $y < $y1 + 10.0} { set y [expr {$y1 + 10.0}] }
    }
    return $y
}

# Places a chain of delay stages worth about delay ns, and at most limit,
# in front of one input pin, beside the pin, and returns the delay placed.
proc delay_pin {term delay limit prefix} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign [$term getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [clear_of_banks $x [expr {$y / double($dbu)}]]
    set sink [expr {[passes_on [$term getInst]] eq "NULL"}]
    set placed [expr {$sink ? $::restore_delay : 0.0}]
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

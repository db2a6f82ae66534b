# ----------------------------------------------------------------------
#  eco1_repair.tcl    sizing and buffering of the copied cones
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT) 5_route.sdc
set block  [ord::get_db_block]
set corner $::env(ECO1_CORNER)
set work   $::env(ECO_DIR)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met1-met4

proc net_pins {net} {
    lsort [lmap term [$net getITerms] { concat [[$term getInst] getName] [[$term getMTerm] getName] }]
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# ======================================================================
#  Released cells and nets
# ======================================================================
# Every cell of the routed base keeps its master and place, and every net
# that such a cell or a port drives keeps its pins. Only the new cells
# and the nets they drive are left free, so the repair cannot reach into
# the released logic around the copied cones. A do-not-touch cell refuses
# a buffer at its input (RSZ-3006), so the released cells are held only
# while the setup repair runs, which is the one step that sizes cells on
# the path. The held nets keep the other steps off them.
set released [dict create]
foreach line [read_lines $work/input_state.txt] {
    if {[lindex $line 0] eq "inst"} { dict set released [lindex $line 1] 1 }
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return NULL
}

set new_cells 0
set released_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        lappend released_insts $inst
    } else {
        incr new_cells
    }
}

set held_nets {}
set free_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set source [driver $net]
    if {$source ne "NULL" && ![dict exists $released [$source getName]] && ![llength [$net getBTerms]]} {
        incr free_nets
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
}

# ======================================================================
#  Clock network
# ======================================================================
# The clock nets and clock cells are held as in the ECO stage's repair,
# including the two leaf nets that gain the new registers. Registers and
# clock cells are kept off the library, so that no new register changes
# its master either.
proc clock_fanout {net} {
    set nets [list $net]
    set cells {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} continue
            if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate\w+|sdlclkp|dlclkp|mux2)_} $master]} continue
            if {$inst in $cells} continue
            lappend cells $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return [list $nets $cells]
}

set clock_nets {}
set clock_cells {}
foreach port {clk_root scan_clk} {
    lassign [clock_fanout [[$block findBTerm $port] getNet]] nets cells
    lappend clock_nets {*}$nets
    lappend clock_cells {*}$cells
}
set clock_nets  [lsort -unique $clock_nets]
set clock_cells [lsort -unique $clock_cells]
foreach net $clock_nets {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# A clock gate or mux whose data input a new cell drives stays free, so
# that the repair can buffer that input.
set clock_names [dict create]
foreach net $clock_nets { dict set clock_names [$net getName] 1 }
set held_insts {}
foreach inst $clock_cells {
    set inputs [lmap term [$inst getITerms] {
        expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [[$term getNet] getName] : [continue]}
    }]
    if {[llength [lmap name $inputs { expr {[dict exists $clock_names $name] ? [continue] : $name} }]]} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
}
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*
    */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__dlclkp* */sky130_fd_sc_hd__sdlclkp*
    */sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv* */sky130_fd_sc_hd__clkdlybuf4s*}]
puts "ECO1 $corner held: [llength $released_insts] cells, [llength $held_nets] nets, [llength $clock_nets] clock nets,\
    [llength $held_insts] clock cells"
puts "ECO1 $corner free: $new_cells new cells, $free_nets nets driven by them"

# ======================================================================
#  Input state
# ======================================================================
set held_pins [dict create]
foreach net $held_nets { dict set held_pins [$net getName] [net_pins $net] }
set held_places [dict create]
foreach inst $released_insts {
    dict set held_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

# ======================================================================
#  Parasitics
# ======================================================================
# The new nets have no wires yet, so every net is taken from its
# placement estimate, and the flow's margins of 30% on slew and 20% on
# load are kept for the rise to the routed extraction.
estimate_parasitics -placement

proc report_state {label} {
    puts "ECO1 $::corner $label: slew [sta::max_slew_violation_count],\
        load [sta::max_capacitance_violation_count],\
        setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
    report_check_types -max_slew -max_capacitance
    report_tns -digits 3
}

# ======================================================================
#  Repair
# ======================================================================
# Slew, load and wire length at ss, then setup. Hold at ff follows in a
# session of its own, because with both corners loaded a divided clock
# takes the slow latency at ff too. Buffer removal stays off as in the
# flow. Pin swapping and gate cloning are off, because both reconnect
# the inputs of a new gate, which a held net refuses (ODB-0372).
report_state before
if {$corner eq "slow"} {
    repair_design -max_wire_length 300 -slew_margin 30 -cap_margin 20
    report_state design
    foreach inst $released_insts { $inst setDoNotTouch 1 }
    repair_timing -setup -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -repair_tns 100
    foreach inst $released_insts { $inst setDoNotTouch 0 }
    foreach inst $held_insts { $inst setDoNotTouch 1 }
} else {
    repair_timing -hold -hold_margin 0.03 -skip_buffer_removal -verbose
}
report_state after

# ======================================================================
#  Result
# ======================================================================
set moved {}
dict for {name place} $held_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $place} { lappend moved $name }
}
set changed {}
dict for {name pins} $held_pins {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne $pins} { lappend changed $name }
}
if {[llength $moved] || [llength $changed]} {
    utl::error FLW 940 "The $corner repair changed held cells [lrange $moved 0 9] and nets [lrange $changed 0 9]"
}

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "ECO1 $corner cells added: $added, resized: $resized, removed: [expr {$cells_before + $added - [llength [$block getInsts]]}]"

foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }
write_db $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)

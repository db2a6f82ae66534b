# ----------------------------------------------------------------------
#  eco_repair.tcl    slew, load and hold repair at one corner
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set block  [ord::get_db_block]
set corner $::env(ECO_CORNER)
set work   $::env(ECO_DIR)
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met1-met4

proc net_pins {net} {
    lsort [lmap term [$net getITerms] { concat [[$term getInst] getName] [[$term getMTerm] getName] }]
}

proc write_lines {path lines} {
    set file [open $path w]
    if {[llength $lines]} { puts $file [join $lines \n] }
    close $file
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# ======================================================================
#  Clock network
# ======================================================================
# Every net from the clock ports down to the register clock pins keeps
# its wires, so no clock net and no clock cell may change. Registers keep
# their masters through dont_use, since a do-not-touch register refuses
# a hold buffer at its data pin (RSZ-3006).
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
foreach net $clock_nets { $net setDoNotTouch 1 }

# A clock gate or mux also has data inputs, which the repair may need to
# buffer, so only cells fed by clock nets alone are held.
set held_cells {}
foreach inst $clock_cells {
    set inputs [lmap term [$inst getITerms] {
        expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}
    }]
    if {[llength [lmap net $inputs { expr {[$net isDoNotTouch] ? [continue] : $net} }]]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*
    */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__dlclkp* */sky130_fd_sc_hd__sdlclkp*
    */sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv* */sky130_fd_sc_hd__clkdlybuf4s*}]
puts "ECO $corner held: [llength $clock_nets] clock nets, [llength $held_cells] clock cells"

# ======================================================================
#  Input state
# ======================================================================
# The first session records the routed input, against which the later
# sessions judge what changed.
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
if {$corner eq "slow"} {
    set lines {}
    foreach inst [$block getInsts] {
        lappend lines [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict for {name pins} $pins_before { lappend lines [list net $name $pins] }
    write_lines $work/input_state.txt $lines
    write_lines $work/clock_nets.txt [lmap net $clock_nets { $net getName }]
}

# ======================================================================
#  Parasitics
# ======================================================================
# Sign-off's extraction of the routed input, for the one corner of this
# session. The placement estimate goes in first, so that the resizer
# estimates each net that it changes, and the extraction then replaces
# it on every other net. Nets that an earlier session changed are left
# out of the file and keep their estimate.
estimate_parasitics -placement
read_spef -corner $corner $::env(ECO_SPEF)

proc report_state {label} {
    puts "ECO $::corner $label: slew [sta::max_slew_violation_count],\
        load [sta::max_capacitance_violation_count]"
    report_check_types -max_slew -max_capacitance
    report_worst_slack -min -digits 3
    report_worst_slack -max -digits 3
}

# ======================================================================
#  Setup check
# ======================================================================
# The hold sessions at tt and ff do not see ss, so the repaired result is
# read once more at ss and every hold buffer must leave setup met.
if {[info exists ::env(ECO_SETUP_CHECK)]} {
    set worst [sta::worst_slack -max]
    report_state check
    puts "ECO setup check at $corner: worst slack [format %.3f $worst] ns"
    if {$worst < 0} {
        utl::error FLW 932 "The repaired result misses setup at $corner by [format %.3f $worst] ns"
    }
    exit
}

# ======================================================================
#  Repair
# ======================================================================
# The SDC holds scan_en at 0, and repair_design skips a constant net, so
# the enable tree is freed for the slew repair and held again for hold.
# The flow repairs with its own margins before routing, so only what
# sign-off's extraction shows as a miss is repaired here, and a layout
# that meets every limit passes through the stage unrouted.
if {$corner eq "slow"} {
    unset_case_analysis [get_ports scan_en]
    report_state before
    repair_design -slew_margin 0 -cap_margin 0
    set_case_analysis 0 [get_ports scan_en]
} else {
    report_state before
}
repair_timing -hold -hold_margin 0.0 -verbose
unset_case_analysis [get_ports scan_en]
report_state after
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
#  Result
# ======================================================================
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend changed $name
    }
}
set touched [lmap net $clock_nets { expr {[lsearch -exact $changed [$net getName]] >= 0 ? [$net getName] : [continue]} }]
if {[llength $touched]} {
    utl::error FLW 930 "The $corner repair changed clock nets: [lrange $touched 0 9]"
}
set previous [expr {[file exists $work/changed_nets.txt] ? [read_lines $work/changed_nets.txt] : {}}]
write_lines $work/changed_nets.txt [lsort -unique [concat $previous $changed]]
puts "ECO $corner nets changed: [llength $changed]"

foreach net $clock_nets { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

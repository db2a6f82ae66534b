# ----------------------------------------------------------------------
#  clock_balance.tcl    clock tree balance at ss on global routes
# ----------------------------------------------------------------------

# TEAK_FLOW names the folder of the clock procs, by default this one.
set ::teak_flow [expr {[info exists ::env(TEAK_FLOW)] ? $::env(TEAK_FLOW) : [file dirname [file normalize [info script]]]}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BALANCE_INPUT) 4_cts.sdc
source [file join $::teak_flow clock_rebalance.tcl]
source [file join $::teak_flow clock_nets.tcl]

set_propagated_clock [all_clocks]
source [file join $::teak_flow global_route_before.tcl]

# ======================================================================
#  Wire figures at ss
# ======================================================================
# The arrivals are read on the figures per um that sign-off's extraction
# gives this block's routed wire at ss, vias included (run record "Clock
# insertion budget at ss", section 3), in place of the platform's. On the
# platform's figures the long lines of rx64-r14a read 0.31 ns early, and
# the skew of 0.307 ns after this step was 0.674 ns signed off.
set_layer_rc -layer met1 -resistance 1.795e-03 -capacitance 1.710e-04
set_layer_rc -layer met2 -resistance 1.817e-03 -capacitance 1.770e-04
set_layer_rc -layer met3 -resistance 4.700e-04 -capacitance 2.137e-04
set_layer_rc -layer met4 -resistance 4.420e-04 -capacitance 2.183e-04

# insert_buffer legalizes each new cell, and without a legalizer grid set
# up by a first detailed_placement it stopped on a division by zero.
detailed_placement
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# The session loads the slow corner alone, so every arrival read below is
# the ss one. Sinks are brought within the window below the latest sink
# (0.25 ns in the run), which leaves the rest of the 0.6 ns limit to the
# repairs of the global route stage and to the other corners.
set ::window       $::env(BALANCE_WINDOW)
set ::passes       $::env(BALANCE_PASSES)
set ::started      [clock seconds]

# ======================================================================
#  Arrivals
# ======================================================================
# Every arrival is read once a pass and kept, together with the earliest
# and latest sink below each pin of the tree. The timer is not asked again
# while cells go in, because each insertion would start a new search.
proc arrival_of {term} {
    set pin [get_pins -quiet [pin_name $term]]
    if {$pin eq ""} { return "" }
    slow_arrival $pin
}

proc span_below {term} {
    set net [passes_on [$term getInst]]
    if {$net eq "NULL"} {
        if {[string match *dlclkp* [[[$term getInst] getMaster] getName]]} { return {} }
        set time [arrival_of $term]
        if {$time eq ""} { return {} }
        dict set ::span $term [list $time $time]
        lappend ::sinks $time
        return [list $time $time]
    }
    set low {}
    set high {}
    foreach load [load_terms $net] {
        set found [span_below $load]
        if {![llength $found]} continue
        lassign $found early late
        if {$low eq "" || $early < $low} { set low $early }
        if {$high eq "" || $late > $high} { set high $late }
    }
    if {$low eq ""} { return {} }
    dict set ::span $term [list $low $high]
    return [list $low $high]
}

proc measure {label} {
    set ::span [dict create]
    set ::sinks {}
    set lines {}
    foreach gate {u_gate_free u_gate_root u_gate_half u_gate_quarter} {
        set before [llength $::sinks]
        foreach root [load_terms [[[$::block findInst u_clocks/$gate/u_cell] findITerm GCLK] getNet]] {
            span_below $root
        }
        set times [lsort -real [lrange $::sinks $before end]]
        lappend lines [format "%s %.3f-%.3f" $gate [lindex $times 0] [lindex $times end]]
    }
    set all [lsort -real $::sinks]
    set ::latest [lindex $all end]
    set floor [expr {[info exists ::floor] ? $::floor : $::latest - $::window}]
    set count [llength [lmap time $all { expr {$time < $floor ? 1 : [continue]} }]]
    puts [format "%s: %d sinks from %.3f to %.3f ns at ss, %d before the window, %s, %d s" $label \
        [llength $all] [lindex $all 0] $::latest $count [join $lines ", "] [expr {[clock seconds] - $::started}]]
    return $count
}

# ======================================================================
#  Latest sinks
# ======================================================================
# The latest sinks set the insertion, so the path to each of the five
# latest is listed stage by stage.
proc trace_late {count} {
    set late [lsort -real -decreasing -index 1 [lmap {term times} $::span {
        expr {[passes_on [$term getInst]] eq "NULL" ? [list $term [lindex $times 0]] : [continue]}
    }]]
    foreach row [lrange $late 0 $count-1] {
        lassign $row term time
        set stages {}
        while {$term ne "NULL"} {
            set pin [get_pins -quiet [pin_name $term]]
            lappend stages [format "%s %s %.3f/%.3f" [[$term getInst] getName] \
                [regsub sky130_fd_sc_hd__ [[[$term getInst] getMaster] getName] ""] \
                [slow_arrival $pin] [get_property $pin slew_max]]
            set driver [driver_of [$term getNet]]
            if {$driver eq "NULL" || [string match u_clocks/* [[$driver getInst] getName]]} break
            set term [lindex [lmap input [[$driver getInst] getITerms] {
                expr {[[$input getMTerm] getName] in {A CLK} ? $input : [continue]}
            }] 0]
            if {$term eq ""} break
        }
        puts "Late sink [format %.3f $time]: [join [lreverse $stages] { > }]"
    }
}

# ======================================================================
#  Delay stages
# ======================================================================
# The table of clock_rebalance.tcl holds each stage's delay in front of a
# buf_16 input. Here the stages mostly drive clones and clkbuf_16 inputs,
# where they measured less at ss on global routes (medians: clkdlybuf4s50_2
# 0.95 ns, s25_2 0.51 ns, s15_2 0.38 ns, each with 0.21 ns of clkbuf_2
# behind it, and a clkbuf_2 alone 0.21 ns, or 0.18 ns in front of a
# register), so the table is set to those figures and the branches are not
# left short.
set ::delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2  1.16
    sky130_fd_sc_hd__clkdlybuf4s25_2  0.72
    sky130_fd_sc_hd__clkdlybuf4s15_2  0.59
    sky130_fd_sc_hd__clkbuf_2         0.21
}
set ::restore_delay 0.18

# ======================================================================
#  Delay plan
# ======================================================================
# A branch whose earliest sink lies before the window gets delay stages at
# its top input, as far as its own latest sink allows, and one that cannot
# take them whole is visited below, down to single sinks. The delay asked
# for centres the branch in the window. The latest sink of the block is
# never delayed, so the insertion stays where it is.
#
# The top of the window is taken once, from the tree before the first
# pass, and stays there through every pass. Measured again after each
# pass, the top rose with every overshoot of a planned delay, and the
# next pass aimed the early branches at it: in rx64-r19 it climbed from
# 4.785 to 4.879 ns at ss, and the balanced sinks, not the farthest one,
# set the insertion at sign-off. The top is the arrival below which all
# but one sink in a thousand lie, because in rx64-r21 four registers of
# one leaf gate stood 0.11 ns after every other sink, and a window under
# them took 5,359 delay cells. Those few sinks keep their arrival, and
# the skew is counted from them. The balanced branches aim a headroom
# below the top, since a planned delay overshoots.
set ::headroom $::env(BALANCE_HEADROOM)
set ::top_rank $::env(BALANCE_TOP_RANK)

proc plan_branch {term floor} {
    if {![dict exists $::span $term]} return
    lassign [dict get $::span $term] low high
    set need [expr {$floor - $low}]
    if {$need < 0.03} return
    set room [expr {$::ceiling - $high}]
    set net [passes_on [$term getInst]]
    set centre [expr {($::ceiling + $floor) / 2.0 - ($low + $high) / 2.0}]
    if {$net eq "NULL" || ($need + 0.08 <= $room - 0.03 && $room - 0.03 >= 0.21)} {
        lappend ::plan [list $term [expr {max($need + 0.08, $centre)}] [expr {$room - 0.03}]]
        return
    }
    foreach load [load_terms $net] {
        plan_branch $load $floor
    }
}

proc place_and_route {} {
    mark_clock_nets $::block
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

set early [measure "Tree on global routes"]
trace_late 5
set ::top     [lindex [lsort -real $::sinks] [expr {int(floor($::top_rank * ([llength $::sinks] - 1)))}]]
set ::ceiling [expr {$::top - $::headroom}]
set ::floor   [expr {$::top - $::window}]
puts [format "Balance window %.3f to %.3f ns at ss, below the top %.3f ns and the latest sink %.3f ns" \
    $::floor $::ceiling $::top $::latest]
for {set pass 1} {$pass <= $::passes && $early} {incr pass} {
    set ::plan {}
    foreach gate {u_gate_free u_gate_root u_gate_half u_gate_quarter} {
        foreach root [load_terms [[[$::block findInst u_clocks/$gate/u_cell] findITerm GCLK] getNet]] {
            plan_branch $root $::floor
        }
    }
    set before $::added
    global_route -start_incremental
    estimate_parasitics -placement
    set total 0.0
    foreach step $::plan {
        lassign $step term delay limit
        set total [expr {$total + [delay_pin $term $delay $limit balance_delay]}]
    }
    place_and_route
    puts [format "Balance pass %d: %d branches planned, %d cells, %.1f ns of delay" $pass \
        [llength $::plan] [expr {$::added - $before}] $total]
    set early [measure "Balance pass $pass"]
    if {$::added == $before} break
}

# ======================================================================
#  Sizing
# ======================================================================
# Branches still early by less than the smallest delay stage (0.21 ns at
# ss), or too close to the latest sink to take one, have their leaf
# driver stepped down a size: sdlclkp_4 to _2, clkbuf_16 to _8 and so on.
# A step that takes the driver's output slew past 0.22 ns at ss, which
# is 150 ps at tt, or its sinks past the latest one is undone.
set ::smaller [dict create \
    sky130_fd_sc_hd__clkbuf_16  sky130_fd_sc_hd__clkbuf_8 \
    sky130_fd_sc_hd__clkbuf_8   sky130_fd_sc_hd__clkbuf_4 \
    sky130_fd_sc_hd__sdlclkp_4  sky130_fd_sc_hd__sdlclkp_2 \
    sky130_fd_sc_hd__sdlclkp_2  sky130_fd_sc_hd__sdlclkp_1]

proc leaf_drivers {} {
    set drivers {}
    dict for {term times} $::span {
        set net [passes_on [$term getInst]]
        if {$net eq "NULL"} continue
        set leaf 1
        foreach load [load_terms $net] {
            if {[passes_on [$load getInst]] ne "NULL"} { set leaf 0 }
        }
        if {$leaf} { lappend drivers [list [$term getInst] {*}$times] }
    }
    return $drivers
}

proc output_pin {inst} {
    foreach name {X GCLK} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return [get_pins -quiet [pin_name $term]] }
    }
    return ""
}

for {set round 1} {$round <= 2 && $early} {incr round} {
    set changed {}
    foreach driver [leaf_drivers] {
        lassign $driver inst low high
        if {$low >= $::floor || $high > $::ceiling - 0.1} continue
        set from [[$inst getMaster] getName]
        if {![dict exists $::smaller $from]} continue
        $inst swapMaster [[ord::get_db] findMaster [dict get $::smaller $from]]
        lappend changed [list $inst $from]
    }
    if {![llength $changed]} break
    estimate_parasitics -global_routing
    set undone 0
    foreach change $changed {
        lassign $change inst from
        set pin [output_pin $inst]
        set late {}
        foreach load [load_terms [passes_on $inst]] { lappend late [arrival_of $load] }
        if {[get_property $pin slew_max] > 0.22 || [tcl::mathfunc::max {*}$late] > $::ceiling + 0.02} {
            $inst swapMaster [[ord::get_db] findMaster $from]
            incr undone
        }
    }
    if {$undone} { estimate_parasitics -global_routing }
    puts "Sizing round $round: [expr {[llength $changed] - $undone}] leaf drivers stepped down, $undone undone"
    set early [measure "Sizing round $round"]
}
trace_late 5

# ======================================================================
#  Clock slew at ss
# ======================================================================
proc clock_slews {} {
    set rows {}
    foreach net [clock_network_nets $::block] {
        foreach term [load_terms $net] {
            set pin [get_pins -quiet [pin_name $term]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew > 0.45} { lappend rows [list $slew [pin_name $term] [$net getName] [llength [load_terms $net]]] }
        }
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set over [llength [lmap row $rows { expr {[lindex $row 0] > 0.5 ? 1 : [continue]} }]]
    puts "Clock pins over 0.45 ns at ss: [llength $rows], over 0.5 ns: $over"
    foreach row [lrange $rows 0 9] {
        puts [format "  %.3f %s on %s, %d loads" {*}$row]
    }
}
clock_slews

puts "Balance at ss: [expr {$::added}] delay cells, [expr {[clock seconds] - $::started}] s"
write_db $::env(RESULTS_DIR)/4_2_balance.odb

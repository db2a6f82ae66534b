# ----------------------------------------------------------------------
#  clock_trim.tcl    late clock branches trimmed on the routed database
# ----------------------------------------------------------------------
# The balance window of flow/clock_balance.tcl is set on global-route
# arrivals, which read the long line wires about 0.2 ns late but not the
# delay stages, so some balanced branches end after the latest natural
# sink on sign-off's extraction (rx64-r27: 62 clk_root sinks of
# u_row_rx1/u_row_rx2 over 4.698 ns at ss, each behind one or two balance
# stages). On sign-off's extraction of the routed result at ss, each sink
# later than TRIM_TARGET has the balance stage nearest to it on its clock
# path made faster:
#   - a clkdlybuf4s25_2 becomes a clkdlybuf4s18_2, which has the same
#     width, so it keeps its place (0.56 ns against about 0.46 ns at ss);
#   - a clkbuf balance stage that drives one clock gate or register alone
#     is taken out, and its load joins the stage's input net (the leaf
#     hub of a gated line).
# Rounds repeat on the new arrivals until no sink is later than the
# target or no stage is left to trim. Only balance stages (named
# balance_delay by clock_balance.tcl) are touched; the natural tree, the
# gates and the registers keep their masters and places.
#
# With TRIM_MEASURE set, the session only reports the arrivals of its
# input and fails if a sink is later than TRIM_LIMIT.
#
# Output, in ECO_DIR: the trimmed database as repair_fast.odb, the input
# state and clock nets that flow/eco.tcl reads (the trimmed nets left out
# of the held clock nets, so that they are routed again), and trim.txt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIM_INPUT) 5_route.sdc
set block [ord::get_db_block]
set work  $::env(ECO_DIR)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(TRIM_SPEF)

proc write_lines {path lines} {
    set file [open $path w]
    if {[llength $lines]} { puts $file [join $lines \n] }
    close $file
}

proc net_pins {net} {
    lsort [lmap term [$net getITerms] { concat [[$term getInst] getName] [[$term getMTerm] getName] }]
}

# ======================================================================
#  Sinks
# ======================================================================
# Register clock pins, clock gates left out: the insertion that the own
# clock check reports.
proc sinks {} {
    set out {}
    foreach pin [all_registers -clock_pins] {
        if {[regexp {dlclkp} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend out $pin
    }
    return $out
}

proc arrivals {} {
    set ::unclocked 0
    report_checks -path_delay max -group_path_count 1 > /dev/null
    set out {}
    foreach pin [sinks] {
        set late [get_property $pin arrival_max_rise]
        if {$late eq ""} { utl::error FLW 960 "Clock sink [get_full_name $pin] has no arrival" }
        # A register that no clock edge of this kind reaches reads -inf.
        if {![string is double -strict $late] || $late < -1e6 || $late > 1e6} { incr ::unclocked; continue }
        lappend out [list $pin $late]
    }
    if {![llength $out]} { utl::error FLW 961 "No clock sink found" }
    return $out
}

proc summary {label} {
    set times [lsort -real [lmap row [arrivals] { lindex $row 1 }]]
    set count [llength $times]
    set over [llength [lmap time $times { expr {$time > $::env(TRIM_TARGET) ? $time : [continue]} }]]
    set line [format "Clock trim %s: %d sinks at ss, earliest %.3f ns, median %.3f ns, latest %.3f ns,\
        %d later than %.3f ns (%d register clock pins with no rising arrival left out)" $label $count \
        [lindex $times 0] [lindex $times [expr {$count / 2}]] [lindex $times end] $over $::env(TRIM_TARGET) $::unclocked]
    puts $line
    return [list $line [lindex $times end]]
}

set target $::env(TRIM_TARGET)
set limit  $::env(TRIM_LIMIT)

if {[info exists ::env(TRIM_MEASURE)] && $::env(TRIM_MEASURE)} {
    lassign [summary result] line latest
    write_lines $work/trim_result.txt [list $line]
    if {$latest > $limit} {
        utl::error FLW 962 [format "Latest clock sink %.3f ns at ss, later than the trim limit %.3f ns" $latest $limit]
    }
    exit
}

# ======================================================================
#  Input state
# ======================================================================
set clock_names [dict create]
proc clock_fanout {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach term [[lindex $nets $index] getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate\w+|sdlclkp|dlclkp|mux2)_} \
                    [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [lsearch -exact $nets [$out getNet]] < 0} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $nets
}
foreach port {clk_root scan_clk} {
    foreach net [clock_fanout [[$block findBTerm $port] getNet]] { dict set clock_names [$net getName] 1 }
}
set state {}
foreach inst [$block getInsts] {
    lappend state [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend state [list net [$net getName] [net_pins $net]] }
}
write_lines $work/input_state.txt $state

# ======================================================================
#  Stages on the path of a late sink
# ======================================================================
set ::faster [dict create sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2]

proc driver_pin {pin} {
    lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0
}

# The balance stage nearest to the sink that can still be made faster,
# with the action, or an empty list
proc trim_stage {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_pin $pin]
        if {$driver eq ""} { return {} }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[string match u_clocks/* $name]} { return {} }
        if {[string match *balance_delay* $name]} {
            if {[dict exists $::faster $master]} { return [list $name swap] }
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
            if {[regexp {__clkbuf_\d+$} $master] && [llength $loads] == 1} { return [list $name remove] }
        }
        if {[regexp {dlclkp} $master]} {
            set pin [get_pins $name/CLK]
        } else {
            set pin [lindex [get_pins -quiet -of_objects $inst -filter "direction==input"] 0]
            if {$pin eq ""} { return {} }
        }
    }
    return {}
}

# ======================================================================
#  Rounds
# ======================================================================
lassign [summary input] first_line latest
set log [list $first_line]
set changed_nets [dict create]
set trimmed {}
for {set round 1} {$round <= 6} {incr round} {
    set stages [dict create]
    foreach row [arrivals] {
        lassign $row pin late
        if {$late <= $target} continue
        set stage [trim_stage $pin]
        if {[llength $stage]} { dict set stages {*}$stage }
    }
    if {![dict size $stages]} break
    dict for {name action} $stages {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set db_inst [sta::sta_to_db_inst $inst]
        foreach term [$db_inst getITerms] {
            if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} { dict set changed_nets [[$term getNet] getName] 1 }
        }
        if {$action eq "swap"} {
            set new [dict get $::faster $master]
            replace_cell $inst $new
            lappend trimmed [list $name swap $master $new]
        } else {
            set input  [get_nets -of_objects [get_pins $name/A]]
            set output [get_nets -of_objects [get_pins $name/X]]
            set db_output [sta::sta_to_db_net $output]
            set output_name [$db_output getName]
            set load [lindex [get_pins -of_objects $output -filter "direction==input"] 0]
            set load_name [get_full_name $load]
            disconnect_pin $output $load
            disconnect_pin $input [get_pins $name/A]
            disconnect_pin $output [get_pins $name/X]
            connect_pin $input $load
            delete_instance $inst
            odb::dbNet_destroy $db_output
            dict unset changed_nets $output_name
            dict unset clock_names $output_name
            lappend trimmed [list $name remove $master "load $load_name to [get_full_name $input]"]
        }
    }
    lassign [summary "round $round ([dict size $stages] stages)"] line latest
    lappend log $line
}

# ======================================================================
#  Result
# ======================================================================
if {![llength $trimmed]} {
    puts "Clock trim: no sink later than [format %.3f $target] ns behind a balance stage, nothing trimmed"
}
if {$latest > $limit} {
    utl::error FLW 963 [format "After the trim the latest clock sink is %.3f ns at ss, later than %.3f ns" \
        $latest $limit]
}
set held [lmap name [dict keys $clock_names] { expr {[dict exists $changed_nets $name] ? [continue] : $name}}]
write_lines $work/clock_nets.txt $held
write_lines $work/trim_nets.txt [dict keys $changed_nets]
write_lines $work/trim.txt [concat $log [lmap row $trimmed { join $row " " }]]
puts "Clock trim: [llength $trimmed] stages trimmed, [dict size $changed_nets] clock nets to route again"
write_db $work/repair_fast.odb

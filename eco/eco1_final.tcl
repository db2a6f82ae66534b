# ----------------------------------------------------------------------
#  eco1_final.tcl    last slew repair on the routed release 1.6
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT) 5_route.sdc
set block  [ord::get_db_block]
set work   $::env(ECO_DIR)
set margin $::env(ECO1_FINAL_MARGIN)
set sizing $::env(ECO1_FINAL_SIZING)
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

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

# ======================================================================
#  Clock network
# ======================================================================
# Every clock net and every cell fed by clock nets alone is held, as in
# the ECO stage's repair. Registers and clock cells stay off the library.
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
set clock_names [dict create]
foreach net $clock_nets { dict set clock_names [$net getName] 1 }
set clock_cell_names [dict create]
foreach inst $clock_cells { dict set clock_cell_names [$inst getName] 1 }

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*
    */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__dlclkp* */sky130_fd_sc_hd__sdlclkp*
    */sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv* */sky130_fd_sc_hd__clkdlybuf4s*}]

# ======================================================================
#  Input state
# ======================================================================
# The routed input is the state against which flow/eco.tcl finds the
# changed cells and nets, so only those are legalized and routed again.
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set lines {}
foreach inst [$block getInsts] {
    lappend lines [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
dict for {name pins} $pins_before { lappend lines [list net $name $pins] }
write_lines $work/input_state.txt $lines
write_lines $work/clock_nets.txt [dict keys $clock_names]

# ======================================================================
#  Parasitics
# ======================================================================
# Sign-off's extraction of the routed input at ss. The placement estimate
# goes in first, so that each net that the repair changes is estimated.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO1_SPEF)

proc report_state {label} {
    puts "ECO1 final $label: slew [sta::max_slew_violation_count],\
        load [sta::max_capacitance_violation_count],\
        setup [format %.3f [sta::worst_slack -max]] ns"
    report_check_types -max_slew -max_capacitance
}
report_state before

# ======================================================================
#  Nets near the limit
# ======================================================================
# A net is repaired when a pin on it reads over the slew limit less the
# margin. The new wires of the repaired nets still rise on their routes,
# so the margin is kept on them too.
set limit [sta::max_slew_check_limit]
if {!($limit > 0)} { utl::error FLW 950 "No slew limit found for the last repair" }
set mark [expr {$limit * (1.0 - $margin / 100.0)}]
set repaired_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock_names [$net getName]]} continue
    set source [driver_term $net]
    if {$source eq "NULL"} continue
    set worst 0.0
    foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst > $mark} { dict set repaired_nets [$net getName] [list $net $worst] }
}
puts "ECO1 final nets over [format %.3f $mark] ns: [dict size $repaired_nets]"

# ======================================================================
#  Sizing and buffering
# ======================================================================
# repair_design reads each net it judges from its own placement estimate,
# on which none of these nets is over the limit, so they are mended here
# on the extraction's figures. With ECO1_FINAL_SIZING set to 1, a driver
# takes the smallest larger master of its family whose drive brings the
# net under the mark, where that master fits at its origin, clear of the
# next cell in its row and of the held clock wires on li1 and met1. Any
# other net gets a buf_4 at its driver, which flow/eco.tcl then legalizes;
# the driver keeps its master. make eco1-final sets it to 0: a resized
# driver's input nets are routed again too, and on rx64-r27p two of them
# went round the dense gcells beside u_col_writer1 (u_col_writer1/header[3],
# 75 um across, 263 um of wire and 1.054 ns at ss after the sizing of
# eco1_226), where a buffer leaves every other net as it is.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set row_y0 [[[lindex [$block getRows] 0] getBBox] yMin]

proc clock_bands {} {
    set clear [expr {round(0.2 * [$::block getDbUnitsPerMicron])}]
    set bands [dict create]
    set path_itr  [odb::new_dbWirePathItr]
    set wire_path [odb::new_dbWirePath]
    set path_item [odb::new_dbWirePathShape]
    foreach net $::clock_nets {
        if {[set wire [$net getWire]] eq "NULL"} continue
        odb::dbWirePathItr_begin $path_itr $wire
        while {[odb::dbWirePathItr_getNextPath $path_itr $wire_path]} {
            while {[odb::dbWirePathItr_getNextShape $path_itr $path_item]} {
                set shape [odb::dbWirePathShape_shape_get $path_item]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni {li1 met1}} continue
                set first [expr {([$shape yMin] - $clear - $::row_y0) / $::row_height}]
                set last  [expr {([$shape yMax] + $clear - 1 - $::row_y0) / $::row_height}]
                for {set row $first} {$row <= $last} {incr row} {
                    dict lappend bands [expr {$::row_y0 + $row * $::row_height}] \
                        [list [expr {[$shape xMin] - $clear}] [expr {[$shape xMax] + $clear}]]
                }
            }
        }
    }
    return $bands
}

# The width from a cell's origin to the next cell or clock wire in its
# row, or to the row's end
proc room {inst} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set end -1
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y && [$row_box xMin] <= $x && $x < [$row_box xMax]} { set end [$row_box xMax]; break }
    }
    if {$end < 0} { return 0 }
    if {[dict exists $::row_cells $y]} {
        foreach span [dict get $::row_cells $y] {
            lassign $span x0 x1
            if {$x0 > $x} { set end [expr {min($end, $x0)}] }
        }
    }
    if {[dict exists $::bands $y]} {
        foreach band [dict get $::bands $y] {
            lassign $band x0 x1
            if {$x1 <= $x} continue
            set end [expr {min($end, max($x0, $x))}]
        }
    }
    return [expr {$end - $x}]
}

set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax]]
    }
}
set bands [clock_bands]
set kept_off [concat $::env(DONT_USE_CELLS) {sky130_fd_sc_hd__df* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__clkdlybuf4s*}]

proc kept_off {name} {
    foreach pattern $::kept_off {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set dbu [$block getDbUnitsPerMicron]
set sized 0
set buffered 0
set index 0
dict for {name item} $repaired_nets {
    lassign $item net worst
    set source [driver_term $net]
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set space [room $inst]
    set target ""
    if {$sizing && ![kept_off $master] && [regexp {^(.*)_(\d+)$} $master -> family strength]} {
        set sizes {}
        foreach cell [get_lib_cells -quiet */${family}_*] {
            set cell_name [get_property $cell name]
            if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $cell_name -> size]} continue
            if {$size <= $strength || [kept_off $cell_name]} continue
            lappend sizes [list $size $cell_name]
        }
        foreach cell [lsort -integer -index 0 $sizes] {
            lassign $cell size cell_name
            if {[[[ord::get_db] findMaster $cell_name] getWidth] > $space} break
            if {$worst * max($strength, 0.5) / $size <= $mark * 0.8} { set target $cell_name; break }
        }
    }
    if {$target ne ""} {
        replace_cell [sta::find_instance [$inst getName]] [get_lib_cells */$target]
        incr sized
        puts "ECO1 final sized [$inst getName] $master -> $target: $name at [format %.3f $worst] ns"
        continue
    }
    lassign [$source getAvgXY] found x y
    incr index
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name -buffer_name eco1_final_buffer_$index \
        -net_name eco1_final_net_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr buffered
    puts "ECO1 final buffered $name at [format %.3f $worst] ns after [$inst getName] $master\
        ([format %.2f [expr {$space / double($dbu)}]] um at its origin)"
}
puts "ECO1 final: $sized drivers sized, $buffered nets buffered"
report_state after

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
set touched [lmap name $changed { expr {[dict exists $clock_names $name] ? $name : [continue]} }]
if {[llength $touched]} {
    utl::error FLW 951 "The last repair changed clock nets: [lrange $touched 0 9]"
}
write_lines $work/changed_nets.txt $changed
puts "ECO1 final nets changed: [llength $changed]"

write_db $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)

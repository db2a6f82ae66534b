# ----------------------------------------------------------------------
#  eco1_repair.tcl    sizing and buffering of the ECO cells and nets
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

proc write_lines {path lines} {
    set file [open $path w]
    if {[llength $lines]} { puts $file [join $lines \n] }
    close $file
}

# ======================================================================
#  Released cells and nets
# ======================================================================
# Every cell of the routed base keeps its place, and every net that such
# a cell or a port drives keeps its pins, except the released nets that
# gained loads in the patch. Those nets and their drivers belong to the
# change: the nets may be buffered and the drivers sized, in place. The
# new cells and the nets they drive are free as well. A do-not-touch cell
# refuses a buffer at its input (RSZ-3006), so the other released cells
# are held only while the setup repair runs, which is the one step that
# sizes cells on the path. The held nets keep the other steps off them.
set released [dict create]
set state_pins [dict create]
foreach line [read_lines $work/input_state.txt] {
    if {[lindex $line 0] eq "inst"} {
        dict set released [lindex $line 1] [lindex $line 2]
    } else {
        dict set state_pins [lindex $line 1] [lindex $line 2]
    }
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
set gained_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set source [driver $net]
    if {$source ne "NULL" && ![dict exists $released [$source getName]] && ![llength [$net getBTerms]]} {
        incr free_nets
        continue
    }
    set name [$net getName]
    if {$source ne "NULL" && ![llength [$net getBTerms]] &&
        (![dict exists $state_pins $name] || [dict get $state_pins $name] ne [net_pins $net])} {
        lappend gained_nets $net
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

# The released drivers of the gained nets, less clock cells, which stay
# held with the clock nets that gain the new registers
set clock_cell_names [dict create]
foreach inst $clock_cells { dict set clock_cell_names [$inst getName] 1 }
set gained_nets [lmap net $gained_nets { expr {[$net isDoNotTouch] ? [continue] : $net} }]
set drivers [dict create]
foreach net $gained_nets {
    set source [driver $net]
    if {![dict exists $clock_cell_names [$source getName]]} { dict set drivers [$source getName] 1 }
}
set released_insts [lmap inst $released_insts { expr {[dict exists $drivers [$inst getName]] ? [continue] : $inst} }]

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
# The kit's own exclusions come first (the flow sets them in each of its
# steps): repair_design took probec_p_8 as a buffer, whose met5 shapes
# fail the power grid check of the final report (PSM-0069).
set registers_and_clock_cells {sky130_fd_sc_hd__df* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__clkdlybuf4s*}
set kept_off [concat $::env(DONT_USE_CELLS) $registers_and_clock_cells]
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells [lmap pattern $registers_and_clock_cells { string cat */ $pattern }]]
puts "ECO1 $corner held: [llength $released_insts] cells, [llength $held_nets] nets, [llength $clock_nets] clock nets,\
    [llength $held_insts] clock cells"
puts "ECO1 $corner free: $new_cells new cells, $free_nets nets driven by them,\
    [llength $gained_nets] released nets that gained loads and [dict size $drivers] of their drivers"

# ======================================================================
#  Input state
# ======================================================================
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

set held_pins [dict create]
foreach net $held_nets { dict set held_pins [$net getName] [net_pins $net] }
set held_places [dict create]
foreach inst $released_insts {
    dict set held_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set driver_places [dict create]
foreach name [dict keys $drivers] {
    dict set driver_places $name [[$block findInst $name] getLocation]
}
set cells_before [llength [$block getInsts]]
set fillers [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

# ======================================================================
#  Parasitics
# ======================================================================
# The new nets have no wires yet, so every net is taken from its
# placement estimate, and the flow's margins of 30% on slew and 20% on
# load are kept for the rise to the routed extraction. In the second
# pass, sign-off's extraction of the first pass's routed result then
# replaces the estimate on every net it holds, the new nets included,
# whose wires the database no longer has.
estimate_parasitics -placement
if {[info exists ::env(ECO1_SPEF)]} {
    read_spef -corner $corner $::env(ECO1_SPEF)
}

# Released drivers near the slew limit
# A released net that gained no load can still pass the limit when a
# changed net slows one of its driver's inputs. In rx64-r19 the second
# pass left u_col_writer1/_395_ (o21ai_1, 49 um to its load) untouched,
# and sign-off read its output at 0.767 ns against 0.75 ns. On the
# extraction, each released combinational driver whose net reads over
# the limit less 10% is freed like the drivers of the gained nets, and
# is sized in place or keeps its master as they are.
if {$corner eq "slow" && [info exists ::env(ECO1_SPEF)]} {
    set limit [sta::max_slew_check_limit]
    if {!($limit > 0)} { utl::error FLW 945 "No slew limit found for the released drivers" }
    set near_mark [expr {$limit * 0.9}]
    set held_names [dict create]
    foreach inst $held_insts { dict set held_names [$inst getName] 1 }
    set near {}
    foreach inst $released_insts {
        set name [$inst getName]
        if {[dict exists $held_names $name] || [dict exists $clock_cell_names $name]} continue
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
        set registered 0
        foreach pattern $registers_and_clock_cells {
            if {[string match $pattern $master]} { set registered 1 }
        }
        if {$registered} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} continue
            if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
            set worst 0.0
            foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $worst} { set worst $slew }
            }
            if {$worst > $near_mark} { lappend near [list $inst [$net getName] $worst] }
        }
    }
    foreach item $near {
        lassign $item inst net worst
        set name [$inst getName]
        if {[dict exists $drivers $name]} continue
        dict set drivers $name 1
        dict unset held_places $name
        dict set driver_places $name [$inst getLocation]
        puts "ECO1 $corner released driver near the limit: $name on $net at [format %.3f $worst] ns"
    }
    set released_insts [lmap inst $released_insts { expr {[dict exists $drivers [$inst getName]] ? [continue] : $inst} }]
    puts "ECO1 $corner released drivers near the limit: [llength $near], over [format %.3f $near_mark] ns"
}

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
# On sign-off's extraction the margins are smaller, 20% on slew, 10% on
# load and 0.1 ns on setup, because every ECO net is routed again after
# this pass. Repaired to the limits alone, 12 slew pins and one setup
# endpoint (-0.038 ns) missed again on the new routes.
set routed [info exists ::env(ECO1_SPEF)]

# Drivers of ECO nets near the slew limit, on sign-off's extraction.
# In rx64-r14e eco1_net_22 (an and2_1 into six loads) read 0.581 ns on
# this view, under the 20% margin's 0.60 ns; this pass then made one of
# its loads an a32oi_4 (eco1_43, 8 fF at B2), which raised it to
# 0.679 ns, and its new routes took it to 0.774 ns against 0.75 ns. Here
# each free net whose worst pin on this view lies over the limit less 25%
# gets its driver replaced, in place, by the smallest cell of the same
# family that brings that slew under the mark when scaled by drive
# strength (size 0 counts as half of size 1). Registers and clock cells
# keep their masters, as everywhere in this repair, and are only listed.
# 25% allows a rise of 1.33 times on the new routes; on rx64-r14e the
# rise was 1.112 at p95 and 1.423 on one net of 628 that started lower.
# The figures are read first before repair_design, on the extraction
# alone, and then again after each sizing, because a sized load slows
# its own inputs: in rx64-r19 eco1_17 went from a32oi_1 to a32oi_2, and
# eco1_net_12, which drives its B2, read 0.774 ns at sign-off. A load that
# the setup repair enlarges later is not judged again.
set size_margin 0.25
proc kept_off {name} {
    foreach pattern $::kept_off {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc family_cells {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> family strength]} { return {} }
    set cells {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_property $cell name]
        if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> size]} continue
        if {[get_property $cell dont_use]} continue
        if {[kept_off $name]} continue
        lappend cells [list $size $name]
    }
    return [lsort -integer -index 0 -unique $cells]
}

proc size_plan {} {
    set limit [sta::max_slew_check_limit]
    if {!($limit > 0)} { utl::error FLW 941 "No slew limit found for the sizing of ECO drivers" }
    set mark [expr {$limit * (1.0 - $::size_margin)}]
    set plan {}
    set unsized {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set source [driver $net]
        if {$source eq "NULL" || [$source isDoNotTouch]} continue
        if {[dict exists $::released [$source getName]] && ![dict exists $::drivers [$source getName]]} continue
        set worst 0.0
        foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
            set slew [get_property $pin slew_max]
            if {$slew eq ""} continue
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst <= $mark} continue
        set master [[$source getMaster] getName]
        set target ""
        if {[regexp {_(\d+)$} $master -> strength] && ![kept_off $master]} {
            foreach cell [family_cells $master] {
                lassign $cell size name
                if {$size <= $strength} continue
                set target $name
                if {$worst * max($strength, 0.5) / $size <= $mark} break
            }
        }
        if {$target eq ""} {
            lappend unsized "[$net getName] $master [format %.3f $worst]"
            continue
        }
        lappend plan [list [$source getName] $master $target [$net getName] $worst]
    }
    puts "ECO1 $::corner sizing plan: [llength $plan] drivers of nets over [format %.3f $mark] ns,\
        [llength $unsized] nets without a larger cell for their driver [lrange $unsized 0 9]"
    return $plan
}

# The plan is applied after repair_design, to each driver that is still
# of the planned family and smaller than planned. A driver that the
# repair made larger or replaced keeps the repair's choice.
proc size_apply {plan} {
    set count 0
    foreach item $plan {
        lassign $item name master target net worst
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set now [[$inst getMaster] getName]
        regexp {^(.*)_(\d+)$} $target -> family size
        if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $now -> current] || $current >= $size} continue
        replace_cell [sta::find_instance $name] [get_lib_cells */$target]
        incr count
        puts "ECO1 sized $name $now -> $target: $net at [format %.3f $worst] ns"
    }
    puts "ECO1 $::corner sizing near the limit: $count drivers replaced"
    report_state sized
    return $count
}

# ======================================================================
#  Released drivers kept in place
# ======================================================================
# A released driver that the repair made larger keeps its origin, and
# the legalizer of flow/eco.tcl holds it there with every other released
# cell, because sign-off's frozen check allows no released cell to move.
# Where the new master at that origin would overlap another released cell
# or leave its row, the driver takes the largest master of its family
# that fits, or its released master again, and the repair then buffers
# its net instead. Fill does not count, because it is placed again after
# routing. The new cells do not count either, because they are legalized
# around the released ones.
proc row_spans {{as_released 0}} {
    set spans [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::released $name]} continue
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set x1 [$box xMax]
        if {$as_released && [dict exists $::drivers $name]} {
            set x1 [expr {[$box xMin] + [width [dict get $::released $name]]}]
        }
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
            dict lappend spans $y [list [$box xMin] $x1 $name]
        }
    }
    return $spans
}

# The width free at a driver's origin, up to the next released cell or
# the end of its row
# The li1 and met1 shapes of the held clock wires, widened by 0.2 um, by
# row. A larger master's pins could short a clock wire that crossed the
# released master clear of its pins, so a driver under such a wire keeps
# its released master.
proc clock_bands {} {
    if {[info exists ::clock_bands]} { return $::clock_bands }
    set clear [expr {round(0.2 * [$::block getDbUnitsPerMicron])}]
    set row_y0 [[[lindex [$::block getRows] 0] getBBox] yMin]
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
                set y0 [expr {[$shape yMin] - $clear}]
                set y1 [expr {[$shape yMax] + $clear}]
                set first [expr {($y0 - $row_y0) / $::row_height}]
                set last  [expr {($y1 - 1 - $row_y0) / $::row_height}]
                for {set row $first} {$row <= $last} {incr row} {
                    dict lappend bands [expr {$row_y0 + $row * $::row_height}] \
                        [list [expr {[$shape xMin] - $clear}] [expr {[$shape xMax] + $clear}]]
                }
            }
        }
    }
    set ::clock_bands $bands
    return $bands
}

proc room {inst spans} {
    lassign [$inst getLocation] x y
    set end -1
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} { set end [$box xMax]; break }
    }
    if {$end < 0} { return 0 }
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            lassign $span sx0 sx1 name
            if {$name eq [$inst getName] || $sx1 <= $x} continue
            set end [expr {min($end, $sx0)}]
        }
    }
    set bands [clock_bands]
    if {[dict exists $bands $y]} {
        foreach band [dict get $bands $y] {
            lassign $band bx0 bx1
            if {$bx1 <= $x} continue
            set end [expr {min($end, max($bx0, $x))}]
        }
    }
    return [expr {$end - $x}]
}

proc width {cell_name} {
    [[ord::get_db] findMaster $cell_name] getWidth
}

# Each driver is judged against the other drivers at their released
# widths, and two enlarged neighbours that then overlap both go back to
# their released masters.
proc fit_drivers {} {
    set spans [row_spans 1]
    set kept 0
    set smaller {}
    foreach name [dict keys $::drivers] {
        set inst [$::block findInst $name]
        set released_master [dict get $::released $name]
        set now [[$inst getMaster] getName]
        if {$now eq $released_master} continue
        set free [room $inst $spans]
        if {[width $now] <= $free} {
            incr kept
            continue
        }
        set choice $released_master
        if {[regexp {^(.*)_(\d+)$} $released_master -> family strength]} {
            foreach cell [family_cells $released_master] {
                lassign $cell size cell_name
                if {$size > $strength && [width $cell_name] <= $free} { set choice $cell_name }
            }
        }
        replace_cell [sta::find_instance $name] [get_lib_cells */$choice]
        lappend smaller [list $name $choice $now $free]
    }
    set spans [row_spans]
    foreach name [dict keys $::drivers] {
        set inst [$::block findInst $name]
        set released_master [dict get $::released $name]
        set now [[$inst getMaster] getName]
        if {$now eq $released_master || [width $now] <= [room $inst $spans]} continue
        replace_cell [sta::find_instance $name] [get_lib_cells */$released_master]
        lappend smaller [list $name $released_master $now [width $released_master]]
    }
    puts "ECO1 $::corner released drivers resized in place: $kept fit, [llength $smaller] took a smaller\
        master [lrange $smaller 0 9]"
    return $smaller
}

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

report_state before
if {$corner eq "slow"} {
    if {$routed} {
        set plan [size_plan]
        repair_design -max_wire_length 300 -slew_margin 20 -cap_margin 10
    } else {
        repair_design -max_wire_length 300 -slew_margin 30 -cap_margin 20
    }
    report_state design
    if {$routed} {
        size_apply $plan
        for {set round 2} {$round <= 4} {incr round} {
            set plan [size_plan]
            if {![llength $plan] || ![size_apply $plan]} break
        }
    }
    foreach inst $released_insts { $inst setDoNotTouch 1 }
    repair_timing -setup -setup_margin [expr {$routed ? 0.1 : 0.0}] -skip_buffer_removal -skip_pin_swap \
        -skip_gate_cloning -repair_tns 100
    foreach inst $released_insts { $inst setDoNotTouch 0 }
    foreach inst $held_insts { $inst setDoNotTouch 1 }
    # A do-not-touch driver would refuse a buffer at its own inputs
    # (RSZ-3006), so every master of the families that the repair chose for
    # such a driver that is wider than the room at its origin is kept off
    # the library instead while the repair runs again.
    set barred {}
    for {set pass 0} {$pass < 5 && [llength [set smaller [fit_drivers]]]} {incr pass} {
        set rooms [dict create]
        foreach item $smaller {
            lassign $item name choice now free
            foreach master [list $choice $now] {
                if {![dict exists $rooms $master] || $free < [dict get $rooms $master]} { dict set rooms $master $free }
            }
        }
        dict for {master free} $rooms {
            foreach cell [family_cells $master] {
                set cell_name [lindex $cell 1]
                if {[width $cell_name] > $free} { lappend barred {*}[get_lib_cells */$cell_name] }
            }
        }
        set barred [lsort -unique $barred]
        if {[llength $barred]} { set_dont_use $barred }
        repair_design -max_wire_length 300 -slew_margin [expr {$routed ? 20 : 30}] -cap_margin [expr {$routed ? 10 : 20}]
        foreach inst $released_insts { $inst setDoNotTouch 1 }
        repair_timing -setup -setup_margin [expr {$routed ? 0.1 : 0.0}] -skip_buffer_removal -skip_pin_swap \
            -skip_gate_cloning -repair_tns 100
        foreach inst $released_insts { $inst setDoNotTouch 0 }
        report_state refit
    }
    if {[llength $barred]} { unset_dont_use $barred }
    if {[llength [fit_drivers]]} { utl::error FLW 944 "Released drivers still do not fit at their origins after five passes" }
} else {
    repair_timing -hold -hold_margin 0.03 -skip_buffer_removal -verbose
    if {[llength [fit_drivers]]} { report_state refit }
}
report_state after

# ======================================================================
#  New cells clear of clock wires
# ======================================================================
# The clock nets are routed as held special nets, and a new cell whose
# pin lies under one of their li1 or met1 wires cannot be reached (a
# short of load_slew13560/A against u_config/leaf4908037 in the first
# routed trial). flow/eco.tcl blocks those wires only within 10 um of
# each cell's start, and the legalizer seated nine cells against them
# farther away. The cells that it will place are therefore legalized here
# first, with every released cell locked and every clock wire within
# 40 um blocked, so that they start legal and clear. The fill goes as in
# flow/eco.tcl, which places it again after routing.
if {$corner eq "fast"} {
    set unit  [$block getDbUnitsPerMicron]
    set tile  [expr {10 * $unit}]
    set clear [expr {round(0.2 * $unit)}]
    set reach [expr {40 * $unit}]

    proc tiles {x0 y0 x1 y1} {
        set keys {}
        for {set column [expr {$x0 / $::tile}]} {$column <= $x1 / $::tile} {incr column} {
            for {set row [expr {$y0 / $::tile}]} {$row <= $y1 / $::tile} {incr row} { lappend keys $column,$row }
        }
        return $keys
    }

    set clock_shapes [dict create]
    set path_itr  [odb::new_dbWirePathItr]
    set wire_path [odb::new_dbWirePath]
    set path_item [odb::new_dbWirePathShape]
    foreach net $clock_nets {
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
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                foreach key [tiles {*}$box] { dict lappend clock_shapes $key $box }
            }
        }
    }

    proc against {inst} {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $::clear}]
        set y0 [expr {[$box yMin] - $::clear}]
        set x1 [expr {[$box xMax] + $::clear}]
        set y1 [expr {[$box yMax] + $::clear}]
        foreach key [tiles $x0 $y0 $x1 $y1] {
            if {![dict exists $::clock_shapes $key]} continue
            foreach shape [dict get $::clock_shapes $key] {
                lassign $shape sx0 sy0 sx1 sy1
                if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} { return 1 }
            }
        }
        return 0
    }

    set placed [dict create]
    foreach line [read_lines $work/input_state.txt] {
        if {[lindex $line 0] eq "inst"} { dict set placed [lindex $line 1] 1 }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} { dict set fillers [$inst getName] 1 }
    }
    remove_fillers
    set movable {}
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend movable $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    set blockages {}
    set seen [dict create]
    foreach inst $movable {
        set box [$inst getBBox]
        set wx0 [expr {[$box xMin] - $reach}]
        set wy0 [expr {[$box yMin] - $reach}]
        set wx1 [expr {[$box xMax] + $reach}]
        set wy1 [expr {[$box yMax] + $reach}]
        foreach key [tiles $wx0 $wy0 $wx1 $wy1] {
            if {![dict exists $clock_shapes $key]} continue
            foreach shape [dict get $clock_shapes $key] {
                lassign $shape sx0 sy0 sx1 sy1
                set box [list [expr {$sx0 - $clear}] [expr {$sy0 - $clear}] [expr {$sx1 + $clear}] [expr {$sy1 + $clear}]]
                if {[dict exists $seen $box]} continue
                dict set seen $box 1
                lappend blockages [odb::dbBlockage_create $block {*}$box]
            }
        }
    }
    set before_count [llength [lmap inst $movable { expr {[against $inst] ? $inst : [continue]} }]]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    # Each new cell keeps one site free on either side. In rx64-r27 the
    # second pass's detailed route held one met1 short between
    # u_col_writer1/_051_ and u_col_writer1/_122_ at (1479.5, 607.4) um
    # from its 44th iteration to its 56th, where the new eco1_211 abutted
    # the released u_col_writer1/_395_, the driver of _122_, whose net
    # gained loads in the patch; an iteration took over 13 minutes there.
    foreach inst $movable { dpl::set_padding_inst $inst 1 1 }
    detailed_placement
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set stuck [lmap inst $movable { expr {[against $inst] ? [$inst getName] : [continue]} }]
    puts "ECO1 $corner cells legalized clear of clock wires: [llength $movable], against them before\
        $before_count, after [llength $stuck] [lrange $stuck 0 9]"
}

# ======================================================================
#  Result
# ======================================================================
set moved {}
dict for {name place} $held_places {
    if {[dict exists $fillers $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $place} { lappend moved $name }
}
dict for {name place} $driver_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $place} { lappend moved $name }
}
set changed {}
dict for {name pins} $held_pins {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne $pins} { lappend changed $name }
}
if {[llength $moved] || [llength $changed]} {
    utl::error FLW 940 "The $corner repair changed held cells [lrange $moved 0 9] and nets [lrange $changed 0 9]"
}

# Nets whose pins this pass changed, which flow/eco_spef.py leaves out of
# the next session's extraction
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { lappend touched $name }
}
set previous [expr {[file exists $work/changed_nets.txt] ? [read_lines $work/changed_nets.txt] : {}}]
write_lines $work/changed_nets.txt [lsort -unique [concat $previous $touched]]
puts "ECO1 $corner nets changed: [llength $touched]"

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
set resized_drivers [llength [lmap name [dict keys $drivers] {
    expr {[dict get $masters_before $name] ne [[[$block findInst $name] getMaster] getName] ? $name : [continue]}
}]]
puts "ECO1 $corner cells added: $added, resized: $resized ($resized_drivers released drivers),\
    removed: [expr {$cells_before + $added - [llength [$block getInsts]] - [dict size $fillers]}],\
    fill cells removed for placement: [dict size $fillers]"

foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }
write_db $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)

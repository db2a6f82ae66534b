# ----------------------------------------------------------------------
#  eco.tcl    legalization and wire removal after the ECO repair
# ----------------------------------------------------------------------

set work $::env(ECO_DIR)
read_db $::env(RESULTS_DIR)/eco/repair_fast.odb
set block [ord::get_db_block]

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
#  Input state
# ======================================================================
set cells_before [dict create]
set pins_before  [dict create]
foreach line [read_lines $work/input_state.txt] {
    if {[lindex $line 0] eq "inst"} {
        lassign $line kind name master x y orient
        dict set cells_before $name [list $master $x $y]
    } else {
        dict set pins_before [lindex $line 1] [lindex $line 2]
    }
}
set clock_nets [read_lines $work/clock_nets.txt]

proc changed_cells {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_before $name]} {
            lassign [dict get $::cells_before $name] master x y
            if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
        }
        lappend changed $inst
    }
    return $changed
}

proc changed_nets {} {
    set changed [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    return $changed
}

# ======================================================================
#  Nothing to repair
# ======================================================================
# With no new, resized or moved cell and no net changed, the routed input
# stands as it is.
# ======================================================================
#  Cells on an untapped well
# ======================================================================
# Sign-off's placement check names any cell whose well has no tap. Such a
# cell is moved three rows toward the core's middle, clear of the short
# row ends beside the macros, and the legalizer seats it there.
# With ECO_HOLD_BASE set, every cell of the routed base keeps its place,
# resized or not, and only new cells are legalized (release 1.3, whose
# frozen check allows no released cell to move).
set hold_base [expr {[info exists ::env(ECO_HOLD_BASE)] && $::env(ECO_HOLD_BASE)}]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {all name x y} [regexp -all -inline {(\S+) at \(([-\d.]+), ([-\d.]+)\)} [join [read_lines $work/untapped.txt] \n]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 932 "untapped cell $name is not in the database" }
    if {$hold_base && [dict exists $cells_before $name]} {
        utl::error FLW 942 "untapped cell $name belongs to the routed base, whose cells keep their places"
    }
    lassign [$inst getLocation] cell_x cell_y
    set step [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set cell_y [expr {$cell_y > $middle ? $cell_y - $step : $cell_y + $step}]
    $inst setLocation $cell_x $cell_y
    puts "ECO moves untapped cell $name to [expr {$cell_y / 1000.0}]"
}

set repaired [changed_cells]
set touched  [changed_nets]
puts "ECO cells added or resized: [llength $repaired], nets changed: [dict size $touched]"
if {![llength $repaired] && ![dict size $touched]} {
    write_lines $work/route_nets.txt {}
    puts "ECO: nothing to repair, the routed input is passed through"
    exit
}

# ======================================================================
#  Legalization
# ======================================================================
# Only new and resized cells move, and with ECO_HOLD_BASE only new
# cells. The rest are locked while the legalizer runs, and placed again
# after it.
set plain [expr {$::env(ECO_ROUTE) eq "plain"}]
remove_fillers
set free [dict create]
foreach inst $repaired {
    if {$hold_base && [dict exists $cells_before [$inst getName]]} continue
    dict set free [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}

# ======================================================================
#  Clock wires kept clear of changed cells
# ======================================================================
# The detailed router rips up any wire in the way of a new pin, clock
# wires included, whatever their type. Placement blockages over the li1
# and met1 clock shapes near each changed cell keep the legalizer from
# seating it under or against them, and are removed after it.
set unit  [$block getDbUnitsPerMicron]
set tile  [expr {10 * $unit}]
set clear [expr {round(0.2 * $unit)}]
set reach [expr {10 * $unit}]
# With the base held, a new cell may have to move farther than 10 um to
# find room, and a cell moved past the blocked area can land on a clock
# wire that the router may not move: release 1.6's last repair on
# rx64-r27t left five buffers against clock wires, and the router ended
# with six shorts and spacing violations between them and clk_half_hub,
# clk_half_line1 and word_clk nets. The area is blocked out to 40 um, as in
# eco/eco1_repair.tcl, and a new cell left against a clock wire fails the
# step.
if {$hold_base} { set reach [expr {40 * $unit}] }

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
foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} continue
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

proc against_clock {inst} {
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

proc count_against {insts} {
    llength [lmap inst $insts { expr {[against_clock $inst] ? $inst : [continue]} }]
}

set blockages {}
set seen [dict create]
foreach inst $repaired {
    set box [$inst getBBox]
    set wx0 [expr {[$box xMin] - $reach}]
    set wy0 [expr {[$box yMin] - $reach}]
    set wx1 [expr {[$box xMax] + $reach}]
    set wy1 [expr {[$box yMax] + $reach}]
    foreach key [tiles $wx0 $wy0 $wx1 $wy1] {
        if {![dict exists $clock_shapes $key]} continue
        foreach shape [dict get $clock_shapes $key] {
            lassign $shape sx0 sy0 sx1 sy1
            set bx0 [expr {max($sx0 - $clear, $wx0)}]
            set by0 [expr {max($sy0 - $clear, $wy0)}]
            set bx1 [expr {min($sx1 + $clear, $wx1)}]
            set by1 [expr {min($sy1 + $clear, $wy1)}]
            if {$bx0 >= $bx1 || $by0 >= $by1 || [dict exists $seen $bx0,$by0,$bx1,$by1]} continue
            dict set seen $bx0,$by0,$bx1,$by1 1
            lappend blockages [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
        }
    }
}
puts "ECO clock blockages: [llength $blockages], changed cells against clock wires before legalization:\
    [count_against $repaired]"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# With ECO_HOLD_BASE, each new cell keeps one site free on either side, as
# in release 1.6's own legalization (eco/eco1_repair.tcl).
if {$hold_base} {
    foreach name [dict keys $free] { dpl::set_padding_inst [$block findInst $name] 1 1 }
}
detailed_placement
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach inst $locked { $inst setPlacementStatus PLACED }

# Detailed routing's antenna repair places its diodes without the tie
# cell padding, so a routed layout can already hold a tie cell beside one
# (u_col_bank1/u_sram_31 on rx64-r121b). The padding is cleared for the
# check, and sign-off's DRC judges the rule it guards.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
if {$hold_base} {
    set shifted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {[lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} { lappend shifted $name }
    }
    if {[llength $shifted]} {
        utl::error FLW 943 "[llength $shifted] cells of the routed base moved: [lrange $shifted 0 9]"
    }
    puts "ECO cells of the routed base in their places: [dict size $cells_before] listed, none moved"
}
set against_after [count_against [changed_cells]]
puts "ECO changed cells against clock wires after legalization: $against_after"
if {$hold_base && $against_after} {
    set stuck [lmap inst [changed_cells] { expr {[dict exists $free [$inst getName]] && [against_clock $inst] ? [$inst getName] : [continue]} }]
    if {[llength $stuck]} {
        utl::error FLW 944 "[llength $stuck] new cells left against held clock wires: [lrange $stuck 0 9]"
    }
}

# ======================================================================
#  Nets to route
# ======================================================================
# A net is routed again if its pins changed or if one of its cells is new,
# resized or moved. A buffer that the repair removed leaves its two nets
# merged under one wire that no longer fits its pins (DRT-1010).
set moved [changed_cells]
foreach inst $moved {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set clock_touched [lmap name $clock_nets { expr {[dict exists $touched $name] ? $name : [continue]} }]
if {[llength $clock_touched]} {
    utl::error FLW 931 "The ECO would reroute clock nets: [lrange $clock_touched 0 9]"
}

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO cells changed: [llength $moved], nets to route: [dict size $touched]"
write_lines $work/route_nets.txt [dict keys $touched]

# ======================================================================
#  Guides
# ======================================================================
# The plain mode routes the changed nets in this database with the clock
# nets held (flow/eco_route_plain.py), and the held mode routes them in a
# copy read from DEF with every other net held (flow/eco_route.py). Pin
# access needs the new cells legal, so the guides are made here, after
# the legalizer, and the router runs in a session of its own.
#
# With ECO_ALLOW_CONGESTION set, the global route may end with overflow.
# Release 1.6's last repair routes a few nets in a layout whose other nets
# keep their wires, and the router's fresh guides for those nets overflowed
# on met2 (GRT-0116). The guides of a net that keeps its wire are not
# used, and the detailed router must still end with no violation.
if {$plain} {
    set_global_routing_layer_adjustment met1 0.10
    set_routing_layers -signal met1-met4 -clock met1-met4
    pin_access
    if {[info exists ::env(ECO_ALLOW_CONGESTION)] && $::env(ECO_ALLOW_CONGESTION)} {
        global_route -congestion_iterations 50 -allow_congestion
    } else {
        global_route -congestion_iterations 50
    }
    write_db $work/placed.odb
    exit
}
write_def $work/patched.def
write_db $work/patched.odb

# ----------------------------------------------------------------------
#  spare_cells.tcl    spare gates for metal-only changes
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ======================================================================
#  Group sites
# ======================================================================
# Six groups in the centre band, three in each channel. The band and the
# channels are found from the banks, so the sites follow the outline.
set north_bottom [$core yMax]
set south_top    [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match u_row_bank* [$inst getName]]} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
        set north_top [$box yMax]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
        set south_bottom [$box yMin]
    }
}
set x0 [$core xMin]
set dx [expr {[$core dx] / 6.0}]
set sites {}
foreach column {1 3 5} {
    set x [expr {$x0 + $column * $dx}]
    foreach fraction {0.3 0.7} {
        lappend sites [list $x [expr {$south_top + $fraction * ($north_bottom - $south_top)}]]
    }
    lappend sites [list $x [expr {($north_top + [$core yMax]) / 2.0}]]
    lappend sites [list $x [expr {([$core yMin] + $south_bottom) / 2.0}]]
}

# ======================================================================
#  Cells
# ======================================================================
# Every input is tied low by the group's own tie cell, and no output is
# connected. The gates are held do-not-touch so that no repair removes or
# resizes them. The flop is left free, because a do-not-touch flop stops
# the clock tree builder.
set spare_masters {
    nand2_2 nand2_2 nor2_2 nor2_2 inv_2 inv_2 buf_4 mux2_2 a21oi_2 o21ai_2 dfxtp_1
}
set tie_lib [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set group 0
set spares {}
set spare_nets {}
foreach site $sites {
    lassign $site x y
    set tie [odb::dbInst_create $block $tie_lib spare${group}_tie]
    $tie setLocation [expr {round($x)}] [expr {round($y - 2.72 * $dbu)}]
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block spare${group}_low]
    [$tie findITerm LO] connect $low

    set index 0
    foreach name $spare_masters {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
        set inst [odb::dbInst_create $block $master spare${group}_${name}_$index]
        set offset [expr {round((2.0 + 4.0 * ($index % 4)) * $dbu)}]
        set row    [expr {round((1 + $index / 4) * 2.72 * $dbu)}]
        $inst setLocation [expr {round($x) + $offset}] [expr {round($y) + $row}]
        $inst setPlacementStatus PLACED
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { $term connect $low }
        }
        lappend spares $inst
        incr index
    }
    lappend spares $tie
    lappend spare_nets $low
    incr group
}

# Later global connections skip do-not-touch cells, so the supplies are
# joined first.
global_connect
foreach inst $spares {
    if {![string match *dfxtp* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net $spare_nets { $net setDoNotTouch 1 }
puts "spare cells: $group groups of [llength $spare_masters] cells and a tie cell"

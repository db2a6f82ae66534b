# ----------------------------------------------------------------------
#  macro_place.tcl    bank sites and keep-outs
# ----------------------------------------------------------------------

source $::env(FLOW_BUILD)/floorplan.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
#  Banks
# ======================================================================
# Row banks face north in MX and column banks face south in R180, so that
# write port 0 looks up and read port 1 looks down in both rows.
foreach site $floorplan_macros {
    lassign $site name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 901 "No bank instance $name in the netlist."
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ======================================================================
#  Keep-outs
# ======================================================================
# The side channels stay free of cells for the ten pins on each side
# face of the end banks.
foreach box $floorplan_hard_blockages {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# The centre band at each gap's mouth stays free of cells, so that the
# routes into the gap can turn the bank corners (flow/floorplan.py).
foreach box $floorplan_mouth_blockages {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Soft keep-outs in the gaps between banks stop global placement from
# filling them, which crowds the routes at their mouths.
foreach box $floorplan_soft_blockages {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}


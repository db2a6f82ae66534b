# ----------------------------------------------------------------------
#  tapcell.tcl    rows, side channels and well taps
# ----------------------------------------------------------------------

set block [ord::get_db_block]
cut_rows

# Row pieces that reach into a hard keep-out go, so that no tap is left
# in a side channel where the legalizer counts it as off its row.
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set keepout [$blockage getBBox]
        if {[$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax] &&
            [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
            odb::dbRow_destroy $row
            break
        }
    }
}

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

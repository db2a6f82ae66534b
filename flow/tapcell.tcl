# ----------------------------------------------------------------------
#  tapcell.tcl    rows, side channels and well taps
# ----------------------------------------------------------------------

set block [ord::get_db_block]
cut_rows

# A row that crosses a hard keep-out, as the centre-band rows cross the
# keep-outs at the bank gaps' mouths, is split around it, so that the taps
# stand at the new row ends and none is left inside the keep-out.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set keepout [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$keepout yMax] || [$box yMax] <= [$keepout yMin]} continue
        if {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} continue
        if {[$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax]} continue
        lassign [$row getOrigin] x0 y0
        set pitch [$row getSpacing]
        set count [$row getSiteCount]
        set left  [expr {max(0, ([$keepout xMin] - $x0) / $pitch)}]
        set skip  [expr {min($count, ([$keepout xMax] - $x0 + $pitch - 1) / $pitch)}]
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set direction [$row getDirection]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_w $site $x0 $y0 $orient $direction $left $pitch
        }
        if {$skip < $count} {
            odb::dbRow_create $block ${name}_e $site [expr {$x0 + $skip * $pitch}] $y0 $orient $direction \
                [expr {$count - $skip}] $pitch
        }
    }
}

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

# A row end beside a macro that is shorter than the tap pitch gets no tap
# from tapcell, and a cell legalized there sits on an untapped well. Such
# pieces go, so that no cell can be placed in them.
set tap_pitch 14
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < [ord::microns_to_dbu $tap_pitch]} {
        odb::dbRow_destroy $row
    }
}

tapcell -distance $tap_pitch -tapcell_master $::env(TAP_CELL_NAME)

# Every row piece left must hold a tap.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set held 0
    foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            set held 1
            break
        }
    }
    if {!$held} {
        utl::error FLW 940 "Row [$row getName] holds no tap"
    }
}

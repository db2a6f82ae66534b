# ----------------------------------------------------------------------
#  eco1_guides.tcl    routing guides of the last repair's buffer inputs
# ----------------------------------------------------------------------
# The last repair routes a few dozen nets in a layout whose other nets
# keep their wires. The global router counts those wires as blockages of
# whole global-routing cells (gcells, 6.9 um), finds no room in the dense
# gcells under the clock lines around u_col_writer1 and sends nets round
# them: on rx64-r27p the two-pin net from u_col_writer1/_310_ to its new
# buffer, 25 um apart, took 413.5 um of wire (1.486 ns at ss).
#
# Each net of the route list whose name matches ECO1_GUIDE_PATTERN (the
# repair's nets from a driver to its new buffer) is therefore given one
# more guide on each routing layer, over the bounding box of its pins
# grown by ECO1_GUIDE_MARGIN um and snapped to the gcell grid, beside the
# global router's own guides, so that the detailed router, which sees the
# real tracks, may take the short way. The other nets keep the global
# router's guides: boxes on all 39 nets of rx64-r27p's last repair left
# the router at about 600 shorts with the held clock wires there.
# A matched net without guides fails the step, and so does a pattern that
# matches no net of the list.

read_db $::env(ECO_DIR)/placed.odb
set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDbUnitsPerMicron]
set margin  [expr {round($::env(ECO1_GUIDE_MARGIN) * $dbu)}]
set pattern $::env(ECO1_GUIDE_PATTERN)

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# ======================================================================
#  Global-routing grid
# ======================================================================
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { utl::error FLW 970 "The database has no gcell grid" }
set grid_x [lsort -integer [$grid getGridX]]
set grid_y [lsort -integer [$grid getGridY]]
set die [$block getDieArea]

proc snap_down {lines value low} {
    set best $low
    foreach line $lines { if {$line <= $value} { set best $line } else break }
    return $best
}
proc snap_up {lines value high} {
    foreach line $lines { if {$line >= $value} { return $line } }
    return $high
}

set layers {}
foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { utl::error FLW 971 "No routing layer $name" }
    lappend layers $layer
}

# ======================================================================
#  Guides
# ======================================================================
set nets 0
foreach name [read_lines $::env(ECO_DIR)/route_nets.txt] {
    if {![string match $pattern [string map {\\ {}} $name]]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 972 "Net $name of the route list is not in the database" }
    set guides [$net getGuides]
    if {![llength $guides]} { utl::error FLW 973 "Net $name has no global-routing guides" }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {!$found} { utl::error FLW 974 "Pin [[$term getInst] getName]/[[$term getMTerm] getName] has no shape" }
        lappend xs $x
        lappend ys $y
    }
    foreach term [$net getBTerms] {
        lassign [$term getFirstPinLocation] found x y
        if {!$found} { utl::error FLW 974 "Port [$term getName] has no pin" }
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x0 [snap_down $grid_x [expr {max([$die xMin], [lindex $xs 0] - $margin)}] [$die xMin]]
    set y0 [snap_down $grid_y [expr {max([$die yMin], [lindex $ys 0] - $margin)}] [$die yMin]]
    set x1 [snap_up $grid_x [expr {min([$die xMax], [lindex $xs end] + $margin)}] [$die xMax]]
    set y1 [snap_up $grid_y [expr {min([$die yMax], [lindex $ys end] + $margin)}] [$die yMax]]
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    foreach layer $layers {
        set above [$layer getUpperLayer]
        while {$above ne "NULL" && [$above getType] ne "ROUTING"} { set above [$above getUpperLayer] }
        odb::dbGuide_create $net $layer [expr {[$layer getName] eq "met4" ? $layer : $above}] $box 0
    }
    incr nets
    puts [format "ECO1 guides %-44s box %.1f x %.1f um beside %d global-routing guides" $name \
        [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [llength $guides]]
}
if {!$nets} { utl::error FLW 975 "No net of the route list matches $pattern" }
puts "ECO1 guides: $nets nets matching $pattern, margin $::env(ECO1_GUIDE_MARGIN) um"
write_db $::env(ECO_DIR)/placed.odb

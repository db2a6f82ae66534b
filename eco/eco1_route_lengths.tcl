# ----------------------------------------------------------------------
#  eco1_route_lengths.tcl    routed length of the nets an ECO step routed
# ----------------------------------------------------------------------
# A report, not a check: for each net of ECO1_NETS (one name a line, as
# route_nets.txt), the number of pins, the half-perimeter of their
# centres and the length of the net's routed wire segments (vias left
# out), written to ECO1_LENGTHS longest ratio first. A listed net that is
# missing from the database or has no wire stops the report.

read_db $::env(ECO1_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return -1 }
    set path_itr  [odb::new_dbWirePathItr]
    set wire_path [odb::new_dbWirePath]
    set path_item [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $path_itr $wire
    set sum 0
    while {[odb::dbWirePathItr_getNextPath $path_itr $wire_path]} {
        while {[odb::dbWirePathItr_getNextShape $path_itr $path_item]} {
            set shape [odb::dbWirePathShape_shape_get $path_item]
            if {[$shape isVia]} continue
            set box [$shape getBox]
            incr sum [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        }
    }
    return $sum
}

set file [open $::env(ECO1_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set rows {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 980 "Net $name is not in the database" }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach term [$net getBTerms] {
        lassign [$term getFirstPinLocation] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    set length [wire_length $net]
    if {$length < 0} { utl::error FLW 981 "Net $name has no wire" }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set length [expr {$length / double($dbu)}]
    lappend rows [list $name [llength $xs] $span $length [expr {$length / max($span, 1.0)}]]
}
set out [open $::env(ECO1_LENGTHS) w]
puts $out [format "%-48s %5s %10s %10s %6s" net pins span_um wire_um ratio]
foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row name pins span length ratio
    puts $out [format "%-48s %5d %10.1f %10.1f %6.2f" $name $pins $span $length $ratio]
}
close $out
puts "ECO1 route lengths: [llength $rows] nets to $::env(ECO1_LENGTHS)"

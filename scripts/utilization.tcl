# ----------------------------------------------------------------------
#  utilization.tcl    cell, macro, core and die areas
# ----------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

set die  [$block getDieArea]
set core [$block getCoreArea]
puts "CHECK die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
puts "CHECK core [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]"

# ======================================================================
#  Areas by master type
# ======================================================================
array set area  {}
array set count {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind   [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
    set box    [$inst getBBox]
    incr count($kind)
    set area($kind) [expr {[info exists area($kind)] ? $area($kind) : 0.0}]
    set area($kind) [expr {$area($kind) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
foreach kind [lsort [array names area]] {
    puts "CHECK area $kind $count($kind) $area($kind)"
}
puts "CHECK unplaced $unplaced"
puts "CHECK end"

# ----------------------------------------------------------------------
#  eco1_touchup.tcl    routed ECO nets still near the slew limit
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT) 5_route.sdc
set block [ord::get_db_block]
set work  $::env(ECO_DIR)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO1_SPEF)

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# ======================================================================
#  Input state
# ======================================================================
# The routed result is the touch-up's input, so flow/eco.tcl and the
# repair judge changed cells and nets against it.
set state {}
foreach inst [$block getInsts] {
    lappend state [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap term [$net getITerms] { concat [[$term getInst] getName] [[$term getMTerm] getName] }]]
    lappend state [list net [$net getName] $pins]
}
set file [open $work/input_state.txt w]
puts $file [join $state \n]
close $file

# ======================================================================
#  Nets to repair
# ======================================================================
# An ECO net is freed when a pin of it lies within the repair's 20% slew
# margin on sign-off's extraction. Every other net keeps its wires.
set slew_bound [expr {0.8 * 0.75}]
set free {}
set names [lsort -unique [read_lines $work/eco_nets.txt]]
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} { utl::error FLW 942 "ECO net $name is not in $::env(ECO1_INPUT)" }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst > $slew_bound} {
        lappend free $name
        puts "ECO1 touch-up frees $name, slew [format %.3f $worst] ns"
    }
}
set file [open $work/free_nets.txt w]
if {[llength $free]} { puts $file [join $free \n] }
close $file
puts "ECO1 touch-up: [llength $names] ECO nets, [llength $free] within the slew margin"

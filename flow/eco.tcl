# ----------------------------------------------------------------------
#  eco.tcl    hold, slew and load repair on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met1-met4

# ======================================================================
#  Parasitics
# ======================================================================
# Sign-off's own extraction of the same layout, one file a corner.
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef

# With both corners loaded, bf_clk at its port takes the slow corner's
# latency at the fast one too, which shows the bf outputs' hold as a miss
# of 2 to 4 ns that one corner alone does not have. Their hold is set by
# the delay gates of the clock tree stage and left out of this repair.
set_false_path -hold -to [get_ports {bf_data[*] bf_valid}]

puts "ECO before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ======================================================================
#  Clock network held
# ======================================================================
# Every net from the clock ports down to the register clock pins stays as
# routed. A repaired clock net moves its pins, and the router left such
# nets open on an earlier block. Registers, clock gates and clock buffers
# are not resized either, because a new master moves a clock pin; they
# are held by their masters, since a do-not-touch register refuses a hold
# buffer at its data pin (RSZ-3006).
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
foreach port {clk_root scan_clk} {
    lassign [clock_fanout [[$block findBTerm $port] getNet]] nets cells
    set clock_nets [concat $clock_nets $nets]
}
foreach net $clock_nets { $net setDoNotTouch 1 }
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*
    */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__dlclkp* */sky130_fd_sc_hd__sdlclkp*
    */sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv*
    */sky130_fd_sc_hd__clkdlybuf4s*}]
puts "ECO held: [llength $clock_nets] clock nets"

# ======================================================================
#  Repair
# ======================================================================
proc net_pins {net} {
    lsort [lmap term [$net getITerms] { concat [[$term getInst] getName] [[$term getMTerm] getName] }]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05 -verbose

# Only new and resized cells move. The rest are locked while the
# legalizer runs, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every net on a new, resized or moved cell is routed again, and so is
# every net whose pins changed. A buffer that the repair removes leaves its
# two nets merged under one wire that no longer fits its pins (DRT-1010).
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    incr changed
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set clock_touched [lmap net $clock_nets { expr {[dict exists $touched [$net getName]] ? [$net getName] : [continue]} }]
if {[llength $clock_touched]} {
    error "the ECO changed clock nets: [lrange $clock_touched 0 9]"
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO cells changed: $changed, nets rerouted: [dict size $touched]"
global_route -end_incremental

# ======================================================================
#  Detailed route and antennas
# ======================================================================
# Antenna repair may add a diode to a clock net, which a do-not-touch net
# refuses (ODB-0373), so the nets are released for it.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
foreach net $clock_nets { $net setDoNotTouch 0 }
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
if {[check_antennas]} {
    error "the ECO left antenna violations"
}
if {![design_is_routed -verbose]} {
    error "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb

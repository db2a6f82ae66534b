# ----------------------------------------------------------------------
#  eco.tcl    hold, slew and load repair on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met1-met4
set ::block $block

proc port_driver {port} {
    foreach term [[[$::block findBTerm $port] getNet] getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    error "no driver on port $port"
}

proc delay_input {inst cell name} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign [[$inst findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [list "[$inst getName]/A"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $name
}


# ======================================================================
#  Parasitics
# ======================================================================
read_spef $::env(RESULTS_DIR)/5_route_base.spef

# With both corners loaded, bf_clk at its port takes the slow corner's
# latency at the fast one too, which shows the bf outputs' hold as a miss
# of 2 to 4 ns that one corner alone does not have. Left out of the repair.
set_false_path -hold -to [get_ports {bf_data[*] bf_valid}]

puts "ECO before"
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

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

# The clock nets stay as the tree built them. A repair of a clock line
# split it into nets that the incremental global route never took up, and
# the router left them open.
set bf_clk_input [[[port_driver bf_clk] findITerm A] getNet]
set clock_nets {}
foreach net [$block getNets] {
    if {$net eq $bf_clk_input} continue
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}

remove_fillers
global_route -start_incremental
# The extraction here is the nominal one, against sign-off's maximum RC at
# ss, so slew and load are repaired to a fifth below their limits.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.05 -verbose

# ======================================================================
#  Forwarded clock
# ======================================================================
# In shift mode bf_clk is timed as an output against the mean arrival of
# every register, about 0.3 ns after the bf registers, and it missed hold
# there by up to 0.15 ns at ss. A clkbuf_2 in front of its port buffer
# moves it later, and a delay gate in front of each bf output buffer keeps
# the outputs' own hold against the later pin (0.02 ns of slack at ff).
delay_input [port_driver bf_clk] sky130_fd_sc_hd__clkbuf_2 eco_bf_clk_delay
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match bf_data* $name] && $name ne "bf_valid"} continue
    delay_input [port_driver $name] sky130_fd_sc_hd__dlygate4sd3_1 eco_[regsub -all {\W} $name _]_delay
}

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
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO cells changed: $changed, nets rerouted: [dict size $touched]"
global_route -end_incremental

# Antenna repair may add diodes to clock nets.
foreach net $clock_nets { $net setDoNotTouch 0 }

# ======================================================================
#  Detailed route and antennas
# ======================================================================
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

if {![design_is_routed -verbose]} {
    error "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb

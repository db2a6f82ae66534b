# ----------------------------------------------------------------------
#  clock_route_short.tcl    short clock nets with a U-turn and a detour
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
source [file join $::env(TEAK_ROOT) flow clock_nets.tcl]

# ======================================================================
#  Block
# ======================================================================
set db [ord::get_db]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set tech  [$db getTech]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip clock_route_short]
set lib   [lindex [$db getLibs] end]
set dbu   [$block getDbUnitsPerMicron]
set gcell [expr {round(6.9 * $dbu)}]
set grid  [odb::dbGCellGrid_create $block]
$grid addGridPatternX 0 40 $gcell
$grid addGridPatternY 0 40 $gcell

proc add_cell {block lib master name x y} {
    set found [$lib findMaster sky130_fd_sc_hd__$master]
    if {$found eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create $block $found $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_port {block name x y} {
    set net [odb::dbNet_create $block $name]
    set port [odb::dbBTerm_create $net $name]
    set pin [odb::dbBPin_create $port]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer met2] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round(($x + 0.3) * $dbu)}] [expr {round(($y + 0.3) * $dbu)}]
    return $net
}

proc connect {inst pin net} { [$inst findITerm $pin] connect $net }

# The test mux drives two leaf buffers, each abutting its register.
set root_net [add_port $block clk_root 36.0 30.0]
set scan_net [add_port $block scan_clk 36.0 31.0]
set mux      [add_cell $block $lib mux2_8 test_mux 37.0 29.92]
set mux_net  [odb::dbNet_create $block mux_out]
connect $mux A0 $root_net
connect $mux A1 $scan_net
connect $mux X $mux_net
foreach {name y} {uturn 32.64 detour 35.36} {
    set leaf [add_cell $block $lib clkbuf_1 leaf_$name 40.0 $y]
    set register [add_cell $block $lib dfxtp_1 register_$name [expr {40.0 + 1.38}] $y]
    set net [odb::dbNet_create $block short_$name]
    connect $leaf A $mux_net
    connect $leaf X $net
    connect $register CLK $net
}
odb::dbTechNonDefaultRule_create $block clock_trunk
mark_clock_nets $block

# ======================================================================
#  Guides
# ======================================================================
# The guides of both nets start in gcell (5, 4) and end in (6, 4). One turns
# through the row below (three gcells of guide), the other two rows down.
proc add_guide {net layer x0 y0 x1 y1} {
    set gcell $::gcell
    odb::dbGuide_create $net [[ord::get_db_tech] findLayer $layer] [[ord::get_db_tech] findLayer $layer] \
        [odb::new_Rect [expr {$x0 * $gcell}] [expr {$y0 * $gcell}] [expr {$x1 * $gcell}] [expr {$y1 * $gcell}]] 0
}

foreach {name depth} {uturn 1 detour 2} {
    set net [$block findNet short_$name]
    set low [expr {4 - $depth}]
    add_guide $net met1 5 4 6 5
    add_guide $net met2 5 $low 6 5
    add_guide $net met1 5 $low 7 [expr {$low + 1}]
    add_guide $net met2 6 $low 7 5
    add_guide $net met1 6 4 7 5
}

# ======================================================================
#  Checks
# ======================================================================
foreach net {short_uturn short_detour} {
    set points {}
    foreach term [[$block findNet $net] getITerms] { lappend points [clock_point_of $term] }
    lassign $points first second
    puts [format "SPAN %s %.2f um" $net [expr {(abs([lindex $first 0] - [lindex $second 0]) \
        + abs([lindex $first 1] - [lindex $second 1])) / double($dbu)}]]
}
foreach fault [clock_route_faults $block] { puts "FAULT $fault" }

set ::clock_short_guide 0
foreach fault [clock_route_faults $block] { puts "WITHOUT FLOOR $fault" }

# ----------------------------------------------------------------------
#  scan_stitch.tcl    eight scan chains stitched by location
# ----------------------------------------------------------------------

set block       [ord::get_db_block]
set chain_count 8
set band_height 40.0
set tree_roots  {
    u_clocks/u_gate_free/u_cell
    u_clocks/u_gate_root/u_cell
    u_clocks/u_gate_half/u_cell
    u_clocks/u_gate_quarter/u_cell
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_net {inst names} {
    foreach name $names {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Walks from a clock pin back through local gates and buffers to the root
# gate that starts its tree.
proc tree_root {net roots} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[$inst getName] in $roots} { return [$inst getName] }
        set net [input_net $inst {CLK A}]
    }
    return ""
}

# ======================================================================
#  Scan flops by clock tree
# ======================================================================
set trees [dict create]
set roots_by_net [dict create]
set orphans {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots_by_net $clock_net]} {
        dict set roots_by_net $clock_net [tree_root $clock_net $tree_roots]
    }
    set root [dict get $roots_by_net $clock_net]
    if {$root eq ""} {
        lappend orphans [$inst getName]
        continue
    }
    dict lappend trees $root $inst
}
if {[llength $orphans]} {
    utl::error FLW 911 "Scan flops outside the four clock trees: [lrange $orphans 0 9]"
}

# ======================================================================
#  Chains per tree
# ======================================================================
# Every tree gets at least one chain and the rest follow its flop count,
# so no chain crosses from one tree to another.
set total 0
dict for {root flops} $trees { incr total [llength $flops] }
set shares [dict create]
set given 0
dict for {root flops} $trees {
    dict set shares $root 1
    incr given
}
while {$given < $chain_count} {
    set best ""
    set best_load 0
    dict for {root flops} $trees {
        set load [expr {double([llength $flops]) / [dict get $shares $root]}]
        if {$load > $best_load} {
            set best $root
            set best_load $load
        }
    }
    dict incr shares $best
    incr given
}

# ======================================================================
#  Order and stitch
# ======================================================================
set dbu       [$block getDbUnitsPerMicron]
set scan_en   [[$block findBTerm scan_en] getNet]
set chain     0
dict for {root flops} $trees {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set key  [expr {$band % 2 ? -$x : $x}]
        lappend placed [list $band $key $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]

    set pieces [dict get $shares $root]
    set length [expr {int(ceil(double([llength $ordered]) / $pieces))}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set members [lrange $ordered [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]

        # A chain must never end on a synchronizer's first stage.
        set last [lindex $members end]
        if {[string match */u_stage0 [$last getName]] && [llength $members] > 1} {
            set members [lreplace $members end-1 end $last [lindex $members end-1]]
        }

        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$scan_in getNet]
        foreach inst $members {
            [$inst findITerm SCE] connect $scan_en
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # scan_out is tied low in the RTL; its tie cell goes once the chain
        # drives the port.
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }

        utl::info FLW 912 "Chain $chain: [llength $members] flops on [lindex [split $root /] 1]."
        incr chain
    }
}

# ----------------------------------------------------------------------
#  clock_tree.tcl    lines, hubs, leaf gate clones and their enables
# ----------------------------------------------------------------------

# TEAK_FLOW names the folder of the clock procs, by default this one.
set ::teak_flow [expr {[info exists ::env(TEAK_FLOW)] ? $::env(TEAK_FLOW) : [file dirname [file normalize [info script]]]}]

source $::env(FLOW_BUILD)/floorplan.tcl
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

set ::leaf_cell  sky130_fd_sc_hd__clkbuf_16
set ::hub_cell   sky130_fd_sc_hd__clkbuf_16
set ::line_cell  sky130_fd_sc_hd__buf_16
set ::start_cell sky130_fd_sc_hd__clkbuf_16
set ::row_height 2.72

# Leaf group limits. A gate clone drives at most 6 registers within 100 um,
# with no allowance for merging small groups, because a merged clone of 7
# registers over 140 um reached 156 ps at tt on sign-off's extraction,
# and a leaf buffer 20 within 150 um, which keeps the clock-pin slew under
# 150 ps at typical. Clones of 8 to 13 registers reached 0.16 to 0.24 ns
# at tt on global routes. A hub drives at most 16 leaf drivers within
# 250 um, and a line at most 8 hubs within 900 um.
set ::clone_count 6
set ::clone_span  100.0
set ::leaf_count  20
set ::leaf_span   150.0
set ::hub_count   16
set ::hub_span    250.0
set ::line_count  8
set ::line_span   900.0
set ::root_count  12

# Wire capacitance of a line per um at the platform's met3 figure, and the
# input capacitance of a hub, both in fF, to place the line repeater.
set ::line_cap_per_um 0.215
set ::hub_pin_cap     7.5

proc microns {value} { expr {$value / double($::dbu)} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc load_terms {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { lappend loads $term }
    }
    return $loads
}

proc pin_name {term} { return "[[$term getInst] getName]/[[$term getMTerm] getName]" }

proc is_gate {inst} { string match *dlclkp* [[$inst getMaster] getName] }

# A load as {term x y}, at its pin.
proc item_of {term} {
    lassign [$term getAvgXY] found x y
    list $term [microns $x] [microns $y]
}

proc span_of {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc centre_of {items} {
    set count [llength $items]
    list [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items { lindex $item 1 }]] / $count}] \
         [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items { lindex $item 2 }]] / $count}]
}

# ======================================================================
#  Floorplan bands
# ======================================================================
# Groups never straddle an SRAM row, so that no driver lands on a bank.
# Band 0 is the south channel, 2 the centre band, 4 the north channel,
# and 1 and 3 hold the SRAM side faces.
set ::macro_boxes {}
foreach site $floorplan_macros {
    lassign $site name x y
    set master [[$::block findInst $name] getMaster]
    lappend ::macro_boxes [list $x $y [expr {$x + [microns [$master getWidth]]}] \
        [expr {$y + [microns [$master getHeight]]}]]
}
set ::south_bottom [tcl::mathfunc::min {*}[lmap box $::macro_boxes { lindex $box 1 }]]
set ::north_bottom [tcl::mathfunc::max {*}[lmap box $::macro_boxes { lindex $box 1 }]]
set ::south_top    [tcl::mathfunc::min {*}[lmap box $::macro_boxes { lindex $box 3 }]]
set ::north_top    [tcl::mathfunc::max {*}[lmap box $::macro_boxes { lindex $box 3 }]]
set ::gaps {}
foreach box [concat $floorplan_soft_blockages $floorplan_hard_blockages] {
    lassign $box x0 y0 x1 y1
    if {[lsearch -real $::gaps [expr {($x0 + $x1) / 2.0}]] < 0} { lappend ::gaps [expr {($x0 + $x1) / 2.0}] }
}

set core [$::block getCoreArea]
set ::core_x0 [microns [$core xMin]]
set ::core_x1 [microns [$core xMax]]

proc band_of {y} {
    if {$y >= $::north_top - 5.0}    { return 4 }
    if {$y >  $::north_bottom + 5.0} { return 3 }
    if {$y >= $::south_top - 5.0}    { return 2 }
    if {$y >  $::south_bottom + 5.0} { return 1 }
    return 0
}

# Moves a point off any bank to the nearest edge outside it, clear of the
# blocked channels at the core's side edges.
proc legal_spot {x y} {
    if {[band_of $y] in {1 3}} {
        set x [expr {min(max($x, $::core_x0 + 35.0), $::core_x1 - 35.0)}]
    }
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set inside [expr {min(max($x, $::core_x0 + 35.0), $::core_x1 - 35.0)}]
        set moves [list [list [expr {$x0 - 8.0}] $y] [list [expr {$x1 + 8.0}] $y] \
            [list $inside [expr {$y0 - 8.0}]] [list $inside [expr {$y1 + 8.0}]]]
        set best {}
        set nearest 1e9
        foreach move $moves {
            lassign $move mx my
            if {$mx < $::core_x0 + 35.0 || $mx > $::core_x1 - 35.0} continue
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $move
            }
        }
        return $best
    }
    return [list $x $y]
}

# ======================================================================
#  Grouping
# ======================================================================
# Splits a list of items until every group holds at most max_count items
# within max_span (half perimeter). A wide group is cut at its largest
# gap, so that separate clusters stay whole, otherwise at its median.
proc bisect {items max_count max_span} {
    if {[llength $items] <= 1} { return [list $items] }
    set span [span_of $items]
    if {[llength $items] <= $max_count && $span <= $max_span} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set cut [expr {[llength $sorted] / 2}]
    if {$span > $max_span} {
        set widest 0.0
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set at $i
            }
        }
        if {$widest > 0.25 * max($width, $height)} { set cut $at }
    } elseif {[llength $items] > $max_count} {
        set cut [expr {[llength $sorted] / ((([llength $sorted] + $max_count - 1) / $max_count))}]
    }
    concat [bisect [lrange $sorted 0 $cut-1] $max_count $max_span] \
           [bisect [lrange $sorted $cut end] $max_count $max_span]
}

# Bisection leaves small groups at the ends of a spread, and a driver
# with a light load is early. A group of less than a third of max_count
# joins its nearest neighbour in the band if the two fit within the
# limits times the allowance, a ratio given as numerator and denominator.
proc merge_small {groups max_count max_span allowance} {
    set done 0
    while {!$done} {
        set done 1
        set order [lsort -integer -indices [lmap members $groups { llength $members }]]
        foreach index $order {
            set small [lindex $groups $index]
            if {[llength $small] * 3 >= $max_count} break
            lassign [centre_of $small] x y
            set best -1
            set nearest 1e9
            for {set other 0} {$other < [llength $groups]} {incr other} {
                if {$other == $index} continue
                set members [lindex $groups $other]
                set joined [concat $members $small]
                lassign $allowance above below
                if {[llength $joined] > $above * $max_count / $below || [span_of $joined] > $above * $max_span / double($below)} continue
                lassign [centre_of $members] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $other
                }
            }
            if {$best < 0} continue
            lset groups $best [concat [lindex $groups $best] $small]
            set groups [lreplace $groups $index $index]
            set done 0
            break
        }
    }
    return $groups
}

proc group {items max_count max_span {allowance {4 3}}} {
    set bands [dict create]
    foreach item $items {
        dict lappend bands [band_of [lindex $item 2]] $item
    }
    set groups {}
    dict for {band members} $bands {
        set groups [concat $groups [merge_small [bisect $members $max_count $max_span] $max_count $max_span $allowance]]
    }
    return $groups
}

# Inserts one buffer at a point, the centre of its loads unless given, and
# returns its input as an item.
proc drive_group {items cell name {at {}}} {
    lassign [legal_spot {*}[expr {[llength $at] ? $at : [centre_of $items]}]] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $items { pin_name [lindex $item 0] }] \
        -location [list $x $y] -buffer_name $name -net_name $name]
    set inst [sta::sta_to_db_inst $buffer]
    set input [$inst findITerm A]
    return [list $input $x $y]
}

# Every group gets a driver, even a single load, so that every register
# sits behind the same number of stages.
proc drive_level {items max_count max_span cell prefix} {
    set upper {}
    foreach members [group $items $max_count $max_span] {
        incr ::buffer_count
        lappend upper [drive_group $members $cell ${prefix}_$::buffer_count]
    }
    return $upper
}

# ======================================================================
#  Trunk rule
# ======================================================================
# Double width and spacing on met3 and met4 for the lines and hub nets.
set widths {}
set spacings {}
foreach name {met3 met4} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend widths   $name [expr {2 * [microns [$layer getWidth]]}]
    lappend spacings $name [expr {2 * [microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set ::trunk_rule [$::block findNonDefaultRule clock_trunk]

proc trunk_net {inst} {
    [[$inst findITerm X] getNet] setNonDefaultRule $::trunk_rule
}

# ======================================================================
#  Root cluster
# ======================================================================
set root_pin [lindex [[$::block findBTerm clk_root] getBPins] 0]
set mid_y [microns [expr {([[$root_pin getBBox] yMin] + [[$root_pin getBBox] yMax]) / 2}]]
lassign $floorplan_root_cluster cluster_x0 cluster_y0 cluster_x1 cluster_y1
set ::start_x [expr {$cluster_x1 + 10.0}]

foreach gate {u_test_mux u_gate_free u_gate_root u_gate_half u_gate_quarter u_gate_bf} {
    set inst [$::block findInst u_clocks/$gate/u_cell]
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    if {$x < $cluster_x0 - 20.0 || $x > $cluster_x1 + 20.0 || $y < $cluster_y0 - 20.0 || $y > $cluster_y1 + 20.0} {
        utl::error FLW 910 "$gate lies outside the root cluster."
    }
}

# The test mux drives the five root gates. A mux2_2 took 0.55 ns at ss
# with them; the mux2_8 of the same function takes 0.36 ns.
set test_mux [$::block findInst u_clocks/u_test_mux/u_cell]
$test_mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]

# ======================================================================
#  Leaf gate clones
# ======================================================================
# Each leaf gate is cloned by region. A clone has the gate's own inputs
# (clock, enable, test enable), sits at the centre of its registers and
# drives them itself, so no buffer stands below any gate. The first group
# keeps the original cell.
set ::clone_total 0
proc clone_gate {inst} {
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    set groups [group [lmap term [load_terms $net] { item_of $term }] $::clone_count $::clone_span {1 1}]
    set items {}
    set index 0
    foreach members $groups {
        lassign [legal_spot {*}[centre_of $members]] x y
        if {$index == 0} {
            set cell $inst
        } else {
            set cell [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_r$index" 0 [$inst getModule]]
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] || [$term getNet] eq "NULL"} continue
                [$cell findITerm [[$term getMTerm] getName]] connect [$term getNet]
            }
            set clock [odb::dbNet_create $::block "[$net getName]_r$index"]
            $clock setSigType CLOCK
            [$cell findITerm GCLK] connect $clock
            foreach item $members {
                set term [lindex $item 0]
                $term disconnect
                $term connect $clock
            }
            incr ::clone_total
        }
        $cell setLocation [to_dbu $x] [to_dbu $y]
        $cell setPlacementStatus PLACED
        lappend items [list [$cell findITerm CLK] $x $y]
        incr index
    }
    return $items
}

# ======================================================================
#  Lines
# ======================================================================
# A line runs from the root cluster east along its lane of the mid-line,
# then north or south to its hubs, through the nearest bank gap if they
# lie beyond an SRAM row. A clkbuf_16 at the root cluster, which loads
# the root gate least, drives it through buf_16 repeaters, and the last
# drives the hubs.
proc line_path {x y lane_y} {
    if {[band_of $y] == 2} {
        return [list [list $::start_x $lane_y] [list $x $lane_y] [list $x $y]]
    }
    set gap [lindex [lsort -real -command [list apply {{x a b} {
        expr {abs($a - $x) < abs($b - $x) ? -1 : 1}
    }} $x] $::gaps] 0]
    return [list [list $::start_x $lane_y] [list $gap $lane_y] [list $gap $y] [list $x $y]]
}

proc path_length {path} {
    set length 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

proc point_at {path goal} {
    set walked 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$walked + $part >= $goal - 1e-6} {
            set fraction [expr {$part > 0 ? ($goal - $walked) / $part : 0.0}]
            return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
        set walked [expr {$walked + $part}]
    }
    return [lindex $path end]
}

# The way from a point to another, through the nearest bank gap where a
# bank lies across both L-shaped paths.
proc bank_across {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {max($x0, $x1) > $bx0 + 2.0 && min($x0, $x1) < $bx1 - 2.0 \
                && max($y0, $y1) > $by0 + 2.0 && min($y0, $y1) < $by1 - 2.0} { return 1 }
    }
    return 0
}

proc way_between {x0 y0 x1 y1} {
    if {![bank_across $x0 $y0 $x1 $y0] && ![bank_across $x1 $y0 $x1 $y1]} {
        return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
    }
    if {![bank_across $x0 $y0 $x0 $y1] && ![bank_across $x0 $y1 $x1 $y1]} {
        return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
    }
    set gap [lindex [lsort -real -command [list apply {{x0 x1 a b} {
        expr {abs($a - $x0) + abs($a - $x1) < abs($b - $x0) + abs($b - $x1) ? -1 : 1}
    }} $x0 $x1] $::gaps] 0]
    return [list [list $x0 $y0] [list $gap $y0] [list $gap $y1] [list $x1 $y1]]
}

# The wire a driver at the spot needs to reach its loads: their span, plus
# the detour of the way through a bank gap.
proc reach_of {items x y} {
    lassign [centre_of $items] cx cy
    set way [way_between $x $y $cx $cy]
    expr {[span_of [concat $items [list [list {} $x $y]]]] + [path_length $way] - abs($cx - $x) - abs($cy - $y)}
}

# Lines that run further than far_line carry at most far_count hubs, and
# their hubs are buf_16, so that the farthest registers lose least. The
# hubs of a line share a band, because a repeater on one side of an SRAM
# row reaches a hub on the other side only across the bank.
set ::far_line  2200.0
set ::far_count 4

proc line_groups {hubs lane_y} {
    set bands [dict create]
    foreach hub $hubs {
        dict lappend bands [band_of [lindex $hub 2]] $hub
    }
    set groups {}
    dict for {band members} $bands {
        foreach group [bisect $members $::line_count $::line_span] {
            set path [line_path {*}[centre_of $group] $lane_y]
            if {[path_length $path] > $::far_line && [llength $group] > $::far_count} {
                set groups [concat $groups [bisect $group $::far_count $::line_span]]
            } else {
                lappend groups $group
            }
        }
    }
    return $groups
}

# Returns the input of the line's first buffer. A line is cut into equal
# steps of at most segment_length um, counting the spread and pins of its
# hubs as wire. With one repeater at the point of equal load, the first
# segments of lines of 1.2 to 1.8 mm reached 0.5 to 0.74 ns of slew at ss
# on global routes, over the 0.5 ns clock limit, because the router takes
# them on met1 and met2 around the banks.
#
# Each repeater is aimed one step back along the line's path from the
# last, and placed at the legal spot nearest the aim. A spot off the path
# (a bank edge) can lengthen the span, so the span is measured again from
# there with its way through a bank gap, and the aim is brought back
# toward the loads until it fits. Every line has at least one repeater,
# and more are added while the span from the root cluster is over
# segment_length. Segments of 1,000 um reached 0.62 to 0.66 ns of slew at
# ss on sign-off's extraction of rx64-r14a, most of them the first one
# out of the root cluster, where every line leaves on met1 and met2 at
# 1.8 ohm/um. Slew grows with the square of the length, so 800 um keeps
# them near 0.42 ns.
#
# The first segment is held to 700 um. It leaves the root cluster through
# the most crowded wiring, and line 14's of rx64-r19, 756 um apart and
# routed over 868 um of met1 and met2, reached 0.505 ns at ss.
set ::segment_length 800.0
set ::first_length   700.0

proc lay_line {hubs name lane_y} {
    lassign [centre_of $hubs] x y
    set path [line_path $x $y $lane_y]
    set length [path_length $path]
    if {$length > $::far_line} {
        foreach hub $hubs {
            [[lindex $hub 0] getInst] swapMaster [[ord::get_db] findMaster $::line_cell]
        }
    }
    set pins [expr {[llength $hubs] * $::hub_pin_cap / $::line_cap_per_um}]
    set total [expr {$length + [span_of $hubs] + $pins}]
    set count [expr {max(2, int(ceil($total / $::segment_length)))}]
    set first [expr {min($::first_length, $total / $count)}]
    if {($total - $first) / ($count - 1) > $::segment_length} {
        incr count
        set first [expr {min($::first_length, $total / $count)}]
    }
    set step [expr {($total - $first) / ($count - 1)}]

    # Repeater spots, from the hubs back to the root cluster
    set loads $hubs
    set spots {}
    set walked $length
    # 50 um of slack on the first segment, so a spot pushed off the path
    # does not add a stage
    while {![llength $spots] || [reach_of $loads $::start_x $lane_y] + $pins > $::first_length + 50.0} {
        set aim [expr {max(0.0, $walked - max(0.0, $step - [span_of $loads] - $pins))}]
        while {1} {
            lassign [legal_spot {*}[point_at $path $aim]] px py
            if {$aim >= $walked || [reach_of $loads $px $py] + $pins <= $::segment_length} break
            set aim [expr {min($walked, $aim + 25.0)}]
        }
        lappend spots [list $aim $px $py]
        set loads [list [list {} $px $py]]
        set pins 0.0
        set walked $aim
    }

    set loads $hubs
    set index [expr {[llength $spots] + 1}]
    foreach spot $spots {
        set repeater [drive_group $loads $::line_cell ${name}_$index [lrange $spot 1 2]]
        trunk_net [[lindex $repeater 0] getInst]
        set loads [list $repeater]
        incr index -1
    }
    set driver [drive_group $loads $::start_cell ${name}_1 [list $::start_x $lane_y]]
    trunk_net [[lindex $driver 0] getInst]
    puts [format "Line %s: %d hubs, %.0f um to the hubs, repeaters at %s um" $name [llength $hubs] $length \
        [join [lreverse [lmap spot $spots { format %.0f [lindex $spot 0] }]] ", "]]
    return $driver
}

# A root gate drives a buf_16 beside it for every twelve lines, because
# it took 1.1 ns at ss with 28 line drivers on its output.
proc drive_root {starts name lane_y} {
    set count [expr {([llength $starts] + $::root_count - 1) / $::root_count}]
    for {set i 0} {$i < $count} {incr i} {
        set share [lrange $starts [expr {$i * [llength $starts] / $count}] \
            [expr {($i + 1) * [llength $starts] / $count - 1}]]
        drive_group $share $::line_cell ${name}_[expr {$i + 1}] [list [expr {$::start_x - 5.0}] $lane_y]
    }
    return $count
}

# ======================================================================
#  Domain trees
# ======================================================================
# Every register lies behind the test mux, its root gate, a root buffer,
# the buffers of its line, a hub and its leaf driver (gate clone or leaf
# buffer).
set ::buffer_count 0
set lane 0
foreach {gate name} {u_gate_free clk_free u_gate_root clk_gated u_gate_half clk_half u_gate_quarter clk_quarter} {
    set net [[[$::block findInst u_clocks/$gate/u_cell] findITerm GCLK] getNet]
    set leaves {}
    set registers {}
    set srams {}
    foreach term [load_terms $net] {
        set inst [$term getInst]
        if {[is_gate $inst]} {
            set leaves [concat $leaves [clone_gate $inst]]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend srams [item_of $term]
        } else {
            lappend registers [item_of $term]
        }
    }
    set gated [llength $leaves]
    set leaves [concat $leaves [drive_level $registers $::leaf_count $::leaf_span $::leaf_cell ${name}_leaf]]
    if {[llength $srams]} {
        set leaves [concat $leaves [drive_level $srams 2 100.0 $::leaf_cell ${name}_sram]]
    }
    set hubs [drive_level $leaves $::hub_count $::hub_span $::hub_cell ${name}_hub]
    foreach hub $hubs { trunk_net [[lindex $hub 0] getInst] }

    set lane_y [expr {$mid_y + ($lane - 2) * 4 * $::row_height}]
    set starts {}
    set index 0
    foreach members [line_groups $hubs $lane_y] {
        lappend starts [lay_line $members ${name}_line[incr index] $lane_y]
    }
    set roots [drive_root $starts ${name}_root $lane_y]
    puts "Domain $name: $gated gate drivers, [expr {[llength $leaves] - $gated}] leaf buffers,\
        [llength $hubs] hubs, [llength $starts] lines, $roots root buffers"
    incr lane
}
puts "Leaf gate clones: $::clone_total"

# ======================================================================
#  Forwarded clock
# ======================================================================
# The bf_clk branch ends at its port buffer, moved to the south edge. A
# hub and a leaf buffer stand in front of the port buffer, so that the
# pin is one stage behind the bf registers, the port buffer's delay.
set port_pin [lindex [[$::block findBTerm bf_clk] getBPins] 0]
set port_x [microns [expr {([[$port_pin getBBox] xMin] + [[$port_pin getBBox] xMax]) / 2}]]
set port_net [[$::block findBTerm bf_clk] getNet]
set port_buffer [[driver_of $port_net] getInst]
set bf_net [[[$::block findInst u_clocks/u_gate_bf/u_cell] findITerm GCLK] getNet]
if {[[lindex [load_terms $bf_net] 0] getInst] ne $port_buffer} {
    utl::error FLW 911 "bf_clk is not driven by one port buffer behind u_gate_bf."
}
set port_y [expr {[microns [[$::block getCoreArea] yMin]] + 5.44}]
$port_buffer setLocation [to_dbu [expr {$port_x - 2.0}]] [to_dbu $port_y]
$port_buffer setPlacementStatus PLACED
set bf_leaf [drive_group [list [item_of [$port_buffer findITerm A]]] $::leaf_cell bf_clk_leaf]
set bf_hub [drive_group [list $bf_leaf] $::hub_cell bf_clk_hub]
set bf_lane [expr {$mid_y + 2 * 4 * $::row_height}]
drive_root [list [lay_line [list $bf_hub] bf_clk_line $bf_lane]] bf_clk_root $bf_lane

# ======================================================================
#  Enables of the clones
# ======================================================================
# A clone keeps its original's GATE and SCE nets, and the largest grew
# from 41 to 102 pins spread over the block. Unbuffered they gave 1,030
# slew misses on global routes. On every such net the gate pins are
# grouped, at most 16 within 250 um, and each group gets a buf_4 at its
# centre. The other loads stay on the net. It runs here, before any
# parasitic estimate, because insert_buffer would update one on every call.
set ::enable_count 16
set ::enable_span  250.0
set ::enable_cell  sky130_fd_sc_hd__buf_4
set ::region_cell  sky130_fd_sc_hd__buf_8

proc enable_nets {} {
    set nets [dict create]
    foreach inst [$::block getInsts] {
        if {![is_gate $inst] || [string match u_clocks/* [$inst getName]]} continue
        foreach pin {GATE SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    return [dict values $nets]
}

proc gate_loads {net} {
    lmap term [load_terms $net] {
        expr {[is_gate [$term getInst]] && [[$term getMTerm] getName] in {GATE SCE} ? [item_of $term] : [continue]}
    }
}

set buffered 0
set enable_buffers 0
foreach net [enable_nets] {
    set gates [gate_loads $net]
    set driver [driver_of $net]
    set all [lmap term [load_terms $net] { item_of $term }]
    if {$driver ne "NULL"} { lappend all [item_of $driver] }
    if {[llength $gates] < 2 || ([llength $all] <= $::enable_count + 1 && [span_of $all] <= $::enable_span)} continue
    incr buffered
    set upper {}
    foreach members [group $gates $::enable_count $::enable_span] {
        incr enable_buffers
        lappend upper [drive_group $members $::enable_cell enable_$enable_buffers]
    }

    # A driver left with many group buffers far apart gets a second level.
    if {[llength $upper] > $::enable_count} {
        foreach members [group $upper $::enable_count 600.0] {
            incr enable_buffers
            drive_group $members $::region_cell enable_$enable_buffers
        }
    }
}
puts "Clone enables: $buffered nets buffered with $enable_buffers buffers"

global_connect

# ======================================================================
#  Clock net type
# ======================================================================
# insert_buffer makes plain signal nets. Every net of the tree takes the
# clock type, and the buf_16 nets the trunk rule.
source [file join $::teak_flow clock_nets.tcl]
mark_clock_nets $::block

# ======================================================================
#  Tree builder
# ======================================================================
# Every clock net is built above. The flow still runs the tree builder,
# so it is handed one leaf net, which a clock buffer already drives, and
# it leaves the tree unchanged (CTS-0083).
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::leaf_cell && [string match clk_free_leaf* [$inst getName]]} break
}
set leaf_net [[$inst findITerm X] getNet]
set ::env(CTS_ARGS) [list \
    -clk_nets [$leaf_net getName] \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -apply_ndr none]

# ----------------------------------------------------------------------
#  clock_tree.tcl    root lines, taps and leaf clusters
# ----------------------------------------------------------------------

source $::env(FLOW_BUILD)/floorplan.tcl
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

set ::leaf_cell  sky130_fd_sc_hd__clkbuf_16
set ::tap_cell   sky130_fd_sc_hd__buf_16
set ::line_step  700.0
set ::row_height 2.72

proc microns {value} { expr {$value / double($::dbu)} }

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
# Groups never straddle an SRAM row, so that no buffer lands on a bank.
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
foreach box $floorplan_soft_blockages {
    lassign $box x0 y0 x1 y1
    if {[lsearch -real $::gaps [expr {($x0 + $x1) / 2.0}]] < 0} { lappend ::gaps [expr {($x0 + $x1) / 2.0}] }
}
foreach box $floorplan_hard_blockages {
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

proc group {items max_count max_span {by_band 1}} {
    if {!$by_band} { return [bisect $items $max_count $max_span] }
    set bands [dict create]
    foreach item $items {
        dict lappend bands [band_of [lindex $item 2]] $item
    }
    set groups {}
    dict for {band members} $bands {
        set groups [concat $groups [bisect $members $max_count $max_span]]
    }
    return $groups
}

# Inserts one buffer at the centre of a group and returns its input as an
# item.
proc drive_group {items cell name {beside {}}} {
    lassign [legal_spot {*}[centre_of [expr {[llength $beside] ? [list $beside] : $items}]]] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $items { pin_name [lindex $item 0] }] \
        -location [list $x $y] -buffer_name $name -net_name $name]
    set input [[sta::sta_to_db_inst $buffer] findITerm A]
    return [list $input $x $y]
}

# One level of a tree: every group of more than min_size items gets a
# buffer, and the rest pass up unchanged.
proc buffer_level {items max_count max_span min_size cell prefix {by_band 1}} {
    set upper {}
    foreach members [group $items $max_count $max_span $by_band] {
        if {[llength $members] < $min_size} {
            set upper [concat $upper $members]
            continue
        }
        incr ::buffer_count
        lappend upper [drive_group $members $cell ${prefix}$::buffer_count]
    }
    return $upper
}

# ======================================================================
#  Trunk rule
# ======================================================================
# Double width and spacing on met3 and met4 for the root lines alone.
set widths {}
set spacings {}
foreach name {met3 met4} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend widths   $name [expr {2 * [microns [$layer getWidth]]}]
    lappend spacings $name [expr {2 * [microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set ::trunk_rule [$::block findNonDefaultRule clock_trunk]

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

# ======================================================================
#  Leaf gates
# ======================================================================
# A leaf gate cannot drive even sixteen registers within the 150 ps clock
# slew at typical, so its registers are split into clusters of at most
# sixteen, each behind a buffer at its centre. Wide groups (the packer
# and scheduler capture, the bank writers) get one or two more levels,
# and their gates are later hung that many levels higher in the domain
# tree, because their own trees are that much longer.
#
# The spans below hold the driver's own spot as well as its loads. The
# router takes these nets on met1 and met2, where detours around the
# banks made 783 um of half-perimeter into 1,701 um of wire. A buf_16
# stayed under 0.42 ns of slew at ss up to 1,100 um of routed wire, and a
# sdlclkp_4 under 0.41 ns up to 300 um, so a tap net is held to 500 um
# and a gate net to 250 um. One buf_16 beside a wide gate driving taps
# 1.4 mm apart reached 0.88 ns of slew at ss, so the taps of such a gate
# are split by region, each region behind a buf_16 of its own beside the
# gate, which costs no stage. A region farther than a tap net reaches gets
# a relay first: single region taps of 612 to 639 um reached 0.46 to
# 0.57 ns of slew at ss on global routes.
set ::gate_span 250.0
set ::tap_span  500.0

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

proc way_length {way} {
    set length 0.0
    foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

proc point_at {way distance} {
    set walked 0.0
    foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$part > 0 && $walked + $part >= $distance} {
            set fraction [expr {($distance - $walked) / $part}]
            return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
        set walked [expr {$walked + $part}]
    }
    return [lindex $way end]
}

# The wire a driver at the spot needs to reach the group: its span, plus
# the detour of the way through a bank gap.
proc reach_of {items x y} {
    lassign [centre_of $items] cx cy
    set way [way_between $x $y $cx $cy]
    expr {[span_of [concat $items [list [list {} $x $y]]]] + [way_length $way] - abs($cx - $x) - abs($cy - $y)}
}

# A relay is aimed along the way from its group to the gate and placed as
# far as the tap budget allows. The legal spot can lie well off the aim
# (a bank edge), so the reach is measured again from there, and the
# relay is brought back toward the group until it fits.
proc relay_spot {items spot} {
    lassign [centre_of $items] x y
    lassign $spot term gx gy
    set way [way_between $x $y $gx $gy]
    set total [way_length $way]
    set move [expr {min($total, max(0.0, $::tap_span - [span_of $items]))}]
    while {1} {
        lassign [legal_spot {*}[point_at $way $move]] px py
        if {$move <= 0.0 || [reach_of $items $px $py] <= $::tap_span} { return [list {} $px $py] }
        set move [expr {max(0.0, $move - 25.0)}]
    }
}

proc region_taps {items spot} {
    set upper {}
    foreach members [group $items 6 [expr {$::tap_span / 2}]] {
        lassign $spot term gx gy
        for {set relay 0} {$relay < 8 && [reach_of $members $gx $gy] > $::tap_span} {incr relay} {
            incr ::buffer_count
            set members [list [drive_group $members $::tap_cell leaf$::buffer_count [relay_spot $members $spot]]]
        }
        incr ::buffer_count
        lappend upper [drive_group $members $::tap_cell leaf$::buffer_count $spot]
    }
    return $upper
}

set ::buffer_count 0
set ::gate_depth [dict create]
foreach inst [$::block getInsts] {
    if {![is_gate $inst] || [string match u_clocks/* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || ![llength [load_terms $net]]} continue
    set spot [item_of [$inst findITerm GCLK]]
    set items [lmap term [load_terms $net] { item_of $term }]
    set items [buffer_level $items 16 250.0 1 $::leaf_cell leaf]
    set depth 1
    while {[llength $items] > 3 || [reach_of $items {*}[lrange $spot 1 2]] > $::gate_span} {
        set reach [reach_of $items {*}[lrange $spot 1 2]]
        if {$depth == 1 && [llength $items] > 1} {
            set items [buffer_level $items 6 350.0 2 $::tap_cell leaf]
        } elseif {[span_of $items] > $::tap_span \
                && [llength [set grouped [buffer_level $items 6 $::tap_span 2 $::tap_cell leaf]]] < [llength $items]} {
            set items $grouped
        } elseif {$reach > $::tap_span} {
            set items [region_taps $items $spot]
        } else {
            set items [list [drive_group $items $::tap_cell leaf[incr ::buffer_count] $spot]]
        }
        incr depth
    }
    dict set ::gate_depth [$inst getName] $depth
}
set deep [llength [lmap {name depth} $::gate_depth { expr {$depth > 1 ? $name : [continue]} }]]
puts "Leaf gates: [dict size $::gate_depth], $deep with more than one level, $::buffer_count buffers"

# ======================================================================
#  Root lines
# ======================================================================
# A line runs from the root cluster east along its lane of the mid-line,
# then north or south to its group, through the nearest bank gap if the
# group lies beyond an SRAM row. A buf_16 repeats it every line_step.
# With 1,700 um steps, which cost least on placement estimates, one routed
# stage ran 2,870 um to a leaf gate and reached 2.2 ns of slew at ss.
proc line_path {x y lane_y} {
    set band [band_of $y]
    if {$band == 2} {
        return [list [list $::start_x $lane_y] [list $x $lane_y] [list $x $y]]
    }
    set gap [lindex [lsort -real -command [list apply {{x a b} {
        expr {abs($a - $x) < abs($b - $x) ? -1 : 1}
    }} $x] $::gaps] 0]
    return [list [list $::start_x $lane_y] [list $gap $lane_y] [list $gap $y] [list $x $y]]
}

proc points_along {path count} {
    set length 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        set goal [expr {$i * $length / $count}]
        set walked 0.0
        foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$walked + $part >= $goal - 1e-6} {
                set fraction [expr {$part > 0 ? ($goal - $walked) / $part : 0.0}]
                lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
                break
            }
            set walked [expr {$walked + $part}]
        }
    }
    return [list $length $points]
}

# Lays the repeaters of one line, from the far end back to the root, and
# returns the input of the first.
proc lay_line {items name lane_y} {
    if {[llength $items] > 1} {
        set items [list [drive_group $items $::tap_cell ${name}_end]]
    }
    lassign [lindex $items 0] term x y
    lassign [points_along [line_path $x $y $lane_y] 1] length
    set ::line_length $length
    set count [expr {max(1, int(ceil($length / $::line_step)))}]
    lassign [points_along [line_path $x $y $lane_y] $count] length points
    set index $count
    foreach point [lreverse $points] {
        lassign [legal_spot {*}$point] px py
        set buffer [insert_buffer -buffer_cell $::tap_cell -load_pins [list [pin_name $term]] \
            -location [list $px $py] -buffer_name ${name}_$index -net_name ${name}_$index]
        set inst [sta::sta_to_db_inst $buffer]
        [[$inst findITerm X] getNet] setNonDefaultRule $::trunk_rule
        set term [$inst findITerm A]
        incr index -1
    }
    return $term
}

# ======================================================================
#  Domain trees
# ======================================================================
# A line ends in a tap at the centre of up to ten leaf clusters within
# 700 um, and each leaf cluster holds up to sixteen registers, SRAM pins
# or compact leaf gates within 200 um. A gate with two levels of its own
# hangs straight on a tap, and one with more gets a line of its own. A tap
# of twelve clusters reached 0.48 ns of slew at ss on placement
# estimates, over the 0.45 ns stage budget.
set lane 0
foreach {gate name} {u_gate_free clk_free u_gate_root clk_gated u_gate_half clk_half u_gate_quarter clk_quarter} {
    set net [[[$::block findInst u_clocks/$gate/u_cell] findITerm GCLK] getNet]
    set leaves {}
    set lines {}
    set singles {}
    foreach term [load_terms $net] {
        set inst [$term getInst]
        set depth [expr {[is_gate $inst] ? [dict get $::gate_depth [$inst getName]] : 1}]
        switch -- [expr {min($depth, 3)}] {
            1 { lappend leaves  [item_of $term] }
            2 { lappend lines   [item_of $term] }
            3 { lappend singles [item_of $term] }
        }
    }

    # Registers, SRAM pins and gates never share a leaf cluster, so that
    # each cluster can be delayed on its own.
    set kinds [dict create]
    foreach item $leaves {
        set inst [[lindex $item 0] getInst]
        set kind [expr {[is_gate $inst] ? "gate" : ([[$inst getMaster] isBlock] ? "sram" : "register")}]
        dict lappend kinds $kind $item
    }
    set first $::buffer_count
    dict for {kind members} $kinds {
        set lines [concat $lines [buffer_level $members 16 200.0 1 $::leaf_cell ${name}_leaf]]
    }

    set lane_y [expr {$mid_y + ($lane - 2) * 4 * $::row_height}]
    set starts {}
    set index 0
    set lengths {}
    foreach members [concat [group $lines 10 700.0] [lmap item $singles { list $item }]] {
        incr index
        lappend starts [lay_line $members ${name}_line$index $lane_y]
        lappend lengths [expr {$::line_length + ([llength $members] > 1 ? 700.0 : 0.0)}]
    }
    puts "Domain $name: [llength $leaves] leaf loads, [llength $starts] lines,\
        [expr {$::buffer_count - $first}] cluster buffers"

    # A root gate drives up to four lines itself. Of more, the two longest
    # stay on the gate and the others share a buf_16 per sixteen lines,
    # which costs them a stage.
    if {[llength $starts] > 4} {
        set order [lsort -real -decreasing -indices $lengths]
        set shared [lmap index [lrange $order 2 end] { lindex $starts $index }]
        set count [expr {([llength $shared] + 15) / 16}]
        for {set i 0} {$i < $count} {incr i} {
            set share [lrange $shared [expr {$i * [llength $shared] / $count}] \
                [expr {($i + 1) * [llength $shared] / $count - 1}]]
            drive_group [lmap term $share { item_of $term }] $::tap_cell ${name}_root [list {} $::start_x $lane_y]
        }
    }
    incr lane
}

# ======================================================================
#  Forwarded clock
# ======================================================================
# The bf_clk branch ends at its port buffer, moved to the south edge.
set port_pin [lindex [[$::block findBTerm bf_clk] getBPins] 0]
set port_x [microns [expr {([[$port_pin getBBox] xMin] + [[$port_pin getBBox] xMax]) / 2}]]
set port_net [[$::block findBTerm bf_clk] getNet]
set port_buffer [[driver_of $port_net] getInst]
set bf_net [[[$::block findInst u_clocks/u_gate_bf/u_cell] findITerm GCLK] getNet]
if {[[lindex [load_terms $bf_net] 0] getInst] ne $port_buffer} {
    utl::error FLW 911 "bf_clk is not driven by one port buffer behind u_gate_bf."
}
set port_y [expr {[microns [[$::block getCoreArea] yMin]] + 5.44}]
$port_buffer setLocation [expr {round(($port_x - 2.0) * $::dbu)}] [expr {round($port_y * $::dbu)}]
$port_buffer setPlacementStatus PLACED
lay_line [list [item_of [$port_buffer findITerm A]]] bf_clk_line [expr {$mid_y + 2 * 4 * $::row_height}]

# ======================================================================
#  Clock net type
# ======================================================================
# insert_buffer makes plain signal nets. Every net of the tree takes the
# clock type, and the lines and taps the trunk rule, so that the router
# and the repairs treat them as clock.
source [file join [file dirname [info script]] clock_nets.tcl]
mark_clock_nets $::block

# ======================================================================
#  Tree builder
# ======================================================================
# Every clock net is built above, because the tree builder put a root
# buffer and one to four clkbuf_16 levels on each net that it was given.
# The flow still runs it, so it is handed one leaf cluster net, which a
# clock buffer already drives, and it leaves the tree unchanged
# (CTS-0083).
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::leaf_cell && [string match *leaf* [$inst getName]]} break
}
set leaf_net [[$inst findITerm X] getNet]
set ::env(CTS_ARGS) [list \
    -clk_nets [$leaf_net getName] \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -apply_ndr none]

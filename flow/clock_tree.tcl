# ----------------------------------------------------------------------
#  clock_tree.tcl    root trunks, tap nets and leaf tree settings
# ----------------------------------------------------------------------

source $::env(FLOW_BUILD)/floorplan.tcl
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

set ::trunk_cell    sky130_fd_sc_hd__clkbuf_16
set ::tap_cell      sky130_fd_sc_hd__buf_16
set ::trunk_step    900.0
set ::row_height    2.72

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

# Buffers every trunk_step along a path of points, from the first point on.
# The net keeps its name and its sinks, and becomes the tap net.
proc lay_trunk {net name points} {
    set total 0.0
    set marks [list [lindex $points 0]]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to   x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set next [expr {$::trunk_step - fmod($total, $::trunk_step)}]
        while {$next < $length - 1.0} {
            set part [expr {$next / $length}]
            lappend marks [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
            set next [expr {$next + $::trunk_step}]
        }
        set total [expr {$total + $length}]
    }
    lappend marks [lindex $points end]

    # The buffer takes over the net towards the sinks, and the new net on
    # its input becomes a trunk segment. The tree builder skips a net that a
    # clock buffer drives (CTS-0105), so the tap is a plain buffer.
    set count 0
    foreach mark $marks {
        incr count
        set cell [expr {$count == [llength $marks] ? $::tap_cell : $::trunk_cell}]
        set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location $mark \
            -buffer_name ${name}_trunk$count -net_name ${name}_trunk$count]
        set segment [[[$::block findInst [get_full_name $buffer]] findITerm A] getNet]
        $segment setNonDefaultRule $::trunk_rule
    }
    return $net
}

# ======================================================================
#  Trunk rule
# ======================================================================
# Double width and spacing on met3 and met4 for the trunks alone. The
# leaf trees keep the default rule.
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
set start_x [expr {$cluster_x1 + 10.0}]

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
#  Channels
# ======================================================================
# A trunk to sinks behind an SRAM row turns off the mid-line into the
# nearest gap between two banks.
set channels {}
foreach box $floorplan_soft_blockages {
    lassign $box x0 y0 x1 y1
    lappend channels [expr {($x0 + $x1) / 2.0}]
}
set north_row [lindex [lsort -real [lmap site $floorplan_macros { lindex $site 2 }]] end]
set south_top [expr {[lindex [lsort -real [lmap site $floorplan_macros { lindex $site 2 }]] 0] + 416.54}]

proc trunk_path {start_x mid_y tap_x tap_y channels north_row south_top lane} {
    set lane_y [expr {$mid_y + $lane * $::row_height * 2}]
    if {$tap_y > $north_row || $tap_y < $south_top} {
        set gap [lindex [lsort -real -command [list apply {{x a b} {
            expr {abs($a - $x) < abs($b - $x) ? -1 : 1}
        }} $tap_x] $channels] 0]
        return [list [list $start_x $lane_y] [list $gap $lane_y] [list $gap $tap_y] [list $tap_x $tap_y]]
    }
    return [list [list $start_x $lane_y] [list $tap_x $lane_y]]
}

# ======================================================================
#  Domain trunks
# ======================================================================
# Each root gate drives one trunk to a tap at the centre of its sinks'
# bounding box, and the tree builder grows the leaf tree from the tap.
set ::tap_nets {}
set lane 0
foreach {gate name} {u_gate_free clk_free u_gate_root clk_gated u_gate_half clk_half u_gate_quarter clk_quarter} {
    set net [[[$::block findInst u_clocks/$gate/u_cell] findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach term [load_terms $net] {
        lassign [$term getAvgXY] found x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set tap_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set tap_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    if {$tap_y < $north_row && $tap_y > $south_top} {
        set tap_y [expr {$mid_y + $lane * $::row_height * 2}]
    }
    set points [trunk_path $start_x $mid_y $tap_x $tap_y $channels $north_row $south_top $lane]
    set tap [lay_trunk $net $name $points]
    lappend ::tap_nets [$tap getName]
    puts "Trunk $name: [llength [load_terms $tap]] sinks, tap at [format {%.0f %.0f} $tap_x $tap_y]"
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
set points [trunk_path $start_x $mid_y $port_x [expr {$port_y + 10.0}] $channels $north_row $south_top $lane]
lay_trunk $bf_net bf_clk $points

# ======================================================================
#  Leaf trees
# ======================================================================
# A leaf gate cannot drive even sixteen registers within the 150 ps clock
# slew at typical (the bare gate gave 0.5 ns), and the tree builder spends
# two levels on so few. A gate with up to leaf_single registers within
# leaf_span of each other drives them through one buffer at their centre.
# Other leaf nets go to the tree builder, which works only on the nets
# listed. It splits the list
# at spaces and looks each name up as written, escapes included, so the
# names go in as one plain string.
set leaf_single 24
set leaf_span   250.0
set leaf_nets {}
foreach inst [$::block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    if {[string match u_clocks/* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [load_terms $net]
    set xs {}
    set ys {}
    foreach term $loads {
        lassign [$term getAvgXY] found x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] > $leaf_single || $span > $leaf_span} {
        lappend leaf_nets [$net getName]
        continue
    }
    set sum_x [tcl::mathop::+ {*}$xs]
    set sum_y [tcl::mathop::+ {*}$ys]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$net getName] \
        -location [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] \
        -buffer_name [$inst getName]_leaf -net_name [$inst getName]_leaf
}
puts "Leaf gate nets for the tree builder: [llength $leaf_nets]"

set ::env(CTS_ARGS) [list \
    -clk_nets [join [concat $::tap_nets $leaf_nets]] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 60 \
    -apply_ndr none]

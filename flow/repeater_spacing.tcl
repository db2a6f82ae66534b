# ----------------------------------------------------------------------
#  repeater_spacing.tcl    long-wire repeaters spread along their routes
# ----------------------------------------------------------------------

# Lengths in um
namespace eval repeater {
    variable run_limit   300.0
    variable pitch       270.0
    variable step        4.0
    variable detour      700.0
    variable buffer      sky130_fd_sc_hd__buf_4

    # Buffers of repair_design and of this file
    variable names       {^(.*/)?(wire|max_length|load_slew|repeater)[0-9_]*$}
}

# ======================================================================
#  Pins and nets
# ======================================================================
proc repeater::center {term} {
    set box [$term getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc repeater::distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A two-pin signal net as {driver load}, or nothing. Ports count as pins.
proc repeater::ends {net} {
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} { return {} }
    set driver {}
    set load {}
    set count 0
    foreach term [$net getITerms] {
        incr count
        if {[$term isOutputSignal]} { set driver $term } elseif {[$term isInputSignal]} { set load $term }
    }
    foreach term [$net getBTerms] {
        incr count
        if {[$term getIoType] eq "INPUT"} { set driver $term } else { set load $term }
    }
    if {$count != 2 || $driver eq "" || $load eq ""} { return {} }
    list $driver $load
}

proc repeater::buffer_pins {inst} {
    set input {}
    set output {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { set input $term } elseif {[$term isOutputSignal]} { set output $term }
    }
    list $input $output
}

# A repeater of a chain: a buffer from the repairs, free to move, with one
# driver before it and one load after it.
proc repeater::member {inst} {
    variable names
    if {$inst eq "NULL" || ![regexp $names [$inst getName]]} { return 0 }
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} { return 0 }
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} { return 0 }
    lassign [buffer_pins $inst] input output
    if {$input eq "" || $output eq ""} { return 0 }
    expr {[llength [ends [$input getNet]]] == 2 && [llength [ends [$output getNet]]] == 2}
}

proc repeater::owner {term} {
    if {[catch {$term getInst} inst]} { return NULL }
    return $inst
}

# ======================================================================
#  Chains
# ======================================================================
# Each chain is {head members tail}: the driving pin, the repeaters in
# order and the pin that the last repeater drives. A long two-pin net with
# no repeater on it is a chain with no members.
proc repeater::chains {} {
    variable pitch
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {[member $inst]} { dict set members $inst 1 }
    }

    set chains {}
    dict for {inst _} $members {
        lassign [buffer_pins $inst] input output
        lassign [ends [$input getNet]] head
        if {[dict exists $members [owner $head]]} continue
        set path {}
        set at $inst
        while {1} {
            lappend path $at
            lassign [ends [[lindex [buffer_pins $at] 1] getNet]] driver tail
            set next [owner $tail]
            if {![dict exists $members $next] || $next in $path} break
            set at $next
        }
        lappend chains [list $head $path $tail]
    }

    foreach net [$block getNets] {
        set pins [ends $net]
        if {![llength $pins]} continue
        lassign $pins head tail
        if {[dict exists $members [owner $head]] || [dict exists $members [owner $tail]]} continue
        if {[distance [center $head] [center $tail]] <= $pitch} continue
        if {[owner $head] ne "NULL" && [string match *__conb_* [[[owner $head] getMaster] getName]]} continue
        if {![catch {sta::is_clock [sta::find_pin [$head getName]]} clock] && $clock} continue
        lappend chains [list $head {} $tail]
    }
    return $chains
}

# ======================================================================
#  Free points
# ======================================================================
# Legal ground is where a row piece lies. The rows are cut around the
# banks and their keep-outs, so a point over an SRAM or its halo is never
# free.
proc repeater::load_rows {} {
    variable rows
    variable row_base
    variable row_height
    array unset rows
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_base 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_base [expr {min($row_base, [$box yMin] / double($dbu))}]
        set row_height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [expr {round(([$box yMin] / double($dbu) - $row_base) / $row_height)}]
        lappend rows($index) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $row]
    }
}

proc repeater::row_at {x y} {
    variable rows
    variable row_base
    variable row_height
    set index [expr {int(floor(($y - $row_base) / $row_height))}]
    if {![info exists rows($index)]} { return {} }
    foreach piece $rows($index) {
        lassign $piece low high row
        if {$x >= $low + 2.0 && $x <= $high - 2.0} { return $row }
    }
    return {}
}

# The legal point nearest to a pin. A pin on an SRAM edge, or a cell that
# still sits over a bank before legalizing, starts its path from there.
proc repeater::nearest_free {x y} {
    variable rows
    variable row_base
    variable row_height
    if {[llength [row_at $x $y]]} { return [list $x $y] }
    set base [expr {int(floor(($y - $row_base) / $row_height))}]
    set best {}
    set best_distance 1e12
    for {set offset 0} {$offset * $row_height < min($best_distance, 500.0)} {incr offset} {
        foreach index [lsort -unique [list [expr {$base - $offset}] [expr {$base + $offset}]]] {
            if {![info exists rows($index)]} continue
            set row_y [expr {$row_base + ($index + 0.5) * $row_height}]
            foreach piece $rows($index) {
                lassign $piece low high
                set free_x [expr {max($low + 2.0, min($high - 2.0, $x))}]
                set gap [expr {abs($free_x - $x) + abs($row_y - $y)}]
                if {$gap < $best_distance} {
                    set best_distance $gap
                    set best [list $free_x $row_y]
                }
            }
        }
    }
    if {$best eq ""} { return [list $x $y] }
    return $best
}

# ======================================================================
#  Paths
# ======================================================================
# A path is a list of corner points. Both L shapes are tried, and Z shapes
# through the free bands and the channels between the banks, because an
# L across a bank row leaves a run of over 400 um that no repeater can cut.
proc repeater::corridors {} {
    variable corridor_x
    variable corridor_y
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }

    # Channels between neighbouring banks, and between the banks and the
    # core edge.
    set corridor_x {}
    set corridor_y {}
    foreach a $boxes {
        lassign $a ax0 ay0 ax1 ay1
        set right [expr {[$core xMax] / double($dbu)}]
        set above [expr {[$core yMax] / double($dbu)}]
        foreach b $boxes {
            lassign $b bx0 by0 bx1 by1
            if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} { set right [expr {min($right, $bx0)}] }
            if {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} { set above [expr {min($above, $by0)}] }
        }
        lappend corridor_x [format %.1f [expr {($ax1 + $right) / 2.0}]]
        lappend corridor_y [format %.1f [expr {($ay1 + $above) / 2.0}]]
        lappend corridor_y [format %.1f [expr {($ay0 + [$core yMin] / double($dbu)) / 2.0}]]
    }
    set corridor_x [lsort -real -unique $corridor_x]
    set corridor_y [lsort -real -unique $corridor_y]
}

proc repeater::candidates {from to} {
    variable corridor_x
    variable corridor_y
    lassign $from x0 y0
    lassign $to x1 y1
    set paths [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
    foreach x $corridor_x { lappend paths [list $from [list $x $y0] [list $x $y1] $to] }
    foreach y $corridor_y { lappend paths [list $from [list $x0 $y] [list $x1 $y] $to] }
    return $paths
}

proc repeater::length {path} {
    set total 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] { set total [expr {$total + [distance $a $b]}] }
    return $total
}

proc repeater::point {path along} {
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set piece [distance $a $b]
        if {$along <= $piece || $b eq [lindex $path end]} {
            set t [expr {$piece > 0 ? min(1.0, $along / $piece) : 0.0}]
            return [list [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] \
                         [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]]
        }
        set along [expr {$along - $piece}]
    }
}

# Free stations along a path, every step.
proc repeater::stations {path} {
    variable step
    set total [length $path]
    set free {}
    for {set along $step} {$along < $total - $step} {set along [expr {$along + $step}]} {
        lassign [point $path $along] x y
        if {[llength [row_at $x $y]]} { lappend free $along }
    }
    return $free
}

# Even targets, each moved to the nearest free station beyond the one
# before. The result is {worst positions}, worst being the longest gap.
proc repeater::spread {total free count} {
    set positions {}
    set used -1
    for {set index 1} {$index <= $count} {incr index} {
        set target [expr {$index * $total / ($count + 1)}]
        set best {}
        set choice -1
        for {set at [expr {$used + 1}]} {$at < [llength $free]} {incr at} {
            set along [lindex $free $at]
            if {$best eq "" || abs($along - $target) < abs($best - $target)} {
                set best $along
                set choice $at
            } elseif {$along > $target} {
                break
            }
        }
        if {$best eq ""} { set best $total; set choice [llength $free] }
        lappend positions $best
        set used $choice
    }
    set worst 0.0
    set last 0.0
    foreach along [concat $positions [list $total]] {
        set worst [expr {max($worst, $along - $last)}]
        set last $along
    }
    list $worst $positions
}

# The path and repeater count that keep every gap within the pitch, with
# the fewest repeaters and then the shorter path. A path may run at most
# 700 um longer than the direct one, which reaches the nearest channel from
# the middle of a bank, because a chain sent round to a far channel took
# 2.7 ns of setup slack at placement. A run across a bank that no such
# detour avoids stays.
proc repeater::plan {from to have} {
    variable pitch
    variable detour
    set best {}
    set direct [distance $from $to]
    foreach path [candidates $from $to] {
        set total [length $path]
        if {$total > $direct + $detour} continue
        set free [stations $path]
        set least [expr {max($have, int(ceil($total / $pitch)) - 1)}]
        set chosen {}
        for {set count $least} {$count <= $least + 4} {incr count} {
            lassign [spread $total $free $count] worst positions
            if {$chosen eq "" || $worst < [lindex $chosen 0] - 1.0} { set chosen [list $worst $count $positions] }
            if {$worst <= $pitch} break
        }
        lassign $chosen worst count positions
        set score [list [expr {$worst > $pitch}] $count $total]
        if {$best eq "" || [score_less $score [lindex $best 0]]} {
            set best [list $score $path $positions $worst]
        }
        if {$worst <= $pitch && $count == $least} break
    }
    return [lrange $best 1 end]
}

proc repeater::score_less {a b} {
    foreach x $a y $b {
        if {$x < $y} { return 1 }
        if {$x > $y} { return 0 }
    }
    return 0
}

# ======================================================================
#  Placing
# ======================================================================
proc repeater::put {inst x y} {
    set row [row_at $x $y]
    if {$row eq ""} { return 0 }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set origin [expr {round($x * $dbu) - $width / 2}]
    set origin [expr {[$box xMin] + round(($origin - [$box xMin]) / double($site)) * $site}]
    set origin [expr {max([$box xMin], min([$box xMax] - $width, $origin))}]
    $inst setOrient [$row getOrient]
    $inst setLocation $origin [$box yMin]
    $inst setPlacementStatus PLACED
    return 1
}

proc repeater::space {} {
    variable names
    load_rows
    corridors
    set moved 0
    set added 0
    set chains 0
    set stuck {}

    # Repair buffers that sit over a bank are first put where the
    # legalizer would put them, because a net between two of them that
    # crosses the bank is short before legalizing and 400 um after it.
    set lifted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $names [$inst getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[llength [row_at $x $y]]} continue
        incr lifted [put $inst {*}[nearest_free $x $y]]
    }

    foreach chain [chains] {
        lassign $chain head members tail
        set from [nearest_free {*}[center $head]]
        set to [nearest_free {*}[center $tail]]
        lassign [plan $from $to [llength $members]] path positions worst
        if {![llength $positions]} continue
        incr chains

        # New repeaters go in ahead of the load and then take their place
        # in the even spread like the others. insert_buffer crashes while
        # it makes up a name inside a module, so it is given one. A chain
        # into a port keeps the repeaters that it has.
        set master [expr {[llength $members] ? [[[lindex $members end] getMaster] getName] : $::repeater::buffer}]
        if {[owner $tail] eq "NULL" && [llength $positions] > [llength $members]} {
            lassign [spread [length $path] [stations $path] [llength $members]] worst positions
        }
        while {[llength $members] < [llength $positions]} {
            insert_buffer -buffer_cell $master -load_pins [get_pins [$tail getName]] \
                -location [point $path [lindex $positions [llength $members]]] -buffer_name repeater -net_name repeater_net
            lassign [ends [$tail getNet]] driver
            lappend members [$driver getInst]
            incr added
        }

        foreach inst $members along $positions {
            incr moved [put $inst {*}[point $path $along]]
        }
        if {$worst > $::repeater::run_limit} {
            lappend stuck "[$head getName] [format %.0f $worst]"
        }
    }
    utl::info FLW 960 "Repeaters: $lifted lifted off the banks, $chains chains, $moved placed along their paths, $added added"
    if {[llength $stuck]} {
        utl::warn FLW 961 "[llength $stuck] chains keep a free stretch over $::repeater::run_limit um, first: [lindex $stuck 0]"
    }
}

# ======================================================================
#  Report
# ======================================================================
# Pin-to-pin runs of every chain, from each driver to its next repeater
# or load.
proc repeater::report {} {
    set runs {}
    foreach chain [chains] {
        lassign $chain head members tail
        set pins [list $head]
        foreach inst $members {
            lassign [buffer_pins $inst] input output
            lappend pins $input $output
        }
        lappend pins $tail
        foreach {a b} $pins { lappend runs [list [distance [center $a] [center $b]] [$a getName]] }
    }
    set runs [lsort -real -decreasing -index 0 $runs]
    set bins {100 200 250 300 350 400 600 900 1e9}
    set counts [lrepeat [llength $bins] 0]
    foreach run $runs {
        set value [lindex $run 0]
        for {set index 0} {$value > [lindex $bins $index]} {incr index} {}
        lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    utl::info FLW 962 "Chain runs: [llength $runs], longest [format %.1f [lindex $runs 0 0]] um from [lindex $runs 0 1]"
    set low 0
    foreach high $bins count $counts {
        puts [format "  %5s to %5s um  %6d" $low [expr {$high > 1e8 ? "" : $high}] $count]
        set low $high
    }
}

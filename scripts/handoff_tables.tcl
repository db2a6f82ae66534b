# ----------------------------------------------------------------------
#  handoff_tables.tcl    layout and timing facts for the hand-off tables
# ----------------------------------------------------------------------

# The layout tables read one database and no timing. The latency table
# is the other branch, one corner per session.
if {$::env(HANDOFF_PART) eq "layout"} {

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# ======================================================================
#  Signal pins
# ======================================================================
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        puts "CHECK nopin [$bterm getName]"
        continue
    }
    foreach box $boxes {
        set edge inside
        if {[$box xMin] <= [$die xMin]} {
            set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        puts "CHECK pin [$bterm getName] $edge [[$box getTechLayer] getName] [um $x] [um $y]"
    }
}

# ======================================================================
#  Supply pins
# ======================================================================
foreach name {vccd1 vssd1} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "CHECK nosupply $name"
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set width [expr {min([$box getDX], [$box getDY])}]
                set along [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
                puts "CHECK supply $name [[$box getTechLayer] getName] $along [um $width]"
            }
        }
    }
}

# ======================================================================
#  Scan chains
# ======================================================================
# Spare flops have their clock tied low and stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^spare\d+_} [$inst getName]]} continue
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        set scan([$inst getName]) 1
        incr scan_flops
    }
}
puts "CHECK flops $scan_flops"

# A chain may pass a register whose Q also drives a buffer tree, and the
# next scan input can then hang deep in that tree. On the routed layout the
# hold repair adds delay cells between links, so they count as buffers.
proc buffered {net} {
    set reached [list $net]
    for {set index 0} {$index < [llength $reached] && $index <= 4096} {incr index} {
        foreach iterm [[lindex $reached $index] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sky130_fd_sc_hd__((clk)?buf_|dlygate|dlymetal|clkdlybuf)} $master]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} { lappend reached $output }
            }
        }
    }
    return $reached
}

for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set following {}
        set nets [buffered $net]
        foreach reached $nets {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD" && [info exists scan([[$iterm getInst] getName])]} {
                    lappend following [$iterm getInst]
                }
            }
        }
        if {[llength $following] != 1} break
        set net [[[lindex $following 0] findITerm Q] getNet]
        incr length
    }

    set ends 0
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$net ne "NULL" && $out ne "NULL" && [$out getNet] ne "NULL"} {
        foreach reached [buffered $net] {
            if {[$reached getName] eq [[$out getNet] getName]} { set ends 1 }
        }
    }
    puts "CHECK chain $chain $length $ends"
}

# ======================================================================
#  Spare cells
# ======================================================================
foreach inst [$block getInsts] {
    if {![regexp {^spare(\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set master [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
    puts "CHECK spare $group $master [um [$box xMin]] [um [$box yMin]] [$inst isPlaced] [$inst isDoNotTouch]"
}
puts "CHECK end"

} else {

source [file dirname [info script]]/load_timing.tcl

proc arrivals {port} {
    set pin [sta::get_port_pin_error port $port]
    return [list [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}] \
                 [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
}

# ======================================================================
#  bf_clk pin
# ======================================================================
# Rising edges only, because the beamformer samples on them. The arrival
# counts from the clk_root edge and takes in the SDC's driving cell there.
set pin [sta::get_port_pin_error port [get_ports bf_clk]]
puts "CHECK clock bf_clk [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
puts "CHECK period [get_property [get_clocks bf_clk] period]"

# ======================================================================
#  Beamformer outputs
# ======================================================================
foreach port [get_ports {bf_data[*] bf_valid}] {
    puts "CHECK output [get_full_name $port] [join [arrivals $port]]"
}
puts "CHECK end"

}

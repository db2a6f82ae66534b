# ----------------------------------------------------------------------
#  gating.tcl    clock gate behind each flop, by unit
# ----------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# A gate whose enable is tied high (u_gate_free) never stops its clock,
# so the walk goes on through it to the gate or port above.
proc enable_tied {inst} {
    set net [[$inst findITerm GATE] getNet]
    if {$net eq "NULL"} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] == 0}] }
    return [string match *__conb_* [[[$driver getInst] getMaster] getName]]
}

# Walks up the clock net of a flop through buffers and inverters. The
# answer is "gated INSTANCE" or "ungated WHERE", cached for every net that
# the walk passed.
proc clock_source {net} {
    global sources
    set passed {}
    set answer ""
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { set answer "ungated open"; break }
        set name [$net getName]
        if {[info exists sources($name)]} { set answer $sources($name); break }
        lappend passed $name
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set answer [expr {[llength [$net getBTerms]] ? "ungated port_$name" : "ungated undriven"}]
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            if {![enable_tied $inst]} { set answer "gated [$inst getName]"; break }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf)|__dlygate|__dlymetal} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set answer "ungated [$inst getName]"
            break
        }
    }
    if {$answer eq ""} { set answer "ungated too_deep" }
    foreach name $passed { set sources($name) $answer }
    return $answer
}

# ======================================================================
#  Flops by unit
# ======================================================================
array set flops {}
array set gated {}
array set reasons {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(s|e|se)?df} $master]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
    set unit [expr {[regexp {^([^/]+)/} [$inst getName] -> top] ? $top : "top"}]
    incr flops($unit) 0
    incr gated($unit) 0
    set answer [clock_source [$pin getNet]]
    if {[lindex $answer 0] eq "gated"} {
        incr gated($unit)
    } else {
        incr reasons([lindex $answer 1])
    }
    incr flops($unit)
}

foreach unit [lsort [array names flops]] {
    puts "CHECK unit $unit $flops($unit) $gated($unit)"
}
foreach reason [lsort [array names reasons]] {
    puts "CHECK ungated $reason $reasons($reason)"
}
puts "CHECK end"

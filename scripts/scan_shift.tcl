# ----------------------------------------------------------------------
#  scan_shift.tcl    scan chains traced from the netlist
# ----------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# ======================================================================
#  Ports and flops
# ======================================================================
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts "CHECK port [$bterm getName] [string tolower [$bterm getIoType]]"
}

# Spare flops have their clock tied low and stay off the chains.
set flops {}
foreach inst [$block getInsts] {
    if {[string match {spare[0-9]*} [$inst getName]]} continue
    if {[regexp {^sky130_fd_sc_hd__(s|e|se)?df} [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
puts "CHECK flops [llength $flops]"

# ======================================================================
#  Chains
# ======================================================================
# Each chain is walked back from its scan_out port through Q to SCD,
# across buffers and inverters, until it reaches a port.
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    incr chains
    set net      [$bterm getNet]
    set members  {}
    array unset seen
    set inverted 0
    set ending   ""
    while {$ending eq ""} {
        if {$net eq "NULL"} { set ending "open"; break }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set ending "undriven:[$net getName]"
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} { set ending "port:[$port getName]" }
            }
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(s|e|se)?df} $master]} {
            if {[$inst findITerm SCD] eq "NULL"} { set ending "no_scan:[$inst getName]"; break }
            if {[info exists seen([$inst getName])]} { set ending "loop:[$inst getName]"; break }
            set seen([$inst getName]) 1
            lappend members [$inst getName]
            if {[[$driver getMTerm] getName] eq "Q_N"} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf)|__dlygate|__dlymetal} $master]} {
            if {[string match *inv* $master]} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } elseif {[string match *__conb_* $master]} {
            set ending "tied:[$inst getName]"
        } else {
            set ending "cell:[$inst getName]"
        }
    }
    puts "CHECK chain $chain [llength $members] $inverted $ending"
    foreach member [lreverse $members] { puts "CHECK member $chain $member" }
}

# ======================================================================
#  Netlist for simulation
# ======================================================================
if {[info exists ::env(CHECK_NETLIST)]} {
    write_verilog $::env(CHECK_NETLIST)
}
puts "CHECK end"

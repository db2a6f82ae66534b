# ----------------------------------------------------------------------
#  idle_power.tcl    standard-cell power of one activity window
# ----------------------------------------------------------------------

source [file dirname [info script]]/load_timing.tcl

read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)
report_activity_annotation
report_power -corner tt -digits 6

# ======================================================================
#  Free clock branch
# ======================================================================
# The free root gate never stops. Its branch is traced down to the first
# register or clock gate, and the gates found there count with the branch
# because their clock pins toggle in idle too.
set free [dict create]
set root [get_pins -quiet $::env(CHECK_FREE_ROOT)]
if {[llength $root]} {
    dict set free [get_full_name [get_cells -of_objects $root]] 1
    puts "CHECK free_root [get_full_name $root]"
} else {
    puts "CHECK free_root none"
}
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

set todo $root
while {[llength $todo]} {
    set pin [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {[dict exists $free $name]} continue
            dict set free $name 1
            if {[dict exists $registers $name] || [string match *dlclkp* [get_property $cell ref_name]]} continue
            lappend todo {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
    }
}

# ======================================================================
#  Power by part
# ======================================================================
set scene [sta::cmd_scene]
set parts [dict create]
foreach part {clock register logic} {
    foreach branch {free other} { dict set parts $part,$branch [list 0 0.0] }
}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    if {[string match sky130_sram_* [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    set part logic
    if {[dict exists $registers $name]} { set part register }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} { set part clock }
    }
    if {[string match *dlclkp* [get_property $inst ref_name]]} { set part clock }
    set branch [expr {[dict exists $free $name] ? "free" : "other"}]
    lassign [dict get $parts $part,$branch] count watts
    dict set parts $part,$branch [list [incr count] [expr {$watts + [lindex [sta::instance_power $inst $scene] 3]}]]
}
dict for {key value} $parts {
    puts "CHECK part [join [split $key ,]] [join $value]"
}
puts "CHECK end"

# ----------------------------------------------------------------------
#  eco_clock_effect.tcl    clock sink arrivals and clock slews
# ----------------------------------------------------------------------

source $::env(ECO_CHECK_SCRIPTS)/load_timing.tcl

report_checks -path_delay max > /dev/null

proc clock_names {pin} {
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    return [expr {[llength $names] ? [join [lsort $names] ,] : "-"}]
}

proc arrivals {pin} {
    lmap property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
        set value [get_property $pin $property]
        expr {$value eq "" ? "-" : $value}
    }
}

# ======================================================================
#  Sinks
# ======================================================================
# Registers, latches, SRAM clock pins and clock gates, with their masters,
# so that the comparison can leave the gates out of skew and insertion.
# The gates are no registers to the timer, so they are listed apart.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} continue
    dict set sinks $name 1
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts "CHECK sink $name $master [clock_names $pin] [join [arrivals $pin]]"
}

foreach cell [get_cells -hierarchical -filter {ref_name =~ *dlclkp*}] {
    set pin [get_pins -of_objects $cell -filter {lib_pin_name == CLK}]
    if {[dict exists $sinks [get_full_name $pin]]} continue
    dict set sinks [get_full_name $pin] 1
    puts "CHECK sink [get_full_name $pin] [get_property $cell ref_name] [clock_names $pin] [join [arrivals $pin]]"
}

if {[llength [get_ports -quiet bf_clk]]} {
    set pin [sta::get_port_pin_error port [get_ports bf_clk]]
    puts "CHECK sink bf_clk port [clock_names $pin] [join [arrivals $pin]]"
}

# ======================================================================
#  Clock-path slew limits
# ======================================================================
close [file tempfile readback .sdc]
write_sdc -no_timestamp $readback
set stream [open $readback]
foreach line [split [read $stream] \n] {
    if {[string match {set_max_transition*get_clocks*} $line]} { puts "CHECK limit $line" }
}
close $stream
file delete $readback

# ======================================================================
#  Clock network slew
# ======================================================================
foreach port [get_ports *] {
    set pin [sta::get_port_pin_error port $port]
    if {![sta::is_clock $pin]} continue
    puts "CHECK slew port [get_full_name $pin] [get_property $pin slew_max] [clock_names $pin] 0"
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set master [get_property $cell ref_name]
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} $master]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {![sta::is_clock $pin]} continue
        set name [get_full_name $pin]
        puts "CHECK slew $master $name [get_property $pin slew_max] [clock_names $pin] [dict exists $sinks $name]"
    }
}
puts "CHECK end"

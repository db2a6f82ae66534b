# ----------------------------------------------------------------------
#  clocks.tcl    clock arrivals and slews at one corner and mode
# ----------------------------------------------------------------------

source [file dirname [info script]]/load_timing.tcl

set many 1000000
report_checks -path_delay max > /dev/null

# ======================================================================
#  Sinks
# ======================================================================
# Clock gates pass the clock on, so they are no sinks of the tree.
foreach pin [all_registers -clock_pins] {
    if {[regexp {dlclkp} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
        puts "CHECK sink [get_name $clock] [get_full_name $pin] $early $late"
    }
}

# ======================================================================
#  Forwarded clock
# ======================================================================
if {[llength [get_ports -quiet bf_clk]] && [llength [get_clocks -quiet bf_clk]]} {
    set pin [sta::get_port_pin_error port [get_ports bf_clk]]
    puts "CHECK forwarded bf_clk [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

# ======================================================================
#  Crossings
# ======================================================================
# The match is taken between the two registers' own clock arrivals, not
# from clk_skew, which also holds the capture clock's setup uncertainty.
# Ports and the enables of clock gates are no crossing registers.
set functional [lmap clock [all_clocks] { get_name $clock }]
foreach launch $functional {
    foreach capture $functional {
        if {$launch eq $capture} continue
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay max -group_path_count $many -endpoint_path_count 1]

        # Names first: an arrival query can rebuild the search and free the
        # path ends still to be read.
        set pairs {}
        foreach end $ends {
            if {[$end is_output_delay]} continue
            if {[regexp {dlclkp} [get_property [get_cells -of_objects [$end pin]] ref_name]]} continue
            set start [lindex [lmap pin [lreverse [[$end path] pins]] {
                expr {[get_property $pin is_register_clock] ? $pin : [continue]}
            }] 0]
            if {$start eq ""} continue
            set capture_pin ""
            foreach pin [get_pins -of_objects [get_cells -of_objects [$end pin]]] {
                if {[get_property $pin is_register_clock]} { set capture_pin $pin }
            }
            if {$capture_pin eq ""} continue
            lappend pairs [list [get_full_name $start] [get_full_name $capture_pin] [get_full_name [$end pin]]]
        }

        set worst 0.0
        set where -
        foreach pair $pairs {
            lassign $pair start capture_pin end_pin
            set skew [expr {abs([get_property [get_pins $start] arrival_max_rise] \
                - [get_property [get_pins $capture_pin] arrival_max_rise])}]
            if {$skew > $worst} {
                set worst $skew
                set where $end_pin
            }
        }
        if {[llength $pairs]} { puts "CHECK crossing $launch $capture [llength $pairs] $worst $where" }
    }
}

# ======================================================================
#  Port registers
# ======================================================================
foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count $many -endpoint_path_count 1] {
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL" || ![get_property [$clock_path pin] is_register_clock]} continue
    set port [get_full_name [lindex [[$end path] pins] end]]
    puts "CHECK port $port [get_full_name [$clock_path pin]]"
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $many -endpoint_path_count 8 \
        -unique_paths_to_endpoint] {
    foreach pin [lreverse [[$end path] pins]] {
        if {[get_property $pin is_register_clock]} {
            puts "CHECK port [get_full_name [$end pin]] [get_full_name $pin]"
            break
        }
    }
}

# ======================================================================
#  Clock network slew
# ======================================================================
# The limits are read back from the timer, so that every form of
# set_max_transition in the SDC counts as the timer holds it.
close [file tempfile readback .sdc]
write_sdc -no_timestamp $readback
set stream [open $readback]
foreach line [split [read $stream] \n] {
    if {[string match {set_max_transition*get_clocks*} $line]} { puts "CHECK limit $line" }
}
close $stream
file delete $readback

proc clock_names {pin} {
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    return [expr {[llength $names] ? [join $names ,] : "-"}]
}

foreach port [get_ports *] {
    set pin [sta::get_port_pin_error port $port]
    if {![sta::is_clock $pin]} continue
    puts "CHECK slew port [get_full_name $pin] [get_property $pin slew_max] [clock_names $pin] 0"
}
set sinks [dict create]
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] 1 }
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set master [get_property $cell ref_name]
    foreach pin [get_pins -of_objects $cell] {
        if {![sta::is_clock $pin]} continue
        set name [get_full_name $pin]
        puts "CHECK slew $master $name [get_property $pin slew_max] [clock_names $pin] [dict exists $sinks $name]"
    }
}
puts "CHECK end"

# ----------------------------------------------------------------------
#  clocks.tcl    clock arrivals at one corner in one mode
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
# clk_skew is the capture clock's arrival less the launch clock's. Ports
# and the enables of clock gates are no crossing registers.
set functional [lmap clock [all_clocks] { get_name $clock }]
foreach launch $functional {
    foreach capture $functional {
        if {$launch eq $capture} continue
        set worst 0.0
        set where -
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay max -group_path_count $many -endpoint_path_count 1]
        set count 0
        foreach end $ends {
            if {[$end is_output_delay]} continue
            if {[regexp {dlclkp} [get_property [get_cells -of_objects [$end pin]] ref_name]]} continue
            set start [lindex [lmap pin [lreverse [[$end path] pins]] {
                expr {[get_property $pin is_register_clock] ? $pin : [continue]}
            }] 0]
            if {$start eq ""} continue
            incr count
            set skew [expr {abs([$end clk_skew]) * 1e9}]
            if {$skew > $worst} {
                set worst $skew
                set where [get_full_name [$end pin]]
            }
        }
        if {$count} { puts "CHECK crossing $launch $capture $count $worst $where" }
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
puts "CHECK end"

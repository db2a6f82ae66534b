# ----------------------------------------------------------------------
#  crossings.tcl    paths and slack between the functional clocks
# ----------------------------------------------------------------------

source [file dirname [info script]]/load_timing.tcl

set functional $::env(CHECK_CLOCKS)
set many       1000000

set present {}
foreach clock $functional {
    if {[llength [get_clocks -quiet $clock]]} {
        lappend present $clock
    } else {
        puts "CHECK missing $clock"
    }
}

# ======================================================================
#  Endpoints reached by each launching clock
# ======================================================================
# A register input records every clock whose data arrives there, cut paths
# included, so it shows crossings that no check times. The capturing
# clocks are those at the register's own clock pins.
set corner [lindex $::env(CHECK_CORNERS) 0]
report_checks -path_delay max -corner $corner > /dev/null
set captures [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    foreach clock [get_property $pin clocks] {
        dict set captures $inst [get_name $clock] 1
    }
}
set reached [dict create]
foreach pin [all_registers -data_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $captures $inst]} continue
    foreach domain [get_property $pin clock_domains] {
        set launch [get_name $domain]
        if {$launch ni $present} continue
        foreach capture [dict keys [dict get $captures $inst]] {
            if {$capture ni $present} continue
            dict set reached $launch $capture [get_full_name $pin] 1
        }
    }
}

# ======================================================================
#  Timed paths by pair and corner
# ======================================================================
# Pairs of one clock are listed too, so that the table accounts for every
# register input and port of the functional clocks.
proc worst {launch capture delay corner} {
    if {$corner ni $::env(CHECK_CORNERS)} { return none }
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $ends] == 0} { return none }
    return [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

foreach launch $present {
    foreach capture $present {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay max -corner $corner -group_path_count $many -endpoint_path_count 1]
        set timed [dict create]
        foreach end $ends { dict set timed [get_full_name [$end pin]] 1 }
        set loose 0
        set example -
        if {[dict exists $reached $launch $capture]} {
            foreach pin [dict keys [dict get $reached $launch $capture]] {
                if {![dict exists $timed $pin]} {
                    incr loose
                    set example $pin
                }
            }
        }
        puts "CHECK pair $launch $capture [dict size $timed] $loose $example\
            [worst $launch $capture max ss] [worst $launch $capture min ss] [worst $launch $capture min ff]"
    }
}
puts "CHECK end"

# ----------------------------------------------------------------------
#  check_clock_nets.tcl    clock net type, rule and shape
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_nets.tcl]

read_db $::env(CLOCK_NETS_DB)
set faults [concat [clock_net_faults [ord::get_db_block]] [clock_route_faults [ord::get_db_block]]]
foreach fault [lrange $faults 0 19] { puts "CLOCK NET FAULT $fault" }
if {[llength $faults]} {
    puts "CLOCK NETS FAIL [llength $faults] faults in $::env(CLOCK_NETS_DB)"
    exit 1
}
puts "CLOCK NETS PASS $::env(CLOCK_NETS_DB)"

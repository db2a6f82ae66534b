# ----------------------------------------------------------------------
#  eco1_slew_rise.tcl    slew of every ECO net at ss, one layout
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]

# The repair's view: nets without extraction from their placement
# estimate, the others from the extraction it read
estimate_parasitics -placement
read_spef -corner slow $::env(ECO1_SPEF)

set file [open $::env(ECO_DIR)/route_nets.txt]
set names [lsort -unique [split [string trim [read $file]]]]
close $file

set out [open $::env(ECO1_SLEWS) w]
set missing 0
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        incr missing
        continue
    }
    set worst 0.0
    set where "-"
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts $out "$name [format %.4f $worst] $where"
}
close $out
puts "ECO1 slews: [llength $names] nets listed, $missing not in the layout"
if {$missing == [llength $names]} {
    utl::error FLW 941 "No ECO net of $::env(ECO_DIR)/route_nets.txt is in $::env(ECO1_INPUT)"
}

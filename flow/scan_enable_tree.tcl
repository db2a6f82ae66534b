# ----------------------------------------------------------------------
#  scan_enable_tree.tcl    two-level buffer tree on scan_en by location
# ----------------------------------------------------------------------

# repair_design estimates a net's parasitics again after each buffer it
# adds, which took it over ten minutes on the scan enable net with its
# 12,000 loads. A tree built here by location leaves it only nets of a
# few dozen loads. It runs before the resize step estimates parasitics,
# because insert_buffer would otherwise update them on every call.
proc buffer_by_tile {net tile limit cell prefix} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {round($tile * $dbu)}]
    set tiles [dict create]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        dict lappend tiles "[expr {$x / $step}] [expr {$y / $step}]" [list $x $y $pin]
    }

    set count 0
    dict for {key loads} $tiles {
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $limit} {
            set group [lrange $loads $first [expr {$first + $limit - 1}]]
            set sum_x 0
            set sum_y 0
            set pins {}
            foreach load $group {
                lassign $load x y pin
                incr sum_x $x
                incr sum_y $y
                lappend pins $pin
            }
            set size [llength $group]
            set location [list [expr {$sum_x / $size / double($dbu)}] [expr {$sum_y / $size / double($dbu)}]]
            insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name ${prefix}_$count
            incr count
        }
    }
    return $count
}

set enable_buffer [get_cells -quiet scan_en_input*]
if {[llength $enable_buffer] != 1} {
    utl::error FLW 902 "Expected one scan_en input buffer, found [llength $enable_buffer]."
}
set enable_net    [get_nets -of_objects [get_pins -of_objects $enable_buffer -filter "direction == output"]]
set leaves  [buffer_by_tile $enable_net 150.0 24 sky130_fd_sc_hd__buf_4 scan_en_leaf]
set regions [buffer_by_tile $enable_net 600.0 16 sky130_fd_sc_hd__buf_8 scan_en_region]
puts "scan_en tree: $regions region and $leaves leaf buffers"

# The SDC holds scan_en at 0, and repair_design skips a constant net, which
# left 8 ns of slew on the tree. It is freed for repair_design alone, and
# place_repair.tcl holds it again before setup repair.
unset_case_analysis [get_ports scan_en]

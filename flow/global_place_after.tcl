# ----------------------------------------------------------------------
#  global_place_after.tcl    root cluster and mode pin buffers
# ----------------------------------------------------------------------

source $::env(FLOW_BUILD)/floorplan.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
#  Root cluster
# ======================================================================
# Every clock tree starts at the test mux and its root gates, so they and
# the divide counter are drawn beside the clk_root pin. A fence stalls
# global placement here (GPL-0304), so the cells are moved once it is
# done and the legalizer seats them.
lassign $floorplan_root_cluster x0 y0 x1 y1
set x $x0
set y $y0
foreach inst [$block getInsts] {
    if {![string match u_clocks/* [$inst getName]]} continue
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set x [expr {$x + 8.28}]
    if {$x > $x1 - 8.28} {
        set x $x0
        set y [expr {$y + 2.72}]
    }
}

# ======================================================================
#  Mode pin buffers
# ======================================================================
# buffer_ports leaves out inputs under case analysis, so test_mode and
# scan_en get their input buffers here, next to their pins.
foreach port {test_mode scan_en} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $port -buffer_name ${port}_input \
        -location [list [expr {$pin_x + 5.0}] $pin_y]
}

# ======================================================================
#  Port buffers
# ======================================================================
# Global placement pulls each port buffer toward its loads, which left up
# to 1.7 mm of wire behind a pin with nothing but the board's driver on it
# (1.6 ns of slew at ss, and 36 antenna diodes on one net). Each buffer is
# put back beside its pin, and repair_design buffers the logic side.
set core  [$block getCoreArea]
set inset [expr {round(3.0 * $dbu)}]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
    set box    [[lindex [$port getBPins] 0] getBBox]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset - $width, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset - $height, $y))}]
    $inst setLocation $x $y
}

# ======================================================================
#  SRAM read-data buffers
# ======================================================================
# A read-data pin drives at most 27.6 fF at ss, and the bank buses run a
# millimetre or more to the crossbar. Each pin gets a buffer just outside
# the macro, beside the pin, and repair_design buffers the bus beyond it.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach term [$inst getITerms] {
        if {![string match dout* [[$term getMTerm] getName]]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax]} {
            set y [expr {[$macro yMin] / double($dbu) - 4.0}]
        } else {
            set y [expr {[$macro yMax] / double($dbu) + 4.0}]
        }
        set name [regsub -all {\W} "[$inst getName]_[[$term getMTerm] getName]" _]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name ${name}_buffer \
            -location [list $x $y]
    }
}

# ======================================================================
#  SRAM input drivers
# ======================================================================
# An SRAM input has only the LEF's 0.06 um2 of gate area, so a long route
# that ends at one broke the antenna rule on met3 whatever diodes the repair
# gave it. Each address, data, mask and control input gets a driver just
# outside the macro edge nearest the pin, so that the net into the macro is
# a few microns long and the long route ends at a standard-cell gate.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input"} continue
        set term [sta::sta_to_db_pin $pin]
        set name [[$term getMTerm] getName]
        if {[string match clk* $name] || [$term getNet] eq "NULL"} continue
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set edges [list \
            [list [expr {$x - [$macro xMin] / double($dbu)}] [expr {[$macro xMin] / double($dbu) - 4.0}] $y] \
            [list [expr {[$macro xMax] / double($dbu) - $x}] [expr {[$macro xMax] / double($dbu) + 4.0}] $y] \
            [list [expr {$y - [$macro yMin] / double($dbu)}] $x [expr {[$macro yMin] / double($dbu) - 4.0}]] \
            [list [expr {[$macro yMax] / double($dbu) - $y}] $x [expr {[$macro yMax] / double($dbu) + 4.0}]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] distance driver_x driver_y
        set label [regsub -all {\W} "[$inst getName]_$name" _]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $pin] \
            -buffer_name ${label}_driver -net_name ${label}_in \
            -location [list $driver_x $driver_y]
    }
}

# ======================================================================
#  Spare cells
# ======================================================================
source [file join [file dirname [info script]] spare_cells.tcl]

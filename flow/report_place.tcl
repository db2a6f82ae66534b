# ----------------------------------------------------------------------
#  report_place.tcl    constraints, macros and supplies of a placement
# ----------------------------------------------------------------------
#
# FLOW_MODE selects the SDC, FLOW_DB the database, FLOW_BUILD the views.

set mode      $::env(FLOW_MODE)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views     $::env(FLOW_BUILD)/views

# ======================================================================
#  Design
# ======================================================================
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $views/sky130_sram_2kbyte_1rw1r_32x512_8_tt_slow.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $views/sky130_sram_2kbyte_1rw1r_32x512_8_tt_fast.lib
read_db $::env(FLOW_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

puts "REPORT sdc $mode"
read_sdc constraints/teak_ct_$mode.sdc
puts "REPORT check_setup $mode"
check_setup -verbose

# A forwarded clock leaves on an output port with no delay of its own.
puts "REPORT clock_sources"
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { puts "  [get_full_name $source]" }
}
puts "REPORT end"

# ======================================================================
#  Slack per clock
# ======================================================================
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min

if {$mode ne "func"} { exit }

# ======================================================================
#  Macros
# ======================================================================
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "status [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "off the manufacturing grid" }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set verdict [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "ok"}]
    puts "MACRO [$inst getName] [$inst getOrient] $verdict"
}

# ======================================================================
#  Supplies
# ======================================================================
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr loose }
    }
}
puts "SUPPLY pins [expr {$loose ? "FAIL $loose supply pins on no net" : "ok"}]"

foreach net {vccd1 vssd1} {
    if {[catch { check_power_grid -net $net } message]} {
        puts "SUPPLY $net FAIL $message"
    } else {
        puts "SUPPLY $net ok"
    }
}

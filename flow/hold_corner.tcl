# ----------------------------------------------------------------------
#  hold_corner.tcl    hold repair at one corner and mode
# ----------------------------------------------------------------------

# Sign-off times each corner and mode in a session of its own. With both
# flow corners loaded, a divided clock takes the slow latency down to its
# divider at ff too, and the flow never sees tt or the scan_clk tree, so
# hold missed by up to 6 ps at tt and ff on scan data pins in shift. The
# routed guides are repaired here once for each corner and mode that
# sign-off reads, before the detailed router.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb $::env(HOLD_SDC)
set block [ord::get_db_block]
set label "$::env(HOLD_CORNER) $::env(HOLD_MODE)"
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met1-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ======================================================================
#  Held logic
# ======================================================================
# The tree is built, so no clock cell or register changes master. The bf
# outputs are repaired too: with one corner loaded, bf_clk at its port
# has its own latency, so their hold is real here.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*
    */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__dlclkp* */sky130_fd_sc_hd__sdlclkp*
    */sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv* */sky130_fd_sc_hd__clkdlybuf4s*}]

# ======================================================================
#  Repair
# ======================================================================
estimate_parasitics -global_routing
puts "Hold $label before: worst [format %.3f [sta::worst_slack -min]] ns"
if {[sta::worst_slack -min] < $::env(HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "Hold $label after: worst [format %.3f [sta::worst_slack -min]] ns,\
    setup worst [format %.3f [sta::worst_slack -max]] ns"
check_placement

# Cells added here need their supply pins joined.
global_connect
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# ----------------------------------------------------------------------
#  grt_measure.tcl    global-route parasitics, slew misses and cell counts
# ----------------------------------------------------------------------

set cell_home $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8

read_liberty $cell_home/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(MEASURE_VIEWS)/${sram_name}_tt_slow.lib
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# ======================================================================
#  Parasitics
# ======================================================================
# The layer figures of setRC carry no corner, so one SPEF serves every
# corner of the clock check.
if {[info exists ::env(MEASURE_SPEF)]} {
    estimate_parasitics -global_routing -spef_file $::env(MEASURE_SPEF)
} else {
    estimate_parasitics -global_routing
}

# ======================================================================
#  Slew misses at ss
# ======================================================================
# Counted against the SDC's own limits on the estimate above, with scan_en
# left free in func mode as in the global route stage. OpenSTA cannot read
# the shift SDC over the func one, so each mode takes a session.
set mode $::env(MEASURE_MODE)
set ::clock_tree_built 1
read_sdc $::env(TEAK_ROOT)/constraints/teak_ct_$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }
report_checks -path_delay max > /dev/null
puts "MEASURE slew_misses $mode [sta::max_slew_violation_count]"
puts "MEASURE cap_misses $mode [sta::max_capacitance_violation_count]"
puts "MEASURE setup_worst $mode [format %.3f [sta::worst_slack -max]]"
puts "MEASURE hold_worst $mode [format %.3f [sta::worst_slack -min]]"
report_check_types -max_slew -violators -format end > $::env(MEASURE_SLEW_REPORT)

# ======================================================================
#  Cells
# ======================================================================
# Hold buffers of the repairs are named hold<n>, and the bf output delay
# gates of the tree step bf_hold_<port>_<n>.
set counts [dict create cells 0 hold 0 bf_hold 0 delay 0 clock_gates 0 clock_buffers 0 diodes 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {tapvpwrvgnd|__fill|__decap} $master]} continue
    dict incr counts cells
    set name [$inst getName]
    if {[regexp {(^|/)hold\d+$} $name]} { dict incr counts hold }
    if {[string match bf_hold_* $name]} { dict incr counts bf_hold }
    if {[regexp {__(clkdlybuf4s|dlygate|dlymetal)} $master]} { dict incr counts delay }
    if {[regexp {__sdlclkp_} $master]} { dict incr counts clock_gates }
    if {[regexp {__(clkbuf_|buf_16)} $master]} { dict incr counts clock_buffers }
    if {[regexp {__diode} $master]} { dict incr counts diodes }
}
dict for {key value} $counts { puts "MEASURE count $key $value" }
set clock_nets 0
foreach net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { incr clock_nets } }
puts "MEASURE count clock_nets $clock_nets"

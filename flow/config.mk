# ----------------------------------------------------------------------
#  config.mk    ORFS settings for the teak_ct block
# ----------------------------------------------------------------------

export DESIGN_NAME                    = teak_ct
export PLATFORM                       = sky130hd

TEAK_ROOT                             := $(abspath $(dir $(DESIGN_CONFIG))..)
TEAK_FLOW                             := $(TEAK_ROOT)/flow
export FLOW_BUILD                     ?= $(TEAK_ROOT)/build/flow
TEAK_VIEWS                            = $(FLOW_BUILD)/views

SRAM                                  = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_HOME                             = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIBS                             = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export NUM_CORES                      = 8

# ======================================================================
#  Synthesis
# ======================================================================
export VERILOG_FILES                  = $(sort $(wildcard $(TEAK_ROOT)/rtl/*.sv))
export SDC_FILE                       = $(TEAK_ROOT)/constraints/teak_ct_func.sdc
export SYNTH_HDL_FRONTEND             = slang
export SYNTH_HIERARCHICAL             = 1
export SYNTH_MINIMUM_KEEP_SIZE        = 0
export ABC_CLOCK_PERIOD_IN_PS         = 13333
export SYNTH_CANONICALIZE_TCL         = $(TEAK_FLOW)/synth_keep.tcl

# Without the adder map, extract_fa leaves the counters' carry lookahead to
# ABC instead of folding it back into a chain of half adders.
export ADDER_MAP_FILE                 =


# The SRAM views are run-time copies: the Liberty without its 0.04 ns
# pin slew limit, the LEF with gate areas on its inputs for antenna repair.
export ADDITIONAL_LEFS                = $(TEAK_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS                = $(TEAK_VIEWS)/$(SRAM)_tt_slow.lib
export ADDITIONAL_GDS                 = $(SRAM_HOME)/gds/$(SRAM).gds

# ======================================================================
#  Corners
# ======================================================================
export CORNERS                        = slow fast
export SLOW_LIB_FILES                 = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(TEAK_VIEWS)/$(SRAM)_tt_slow.lib
export FAST_LIB_FILES                 = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(TEAK_VIEWS)/$(SRAM)_tt_fast.lib

# ======================================================================
#  Floorplan
# ======================================================================
-include $(FLOW_BUILD)/floorplan.mk

export POST_FLOORPLAN_TCL             = $(TEAK_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL            = $(TEAK_FLOW)/macro_place.tcl
export TAPCELL_TCL                    = $(TEAK_FLOW)/tapcell.tcl
export PDN_TCL                        = $(TEAK_FLOW)/pdn.tcl
export PRE_IO_PLACEMENT_TCL           = $(TEAK_FLOW)/io_placement.tcl

export MIN_ROUTING_LAYER              = met1
export MAX_ROUTING_LAYER              = met4
export MIN_CLK_ROUTING_LAYER          = met3
export IO_PLACER_H                    = met3
export IO_PLACER_V                    = met2

# ======================================================================
#  Placement
# ======================================================================
export PLACE_DENSITY                  = 0.55
export BUFFER_PORTS_ARGS              = -buffer_cell sky130_fd_sc_hd__buf_4
# Timing-driven global placement took twelve minutes for no better
# slack, so setup is repaired once the nets are buffered instead.
export GPL_TIMING_DRIVEN              = 0
# Routability mode spreads the row receivers' read multiplexers, which
# otherwise fill met1 and met3 in the 130 um north channel (153 edges over
# at global route, against none with it).
export GPL_ROUTABILITY_DRIVEN         = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(TEAK_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL          = $(TEAK_FLOW)/global_place_after.tcl
export PRE_RESIZE_TCL                 = $(TEAK_FLOW)/scan_enable_tree.tcl
export POST_RESIZE_TCL                = $(TEAK_FLOW)/place_repair.tcl
export SETUP_SLACK_MARGIN             = 0.05
export HOLD_SLACK_MARGIN              = 0.05
export TNS_END_PERCENT                = 100

export SKIP_REPORT_METRICS            = 1

# ======================================================================
#  Final report
# ======================================================================
export PWR_NETS_VOLTAGES              = vccd1 1.8
export GND_NETS_VOLTAGES              = vssd1 0.0

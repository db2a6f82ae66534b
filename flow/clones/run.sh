#!/bin/bash
# ----------------------------------------------------------------------
#  run.sh    clone tree from placement to global route
# ----------------------------------------------------------------------
# run.sh RUN_FOLDER STEPS, with the steps among: tree balance finish grt hold
# The run folder holds 3_place.odb, 3_place.sdc, floorplan.tcl,
# floorplan.mk and views/ of the placement.
set -e
run=$(realpath $1)
shift
steps=${*:-tree balance finish grt hold}
here=$(dirname $(realpath $0))
cpus=${CPUS:-4-7}
export TEAK_FLOW=${TEAK_FLOW:-$(realpath $here/..)}
cd $run

orfs() {
    taskset -c $cpus make --no-print-directory -f $FLOW_HOME/Makefile \
        DESIGN_CONFIG=$TEAK_FLOW/config.mk \
        FLOW_BUILD=$run RESULTS_DIR=$run LOG_DIR=$run/logs REPORTS_DIR=$run/reports OBJECTS_DIR=$run/objects \
        NUM_CORES=4 \
        SKIP_CTS_REPAIR_TIMING=1 \
        PRE_CTS_TCL=$here/clock_tree.tcl \
        POST_CTS_TCL= \
        TEAK_SDC=$TEAK_FLOW/../constraints/teak_ct_func.sdc \
        PRE_GLOBAL_ROUTE_TCL=$TEAK_FLOW/global_route_before.tcl \
        POST_GLOBAL_ROUTE_TCL=$TEAK_FLOW/global_route_after.tcl \
        SKIP_INCREMENTAL_REPAIR=0 \
        SLEW_MARGIN=30 CAP_MARGIN=20 \
        SKIP_BUFFER_REMOVAL=1 \
        GLOBAL_ROUTE_ARGS='-congestion_iterations 50 -verbose' \
        SKIP_ANTENNA_REPAIR=1 \
        DETAILED_ROUTE_END_ITERATION=64 \
        SKIP_REPORT_METRICS=1 \
        BALANCE_WINDOW=${WINDOW:-0.25} BALANCE_PASSES=${PASSES:-8} BALANCE_INPUT=4_1_tree.odb \
        "$@"
}

for step in $steps; do
    echo "=== $step $(date +%T)"
    case $step in
    tree)
        rm -f $run/4_*.odb $run/4_cts.sdc $run/5_*
        orfs do-4_1_cts
        cp $run/4_1_cts.odb $run/4_1_tree.odb ;;
    balance)
        orfs run RUN_SCRIPT=$here/clock_balance.tcl RUN_LOG_NAME_STEM=4_2_balance CORNERS=slow ;;
    finish)
        orfs run RUN_SCRIPT=$here/clock_finish.tcl RUN_LOG_NAME_STEM=4_3_finish
        orfs do-4_cts ;;
    grt)
        orfs do-5_1_grt
        cp $run/5_1_grt.odb $run/5_1_grt_flow.odb
        for mode in func shift; do cp $TEAK_FLOW/../constraints/teak_ct_$mode.sdc $run/5_1_hold_$mode.sdc; done ;;
    hold)
        for pair in typical:func fast:func typical:shift fast:shift; do
            corner=${pair%:*}
            mode=${pair#*:}
            orfs run RUN_SCRIPT=$TEAK_FLOW/hold_corner.tcl RUN_LOG_NAME_STEM=5_1_hold_${corner}_$mode \
                CORNERS=$corner HOLD_CORNER=$corner HOLD_MODE=$mode HOLD_SDC=5_1_hold_$mode.sdc HOLD_MARGIN=0.03 \
                TYPICAL_LIB_FILES="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $run/views/sky130_sram_2kbyte_1rw1r_32x512_8_tt_typical.lib"
        done
        CLOCK_NETS_DB=$run/5_1_grt.odb taskset -c $cpus openroad -threads 4 -exit $TEAK_FLOW/check_clock_nets.tcl \
            > $run/reports/clock_nets_5_1_grt.log 2>&1 || { tail -5 $run/reports/clock_nets_5_1_grt.log; exit 1; } ;;
    esac
done
echo "=== done $(date +%T)"

#!/bin/bash
# ----------------------------------------------------------------------
#  measure.sh    clock check of a global-route database
# ----------------------------------------------------------------------
# measure.sh DATABASE VIEWS OUT
set -e
db=$(realpath $1)
views=$(realpath $2)
mkdir -p $3
out=$(realpath $3)
cpus=${CPUS:-8-11}
mkdir -p $out/spef
here=$(dirname $(realpath $0))
root=${TEAK_ROOT:-$(realpath $here/../..)}

# Parasitics, slew misses and cells
for mode in func shift; do
    env MEASURE_DB=$db MEASURE_VIEWS=$views MEASURE_MODE=$mode TEAK_ROOT=$root \
        MEASURE_SLEW_REPORT=$out/slew_$mode.rpt \
        $([ $mode = func ] && echo MEASURE_SPEF=$out/spef/grt.spef) \
        taskset -c $cpus openroad -no_init -threads 4 -exit $here/grt_measure.tcl > $out/measure_$mode.log 2>&1
done

# The clock check reads one SPEF for each corner, and a report beside the
# folder that names the database it belongs to. The setRC figures carry no
# corner, so the three files are one estimate.
for corner in ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80; do
    ln -sf grt.spef $out/spef/$corner.spef
done
python3 - "$db" "$out/report.json" <<'PY'
import hashlib, json, sys
sha = hashlib.sha256()
with open(sys.argv[1], "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        sha.update(block)
json.dump({"note": "global-route estimate, not sign-off extraction",
           "inputs": {"5_1_grt.odb": sha.hexdigest()}}, open(sys.argv[2], "w"), indent=1)
PY

# The check itself, with its scratch files kept here
cd $root
CHECK_REPORTS=$(realpath $out)/checks CHECK_THREADS=4 taskset -c $cpus \
    python3 $root/scripts/clocks.py $db --parasitics $(realpath $out)/spef --report $(realpath $out)/clocks.txt \
    > $out/clocks.log 2>&1 || true
grep -h MEASURE $out/measure_*.log
tail -3 $out/clocks.log

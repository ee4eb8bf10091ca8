#!/bin/bash
# Unit test of ktf_candidate_search at every legal issue interval
set -u
cd "$(dirname "$0")/../.."
out=build/unit/candidate_search
sources="tests/unit/tb_ktf_candidate_search.sv rtl/ktf_candidate_search.v rtl/ktf_score_lane.v rtl/ktf_min_tree.v"
status=0

echo "generating vectors"
python3 tests/unit/gen_vectors_candidate_search.py || exit 1

for interval in ${INTERVAL_LIST:-6 7 8 9 11}; do
    echo "building II=$interval"
    if ! verilator --binary --timing -Wno-fatal -j 4 -GII=$interval --top-module tb_ktf_candidate_search \
            -Mdir $out/obj_$interval $sources > $out/build_$interval.log 2>&1; then
        tail -20 $out/build_$interval.log
        echo "UNIT FAIL"
        exit 1
    fi
    $out/obj_$interval/Vtb_ktf_candidate_search | tee $out/run_$interval.log | grep -v "^- "
    if ! grep -q "^UNIT PASS" $out/run_$interval.log; then
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "UNIT PASS"
else
    echo "UNIT FAIL"
fi
exit $status

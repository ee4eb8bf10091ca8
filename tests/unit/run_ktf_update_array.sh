#!/bin/bash
# Unit test of ktf_update_array at every legal MULTIPLIERS
set -u
cd "$(dirname "$0")/../.."
out=build/unit/update_array
sources="tests/unit/tb_ktf_update_array.v rtl/ktf_update_array.v rtl/ktf_pair_bound.v rtl/ktf_cov_limit.v rtl/ktf_rounding_multiplier.v rtl/ktf_booth_rows.v
         rtl/ktf_hold_chain.v rtl/ktf_product_pair.v"
status=0

echo "generating vectors"
python3 tests/unit/gen_vectors_update_array.py || exit 1

for multipliers in ${MULTIPLIERS_LIST:-6 7 8 9 10 11 12}; do
    echo "building MULTIPLIERS=$multipliers"
    if ! verilator --binary --timing -Wno-fatal -j 4 -GMULTIPLIERS=$multipliers --top-module tb_ktf_update_array \
            -Mdir $out/obj_$multipliers $sources > $out/build_$multipliers.log 2>&1; then
        tail -20 $out/build_$multipliers.log
        echo "UNIT FAIL"
        exit 1
    fi
    $out/obj_$multipliers/Vtb_ktf_update_array +vectors=$out/vectors.hex +schedule=$out/schedule_$multipliers.hex \
        | tee $out/run_$multipliers.log | grep -v "^- "
    if ! grep -q "^UNIT PASS" $out/run_$multipliers.log; then
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "UNIT PASS"
else
    echo "UNIT FAIL"
fi
exit $status

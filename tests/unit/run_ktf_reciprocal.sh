#!/bin/bash
# Unit test of ktf_reciprocal
set -u
cd "$(dirname "$0")/../.."
out=build/unit/reciprocal
sources="tests/unit/tb_ktf_reciprocal.v rtl/ktf_reciprocal.v rtl/ktf_reciprocal_seed.v rtl/ktf_booth_rows.v"

echo "generating vectors"
python3 tests/unit/gen_vectors_reciprocal.py || exit 1

echo "building"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module tb_ktf_reciprocal -Mdir $out/obj $sources \
        > $out/build.log 2>&1; then
    tail -20 $out/build.log
    echo "UNIT FAIL"
    exit 1
fi

$out/obj/Vtb_ktf_reciprocal +vectors=$out/vectors.hex +normalized=$out/normalized.hex | tee $out/run.log | grep -v "^- "
grep -q "^UNIT PASS" $out/run.log

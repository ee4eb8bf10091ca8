#!/bin/bash
# Reset X check of a ktf netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "x_reset_sim: $1"
    echo "X-RESET FAIL"
    exit 1
}

if [ $# -lt 1 ]; then
    fail "usage: scripts/x_reset_sim.sh NETLIST [WORK_DIR] [PLUSARGS...]"
fi
netlist=$1
work=${2:-$root/build/x_reset_sim/$(basename "$netlist" .v)}
shift $(( $# < 2 ? $# : 2 ))

kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
iverilog=${IVERILOG:-/usr/local/bin/iverilog}
vvp=${VVP:-/usr/local/bin/vvp}

# Check the inputs
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -d "$kit_models" ] || fail "no cell models in $kit_models"
[ -x "$iverilog" ] || fail "no Icarus at $iverilog"
grep -q '^module ktf\b' "$netlist" || fail "$netlist holds no module ktf"
mkdir -p "$work" || fail "cannot create $work"
echo "x_reset_sim: netlist $netlist"
echo "x_reset_sim: work folder $work"

# List the cell masters in use
grep -oE '^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist" | tr -d ' \t' | sort -u > "$work/masters.txt"
instances=$(grep -cE '^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+|fakeram\w*)\s' "$netlist")
echo "x_reset_sim: $instances instances of $(wc -l < "$work/masters.txt") cell masters"

# Rename the kit's RVT models to the flavours in use and drop their timing sections.
# The delayed_ nets are driven only by the timing checks, so each is replaced by its pin.
# Flop outputs get 10 ps so that a flop behind a clock gate or buffer still samples the
# old value of its neighbour in this zero-delay netlist.
awk '
    NR == FNR {
        if (match($1, /_ASAP7_75t_[A-Z]+$/)) {
            flavours[substr($1, 1, RSTART - 1)] = flavours[substr($1, 1, RSTART - 1)] " " substr($1, RSTART + 11)
        }
        next
    }
    FNR == 1 && !header {
        print "`timescale 1ps/1ps"
        header = 1
    }
    /^`timescale/ { next }
    /^primitive / {
        name = $2
        sub(/\(.*/, "", name)
        keep_primitive = !(name in primitives)
        primitives[name] = 1
    }
    keep_primitive { print }
    /^endprimitive/ { keep_primitive = 0; next }
    /^module / {
        base = $2
        sub(/\(.*/, "", base)
        sub(/;$/, "", base)
        if (base !~ /_ASAP7_75t_R$/) next
        sub(/_ASAP7_75t_R$/, "", base)
        if (!(base in flavours) || (base in written)) next
        written[base] = 1
        inside = 1
        timing = 0
        text = ""
    }
    inside && /\/\/ Timing/ { timing = 1 }
    inside && !timing {
        line = $0
        gsub(/delayed_/, "", line)
        if (base ~ /^(DFF|SDF)/ && line ~ /^[ \t]*buf \(QN?,/) sub(/buf \(/, "buf #10 (", line)
        text = text line "\n"
    }
    inside && /endspecify/ { timing = 0 }
    inside && /^endmodule/ {
        count = split(flavours[base], names, " ")
        for (i = 1; i <= count; i++) {
            copy = text
            sub(base "_ASAP7_75t_R", base "_ASAP7_75t_" names[i], copy)
            printf "%s\n", copy
        }
        inside = 0
    }
' "$work/masters.txt" "$kit_models"/asap7sc7p5t_*.v "$kit_models/empty.v" > "$work/cells.v" \
    || fail "cannot write the cell models"

# Check that every master has a model
missing=0
while read -r master; do
    if ! grep -q "^module $master\b" "$work/cells.v"; then
        echo "x_reset_sim: no model for $master"
        missing=$((missing + 1))
    fi
done < "$work/masters.txt"
[ "$missing" -eq 0 ] || fail "$missing masters without a model"

# Compile
echo "x_reset_sim: compiling with Icarus"
start=$(date +%s)
"$iverilog" -g2005 -s x_reset_tb -o "$work/x_reset.vvp" \
    "$work/cells.v" \
    "$root/tests/models/fakeram_256x64.v" \
    "$root/tests/models/fakeram7_64x256.v" \
    "$netlist" \
    "$root/tests/netlist/x_reset_tb.v" > "$work/compile.log" 2>&1
status=$?
compiled=$(date +%s)
head -20 "$work/compile.log"
[ "$status" -eq 0 ] && [ -s "$work/x_reset.vvp" ] || fail "Icarus failed to compile, see $work/compile.log"
echo "x_reset_sim: compiled in $((compiled - start)) s"

# Simulate
echo "x_reset_sim: simulating"
"$vvp" -n "$work/x_reset.vvp" "$@" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
finished=$(date +%s)
echo "x_reset_sim: simulated in $((finished - compiled)) s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"

# Judge by the bench's last word
if grep -q '^X-RESET FAIL' "$work/sim.log"; then
    exit 1
fi
grep -q '^X-RESET PASS' "$work/sim.log" || fail "the bench printed no result"
exit 0

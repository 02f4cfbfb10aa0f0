#!/bin/bash
# Usage: tests/run_bench.sh [TEST...]
# With no TEST every run of design.json is made. LANES=n builds the RTL with that lane count,
# and BENCH_OUT moves the build directory.
set -u

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=${BENCH_OUT:-build/bench}
WORK=$OUT/default
[ -n "${LANES:-}" ] && WORK=$OUT/lanes$LANES
mkdir -p "$WORK/models"

# run-time models
# The kit's SRAM model ORs a write into the old word, which corrupts every later symbol in
# the tone buffer, so the copy replaces the word as the macro does.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram7_2048x39.v" > "$WORK/models/fakeram7_2048x39.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$WORK/models/fakeram7_2048x39.v" || {
  echo "run_bench: the SRAM model write could not be replaced"
  exit 2
}

CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  awk '/^primitive altos_latch \(/,/^endprimitive/' "$CELLS"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$CELLS" | sed 's/_ASAP7_75t_R/_ASAP7_75t_L/'
} > "$WORK/models/icg.v"

# build
read -r -a RTL < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
read -r -a BENCH < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
DEFINES=()
[ -n "${LANES:-}" ] && DEFINES+=("+define+MUDET_LANES=$LANES")

verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal --timescale 1ns/1ps \
  --top-module mudet_tb -Mdir "$WORK/obj" "${DEFINES[@]}" \
  "${RTL[@]}" "${BENCH[@]}" "$WORK/models/fakeram7_2048x39.v" "$WORK/models/icg.v" \
  > "$WORK/build.log" 2>&1 || {
  tail -n 30 "$WORK/build.log"
  echo "run_bench: build failed, see $WORK/build.log"
  exit 2
}

# runs
if [ $# -gt 0 ]; then
  TESTS=("$@")
else
  read -r -a TESTS < <(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
fi

passed=0
failed=0
for test in "${TESTS[@]}"; do
  log=$WORK/$test.log
  start=$(date +%s.%N)
  "$WORK/obj/Vmudet_tb" +test="$test" +period_ns=0.893 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-12s %5.1f s  %s\n' "$test" "$seconds" "$last"
  if [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

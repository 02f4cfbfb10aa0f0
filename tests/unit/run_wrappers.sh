#!/bin/sh
# the SRAM wrapper and the synchronizer against their behaviour in the specification
set -e
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/unit/wrappers
mkdir -p $out
python3 tests/sim_models.py $out/models
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module wrappers_tb -Mdir $out/obj rtl/clock_gate.sv rtl/sync_2ff.sv rtl/mem_2048x39.sv \
  $out/models/fakeram7_2048x39.v $out/models/clock_gate_cell.v tests/unit/wrappers_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
$out/obj/Vwrappers_tb | tee $out/run.log
grep -q "passed, 0 failed" $out/run.log

#!/bin/sh
# Unit test of u_track, u_det and u_llr_out against model/back.py.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/back/unit
seed=${1:-1}
mkdir -p "$work"
python3 "$root/tests/unit/back_cases.py" "$work/cases" "$seed"
python3 "$root/tests/sim_models.py" "$work/models"
cd "$work"
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --timescale 1ps/1ps -I"$work/cases" --top-module back_tb -o back_tb \
  "$work/models/clock_gate_cell.v" "$root/rtl/clock_gate.sv" \
  "$root/rtl/mudet_pkg.sv" "$root/rtl/mudet_partial.sv" "$root/rtl/mudet_row_sum.sv" "$root/rtl/mudet_product_sum.sv" "$root/rtl/mudet_round.sv" \
  "$root/rtl/mudet_sine.sv" "$root/rtl/mudet_scale.sv" "$root/rtl/mudet_llr.sv" \
  "$root/rtl/mudet_track.sv" "$root/rtl/mudet_det.sv" "$root/rtl/mudet_llr_out.sv" \
  "$root/tests/unit/back_tb.sv" > build.log 2>&1 || { cat build.log; exit 1; }
./obj_dir/back_tb +cases="$work/cases" | tee run.log
grep -q "BACK PASS" run.log

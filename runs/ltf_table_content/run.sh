#!/bin/bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=$repo/build/ltf_table
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
seeds=${SEEDS:-"1 2 3"}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# libraries by threshold voltage, SS corner
libraries() {
  local files=""
  for vt in "$@"; do
    files+="$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz "
    files+="$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz "
    files+="$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz "
    files+="$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib "
    files+="$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz "
  done
  for file in $files; do
    [ -f "$file" ] || { echo "error: missing library $file" >&2; exit 1; }
  done
  echo "$files"
}

export DRIVER_CELL=BUFx2_ASAP7_75t_L
export TIEHI_CELL="TIEHIx1_ASAP7_75t_L H"
export TIELO_CELL="TIELOx1_ASAP7_75t_L L"
packages="$repo/rtl/mudet_pkg.sv $repo/rtl/mudet_schedule_pkg.sv"

# one synthesis and timing run per content and library set
run() {
  local name=$1 table=$2 vts=$3
  OUTPUT_DIR=$out/runs/$name
  LIBERTY_FILES=$(libraries $vts)
  SOURCE_FILES="$packages $table"
  TABLE_FILE=$table
  export OUTPUT_DIR LIBERTY_FILES SOURCE_FILES TABLE_FILE
  mkdir -p "$OUTPUT_DIR"
  timeout 1800 yosys -q -l "$OUTPUT_DIR/yosys.log" -c "$here/synth_table.tcl" > /dev/null
  timeout 600 sta -no_splash -threads 1 -exit "$here/timing.tcl" > "$OUTPUT_DIR/sta.log" 2>&1
  timeout 600 yosys -q -l "$OUTPUT_DIR/equiv.log" -c "$here/equiv.tcl" > /dev/null
}

rm -rf "$out"
mkdir -p "$out/runs" "$out/tables"
for seed in $seeds; do
  python3 "$here/make_variant.py" --seed "$seed" "$repo/rtl/mudet_ltf_table.sv" "$out/tables/mudet_ltf_table_seed$seed.sv"
done

# the flow maps to LVT and SLVT together, so that set is run beside LVT alone
for vts in LVT "LVT SLVT"; do
  suffix=$(echo "$vts" | tr 'A-Z ' 'a-z_')
  run "standin_$suffix" "$repo/rtl/mudet_ltf_table.sv" "$vts"
  for seed in $seeds; do
    run "seed${seed}_$suffix" "$out/tables/mudet_ltf_table_seed$seed.sv" "$vts"
  done
done

python3 "$here/summarize.py" "$out/runs" | tee "$out/summary.txt"

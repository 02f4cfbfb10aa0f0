#!/bin/sh
# scan flush through every chain of a stitched database, on its netlist with cell models
# written from the kit's Liberty files
set -e
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
odb=${1:-build/flow/results/asap7/mudet/base/6_final.odb}
out=build/scan
mkdir -p $out
lib=$FLOW_HOME/platforms/asap7/lib/NLDM

# netlist
printf 'read_db %s\nwrite_verilog %s\n' "$odb" $out/mudet_stitched.v > $out/write_netlist.tcl
openroad -exit -no_splash $out/write_netlist.tcl > $out/write_netlist.log
python3 tests/scan/chains.py $out/mudet_stitched.v > $out/lengths.txt

# cell models
reads=""
for flavour in LVT SLVT; do
  for group in AO OA SIMPLE; do
    zcat $lib/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz > $out/${group}_${flavour}.lib
    reads="$reads read_liberty -ignore_miss_func $out/${group}_${flavour}.lib;"
  done
  zcat $lib/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz > $out/INVBUF_${flavour}.lib
  reads="$reads read_liberty -ignore_miss_func $out/INVBUF_${flavour}.lib;"
  reads="$reads read_liberty -ignore_miss_func $lib/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib;"
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > $out/cells.log
python3 tests/sim_models.py $out/models

# Yosys writes no model for the clock gate, whose Liberty function is a state table. Every
# size that the netlist holds gets one.
for cell in $(grep -o 'ICGx[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $out/mudet_stitched.v | sort -u); do
  cat <<GATE
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
GATE
done > $out/models/clock_gate_cells.v
grep -o '^ *TAPCELL[A-Za-z0-9_]*\|^ *FILLER[A-Za-z0-9_]*\|^ *DECAP[A-Za-z0-9_]*' $out/mudet_stitched.v | sort -u | \
  awk '{print "module " $1 " ();\nendmodule"}' > $out/models/physical_cells.v

# the flush runs for well under a second, so the model is compiled without optimization
verilator --binary --timing -j 4 --build-jobs 8 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module scan_flush_tb -Mdir $out/obj \
  $out/mudet_stitched.v $out/cells.v $out/models/fakeram7_2048x39.v $out/models/clock_gate_cells.v \
  $out/models/physical_cells.v tests/scan/scan_flush_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
$out/obj/Vscan_flush_tb $(cat $out/lengths.txt) | tee $out/scan.log
grep -q "^SCAN PASS" $out/scan.log

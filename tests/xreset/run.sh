#!/bin/sh
# four-state reset check of the whole block in Icarus, on the RTL as Yosys elaborates it
set -e
cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/xreset
mkdir -p $out
python3 tests/sim_models.py $out/models
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Icarus cannot read the RTL's SystemVerilog, so Yosys writes it out with its processes
# converted and nothing optimized away
yosys -q -l $out/yosys.log -p "read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib; read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; read_slang $files --top mudet; proc; write_verilog -noattr $out/mudet_elaborated.v" >/dev/null

iverilog -g2012 -o $out/xreset.vvp -s mudet_xreset_tb $out/mudet_elaborated.v $out/models/fakeram7_2048x39.v $out/models/clock_gate_cell.v tests/xreset/mudet_xreset_tb.sv
vvp -n $out/xreset.vvp "$@" | tee $out/xreset.log
grep -q "^XRESET PASS" $out/xreset.log

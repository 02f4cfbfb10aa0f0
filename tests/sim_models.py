#!/usr/bin/env python3
import os
import re
import sys

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# the kit's model ORs a write into the old word and has a specify block that Icarus
# cannot read, so the copy writes plainly and drops the block
sram = open(os.path.join(platform, "verilog", "fakeram7_2048x39.v")).read()
sram = re.sub(r"\n\s*specify.*?endspecify", "\n", sram, flags=re.S)
sram, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", sram)
if count != 1:
    sys.exit("sim_models: the SRAM model's write was not found")
open(os.path.join(folder, "fakeram7_2048x39.v"), "w").write(sram)

# the kit ships the clock gate's model under its RVT name only
cells = open(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")).read()
latch = re.search(r"primitive altos_latch .*?endprimitive", cells, flags=re.S)
gate = re.search(r"module ICGx1_ASAP7_75t_R .*?endmodule", cells, flags=re.S)
if not latch or not gate:
    sys.exit("sim_models: the clock gate model was not found")
gate = gate.group(0).replace("ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L")
open(os.path.join(folder, "clock_gate_cell.v"), "w").write("`timescale 1ps/1ps\n" + latch.group(0) + "\n\n" + gate + "\n")

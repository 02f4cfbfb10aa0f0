include = "signoff/mudet.limits.toml"
design = "design.json"
patience = 4

# the judged database; CI sets it to the placed one
[vars]
odb = "build/flow/results/asap7/mudet/hold/6_final.odb"

[files]
synth = "build/flow/results/asap7/mudet/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/results/asap7/mudet/hold/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

# hand-off views committed beside the design, written by make views. The Liberty views
# follow the routed wires, which another machine of the same kind routed differently, so
# they stay build outputs, checked by the project's own view check.
[[rebuilt]]
committed = "views/mudet.lef"
built = "build/views/mudet.lef"

[[rebuilt]]
committed = "views/mudet_pins.csv"
built = "build/views/mudet_pins.csv"

# chain ends in function mode: half a clk period either side
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.446]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.446]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# register bits that synthesis removes as unread, constant or equal to another bit. Bit 3 of
# scalar_inverse_width, for one, is always set, since the width runs from 10 to 13.
[[retimed]]
registers = [
  "u_seq.sample_hold[23]",
  "u_seq.sample_hold[22]",
  "u_seq.sample_hold[21]",
  "u_seq.sample_hold[20]",
  "u_seq.sample_hold[19]",
  "u_seq.sample_hold[18]",
  "u_seq.sample_hold[17]",
  "u_seq.sample_hold[16]",
  "u_seq.sample_hold[15]",
  "u_seq.sample_hold[14]",
  "u_seq.sample_hold[13]",
  "u_seq.sample_hold[12]",
  "u_seq.sample_hold[11]",
  "u_seq.sample_hold[10]",
  "u_seq.sample_hold[9]",
  "u_seq.sample_hold[8]",
  "u_seq.sample_hold[7]",
  "u_seq.sample_hold[6]",
  "u_seq.sample_hold[5]",
  "u_seq.sample_hold[4]",
  "u_seq.sample_hold[3]",
  "u_seq.sample_hold[2]",
  "u_seq.sample_hold[1]",
  "u_seq.sample_hold[0]",
  "u_seq.scalar_inverse_width[3]",
  "u_seq.scalar_r11_sum[17]",
  "u_det.u_llr.g_unit[0].distance_1[17]",
  "u_det.u_llr.g_unit[0].distance_1[16]",
  "u_det.u_llr.g_unit[0].distance_1[15]",
  "u_det.u_llr.g_unit[0].distance_1[14]",
  "u_det.u_llr.g_unit[0].distance_1[13]",
  "u_det.u_llr.g_unit[0].distance_1[12]",
  "u_det.u_llr.g_unit[0].distance_1[11]",
  "u_det.u_llr.g_unit[0].distance_1[10]",
  "u_det.u_llr.g_unit[0].distance_1[9]",
]
reason = "Yosys removes these bits as unread, constant or equal to another bit of the register, so the registers they feed are compared by the random runs"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through two-flop synchronizers in the domains it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "level request of the four-phase handshake from the ring node to the configuration registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.acknowledge"]
reason = "level acknowledge of the four-phase handshake back to the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data"]
reason = "held stable while the request level is high and captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.acknowledge_data"]
reason = "held stable while the acknowledge level is high and captured under the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["ring_id"]
reason = "a strap that gives each copy its ring node number"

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

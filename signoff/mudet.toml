include = "signoff/mudet.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mudet/base/1_synth.v"
odb = "build/flow/results/asap7/mudet/base/6_final.odb"
gds = "build/flow/results/asap7/mudet/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

include = ["signoff/scoter_port.limits.toml", "signoff/scoter_port.ports.toml"]
design = "designs/scoter_port.json"
patience = 2

[files]
synth = "build/scoter_port/synth/scoter_port.v"
def = "build/scoter_port/final/scoter_port.def"
gds = "build/scoter_port/final/scoter_port.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/scoter_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scoter_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates open on scan_en and it has no reset to bypass in test, so test_mode reaches no cell inside it"

# Power comes from the functional mode on the top's bench.
[power]
mode = "func"

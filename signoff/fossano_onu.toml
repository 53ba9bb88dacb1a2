# Sign-off configuration of fossano_onu, one flat level
include = "signoff/fossano_onu.limits.toml"
design = "design.json"

# About 60,000 cells and 19 macros: every tool gets four times its usual time.
patience = 4

[files]
synth = "build/fossano_onu/synth/fossano_onu.v"
odb = "build/fossano_onu/final.odb"
gds = "build/fossano_onu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fossano_onu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fossano_onu_shift.sdc"]

# Scan ports in functional use
# The chains stand still, and the ports keep the shift budget on the clock of
# their chain, so that nothing stays unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The kit's model of the register file has the wrong ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the floorplan and stitched into 16 chains after global placement"

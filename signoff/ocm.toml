include = ["signoff/ocm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/ocm/synth/ocm.v"
def = "build/ocm/final.def"
gds = "build/ocm/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
# The kit's fakeram models OR each write into the old word; these models write plainly.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# POWER
# The full-load workload gives the activity; the SRAMs add the specification's fixed power.
[power]
workload = "test=workload +lanes=2"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after the first global placement"

# The specification budgets the scan ports in shift only. Outside shift they carry no test data at
# speed, and the constraints give them half the core period so that no endpoint is left untimed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

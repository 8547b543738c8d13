include = ["signoff/ocm_lanes2.limits.toml", "signoff/ocm_lanes2_spares_power_sources.toml"]
name = "ocm_lanes2_spares"
design = "build/ocm_lanes2_spares/src/design.json"

# CI measures the die on the placed DEF: -D layout=build/ocm_lanes2_spares/detail_place.def
[vars]
layout = "build/ocm_lanes2_spares/final.def"

[files]
synth = "build/ocm_lanes2_spares/synth/ocm.v"
def = "$layout"
gds = "build/ocm_lanes2_spares/final.gds"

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
model = ["build/ocm_lanes2_spares/src/tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/ocm_lanes2_spares/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/ocm_lanes2_spares/src/tb/models/fakeram_256x64.v"]

# POWER
# The full-load workload gives the activity; the SRAMs add the specification's fixed power.
[power]
workload = "test=workload"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle", "u_regs.ack_toggle", "u_apb.front_end_reset", "u_bist.done", "u_bist.running"]
reason = "APB request and acknowledge toggles, the front end's reset seen by the core, and BIST running and done seen by the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
to = ["u_regs.request_addr", "u_regs.request_wdata", "u_regs.request_write"]
reason = "held by the front end from its request toggle until the acknowledge, and taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
to = ["u_apb.response_data", "u_apb.response_error"]
reason = "held by the register file from its acknowledge toggle until the next request, and taken when the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.first", "u_rst_core.second", "u_apb.u_core_reset_sync.first", "u_apb.u_core_reset_sync.second"]
reason = "the core reset's synchronizers on clk and on pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.first", "u_rst_apb.second"]
reason = "the APB reset's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
to = ["rst", "rst_port", "u_apb.done", "u_apb.launched", "u_apb.req_toggle", "u_apb.response_error", "u_apb.front_end_reset", "u_apb.u_request_gate.u_icg.ENA"]
reason = "A synchronizer's output asserts at once and reaches these registers' synchronous reset logic, which holds them for at least two cycles, so a late first capture is taken again before the release, which is synchronous. The request gate only opens for a new access, which never starts while the core reset is seen."

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.instruction", "u_tap.test_mode_q", "u_tap.bist_enable_q", "u_tap.mask_q", "u_tap.tdo_q"]
reason = "IEEE 1149.1 resets the TAP without a tck edge, so trst_n drives the clear pins of its registers, and it is released while tck is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mask_q"]
reason = "the BIST mask, which the controller takes from its synchronizers when a run starts, a clk cycle after the synchronized enable, when every bit written with the enable has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail_flags", "u_bist.first_address", "u_bist.first_macro"]
to = ["u_tap.dr_shift", "u_tap.tdo_q"]
reason = "BIST results are written in the clk cycle that sets done and hold until the next start, which only an Update-DR of BIST_CTRL causes, an instruction scan away from any capture of BIST_STATUS; a core reset clears done and leaves them; Capture-DR takes them only while the synchronized done is set"

[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out"]
reason = "the last flop of the pclk chain, a register of the APB front end that the stitch order picks, drives scan_out, which the tester reads in shift only, where clk and pclk are one clock"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk tree to the pclk tree"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "eq0_index[0]", "eq1_index[0]"]
reason = "the APB is word addressed, and a beat's first index is always even"

# PINS
# Sides and order are release 1.0's. Each pin keeps its place along its edge in proportion to the edge's
# length, on the same layer and at the same depth.
set pin_reference_def build/ocm/floorplan.def

# PLACEMENT
# The second lane's lookup reads both profiles' tables every cycle, so each channel's select logic
# doubles. It gathers in a strip under the upper tier of tables, where the first global route of the
# first placement ran one track short (run record "Two-lane derivative: placement to global route"). The placer
# spreads cells wherever its routing estimate overflows.
set place_routability_driven 1

# TIMING REPAIR
# Setup repair took out the port buffers of apb_penable and ldpc_cw_ready with 487 others, and left
# both ports wired to logic (run record "Two-lane derivative: routing and closure"). The level holds
# its port buffers, which setup repair may then only work around.
set keep_port_buffers 1

# DETAILED ROUTE
# Sign-off found 51 pins of the scan enable tree over the slew limit (0.45 ns against 0.32 behind an
# INVx1 that setup repair had left driving ten buffers), which the flow's timer had not seen because
# scan_en is a constant in every mode (run record "Two-lane derivative: routing and closure").
set repair_scan_enable_tree 1

# DERIVATIVE
# Release 2.1 is the two-lane block laid out again, with the derivative's settings.
source [file join [file dirname [info script]] ocm_lanes2.tcl]

# OUTLINE
# Die and core are release 2.0's, so that the block takes release 2.0's place in the chip. Solved again
# from the new synthesis at 53%, a change of 0.5% in cell area moves the core by a pair of rows and every
# pin with it.
set outline_reference_def build/ocm_lanes2/floorplan.def

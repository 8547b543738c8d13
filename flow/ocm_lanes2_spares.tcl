# DERIVATIVE
# Release 2.1 is the two-lane block laid out again, with the derivative's settings.
source [file join [file dirname [info script]] ocm_lanes2.tcl]

# OUTLINE
# Die and core are release 2.0's, so that the block takes release 2.0's place in the chip. Solved again
# from the new synthesis at 53%, a change of 0.5% in cell area moves the core by a pair of rows and every
# pin with it.
set outline_reference_def build/ocm_lanes2/floorplan.def

# KEPT CELLS
# The revision bits' tie cells and their nets are held from the floorplan on, so that no repair folds,
# buffers or shares them.
set kept_cell_regexp {^u_regs\.g_revision\\?\[[0-7]\\?\]\.u_bit\.g_low\.u_tie$}
set kept_cell_count 8

# SPARE CELLS
# Each cluster holds the cells below with one TIEHI and one TIELO of its own. A gate's inputs go to its
# controlling value (low for NAND and OAI, high for NOR and AOI), so that its output stays put while a
# metal fix moves the inputs one at a time. The flops take D, SI and the clock low, and SE from the
# scan enable tree.
set global_route_start spare_cells
set spare_cells {
    SDFHx1_ASAP7_75t_R   2 low
    NAND2x1_ASAP7_75t_R  2 low
    NOR2x1_ASAP7_75t_R   2 high
    AOI21x1_ASAP7_75t_R  1 high
    OAI21x1_ASAP7_75t_R  1 low
    AOI22x1_ASAP7_75t_R  1 high
    OAI22x1_ASAP7_75t_R  1 low
    XOR2x1_ASAP7_75t_R   2 low
    INVx1_ASAP7_75t_R    2 low
    INVx3_ASAP7_75t_R    1 low
    BUFx2_ASAP7_75t_R    2 low
    BUFx4_ASAP7_75t_R    1 low
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_prefix spare
set spare_cluster_rows 4              ;# rows that one cluster spans
set spare_reach 30.0                  ;# um, from any register to the middle of its nearest cluster
set spare_reach_margin 0.5            ;# um, the routing stages moved registers by 0.27 um at most (run record r29)
set spare_register_pattern {^(ASYNC_)?(DFF|SDF)}
set spare_dense_block u_regs          ;# register-map fixes land here
set spare_dense_clusters 3

# Each revision tie gets a TIEHI abutting it, so that a metal change can move the bit to the other
# constant.
set spare_revision_pattern {u_regs.g_revision*.u_bit.g_low.u_tie}
set spare_revision_master TIELOx1_ASAP7_75t_R
set spare_revision_count 8

# POWER GRID
# The IR checks run at four alignments of the 50 um bump array, and the sign-off takes the feed points
# of the one with the fewest bumps, the array shifted by half a pitch in x and in y, which gave the
# highest drop of the four. There the pin with the highest drop, a port buffer of the pass-through on
# the south edge, lies 29 um below the first bump row and 47 um along it from the nearest VDD bump.
set bump_alignment shift_xy
# M8 straps every 6 um per net instead of 8, which gives the M7 straps more crossings with the mesh.
# M9 keeps release 2.0's straps, because they are the supply pins of the abstract, which must stay
# release 2.0's. M8 carries no signal, so routing keeps every track.
set mesh_layer_sizes {M8 {1.8 6.0}}   ;# width and pitch per net, um, below M8's 1.805 um two-cut width

# HOLD BUFFERS
# The path from scan_in[10] to the first flop of its chain, whose clock comes late through a clock gate,
# lost 14 ps of hold from global routing to extraction. It missed by 1.8 ps at FF with the repair's margin
# of 12 ps, and by 1.4 and 0.6 ps with 14 and 16 ps (run r34), so it gets a buffer of its own.
set hold_buffer_pins {u_reseq.g_list\[14\].word\[27\]$_DFF_P_/SI}
set hold_buffer_cell BUFx2_ASAP7_75t_R

# PLATFORM
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64}
set site asap7sc7p5t
set manufacturing_grid 0.001

# Slow corner, every threshold flavour, since synthesis may mix them.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach master $macro_masters {
    lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
# Fast corner for hold. The fakerams have one typical view, which serves both corners.
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# DESIGN
set top ocm
set build_dir build/ocm
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set netlist build/ocm/synth/ocm.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)]} {
    set sdc_dir $::env(SDC_DIR)
}

# FLOORPLAN
set start_utilization 0.53
set aspect_ratio 1.5                  ;# width over height
set core_margin_rows 4                ;# die to core, north and south
set core_margin_sites 30              ;# die to core, east and west, keeps the die at 3:2
set macro_halo 2.0
set west_strip 8.0                    ;# equalizer pins and ingress registers
set table_channel 8.0                 ;# pin channel inside a facing pair of tables
set table_pair_gap 4.0
set table_edge_gap 4.0                ;# tables to the north and south core edges
set buffer_channel 11.0               ;# pin channel west of each codeword buffer
set buffer_centre_gap 15.0
set reorder_offset 30.0               ;# reorder RAM above the south core edge
set mouth_depth 5.0                   ;# soft blockage at the open ends of narrow channels
set narrow_channel 16.0

# Each pattern names a path element of the hierarchy. Separators differ between netlists.
set table_channel_patterns {u_ch0 u_ch1}
set buffer_pattern {u_ldpc.*u_buf([0-9])}

# PINS
set pin_sides {
    left   {eq0_* eq1_*}
    top    {ldpc_* pt_out_*}
    bottom {pt_in_* clk rst_n}
    right  {desc_* apb_* pclk presetn tck trst_n tms tdi tdo scan_*}
}
set hor_pin_layers {M4 M6}
set ver_pin_layers {M5 M7}
set pin_corner_avoidance 2.0

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30.0

# ROUTING LAYERS
set signal_layer_bottom M2
set signal_layer_top M7
set power_layers {M8 M9}
set rail_layers {M1 M2}

# POWER GRID
set rail_width 0.018
set strap_layer M7
set strap_width 0.16
set strap_pitch 8.0                   ;# per net, as the mesh
set strap_offset 1.0
set v6_cut_pitch 0.078                ;# 32 nm cuts at the deck's 45 nm spacing
set v8_cut_pitch 0.114
set mesh_width 1.6
set mesh_pitch 8.0                    ;# per net, VDD and VSS straps alternate at half this
set mesh_offset 2.0
set bump_pitch 50.0
set bump_pad 20.0
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# SCAN
set scan_clocks {clk pclk}
set scan_exclude {u_tap u_rst_core u_rst_apb}
set scan_flop SDFHx1_ASAP7_75t_R
set scan_replace {DFFHQNx1 QN DFFHQNx2 QN DFFHQNx3 QN DFFHQx4 Q}
set scan_inverter INVx1_ASAP7_75t_R
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 16
set scan_balance 0.02
set lockup_cell DLLx1_ASAP7_75t_R
set scan_row_band 10.0                ;# snake band height when ordering a chain

# PLACEMENT
set place_density 0.62
set place_routability_driven 0       ;# cells are spread where the router's estimate overflows
set wire_layer_signal M3
set wire_layer_clock M5

# CLOCK TREE
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30                 ;# ps
set sram_clock_lead 60                ;# ps ahead of the mean register arrival
set sram_clock_buffer BUFx4f_ASAP7_75t_L
set sram_tap_reach 100.0              ;# um from an SRAM clock pin to the tree net that feeds it
set sram_tap_wire_cost 0.2            ;# ps/um, weighs a far tap against a near one
set port_register_window 30           ;# ps from the mean arrival, registers on port paths

# TIMING
set repair_modes {func bist capture}
set timing_modes {func capture bist shift}
set corners {ss ff}
set report_path_count 200
set setup_margin 5                    ;# ps
set hold_margin 12                    ;# ps, detailed routing took 9 ps of hold at FF
set slew_margin 20                    ;# percent, extraction read slews 21 % over the estimates
set routed_slew_margin 40             ;# percent, a weak driver's routed slew read 35 % over its global-route estimate
set cap_margin 10                     ;# percent
set clock_ports {clk pclk tck}
set port_buffer BUFx4_ASAP7_75t_R
set port_cell_pattern {^(BUF|INV)}    ;# cells that may stand alone at a port
set keep_port_buffers 0               ;# hold the port buffers through repair
set test_state_registers {u_tap.test_mode_q* u_tap.bist_enable_q*}
set slvt_limit 0.32                   ;# share of cells
set slvt_pattern *_ASAP7_75t_SL

# GLOBAL ROUTE
# M2 and M3 carry the pin access. M6 is the only horizontal layer over the buffer row, where the
# macro grid's via stacks already take tracks, so it is left whole. The rail stacks under every M7
# strap block part of M4 and M5 as obstructions that the router counts, so those keep 12% in reserve.
set layer_adjustments {M2-M3 0.25 M4-M5 0.12 M6 0.0 M7 0.15}
set congestion_iterations 100
set antenna_margin 10                 ;# percent below the allowed ratios
set global_route_start timing_repair ;# stage whose database global routing reads

# DETAILED ROUTE
set route_iterations 64
set repair_scan_enable_tree 0         ;# design rules of the scan enable tree before routing

# FINISH
# Each threshold flavour has its own implant, so gaps take fillers of their neighbours' flavour.
set filler_cells {}
foreach flavour {R L SL} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${base}_ASAP7_75t_$flavour
    }
}
set gds_layer_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

# LEVEL
# A derivative's own settings are read last and replace the ones above.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}

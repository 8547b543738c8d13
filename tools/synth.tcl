# Arguments: output folder, parameter LANES, then the RTL files in order.
lassign $argv out lanes
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# LIBRARIES, slow corner
# The sequential library comes first because it sets the time unit (ps). The macros come last.
foreach vt {R L} {
    set tag [expr {$vt eq "R" ? "RVT" : "LVT"}]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# CELLS
# Flip-flops must have a scan twin (SDFH), so DFFHQx4 and the low-phase flops are barred. Clock gates
# and lockup latches are only instantiated, never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL* *_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
read_rtl -top ocm -parameter LANES=$lanes {*}$sources

# Registers keep their names and polarity, so that the sign-off compares them one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn trst_n}

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -effort medium -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_netlist $out/ocm.v

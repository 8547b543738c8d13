source flow/common.tcl

set ::clock_tree_built 1
load_scenes clock_tree $timing_modes
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches needs a buffer or an inverter of its own between it and the logic.
# A port that meets anything else gets a buffer beside its pin, on a net of its own.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp $port_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    # The port keeps a net of its own name, so that a netlist written from the layout has no
    # second net named like the port. The logic's side takes the new name.
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$buffered]
    set port_name [$net getName]
    $net rename port_logic_$buffered
    set port_net [odb::dbNet_create $block $port_name]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
    }
    set pin_box [$bterm getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "port buffers: $buffered added"
if {$keep_port_buffers} {
    set_dont_touch [get_cells port_buffer_*]
}
global_connect
detailed_placement

# DESIGN RULES
# Ports under case analysis (scan_en in every mode, the resets in the test modes) keep all their
# loads unless asked for. The margins cover the step from estimated to extracted wires.
repair_design_rules

# SETUP
repair_timing -setup -setup_margin $setup_margin

# HOLD
scan_hold_only
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# REPORT
read_sdc -mode shift $sdc_dir/shift.sdc
estimate_parasitics -placement
report_stage timing_repair
save_stage timing_repair

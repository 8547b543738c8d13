source flow/common.tcl

read_libraries
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

# FILL
# Fill and decaps leave now and come back with the new fill, so that new cells can take their sites.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed fill cells removed"

# PATCH
set patch_cells {}
set patch_sinks {}
proc eco_cell {name master pin net args} {
    lappend ::patch_cells [list $name $master $pin $net $args]
}
proc eco_sink {sink reference} {
    lappend ::patch_sinks [list $sink $reference]
}
source $::env(ECO_PATCH)

proc cell_family {master} {
    regsub {(x[0-9]+p?[0-9]*|xp[0-9]+)?_ASAP7_75t_[A-Z]+$} $master "" family
    return $family
}

proc pin_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name in the base"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin has no net in the base"
    }
    return [$iterm getNet]
}

# An input port reaches the logic through its port buffer, whose output net is taken.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[string match port_buffer_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

set new_cells {}
set touched_nets [dict create]
set tie_count 0

proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc resolve {reference} {
    set kind [lindex $reference 0]
    switch -- $kind {
        pin {
            return [pin_net [lindex $reference 1] [lindex $reference 2]]
        }
        port {
            return [port_net [lindex $reference 1]]
        }
        gate {
            lassign $reference kind name pin family
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL" || [cell_family [[$inst getMaster] getName]] ne $family} {
                error "eco: base gate $name ($family) is not in the database as such"
            }
            return [pin_net $name $pin]
        }
        const {
            incr ::tie_count
            set master [expr {[lindex $reference 1] eq "1" ? $::tie_high : $::tie_low}]
            set pin [expr {[lindex $reference 1] eq "1" ? "H" : "L"}]
            set name $::prefix[format "_tie_%d" $::tie_count]
            set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
            set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
            [$inst findITerm $pin] connect $net
            lappend ::new_cells $inst
            return $net
        }
        new {
            set net [[ord::get_db_block] findNet [lindex $reference 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] [lindex $reference 1]]
            }
            return $net
        }
    }
    error "eco: reference of unknown kind $kind"
}
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R

# NEW CELLS
# Cells come in the order of the patch, each after the cells that drive it.
foreach cell $patch_cells {
    lassign $cell name master_name pin net_name inputs
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm $pin] connect [resolve [list new $net_name]]
    foreach input_reference $inputs {
        lassign $input_reference input reference
        set net [resolve $reference]
        [$inst findITerm $input] connect $net
        touch $net
    }
    lappend new_cells $inst
}

# SINKS
# Each changed register input leaves its old cone for the new one. The old nets are swept below.
set old_nets {}
foreach entry $patch_sinks {
    lassign $entry sink reference
    set split [string last / $sink]
    set inst [$block findInst [string range $sink 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no sink instance for $sink"
    }
    set iterm [$inst findITerm [string range $sink [expr {$split + 1}] end]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets [$old getName]
    }
    set net [resolve $reference]
    $iterm connect $net
    touch $net
}

# DEAD GATES
# A gate whose output drives nothing is removed, and its inputs are looked at in turn. Registers,
# macros, taps and clock cells are never removed here.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return [expr {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}}]
    }
    return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net isSpecial] || [loads $net] > 0} {
        touch $net
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![removable $driver]} {
        touch $net
        continue
    }
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
            lappend queue [$input_net getName]
        }
    }
    set location [$driver getLocation]
    lappend removed [list [$driver getName] [[$driver getMaster] getName] {*}$location]
    dict unset touched_nets [$net getName]
    odb::dbInst_destroy $driver
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
}

# A net that lost a load to the sweep and keeps others is touched too.
foreach name [dict keys $touched_nets] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched_nets $name
    }
}

# FIRST PLACES
# A new cell starts at the mean place of the old cells that it meets, then of its new neighbours.
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set is_new [dict exists $new_names [$neighbour getName]]
                if {$is_new && [$neighbour getPlacementStatus] eq "NONE"} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] meets no placed cell"
    }
}

global_connect

# RECORD
set out [open $build_dir/eco_cells.txt w]
foreach inst $new_cells {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
set out [open $build_dir/eco_removed.txt w]
foreach entry $removed {
    puts $out [join $entry " "]
}
close $out
set out [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    puts $out $name
}
close $out
puts "eco: [llength $new_cells] cells added ($tie_count ties), [llength $removed] removed, [dict size $touched_nets] nets touched"
save_stage eco_netlist

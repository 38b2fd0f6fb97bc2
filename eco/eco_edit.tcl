# ==========================================================================
# eco_edit.tcl
# LOWCONF cells added to the routed release 1.0 block
# ==========================================================================

source flow/setup.tcl
source flow/clock_wires.tcl
source eco/eco_common.tcl

set start_dir [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/flow"}]
read_db $start_dir/final.odb
set_layers
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set ::clock_tree_built 1
read_constraints constraints/situla_idd_func.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $build_dir/eco_netlist.tcl

# Start cells and their placement status, kept for the lock and the checks
set start_status {}
set start_places {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]

global_route -start_incremental
remove_fillers

# ==========================================================================
# Netlist edit
# ==========================================================================

# Cells of the write-data cone whose nets take new drivers
foreach name $eco_removed {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "eco: start cell $name not found"
    }
    odb::dbInst_destroy $inst
}
foreach {net_name new_name inverted} $eco_redriven {
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        error "eco: start net $net_name not found"
    }
    if {[net_driver $net] ne "NULL"} {
        error "eco: start net $net_name keeps its driver [[net_driver $net] getName]"
    }
}

# New instances
set added {}
foreach {name master pins} $eco_new_registers {
    lappend added [new_instance $name $master]
}
foreach {name master pins} $eco_cells {
    lappend added [new_instance $name $master]
}

# Data pins
# Boundary registers are collected first, so that each one's new loads
# can be counted against the fanout limit before they are connected.
set boundary_loads {}
foreach {name master pins} [concat $eco_new_registers $eco_cells] {
    set inst [find_inst $name]
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $name ($master) has no pin $pin"
        }
        switch -- [lindex $source 0] {
            new {
                $iterm connect [named_net [lindex $source 1]]
            }
            register - macro {
                lassign $source kind source_inst source_pin
                dict lappend boundary_loads "$source_inst $source_pin" $iterm
            }
            port {
                set bterm [$block findBTerm [lindex $source 1]]
                if {$bterm eq "NULL"} {
                    error "eco: port [lindex $source 1] not found"
                }
                $iterm connect [$bterm getNet]
            }
            tie - clock - reset {
            }
            default {
                error "eco: $name/$pin has an unknown source $source"
            }
        }
    }
}

# Inverters where a redriven start net carries the complement
set inverter_index 0
foreach {net_name new_name inverted} $eco_redriven {
    if {!$inverted} continue
    set inverter [new_instance eco1_redrive_inv_[incr inverter_index] sg13g2_inv_1]
    lappend added $inverter
    [$inverter findITerm A] connect [named_net $new_name]
    [$inverter findITerm Y] connect [find_net $net_name]
}

# ==========================================================================
# Initial places
# ==========================================================================

# Each new cell starts at the mean place of the cells that it connects to,
# found by repeated averaging, with every start cell fixed.
initial_places $added
lappend added {*}[split_fanout $added]

# Boundary registers within the fanout limit
# A register output that would pass eight loads feeds the new loads
# through buffers, each on a net of the register's buffer tree with room.
set buffer_index 0
set moved_loads {}
dict for {source loads} $boundary_loads {
    lassign $source source_inst source_pin
    set inst [find_inst $source_inst]
    if {$inst eq "NULL"} {
        error "eco: boundary register $source_inst not found"
    }
    set net [[$inst findITerm $source_pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $source_inst/$source_pin is not connected"
    }
    if {[net_fanout $net] + [llength $loads] <= $max_fanout} {
        foreach iterm $loads {
            $iterm connect $net
        }
        continue
    }
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
        set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
        set buffer [new_instance eco1_fanout_buf_[incr buffer_index] sg13g2_buf_2]
        lappend added $buffer
        set output [odb::dbNet_create $block eco1_fanout_net_$buffer_index]
        [$buffer findITerm X] connect $output
        foreach iterm $group {
            $iterm connect $output
        }
        place_at_mean $buffer [lmap iterm $group {$iterm getInst}]
        set moved [attach_buffer $net $buffer]
        if {$moved ne ""} {
            lappend moved_loads $moved
        }
    }
}
puts "fanout buffers: $buffer_index, start loads moved behind them: [llength $moved_loads] ([join $moved_loads {, }])"

# ==========================================================================
# Clock, reset, tie and scan enable
# ==========================================================================

# Each new register hangs on a leaf net of a register that the patched
# synthesis clocks from the same net, so behind the same clock gate, and
# the leaf's root is traced to check it.
set tie_loads {}
foreach {name master pins} $eco_new_registers {
    set inst [find_inst $name]
    foreach {pin source} $pins {
        set iterm [$inst findITerm $pin]
        set mates [lrange $source 1 end]
        switch -- [lindex $source 0] {
            clock {
                set leaf [nearest_net_with_room $inst $mates CLK]
                if {$leaf eq "NULL"} {
                    error "eco: no leaf clock net of [llength $mates] registers has room for $name"
                }
                set root [clock_gate_root $leaf]
                set mate_root [clock_gate_root [[[find_inst [lindex $mates 0]] findITerm CLK] getNet]]
                if {$root ne $mate_root} {
                    error "eco: $name would be clocked behind $root, its RTL register behind $mate_root"
                }
                $iterm connect $leaf
                puts "clock: $name on [$leaf getName] behind $root"
            }
            reset {
                $iterm connect [net_for_pin $inst $mates RESET_B]
            }
            tie {
                dict lappend tie_loads [lindex $source 1] $iterm
            }
        }
    }
    set scan_mates [nearest_registers $inst 32]
    [$inst findITerm SCE] connect [net_for_pin $inst $scan_mates SCE]
}

# Tie cells, one for each group of up to eight pins
set tie_index 0
dict for {value loads} $tie_loads {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
        set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
        set tie [new_instance eco1_tie_[incr tie_index] $master]
        lappend added $tie
        set net [odb::dbNet_create $block eco1_tie_net_$tie_index]
        [$tie findITerm $pin] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        place_at_mean $tie [lmap iterm $group {$iterm getInst}]
    }
}

# ==========================================================================
# Scan chains
# ==========================================================================

# The new registers are shared over the core chains 0 to 6 so that the
# longest grows least, nearest pairs of register and chain first. Each
# goes after the nearest register of its chain whose successor does not
# sample it, so that no synchronizer pair is split.
set chains [read_chains $start_dir/scan_chains.txt]
set core_chains {0 1 2 3 4 5 6}
set target [chain_target $chains $core_chains [expr {[llength $eco_new_registers] / 3}]]
set new_registers [lmap {name master pins} $eco_new_registers {find_inst $name}]
dict for {name chain} [assign_chains $chains $core_chains $new_registers $target] {
    set chains [stitch_after_nearest $chains $chain [find_inst $name]]
}
write_chains $chains $build_dir/scan_chains.txt
puts "scan chains: [join [lmap {number entry} $chains {llength [lindex $entry 1]}] { }]"

# ==========================================================================
# Checks of the edit
# ==========================================================================

check_new_connections $added
puts "added cells: [llength $added]"

# ==========================================================================
# Placement
# ==========================================================================

# Start cells are locked, so that only the new cells move into free sites.
# The cells removed from the write-data cone leave the list first.
foreach name $eco_removed {
    dict unset start_status $name
    dict unset start_places $name
}
set initial {}
foreach inst $added {
    dict set initial [$inst getName] [$inst getLocation]
}
apply_padding
legalize_new_cells
puts "placement: [displacement_line $added $initial]"

# ==========================================================================
# Routing of the changed nets
# ==========================================================================

set pins_after [net_pins]
set touched [destroy_changed_wires $pins_before $pins_after]
puts "edit touched $touched nets"
global_route -end_incremental -resistance_aware
local_guides [dict keys $pins_after]
route_held_clock 11_edit
check_start_cells
connect_supplies
save_stage 11_edit

extract_corners $build_dir/11_edit.odb 11_edit
read_corner_spefs 11_edit
report_stage 11_edit
puts "summary: [llength $added] cells added, [llength $eco_removed] removed, $touched nets rerouted, [slack_line]"

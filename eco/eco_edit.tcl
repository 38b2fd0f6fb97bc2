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
# Boundary taps
# ==========================================================================

# The new loads of a start register reach it through tap buffers placed
# beside it, eight loads to a tap, so that the start net gains one pin and
# no wire. In the first trial the new loads hung on the start nets
# directly, and the long wires to them slowed existing paths by up to
# 1.8 ns. A tap goes on the register's net where it has room, else on a
# net of its buffer tree with room, else it takes over the load with the
# most setup slack.
set start_status_all $start_status
foreach name $eco_removed {
    dict unset start_status $name
    dict unset start_places $name
}
set tap_index 0
set taps {}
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
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
        set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
        set tap [new_instance eco1_tap_[incr tap_index] sg13g2_buf_2]
        lappend taps $tap
        set output [odb::dbNet_create $block eco1_tap_net_$tap_index]
        [$tap findITerm X] connect $output
        foreach iterm $group {
            $iterm connect $output
        }
        place_at_mean $tap [list $inst]
        set moved [attach_buffer $net $tap]
        if {$moved ne ""} {
            lappend moved_loads $moved
        }
    }
}
puts "tap buffers: $tap_index, start loads moved behind them: [llength $moved_loads] ([join $moved_loads {, }])"

# Taps legalized beside their registers and then held there, the other
# new cells at the mean place of the cells that they connect to, found by
# repeated averaging
initial_places $added
apply_padding
legalize_new_cells
foreach tap $taps {
    $tap setPlacementStatus LOCKED
}

# ==========================================================================
# Placement of the new cells
# ==========================================================================

# The global placer spreads the new cells from their averaged places into
# free sites with every start cell and tap locked. Legalizing the averaged
# places alone moved cells by 80 um on average, out of their order, and
# gave new paths of up to 38 ns.
initial_places $added
lock_start_cells
global_placement -skip_initial_place -density 0.70 -pad_left 1 -pad_right 1
unlock_start_cells
lappend added {*}[split_fanout $added]
legalize_new_cells
lappend added {*}$taps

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
                set leaf [leaf_for_register $inst $mates]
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

# Ties and buffers of the hookups join the new cells; start cells stay
# locked, and a placement-based repair sizes and buffers the new cells
# alone before routing.
legalize_new_cells
repair_new_cells
legalize_new_cells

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

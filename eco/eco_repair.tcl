# ==========================================================================
# eco_repair.tcl
# Timing repair of the ECO cells on extracted parasitics
# ==========================================================================

source flow/setup.tcl
source flow/clock_wires.tcl
source eco/eco_common.tcl

set repair_from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "11_edit"}]
set repair_to   [expr {[info exists ::env(REPAIR_TO)] ? $::env(REPAIR_TO) : "12_repair"}]
load_stage $repair_from
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set ::clock_tree_built 1
read_constraints constraints/situla_idd_func.sdc
read_corner_spefs $repair_from

set block [ord::get_db_block]
source $build_dir/eco_netlist.tcl

# Start cells and nets held from repair: every cell but the new ones, and
# every net but those with a pin on a new cell, so that sizing and
# buffering reach only the new cells and the wires to them
proc hold_start_objects {} {
    set block [ord::get_db_block]
    set new_insts {}
    set new_nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} continue
        if {[string match FILLER_* [$inst getName]]} continue
        lappend new_insts [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            dict set new_nets [[$iterm getNet] getName] 1
        }
    }
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    foreach name $new_insts {
        unset_dont_touch [get_cells $name]
    }
    foreach name [dict keys $new_nets] {
        unset_dont_touch [get_nets $name]
    }
    puts "repair reaches [llength $new_insts] cells and [dict size $new_nets] nets"
}

proc release_start_objects {} {
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
}


# Start cells are those of the release 1.0 database: every cell but the new
# registers and the eco1_ cells. They are neither resized nor moved, so the
# repair works on the new cells and the buffers that it adds.
set new_names {}
foreach {name master pins} $eco_new_registers {
    dict set new_names [[find_inst $name] getName] 1
}
set start_status {}
set start_places {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco1_* $name] || [dict exists $new_names $name]} continue
    if {[string match FILLER_* $name]} continue
    dict set start_status $name [$inst getPlacementStatus]
    dict set start_places $name [list {*}[$inst getLocation] [$inst getOrient]]
}

# ==========================================================================
# Extracted timing
# ==========================================================================

# Margins as in the 1.0 routed rounds: the sign-off's extraction reads up
# to 0.03 ns worse than the flow's on the same database.
set setup_margin 0.06
set hold_margin  0.05
set before [slack_line]
puts "extracted before repair: $before"
set setup_ok [expr {[worst_slack max $setup_corner] >= $setup_margin}]
set hold_ok 1
foreach corner $hold_corners {
    if {[worst_slack min $corner] < $hold_margin} {
        set hold_ok 0
    }
}
set electrical_ok [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
puts "extracted: setup met $setup_ok, hold met $hold_ok, electrical met $electrical_ok"

set touched 0
if {!$setup_ok || !$hold_ok || !$electrical_ok} {
    set pins_before [net_pins]
    global_route -start_incremental
    remove_fillers
    unset_case_analysis [get_ports scan_en]
    hold_start_objects
    estimate_parasitics -placement
    repair_design -slew_margin 10 -cap_margin 10
    if {!$setup_ok} {
        repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    }
    repair_timing -hold -hold_margin $hold_margin
    release_start_objects
    set_case_analysis 0 [get_ports scan_en]

    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_status [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
            lappend added $inst
        }
    }
    apply_padding
    legalize_new_cells
    check_start_cells

    set touched [destroy_changed_wires $pins_before [net_pins]]
    puts "repair touched $touched nets"
    global_route -end_incremental -resistance_aware
    local_guides [dict keys [net_pins]]
    route_held_clock $repair_to
    check_start_cells
}
connect_supplies
save_stage $repair_to
if {$touched > 0} {
    extract_corners $build_dir/$repair_to.odb $repair_to
    read_corner_spefs $repair_to
} else {
    foreach corner [dict keys $corners] {
        file copy -force $build_dir/$repair_from.$corner.spef $build_dir/$repair_to.$corner.spef
    }
}
report_stage $repair_to
puts "summary: $touched nets rerouted, extracted before $before, after [slack_line]"

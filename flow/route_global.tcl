# ==========================================================================
# route_global.tcl
# Global routing, antenna repair and routed-estimate timing
# ==========================================================================

source flow/setup.tcl
load_stage 7_cts

set ::clock_tree_built 1
read_constraints constraints/situla_idd_func.sdc

set block [ord::get_db_block]
apply_padding

# Signals on Metal2 to Metal5, non-leaf clock nets on Metal4 and Metal5.
# The reserved Metal5 tracks and the notch are obstructions in the
# database and need no setting here.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_corner_rc {Metal4 Metal5}

# Capacity kept back per layer
# Crowding Metal2 slows detailed routing most, and a quarter of Metal5 is
# reserved already.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ==========================================================================
# Diodes beside the SRAM pins
# ==========================================================================

# Placed ahead of the first global route (block_diodes.tcl), legalized with
# the padding in force, and joined to the supplies
source flow/block_diodes.tcl
insert_block_diodes grt_diode $::env(MACRO_HALO)
detailed_placement
check_placement
connect_supplies

# ==========================================================================
# Global route
# ==========================================================================

# Resistance-aware routing takes the long critical nets to Metal4 and
# Metal5. On this floorplan it lifted the routed-estimate setup slack from
# -1.24 to -0.83 ns before any repair.
set congestion_report $report_dir/8_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $congestion_report \
    -allow_congestion -resistance_aware -verbose

# Overflow stops the flow here, ahead of detailed routing. The router
# writes the report only when some gcell is over capacity.
proc overflow_count {path} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [regexp -all {violation type: Horizontal congestion|violation type: Vertical congestion} $text]
}
set congested [overflow_count $congestion_report]

proc worst_slack {delay scene} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return "none"
    }
    return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

# ==========================================================================
# Timing repair on routed estimates
# ==========================================================================

# Paths that cross the north inner macro row run through its corridors, so
# their routes are far longer than the placement estimate. They are
# repaired here with the routed estimate, and the changed nets are routed
# again.
estimate_parasitics -global_routing
set routed_setup [worst_slack max $setup_corner]
set routed_hold  [tcl::mathfunc::min {*}[lmap corner $hold_corners {worst_slack min $corner}]]
puts "routed estimate before repair: setup $routed_setup ns, hold $routed_hold ns"

set setup_margin 0.1
set hold_margin  0.05
if {$congested == 0 && ($routed_setup < $setup_margin || $routed_hold < $hold_margin)} {
    unset_case_analysis [get_ports scan_en]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering

    # Chained rebuffer cells cannot be removed at this stage. With the
    # global routes loaded, remove_buffers crashed in the router's net
    # removal (signal 11 in GlobalRouter::removeNet). The repair therefore
    # sizes and clones without buffering, which strings no chain.
    repair_timing -hold -hold_margin $hold_margin
    # Nets that the repair split get their diodes again
    insert_block_diodes grt_repair_diode $::env(MACRO_HALO)
    detailed_placement
    connect_supplies
    global_route -end_incremental -resistance_aware -congestion_report_file $congestion_report
    set congested [overflow_count $congestion_report]
    set_case_analysis 0 [get_ports scan_en]
}

# ==========================================================================
# Antennas
# ==========================================================================

# Diodes go in where the routed estimate breaks a ratio, then the design is
# legalized with padding in force and the changed nets are rerouted. A
# congested route is kept under its own name for inspection only.
if {$congested == 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement
    check_antennas -report_file $report_dir/8_antennas.rpt
    save_stage 8_grt
} else {
    write_db $build_dir/8_grt_congested.odb
}

# ==========================================================================
# Reports
# ==========================================================================

estimate_parasitics -global_routing

set report $report_dir/8_summary.rpt
set channel [open $report w]
foreach corner [dict keys $corners] {
    puts $channel [format "%-26s %s" "setup_wns_${corner}_ns" [worst_slack max $corner]]
    puts $channel [format "%-26s %s" "hold_wns_${corner}_ns" [worst_slack min $corner]]
}
puts $channel [format "%-26s %.3f" setup_tns_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "%-26s %.3f" hold_tns_ns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $channel [format "%-26s %s" setup_wns_before_repair_ns $routed_setup]
puts $channel [format "%-26s %s" hold_wns_before_repair_ns $routed_hold]
puts $channel [format "%-26s %d" congested_gcells $congested]
close $channel

report_checks -path_delay max -scenes $setup_corner -group_path_count 5 \
    -fields {capacitance slew fanout} -digits 3 > $report_dir/8_setup.rpt
report_checks -path_delay max -scenes $setup_corner -group_path_count 300 \
    -format end -digits 3 > $report_dir/8_setup_ends.rpt
report_checks -path_delay min -scenes [lindex $hold_corners end] -group_path_count 5 \
    -digits 3 > $report_dir/8_hold.rpt

set channel [open $report]
set summary [regsub -all {\s+} [join [split [string trim [read $channel]] \n] ", "] { }]
close $channel
puts "summary: $summary"

if {$congested > 0} {
    error "route_global: $congested congested gcells, see $congestion_report"
}

# ==========================================================================
# route_detail.tcl
# Detailed routing and antenna cleanup
# ==========================================================================

source flow/setup.tcl
source flow/clock_wires.tcl
load_stage 8_clock

set ::clock_tree_built 1
read_constraints constraints/situla_idd_func.sdc

set block [ord::get_db_block]
apply_padding
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The router's result depends on its thread count, so the count is fixed
# here and not taken from the command line.
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_thread_count $route_threads

# ==========================================================================
# Detailed route
# ==========================================================================

set route_options [list \
    -output_drc $report_dir/9_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1]

# The non-leaf clock nets come routed from their own stage and are held
# as special wiring through every route of this stage (clock_wires.tcl),
# the routed checkpoint included.
set held [hold_clock_wires [non_leaf_clock_nets]]
detailed_route {*}$route_options

# Routed checkpoint ahead of the antenna rounds, which move cells
write_db $build_dir/9_drt_routed.odb

# Antennas left by the router get diodes. The diodes are placed again with
# the padding in force, because the router's repair legalizes them beside
# padded cells, and their nets are routed once more.
set antenna_rounds 0
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} break
    incr antenna_rounds
    repair_antennas -iterations 1
    detailed_placement
    check_placement
    detailed_route {*}$route_options
}
release_clock_wires $held
check_antennas -report_file $report_dir/9_antennas.rpt

save_stage 9_drt

# ==========================================================================
# Reports
# ==========================================================================

proc marker_count {path} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

set routed [design_is_routed]
set violations [marker_count $report_dir/9_route_drc.rpt]
set antennas [check_antennas]
puts "summary: routed $routed, $violations router violations, $antennas antenna violations after $antenna_rounds rounds, $route_threads threads"
if {!$routed || $violations > 0} {
    error "route_detail: routed $routed, $violations router violations"
}

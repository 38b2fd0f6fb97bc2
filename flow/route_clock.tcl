# ==========================================================================
# route_clock.tcl
# Non-leaf clock nets routed alone on Metal4 and Metal5
# ==========================================================================

source flow/setup.tcl
source flow/clock_wires.tcl
load_stage 8_grt

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_thread_count $route_threads

set non_leaf [non_leaf_clock_nets]

# ==========================================================================
# Clock route
# ==========================================================================

# Routed with the signals, a clock buffer's Metal1 pin reached Metal4 by a
# Metal3 jog wherever signal wires had taken the Metal4 tracks over it
# (run r06: 269 pieces of Metal2 and Metal3 on 142 nets). Routed first and
# alone, on Metal4 and Metal5 with only vias below, every pin gets its
# stack before any signal wire exists.
# The router takes no list of nets, so every other signal net is held as a
# special net without wiring for this pass, its guides set aside.
set clock_names {}
foreach net $non_leaf {
    dict set clock_names [$net getName] 1
}
set held {}
set held_guides {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $clock_names [$net getName]]} continue
    lappend held_guides {*}[set_aside_guides $net]
    $net setSpecial
    lappend held $net
}
puts "clock route: [llength $non_leaf] non-leaf clock nets, [llength $held] nets held with [llength $held_guides] guides"

set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $report_dir/8_clock_drc.rpt -droute_end_iter 64 -verbose 1

# Held nets and their guides back
foreach net $held {
    $net clearSpecial
}
put_back_guides $held_guides
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The pin access stored by this pass was computed with the other nets
# held. Kept, it stopped the next stage's router in its write-back
# (signal 11 in dbITerm::setAccessPoint), so it is dropped and computed
# again there, as after global route.
drop_pin_access

save_stage 8_clock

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

set unrouted [llength [lsearch -all -inline [lmap net $non_leaf {$net getWire}] NULL]]
lassign [clock_lower_metal $non_leaf] pieces length
set violations [marker_count $report_dir/8_clock_drc.rpt]
puts [format "summary: %d non-leaf clock nets, %d unrouted, %d router violations, %d pieces (%.2f um) below Metal4, %d threads" \
    [llength $non_leaf] $unrouted $violations $pieces [expr {double($length) / $dbu}] $route_threads]
if {$unrouted > 0 || $violations > 0} {
    error "route_clock: $unrouted clock nets unrouted, $violations router violations"
}

# ==========================================================================
# eco.tcl
# Timing repair on the routed block's extracted parasitics
# ==========================================================================

source flow/setup.tcl
source flow/clock_wires.tcl
source flow/clock_cells.tcl
source flow/block_diodes.tcl

# A round reads one routed stage and writes the next, so that a second
# round can repair what the first one left
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "9_drt"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "9_eco"}]
load_stage $eco_from

set ::clock_tree_built 1
read_constraints constraints/situla_idd_func.sdc

set block [ord::get_db_block]
apply_padding
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Extraction as the sign-off makes it, read for every corner at the
# sign-off's capacitance scale (setup.tcl, extract_corners)
proc extracted {database name} {
    extract_corners $database $name
    read_corner_spefs $name
}

proc worst_slack {delay scene} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return "none"
    }
    return [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc slack_line {} {
    set fields {}
    foreach corner [dict keys $::corners] {
        lappend fields "$corner setup [worst_slack max $corner] hold [worst_slack min $corner]"
    }
    return [join $fields ", "]
}

# Pins of every net with their cells' places, to find what a repair touched
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# ==========================================================================
# Extracted timing
# ==========================================================================

extracted $build_dir/$eco_from.odb $eco_from
set before [slack_line]
puts "extracted before repair: $before"

# The sign-off's own extraction read up to 0.03 ns worse than this one on
# the same database, so setup is repaired with a margin of 0.06 ns.
set setup_margin 0.06
set hold_margin  0.05
set setup_ok [expr {[worst_slack max $setup_corner] >= $setup_margin}]
set hold_ok  1
foreach corner $hold_corners {
    if {[worst_slack min $corner] < $hold_margin} {
        set hold_ok 0
    }
}
set electrical_ok [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
puts "extracted slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# ==========================================================================
# Repair round
# ==========================================================================

# Fill is taken out, the repair works on the extracted parasitics, and every
# net whose pins were added, removed or moved loses its wire and is routed
# again by the detailed router, which keeps every other wire.
# Chains of three or more single-fanout rebuffer cells left by the earlier
# repairs are removed first. In run r06 one chain of 15 such cells sat on
# the worst path at global route. Inside the incremental routing bracket
# remove_buffers stops the router (GRT-0703, or signal 11 in run r05), so
# the chains go before the bracket opens, and their nets are routed again
# with the other changed nets.
proc rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set head_driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set head_driver [[$iterm getInst] getName]
            }
        }
        if {[string match rebuffer* $head_driver]} continue
        set chain [list $inst]
        set current $inst
        while {1} {
            set loads {}
            foreach iterm [[[$current findITerm X] getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
            if {![string match rebuffer* [$next getName]]} break
            lappend chain $next
            set current $next
        }
        if {[llength $chain] >= 3} {
            lappend names {*}[lmap member $chain {$member getName}]
        }
    }
    return $names
}

set touched 0
if {!$setup_ok || !$hold_ok || !$electrical_ok} {
    set pins_before [net_pins]
    set chained [rebuffer_chains]
    puts "rebuffer chains: [llength $chained] cells removed"
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }

    global_route -start_incremental
    remove_fillers
    unset_case_analysis [get_ports scan_en]

    # The resizer does not take the SPEF for its own estimates. Without an
    # estimate it falls back to wire-load models (EST-0027), as the first
    # round of run r06 did, and the global routes restored from guides can
    # stop it (RSZ-0074). The second round therefore estimates from
    # placement.
    # A net whose extracted slew breaks the limit is often longer routed than
    # placed, so the placement estimate does not show it. Each such net gets
    # an sg13g2_buf_4 at its driver, found on the extracted timing first.
    # Nets driven by a macro are left to repair_design.
    if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) eq "placement"} {
        set slew_report $report_dir/${eco_to}_slew_before.rpt
        report_check_types -max_slew -violators -digits 3 > $slew_report
        set channel [open $slew_report]
        set slew_lines [split [read $channel] \n]
        close $channel
        set slew_nets {}
        foreach line $slew_lines {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {$pin eq ""} continue
            set net [get_nets -of_objects $pin]
            if {[lsearch -exact $slew_nets [get_full_name $net]] >= 0} continue
            set driver NULL
            foreach iterm [[sta::sta_to_db_net $net] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
            lappend slew_nets [get_full_name $net]
            lassign [$driver getLocation] x y
            set index [llength $slew_nets]
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
                -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
                -buffer_name slew_${eco_to}_${index}_ -net_name slew_net_${eco_to}_${index}_
        }
        puts "slew buffers: [llength $slew_nets] nets from the extracted timing"
        estimate_parasitics -placement
    }

    # Long routed nets behind weak drivers break the slew limit
    repair_design -slew_margin 10 -cap_margin 10
    if {!$setup_ok} {
        repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
    }
    repair_timing -hold -hold_margin $hold_margin

    # Nets that the repair split or joined get their SRAM diodes again
    # (block_diodes.tcl)
    # (names begin with a letter, as a Verilog identifier must)
    insert_block_diodes eco_diode_${eco_to} $::env(MACRO_HALO)

    # Clock tree cells stay where they are: a moved cell's non-leaf net
    # would lose its clock-route wire below and be routed with the signals
    set clock_status [fix_clock_cells]
    detailed_placement
    check_placement
    free_clock_cells $clock_status
    connect_supplies
    set_case_analysis 0 [get_ports scan_en]

    set pins_after [net_pins]
    dict for {name terms} $pins_after {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "repair touched $touched nets"

    # The router cannot read back its own accesses to the off-grid SRAM and
    # port pins (DRT-1010, unsupported non-orthogonal wire), so every net
    # on a macro pin or a port is routed again too.
    # The non-leaf clock nets are held with their own wires instead (below),
    # which the router reads as special wiring, so clk_core and clk_sw keep
    # their Metal4 and Metal5 routes from the clock-route stage.
    set clock_names [lmap net [non_leaf_clock_nets] {$net getName}]
    set fixed_pin_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[$net getName] in $clock_names} continue
        set on_fixed [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set on_fixed 1
            }
        }
        if {$on_fixed} {
            odb::dbWire_destroy [$net getWire]
            incr fixed_pin_nets
        }
    }
    puts "nets on macro pins and ports routed again: $fixed_pin_nets"

    # Non-leaf clock nets that kept their wires are held as special wiring
    # through the incremental global route and every detailed route of the
    # round (clock_wires.tcl). A clock net whose pins changed has lost its
    # wire and is routed with the signals. Held only from the detailed
    # route on, two clock nets of run r18 lost their wires in the global
    # router's incremental pass and were routed with the signals, one with
    # a 3.1 um Metal3 piece, against the clock-layer rule. The next round
    # then stopped in its placement check after antenna repair (DPL-0010,
    # blocked layers, two cells) with those nets held; that check's cause
    # was not isolated.
    set held [hold_clock_wires [non_leaf_clock_nets]]
    global_route -end_incremental -resistance_aware
    # The incremental pass writes new guides for held nets whose cells it
    # took as changed, which the detailed router then refuses (DRT-0218 in
    # run r18 on u_cg_word2's two clock nets). They are dropped; the held
    # nets get their own guides back when they are released.
    foreach net $held {
        set_aside_guides $net
    }
    set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
    set route_options [list -output_drc $report_dir/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1]

    # The pin access stored by the previous route was computed with the
    # clock nets held. Kept, it stopped this round's router in its
    # write-back in run r18 (signal 11 in dbITerm::setAccessPoint, 9_eco2),
    # as it did the detailed-route stage before the clock route dropped it.
    # It is dropped and computed again.
    drop_pin_access
    detailed_route {*}$route_options

    # Rerouted nets can break antenna rules again: diodes as in the
    # detailed-route stage, placed with the padding in force
    for {set round 1} {$round <= 3} {incr round} {
        if {[check_antennas] == 0} break
        repair_antennas -iterations 1
        detailed_placement
        check_placement
        detailed_route {*}$route_options
    }
    release_clock_wires $held
    check_antennas -report_file $report_dir/${eco_to}_antennas.rpt

}
save_stage $eco_to
if {$touched > 0} {
    extracted $build_dir/$eco_to.odb $eco_to
} else {
    file copy -force $build_dir/$eco_from.spef $build_dir/$eco_to.spef
    foreach corner [dict keys $corners] {
        file copy -force $build_dir/$eco_from.$corner.spef $build_dir/$eco_to.$corner.spef
    }
}
set after [slack_line]
puts "extracted after repair: $after"

proc marker_count {path} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
set violations [marker_count $report_dir/${eco_to}_drc.rpt]
set antennas [check_antennas]
puts "summary: $touched nets rerouted, $violations router violations, $antennas antenna violations, extracted $after"
if {![design_is_routed] || $violations > 0 || $antennas > 0} {
    error "eco: routed [design_is_routed], $violations router violations, $antennas antenna violations"
}

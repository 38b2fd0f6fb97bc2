# ==========================================================================
# eco_size.tcl
# Routed repair by cell sizing on the extracted timing
# ==========================================================================

source flow/setup.tcl
source flow/clock_wires.tcl
source flow/clock_cells.tcl
source flow/block_diodes.tcl

set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "9_eco2"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "9_eco3"}]
load_stage $eco_from

set ::clock_tree_built 1
read_constraints constraints/situla_idd_func.sdc

set block [ord::get_db_block]
apply_padding
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The resizer times its own moves on estimates and not on the SPEF, so the
# last few misses of the extracted timing (run r07: three endpoints, worst
# -0.018 ns, and one net 0.05 ns over its slew limit) stay hidden from it.
# Here each move is a plain cell swap, judged by the timer on the extracted
# parasitics of the stage, which a swap leaves in place.
read_corner_spefs $eco_from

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

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set before [slack_line]
puts "extracted before sizing: $before"

# ==========================================================================
# Sizing
# ==========================================================================

# Next stronger cell of the same function: the kit names drive strength by
# the last number (sg13g2_nand2_1, sg13g2_nand2_2).
proc stronger_master {master_name} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master_name -> base drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp "^${base}_(\\d+)\$" [$master getName] -> other]} continue
            if {$other <= $drive || [$master getName] in $::dont_use_cells} continue
            if {$best eq "" || $other < $best_drive} {
                set best [$master getName]
                set best_drive $other
            }
        }
    }
    return $best
}

# Stages of one path, from the text report: instance, output pin, master
# and stage delay
proc path_stages {endpoint} {
    sta::redirect_string_begin
    report_checks -path_delay max -scenes $::setup_corner -to $endpoint \
        -fields {capacitance slew fanout} -digits 4
    set text [sta::redirect_string_end]
    set stages {}
    foreach line [split $text \n] {
        if {[regexp {^\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+ [v^] (\S+)/(\S+) \((\S+)\)$} $line -> delay inst pin master]} {
            lappend stages [list $delay $inst $pin $master]
        }
    }
    if {[llength $stages] == 0} {
        error "eco_size: no stages read from the path to [get_full_name $endpoint]"
    }
    return $stages
}

proc endpoint_slack {endpoint} {
    set ends [find_timing_paths -path_delay max -scenes $::setup_corner -to $endpoint -group_path_count 1]
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc hold_floor {} {
    set least ""
    foreach corner $::hold_corners {
        set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# A swap is kept when it raises the endpoint's slack and leaves the worst
# hold slack at or above its margin.
proc cell_named {name} {
    return [get_cells [string map {[ \\[ ] \\]} $name]]
}

proc try_swap {inst_name master_name endpoint slack hold_margin} {
    set inst [cell_named $inst_name]
    set old [get_property $inst ref_name]
    replace_cell $inst $master_name
    set new_slack [endpoint_slack $endpoint]
    if {$new_slack > $slack + 0.001 && [hold_floor] >= $hold_margin} {
        puts [format "sized %s %s -> %s, %s %.3f -> %.3f ns" $inst_name $old $master_name [get_full_name $endpoint] $slack $new_slack]
        return $new_slack
    }
    replace_cell $inst $old
    return ""
}

set setup_margin 0.03
set hold_margin  0.04
set pins_before [net_pins]
set swaps 0
set buffered {}

# Sizing recovery
# With RECOVER_MARGIN set, the stage gives back drive strength instead: a
# logic cell whose worst setup slack at the slow corner lies above the
# margin is swapped for its next weaker twin, and the swap is kept while
# that slack stays above the margin. A net that then breaks its slew or
# capacitance limit gets its driver back, and hold is repaired again at
# both corners.
proc weaker_master {master_name} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master_name -> base drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp "^${base}_(\\d+)\$" [$master getName] -> other]} continue
            if {$other >= $drive || [$master getName] in $::dont_use_cells} continue
            if {$other > $best_drive} {
                set best [$master getName]
                set best_drive $other
            }
        }
    }
    return $best
}

proc cell_slack {inst} {
    set least ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# Buffers and inverters are left as repair sized them, for the wire they
# drive, and so is every driver of an SRAM pin, whose slew limit is 0.595 ns
# at the slow corner. In run r16 the recovery weakened 25 such drivers, and
# the SRAM pins then failed the limit by up to 0.20 ns on the extraction
# after rerouting.
proc drives_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

proc recover_power {margin} {
    set clock_cells [dict create]
    foreach net [non_leaf_clock_nets] {
        foreach iterm [$net getITerms] {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isFixed] || [dict exists $clock_cells [$inst getName]]} continue
        if {[regexp {^sg13g2_(s?df|dl|slgcp|lgcp|antenna|fill|decap|tie)} $master]} continue
        if {[$inst findITerm CLK] ne "NULL"} continue
        if {[regexp {^sg13g2_(buf|inv)_} $master] || [drives_macro $inst]} continue
        if {[weaker_master $master] eq ""} continue
        set slack [cell_slack [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]]
        if {$slack eq "" || $slack < $margin} continue
        lappend candidates [list $slack [$inst getName] $master]
    }
    puts "recovery: [llength $candidates] candidates above [format %.2f $margin] ns"
    set hold_floor_before [hold_floor]
    set kept {}
    foreach item [lsort -real -decreasing -index 0 $candidates] {
        lassign $item slack name master
        set cell [get_cells [string map {[ \\[ ] \\]} $name]]
        set weaker [weaker_master $master]
        replace_cell $cell $weaker
        set new_slack [cell_slack $cell]
        if {$new_slack ne "" && $new_slack >= $margin} {
            lappend kept [list $name $master]
        } else {
            replace_cell $cell $master
        }
    }
    if {[hold_floor] < min($hold_floor_before, $::hold_margin)} {
        puts [format "recovery: hold floor %.3f ns after the swaps" [hold_floor]]
    }
    puts "recovery: [llength $kept] cells weakened"

    # Slew and capacitance limits, with 10% kept back on the cells' slew
    # limit, because rerouting the changed nets lengthens some of them
    set_max_transition 2.25 [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set report [sta::redirect_string_end]
    set_max_transition 10.0 [current_design]
    set over {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {$pin eq ""} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                dict set over [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
    }
    set restored 0
    foreach item $kept {
        lassign $item name master
        if {[dict exists $over $name]} {
            replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
            incr restored
        }
    }
    puts "recovery: $restored cells restored for slew or capacitance"
    return [expr {[llength $kept] - $restored}]
}

set recover_margin [expr {[info exists ::env(RECOVER_MARGIN)] ? $::env(RECOVER_MARGIN) : ""}]
set slew_swaps 0
if {$recover_margin ne ""} {
    set swaps [recover_power $recover_margin]

    # Hold at both corners, repaired on the placement estimate of new
    # buffers' nets and judged again on the extraction after routing
    if {[hold_floor] < $hold_margin} {
        estimate_parasitics -placement
        repair_timing -hold -hold_margin $hold_margin
        read_corner_spefs $eco_from
        incr swaps
    }
} else {
# Setup: on each failing endpoint, the slowest stage that has a stronger
    # twin is swapped until the endpoint meets the margin
    for {set pass 1} {$pass <= 20} {incr pass} {
        set ends [find_timing_paths -path_delay max -scenes $setup_corner -group_path_count 50 \
            -endpoint_path_count 1 -sort_by_slack -slack_max $setup_margin]
        if {[llength $ends] == 0} break
    
        # Path ends do not outlive a change to the netlist, so their endpoints
        # are taken first
        set endpoints [lmap path_end $ends {get_property $path_end endpoint}]
        set progress 0
        foreach endpoint $endpoints {
            set slack [endpoint_slack $endpoint]
            if {$slack >= $setup_margin} continue
            foreach stage [lrange [lsort -real -decreasing -index 0 [path_stages $endpoint]] 0 11] {
                lassign $stage delay inst pin master
                set twin [stronger_master $master]
                if {$twin eq ""} continue
                set result [try_swap $inst $twin $endpoint $slack $hold_margin]
                if {$result ne ""} {
                    incr swaps
                    set progress 1
                    break
                }
            }
        }
        if {!$progress} break
    }
    puts "setup sizing: $swaps swaps"
    
    # Buffer at the driver
    # A weak gate without a stronger twin on a long wire (run r07: an
    # sg13g2_o21ai_1 at 0.78 ns into 0.061 pF) gets an sg13g2_buf_4 beside it,
    # which takes the wire. Its new net has no extracted parasitics yet, so the
    # move is not judged here but by the extraction after routing, and is made
    # only on a failing path's stage of 0.4 ns or more.
    set dbu [$block getDbUnitsPerMicron]
    set buffered {}
    proc buffer_at_driver {driver_pin label} {
        set net [get_nets -of_objects $driver_pin]
        set net_name [get_full_name $net]
        set driver_name [get_full_name $driver_pin]
        if {$driver_name in $::buffered} {
            return 0
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
        if {[[$inst getMaster] isBlock]} {
            # A macro's origin lies far from its pins, so the buffer starts at the pin
            set box [[sta::sta_to_db_pin $driver_pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lassign [$inst getLocation] x y
        }
        lappend ::buffered $driver_name
        set index [llength $::buffered]
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
            -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
            -buffer_name ${label}_${::eco_to}_${index}_ -net_name ${label}_net_${::eco_to}_${index}_
        puts "buffered $net_name at its driver [get_full_name $driver_pin]"
        return 1
    }
    
    set ends [find_timing_paths -path_delay max -scenes $setup_corner -group_path_count 50 \
        -endpoint_path_count 1 -sort_by_slack -slack_max 0.0]
    set endpoints [lmap path_end $ends {get_property $path_end endpoint}]
    foreach endpoint $endpoints {
        foreach stage [path_stages $endpoint] {
            lassign $stage delay inst pin master
            if {$delay < 0.4 || [stronger_master $master] ne ""} continue
            if {![string match sg13g2_* $master] || [regexp {^sg13g2_(s?df|dl)} $master]} continue
            set driver [get_pins [string map {[ \\[ ] \\]} $inst/$pin]]
            buffer_at_driver $driver setup
        }
    }
    puts "setup buffers: [llength $buffered]"
    
    # Slew: the driver of each net over its limit is swapped for its stronger
    # twin, once or twice
    set slew_swaps 0
    for {set pass 1} {$pass <= 2} {incr pass} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -digits 3
        set report [sta::redirect_string_end]
        set drivers {}
        foreach line [split $report \n] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {$pin eq ""} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set inst_name [get_full_name [get_cells -of_objects $driver]]
                if {$inst_name ni $drivers} {
                    lappend drivers $inst_name
                }
            }
        }
        if {[llength $drivers] == 0} break
        foreach inst_name $drivers {
            set inst [cell_named $inst_name]
            set twin [stronger_master [get_property $inst ref_name]]
            if {$twin eq ""} {
                if {$pass == 1 && ![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
                    foreach driver [get_pins -of_objects $inst -filter "direction == output"] {
                        incr slew_swaps [buffer_at_driver $driver slew]
                    }
                }
                continue
            }
            set old [get_property $inst ref_name]
            replace_cell $inst $twin
            puts "slew: $inst_name $old -> $twin"
            incr slew_swaps
        }
    }
    puts "slew sizing: $slew_swaps swaps"

    # Capacitance at a macro output
    # An SRAM output pin over its capacitance limit has no twin to swap in
    # (run r20: u_fmc A_DOUT[7] at 71 fF against 64 fF), so a buffer at the
    # pin takes the wire.
    set macro_buffers 0
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -digits 3
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        # A macro pin's bus index is no escaped name, so its brackets take one backslash
        set pin [get_pins -quiet [string map {[ \[ ] \]} $pin_name]]
        if {$pin eq "" || [get_property $pin direction] ne "output"} continue
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        incr macro_buffers [buffer_at_driver $pin capacitance]
    }
    puts "macro output buffers: $macro_buffers"
}
puts "extracted timing after sizing, before routing: [slack_line]"

# ==========================================================================
# Routing of the changed nets
# ==========================================================================

# The incremental global route gives no guides to a new net whose pins
# share one gcell, and the detailed router leaves a net without guides
# unrouted (run r08: setup_9_eco3_133018, from a buffer 3 um from its
# driver). Such a net gets the guides that a full global route gives a
# local net: Metal1 at its pins and Metal2 above, over the gcells of its
# pins.
proc snap_down {value grid} {
    set snapped [lindex $grid 0]
    foreach line $grid {
        if {$line > $value} break
        set snapped $line
    }
    return $snapped
}

proc snap_up {value grid limit} {
    foreach line $grid {
        if {$line >= $value} {
            return $line
        }
    }
    return $limit
}

proc local_guides {names} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set grid  [$block getGCellGrid]
    set die   [$block getDieArea]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set metal1 [$tech findLayer Metal1]
    set metal2 [$tech findLayer Metal2]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getGuides]] > 0} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set box [$net getTermBBox]
        set rect [odb::new_Rect [snap_down [$box xMin] $grid_x] [snap_down [$box yMin] $grid_y] \
            [snap_up [$box xMax] $grid_x [$die xMax]] [snap_up [$box yMax] $grid_y [$die yMax]]]
        set pin_guide [odb::dbGuide_create $net $metal1 $metal2 $rect 0]
        $pin_guide setIsConnectedToTerm 1
        odb::dbGuide_create $net $metal2 $metal1 $rect 0
        incr count
    }
    puts "local guides: $count nets without guides after the incremental global route"
    return $count
}

set touched 0
# Buffers at drivers change nets as swaps do. Left out of this condition,
# run r18's 9_eco3 inserted four and routed nothing (design not routed).
if {$swaps + $slew_swaps + [llength $buffered] > 0} {
    global_route -start_incremental
    remove_fillers
    # SRAM diodes for nets that buffers changed (block_diodes.tcl)
    # (names begin with a letter, as a Verilog identifier must)
    insert_block_diodes eco_diode_${eco_to} $::env(MACRO_HALO)
    # Clock tree cells stay where they are (eco.tcl)
    set clock_status [fix_clock_cells]
    detailed_placement
    check_placement
    free_clock_cells $clock_status

    set pins_after [net_pins]
    dict for {name terms} $pins_after {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "sizing touched $touched nets"

    # Non-leaf clock nets held from the incremental global route on, and
    # pin access computed again, as in the routed repair rounds (eco.tcl)
    set held [hold_clock_wires [non_leaf_clock_nets]]
    global_route -end_incremental -resistance_aware
    # New guides of held nets dropped (eco.tcl)
    foreach net $held {
        set_aside_guides $net
    }
    local_guides [dict keys $pins_after]
    set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
    set route_options [list -output_drc $report_dir/${eco_to}_drc.rpt -droute_end_iter 64 -verbose 1]
    drop_pin_access
    detailed_route {*}$route_options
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
connect_supplies
save_stage $eco_to
extract_corners $build_dir/$eco_to.odb $eco_to
read_corner_spefs $eco_to
set after [slack_line]
puts "extracted after sizing: $after"

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $report_dir/${eco_to}_electrical.rpt
report_checks -path_delay max -scenes $setup_corner -group_path_count 50 \
    -format end -digits 3 > $report_dir/${eco_to}_setup_ends.rpt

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
puts "summary: [expr {$swaps + $slew_swaps}] cells sized, [llength $buffered] buffers at drivers, $touched nets rerouted, $violations router violations, $antennas antenna violations, extracted $after"
if {![design_is_routed] || $violations > 0 || $antennas > 0} {
    error "eco_size: routed [design_is_routed], $violations router violations, $antennas antenna violations"
}

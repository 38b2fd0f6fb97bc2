# ==========================================================================
# eco_common.tcl
# Procedures shared by the ECO stages
# ==========================================================================

set max_fanout 8

# --------------------------------------------------------------------------
# Timing figures
# --------------------------------------------------------------------------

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

proc report_stage {name} {
    set report_dir $::report_dir
    report_checks -path_delay max -scenes $::setup_corner -group_path_count 20 \
        -format end -digits 3 > $report_dir/${name}_setup_ends.rpt
    report_checks -path_delay max -scenes $::setup_corner -digits 3 \
        -fields {slew cap fanout} > $report_dir/${name}_setup_path.rpt
    foreach corner $::hold_corners {
        report_checks -path_delay min -scenes $corner -group_path_count 20 \
            -format end -digits 3 > $report_dir/${name}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
        > $report_dir/${name}_electrical.rpt
    puts "$name electrical: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
}

# --------------------------------------------------------------------------
# Netlist queries
# --------------------------------------------------------------------------

# Names from the netlist to those of the database, which escapes the
# brackets of every name that is not a bus bit
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [db_name $name]]
    }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [db_name $name]]
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc new_instance {name master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[find_inst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    return [odb::dbInst_create $block $master [db_name $name]]
}

proc named_net {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
    }
    return $net
}

# A net of the buffer tree below a net, found breadth first, that can take
# one more load
proc net_with_room {net for_inst} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[net_fanout $current] < $::max_fanout} {
            return $current
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
            lappend queue [[$inst findITerm X] getNet]
        }
    }
    return NULL
}

# A buffer input for new loads on a full net: a free place in its buffer
# tree, or else the place of the existing load with the most setup slack,
# which moves behind the new buffer with them
proc attach_buffer {net buffer} {
    set room [net_with_room $net $buffer]
    if {$room ne "NULL"} {
        [$buffer findITerm A] connect $room
        return ""
    }
    set best NULL
    set best_slack ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slack [expr {$pin eq "" ? -1e9 : [get_property $pin slack_max]}]
        if {$slack eq "" || ![string is double $slack]} {
            set slack -1e9
        }
        if {$best eq "NULL" || $slack > $best_slack} {
            set best $iterm
            set best_slack $slack
        }
    }
    set moved "[[$best getInst] getName]/[[$best getMTerm] getName]"
    set output [[$buffer findITerm X] getNet]
    $best disconnect
    $best connect $output
    [$buffer findITerm A] connect $net
    return $moved
}

# --------------------------------------------------------------------------
# Places
# --------------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc place_at_mean {inst others} {
    set sum_x 0.0
    set sum_y 0.0
    foreach other $others {
        lassign [inst_centre $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    place_at $inst [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]
}

# Mean place of the connected cells, repeated until the new cells settle;
# clock, scan and supply nets are left out
proc initial_places {insts} {
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set neighbours {}
    foreach inst $insts {
        set list {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[net_fanout $net] > 24} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst} {
                    lappend list $other_inst
                }
            }
        }
        dict set neighbours [$inst getName] $list
    }
    set places {}
    foreach inst $insts {
        dict set places [$inst getName] ""
    }
    for {set round 0} {$round < 40} {incr round} {
        set next {}
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach other [dict get $neighbours [$inst getName]] {
                set other_name [$other getName]
                if {[dict exists $new $other_name]} {
                    set place [dict get $places $other_name]
                    if {$place eq ""} continue
                    lassign $place x y
                } else {
                    lassign [inst_centre $other] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            if {$count > 0} {
                dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            } else {
                dict set next [$inst getName] [dict get $places [$inst getName]]
            }
        }
        set places $next
    }
    foreach inst $insts {
        set place [dict get $places [$inst getName]]
        if {$place eq ""} {
            error "eco: [$inst getName] connects to no placed cell"
        }
        place_at $inst {*}$place
    }
}

# Start cells locked around every legalization, so that only new cells
# move; the status of each is restored after it
proc lock_start_cells {} {
    set block [ord::get_db_block]
    dict for {name status} $::start_status {
        [$block findInst $name] setPlacementStatus LOCKED
    }
}

proc unlock_start_cells {} {
    set block [ord::get_db_block]
    dict for {name status} $::start_status {
        [$block findInst $name] setPlacementStatus $status
    }
}

proc legalize_new_cells {} {
    lock_start_cells
    detailed_placement
    check_placement
    unlock_start_cells
}

# Diodes from antenna repair legalized alone: every routed cell is locked,
# since a cell that moved would leave its wires behind
proc legalize_diodes {routed} {
    set status {}
    foreach inst $routed {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    check_placement
    dict for {inst value} $status {
        $inst setPlacementStatus $value
    }
}

# Placement-based repair of the new cells: every start cell and start net
# is held, so that sizing and buffering reach only new cells and their nets
proc repair_new_cells {} {
    set block [ord::get_db_block]
    set new_nets {}
    set new_insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} continue
        if {[string match FILLER_* [$inst getName]]} continue
        lappend new_insts [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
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
    estimate_parasitics -placement
    puts "before placement repair: [slack_line]"
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.1 -skip_last_gasp
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    puts "after placement repair: [slack_line]"
}

# No start cell moved, resized or lost
proc check_start_cells {} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name place} $::start_places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend moved "$name removed"
        } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved "$name moved"
        }
    }
    if {[llength $moved] > 0} {
        error "eco: [llength $moved] start cells changed place: [join [lrange $moved 0 9] {; }]"
    }
}

proc displacement_line {insts initial} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0.0
    set total 0.0
    foreach inst $insts {
        lassign [dict get $initial [$inst getName]] x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($units)}]
        set worst [expr {max($worst, $distance)}]
        set total [expr {$total + $distance}]
    }
    return [format "%d new cells legalized, mean move %.1f um, largest %.1f um" \
        [llength $insts] [expr {$total / max(1, [llength $insts])}] $worst]
}

# --------------------------------------------------------------------------
# Clock, reset and scan enable nets
# --------------------------------------------------------------------------

# The net on a pin of one of the mates, with room, nearest to the cell
proc nearest_net_with_room {inst mates pin} {
    set block [ord::get_db_block]
    lassign [inst_centre $inst] x y
    set best NULL
    set best_distance 0
    set seen {}
    foreach mate $mates {
        set mate_inst [find_inst $mate]
        if {$mate_inst eq "NULL"} {
            error "eco: register $mate not found"
        }
        set net [[$mate_inst findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[net_fanout $net] >= $::max_fanout} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [inst_centre $driver] driver_x driver_y
        lassign [inst_centre $mate_inst] mate_x mate_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y) + abs($mate_x - $x) + abs($mate_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Leaf clock net for a new register: of all leaves behind the clock gate
# or port of its mates, the one whose driver is nearest, with two or more
# sinks to spare and no other new register. In the first trial five status
# registers went on one leaf within the fanout limit, and its typical slew
# rose to 158 ps against the limit of 150 ps.
proc leaf_for_register {inst mates} {
    set block [ord::get_db_block]
    set mate_inst [find_inst [lindex $mates 0]]
    if {$mate_inst eq "NULL"} {
        error "eco: register [lindex $mates 0] not found"
    }
    set root [clock_gate_root [[$mate_inst findITerm CLK] getNet]]
    if {![info exists ::leaves_of($root)]} {
        set leaves {}
        foreach other [$block getInsts] {
            set clock [$other findITerm CLK]
            if {$clock eq "NULL" || [$other findITerm GCLK] ne "NULL"} continue
            set net [$clock getNet]
            if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
            if {[clock_gate_root $net] eq $root} {
                dict set leaves [$net getName] $net
            }
        }
        set ::leaves_of($root) [dict values $leaves]
    }
    lassign [inst_centre $inst] x y
    set best NULL
    set best_distance 0
    foreach net $::leaves_of($root) {
        if {[net_fanout $net] > $::max_fanout - 2} continue
        if {[info exists ::used_leaves([$net getName])]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [inst_centre $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne "NULL"} {
        set ::used_leaves([$best getName]) 1
        puts "clock: [$inst getName] [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its leaf driver, [llength $::leaves_of($root)] leaves behind $root"
    }
    return $best
}

# A net for a new register's reset or scan enable pin: a mate's net with
# room, else a net of an earlier ECO buffer for that pin, else a new buffer
# on the nearest mate's net
proc net_for_pin {inst mates pin} {
    set net [nearest_net_with_room $inst $mates $pin]
    if {$net ne "NULL"} {
        return $net
    }
    if {[info exists ::pin_buffers($pin)]} {
        foreach buffer $::pin_buffers($pin) {
            set output [[$buffer findITerm X] getNet]
            if {[net_fanout $output] < $::max_fanout} {
                return $output
            }
        }
    }
    set source [[[find_inst [lindex $mates 0]] findITerm $pin] getNet]
    set index [expr {[info exists ::pin_buffers($pin)] ? [llength $::pin_buffers($pin)] + 1 : 1}]
    set buffer [new_instance eco1_[string tolower $pin]_buf_$index sg13g2_buf_2]
    set output [odb::dbNet_create [ord::get_db_block] eco1_[string tolower $pin]_net_$index]
    [$buffer findITerm X] connect $output
    place_at_mean $buffer [list $inst]
    set moved [attach_buffer $source $buffer]
    if {$moved ne ""} {
        lappend ::moved_loads $moved
    }
    lappend ::pin_buffers($pin) $buffer
    lappend ::added $buffer
    return $output
}

# Registers nearest to a cell
proc nearest_registers {inst count} {
    lassign [inst_centre $inst] x y
    set found {}
    foreach other [[ord::get_db_block] getInsts] {
        if {[$other findITerm SCE] eq "NULL" || $other eq $inst} continue
        if {[string match eco1_* [$other getName]]} continue
        if {[$other getPlacementStatus] eq "NONE"} continue
        lassign [inst_centre $other] other_x other_y
        lappend found [list [expr {abs($other_x - $x) + abs($other_y - $y)}] [$other getName]]
    }
    return [lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# Clock gate or port behind a clock net, through buffers and inverters
proc clock_gate_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "none"
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            return "gate [$driver getName]"
        }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
            return "cell [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    return "none"
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

proc read_chains {path} {
    set channel [open $path]
    set chains {}
    set current ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)} $line -> number clock length]} {
            set current $number
            dict set chains $number [list $clock {}]
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $current ne ""} {
            lassign [dict get $chains $current] clock members
            lappend members $name
            dict set chains $current [list $clock $members]
        }
    }
    close $channel
    if {[dict size $chains] == 0} {
        error "eco: no chains in $path"
    }
    return $chains
}

proc write_chains {chains path} {
    set channel [open $path w]
    puts $channel "# chain  clock     length, then the registers from scan_in to scan_out"
    dict for {number entry} $chains {
        lassign $entry clock members
        puts $channel [format "chain %-3d %-9s %6d" $number $clock [llength $members]]
        foreach name $members {
            puts $channel "    $name"
        }
    }
    close $channel
}

# Distance from a cell to the nearest member of a chain
proc chain_distance {chains number inst} {
    lassign [inst_centre $inst] x y
    set distance ""
    foreach name [lindex [dict get $chains $number] 1] {
        lassign [inst_centre [find_inst $name]] member_x member_y
        set d [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$distance eq "" || $d < $distance} {
            set distance $d
        }
    }
    return $distance
}

# Registers paired with chains, nearest pair first, each chain up to the
# target length
proc assign_chains {chains candidates insts target} {
    set pairs {}
    foreach inst $insts {
        foreach number $candidates {
            lappend pairs [list [chain_distance $chains $number $inst] [$inst getName] $number]
        }
    }
    set room {}
    foreach number $candidates {
        dict set room $number [expr {$target - [llength [lindex [dict get $chains $number] 1]]}]
    }
    set assigned {}
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance name number
        if {[dict exists $assigned $name] || [dict get $room $number] <= 0} continue
        dict set assigned $name $number
        dict incr room $number -1
    }
    if {[dict size $assigned] != [llength $insts]} {
        error "eco: only [dict size $assigned] of [llength $insts] registers fit the chains at length $target"
    }
    return $assigned
}

proc chain_target {chains candidates count} {
    set total $count
    set longest 0
    foreach number $candidates {
        set length [llength [lindex [dict get $chains $number] 1]]
        incr total $length
        set longest [expr {max($longest, $length)}]
    }
    set even [expr {($total + [llength $candidates] - 1) / [llength $candidates]}]
    return [expr {max($even, $longest)}]
}

# New nets past the fanout limit, as synthesis leaves them: the loads are
# split by place into groups of eight, each behind a buffer
proc split_fanout {insts} {
    set count 0
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    set added {}
    dict for {name net} $nets {
        if {[net_fanout $net] <= $::max_fanout} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [inst_centre [$iterm getInst]] x y
            lappend loads [list $x $y $iterm]
        }
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $::max_fanout} {
            set group [lmap entry [lrange $loads $first [expr {$first + $::max_fanout - 1}]] {lindex $entry 2}]
            set buffer [new_instance eco1_split_buf_[incr count] sg13g2_buf_2]
            set output [odb::dbNet_create [ord::get_db_block] eco1_split_net_$count]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm X] connect $output
            [$buffer findITerm A] connect $net
            place_at_mean $buffer [lmap iterm $group {$iterm getInst}]
            lappend added $buffer
        }
        if {[net_fanout $net] > $::max_fanout} {
            error "eco: net $name still drives [net_fanout $net] loads after splitting"
        }
    }
    puts "fanout splits: [llength $added] buffers on new nets"
    return $added
}

# Driver of a net behind buffers and delay cells
proc source_through_buffers {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {![regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# The new register goes after the nearest member whose successor's data
# input is not that member's output, so no synchronizer pair is split, and
# never after the last member, whose output is the scan port
proc stitch_after_nearest {chains number inst} {
    set block [ord::get_db_block]
    lassign [dict get $chains $number] clock members
    lassign [inst_centre $inst] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set member [find_inst [lindex $members $index]]
        set next [find_inst [lindex $members [expr {$index + 1}]]]
        if {[source_through_buffers [[$next findITerm D] getNet]] eq $member} continue
        if {[source_through_buffers [[$next findITerm SCD] getNet]] ne $member} {
            error "eco: chain $number does not run from [$member getName] to [$next getName]"
        }
        lassign [inst_centre $member] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "eco: no place in chain $number for [$inst getName]"
    }
    set member [find_inst [lindex $members $best]]
    set next [find_inst [lindex $members [expr {$best + 1}]]]
    [$inst findITerm SCD] connect [[$member findITerm Q] getNet]
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    set members [linsert $members [expr {$best + 1}] [string map {\\ {}} [$inst getName]]]
    dict set chains $number [list $clock $members]
    puts "scan: [$inst getName] into chain $number after [$member getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
    return $chains
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Every signal pin of a new cell on a net, and every net that they touch
# with exactly one driver and a load
proc check_new_connections {insts} {
    set problems {}
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] open"
                continue
            }
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set drivers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            }
        }
        if {$drivers != 1} {
            lappend problems "net $name has $drivers drivers"
        }
        if {[net_fanout $net] == 0} {
            lappend problems "net $name has no load"
        }
        if {[net_fanout $net] > $::max_fanout && [$net getSigType] ni {POWER GROUND}} {
            lappend problems "net $name has fanout [net_fanout $net]"
        }
    }
    if {[llength $problems] > 0} {
        error "eco: [llength $problems] connection problems: [join [lrange $problems 0 9] {; }]"
    }
}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Pins of every net with their cells' places, to find what an edit touched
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

proc destroy_changed_wires {before after} {
    set block [ord::get_db_block]
    set touched 0
    dict for {name terms} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    return $touched
}

# The incremental global route gives no guides to a new net whose pins
# share one gcell, and the detailed router leaves such a net unrouted. It
# gets the guides of a local net: Metal1 at its pins and Metal2 above.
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

# Detailed route with the non-leaf clock nets held as special wiring, and
# antenna repair with the padding in force
proc route_held_clock {name} {
    set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
    set route_options [list -output_drc $::report_dir/${name}_drc.rpt -droute_end_iter 64 -verbose 1]
    set held [hold_clock_wires [non_leaf_clock_nets]]
    detailed_route {*}$route_options
    for {set round 1} {$round <= 3} {incr round} {
        if {[check_antennas] == 0} break
        set routed [[ord::get_db_block] getInsts]
        repair_antennas -iterations 1
        legalize_diodes $routed
        detailed_route {*}$route_options
    }
    release_clock_wires $held
    check_antennas -report_file $::report_dir/${name}_antennas.rpt
    set markers 0
    if {[file exists $::report_dir/${name}_drc.rpt]} {
        set channel [open $::report_dir/${name}_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    if {![design_is_routed] || $markers > 0 || [check_antennas] > 0} {
        error "eco: routed [design_is_routed], $markers router violations, [check_antennas] antenna violations"
    }
}

# ==========================================================================
# clock_layer_pieces.tcl
# Where the non-leaf clock nets use metal below Metal4, piece by piece
# ==========================================================================

# Pieces are counted as in scripts/check_routed.tcl, with the nearest pin
# and the guide test added to find out why each one is there.

source flow/setup.tcl
set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [expr {[info exists ::env(PIECES_REPORT)] ? $::env(PIECES_REPORT) : "$report_dir/clock_layer_pieces.rpt"}]

proc um {units} {
    return [format %.2f [expr {double($units) / $::dbu}]]
}

# Wire pieces of a net (vias left out): layer and rectangle
proc wire_pieces {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set pieces {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} continue
            lappend pieces [list [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $pieces
}

# The clock tree, traced as the rule traces it
proc is_sink {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return [expr {$pin in {A_CLK B_CLK}}]
    }
    return [expr {$pin eq "CLK" && [$inst findITerm GCLK] eq "NULL"}]
}
proc stage_output {iterm} {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
        return [$inst findITerm GCLK]
    }
    if {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_\d+$} $name]} {
        foreach output {X Y} {
            if {[$inst findITerm $output] ne "NULL"} {
                return [$inst findITerm $output]
            }
        }
    }
    return NULL
}
set non_leaf {}
set queue {}
foreach port {clk_core clk_sw} {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_sink $iterm]} {
            set leaf 1
            continue
        }
        set output [stage_output $iterm]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
    if {!$leaf} {
        lappend non_leaf $net
    }
}

proc box_distance {x0 y0 x1 y1 bx0 by0 bx1 by1} {
    set dx [expr {max(0, max($bx0 - $x1, $x0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $y1, $y0 - $by1))}]
    return [expr {max($dx, $dy)}]
}

set reach [expr {round(1.0 * $dbu)}]
set channel [open $report w]
puts $channel "# Non-leaf clock wire below Metal4 in $database"
puts $channel "# net layer x0 y0 x1 y1 length_um nearest_pin master distance_um in_guide"
set by_master {}
set by_distance {}
set counted 0
set counted_length 0
set off_guide 0
foreach net $non_leaf {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach piece [wire_pieces $net] {
        lassign $piece layer x0 y0 x1 y1
        if {$layer in {Metal4 Metal5}} continue
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        set nearest ""
        set nearest_distance ""
        set nearest_master ""
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set distance [box_distance $x0 $y0 $x1 $y1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set nearest_master "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
            }
        }
        # The rule's allowance: within 1 um of a pin and at most 2 um long
        if {$nearest_distance ne "" && $nearest_distance < $reach && $length <= 2 * $reach} continue
        set in_guide 0
        foreach guide $guides {
            lassign $guide glayer gx0 gy0 gx1 gy1
            if {$glayer eq $layer && $x0 >= $gx0 && $x1 <= $gx1 && $y0 >= $gy0 && $y1 <= $gy1} {
                set in_guide 1
                break
            }
        }
        incr counted
        incr counted_length $length
        if {!$in_guide} {
            incr off_guide
        }
        dict incr by_master $nearest_master
        set bucket [expr {$nearest_distance eq "" ? "none" : ($nearest_distance < $reach ? "<1um" : ($nearest_distance < 5 * $reach ? "1-5um" : ">=5um"))}]
        dict incr by_distance "$layer $bucket"
        puts $channel [format "%s %s %s %s %s %s %s %s %s %s %d" [$net getName] $layer \
            [um $x0] [um $y0] [um $x1] [um $y1] [um $length] $nearest $nearest_master [um $nearest_distance] $in_guide]
    }
}
puts $channel "# summary: $counted pieces, [um $counted_length] um, $off_guide outside the net's guides, on [llength $non_leaf] non-leaf nets"
puts $channel "# by nearest pin master: $by_master"
puts $channel "# by layer and distance from the nearest pin: $by_distance"
close $channel
puts "summary: $counted pieces ([um $counted_length] um) below Metal4, $off_guide outside the guides, on [llength $non_leaf] non-leaf clock nets"
puts "by nearest pin master: $by_master"
puts "by layer and distance: $by_distance"

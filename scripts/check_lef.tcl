# ==========================================================================
# check_lef.tcl
# LEF abstract read back against the routed database
# ==========================================================================

source flow/setup.tcl

set database     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set lef_path     [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build_dir/views/situla_idd.lef"}]
set sources_path [expr {[info exists ::env(SOURCES_TOML)] ? $::env(SOURCES_TOML) : "signoff/situla_idd.sources.toml"}]
foreach path [list $database $lef_path $sources_path flow/pin_order.cfg] {
    if {![file exists $path]} {
        error "check_lef: $path not found"
    }
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

# The abstract's own library, read into this session beside the database
set libraries_before [llength [[ord::get_db] getLibs]]
read_lef -library $lef_path
set master NULL
foreach library [lrange [[ord::get_db] getLibs] $libraries_before end] {
    foreach candidate [$library getMasters] {
        if {[$candidate getName] eq [$block getName]} {
            set master $candidate
        }
    }
}
if {$master eq "NULL"} {
    error "check_lef: $lef_path holds no macro [$block getName]"
}

proc um {units} {
    return [format %.3f [expr {double($units) / $::dbu}]]
}

proc rect_text {rect} {
    return "([join [lmap value $rect {um $value}] {, }])"
}

proc verdict {name passed detail} {
    puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rectangle less a box: up to four pieces
proc subtract {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set middle_y0 [expr {max($y0, $cy0)}]
    set middle_y1 [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $middle_y0 $cx0 $middle_y1] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $middle_y0 $x1 $middle_y1] }
    return $pieces
}

# ==========================================================================
# Abstract shapes
# ==========================================================================

# Pin shapes: name {layer rect}...
set lef_pins [dict create]
set lef_directions [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [box_rect $box]]
        }
    }
    dict set lef_pins [$mterm getName] $shapes
    dict set lef_directions [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
}

# Obstructions: {layer rect design-rule-width}...
set lef_obstructions {}
foreach box [$master getObstructions] {
    lappend lef_obstructions [list [[$box getTechLayer] getName] [box_rect $box] [$box getDesignRuleWidth]]
}

set die       [$block getDieArea]
set die_rect  [box_rect $die]
set notch     [notch_box]
set notch_rect [box_rect $notch]

# ==========================================================================
# Outline
# ==========================================================================

lassign [$master getOrigin] origin_x origin_y
set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]
    && $origin_x == 0 && $origin_y == 0 && [$die xMin] == 0 && [$die yMin] == 0}]
verdict outline [expr {$size_ok && [$master getType] eq "BLOCK"}] \
    "SIZE [um [$master getWidth]] x [um [$master getHeight]] um, class [$master getType], die [um [$die dx]] x [um [$die dy]] um"

# Footprint: the OVERLAP shapes tile the die less the notch
set overlap_rects {}
foreach obstruction $lef_obstructions {
    lassign $obstruction layer rect
    if {$layer eq "OVERLAP"} {
        lappend overlap_rects $rect
    }
}
set footprint_errors {}
set overlap_area 0
foreach rect $overlap_rects {
    lassign $rect x0 y0 x1 y1
    set overlap_area [expr {$overlap_area + wide($x1 - $x0) * ($y1 - $y0)}]
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        lappend footprint_errors "[rect_text $rect] leaves the die"
    }
    if {[overlaps $rect $notch_rect]} {
        lappend footprint_errors "[rect_text $rect] enters the notch"
    }
}
for {set i 0} {$i < [llength $overlap_rects]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $overlap_rects]} {incr j} {
        if {[overlaps [lindex $overlap_rects $i] [lindex $overlap_rects $j]]} {
            lappend footprint_errors "OVERLAP shapes $i and $j overlap"
        }
    }
}
set expected_area [expr {wide([$die dx]) * [$die dy] - wide([$notch getDX]) * [$notch getDY]}]
if {$overlap_area != $expected_area} {
    lappend footprint_errors "OVERLAP area [format %.1f [expr {$overlap_area / double($dbu) / $dbu}]] um2"
}
verdict footprint [expr {[llength $overlap_rects] > 0 && [llength $footprint_errors] == 0}] \
    "[llength $overlap_rects] OVERLAP shapes cover [format %.1f [expr {$expected_area / double($dbu) / $dbu}]] um2, the die less the notch [rect_text $notch_rect][expr {[llength $footprint_errors] ? ": [lindex $footprint_errors 0]" : ""}]"

# ==========================================================================
# Signal pins
# ==========================================================================

# Names, directions, layers and positions against the database's pins
set pin_errors {}
set signal_count 0
set db_names {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend db_names $name
    if {![dict exists $lef_pins $name]} {
        lappend pin_errors "$name missing"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_count
    set db_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend db_shapes [list [[$box getTechLayer] getName] [box_rect $box]]
        }
    }
    set lef_shapes [dict get $lef_pins $name]
    if {[lsort $db_shapes] ne [lsort $lef_shapes]} {
        lappend pin_errors "$name at [join [lmap shape $lef_shapes {concat [lindex $shape 0] [rect_text [lindex $shape 1]]}]] in the LEF, [join [lmap shape $db_shapes {concat [lindex $shape 0] [rect_text [lindex $shape 1]]}]] in the database"
    }
    if {[lindex [dict get $lef_directions $name] 0] ne [$bterm getIoType]} {
        lappend pin_errors "$name is [lindex [dict get $lef_directions $name] 0], [$bterm getIoType] in the database"
    }
}
foreach name [dict keys $lef_pins] {
    if {$name ni $db_names} {
        lappend pin_errors "$name not in the database"
    }
}
verdict pins [expr {[llength $pin_errors] == 0}] \
    "$signal_count signal pins against the database[expr {[llength $pin_errors] ? ", [llength $pin_errors] differ: [lindex $pin_errors 0]" : ", names, directions, layers and positions equal"}]"

# Hand-off order: edge, layer and sequence along the edge
proc read_pin_order {path} {
    set order {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set pins [lassign $line edge layer]
        foreach pin $pins {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pin -> bus first last]} {
                set step [expr {$last >= $first ? 1 : -1}]
                for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                    dict lappend order $edge [list "$bus\[$bit\]" $layer]
                }
            } else {
                dict lappend order $edge [list $pin $layer]
            }
        }
    }
    close $channel
    return $order
}

set order_errors {}
set placed {}
dict for {name shapes} $lef_pins {
    if {$name in {VDD VSS}} continue
    if {[llength $shapes] != 1} {
        lappend order_errors "$name has [llength $shapes] shapes"
        continue
    }
    lassign [lindex $shapes 0] layer rect
    lassign $rect x0 y0 x1 y1
    if {$x0 == [$die xMin]} {
        dict lappend placed west [list $name $layer [expr {($y0 + $y1) / 2}]]
    } elseif {$x1 == [$die xMax]} {
        dict lappend placed east [list $name $layer [expr {($y0 + $y1) / 2}]]
    } elseif {$y0 == [$die yMin]} {
        dict lappend placed south [list $name $layer [expr {($x0 + $x1) / 2}]]
    } else {
        lappend order_errors "$name [rect_text $rect] lies on no west, east or south edge"
    }
}
set order [read_pin_order flow/pin_order.cfg]
foreach edge {west east south} {
    set expected [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]
    set found [expr {[dict exists $placed $edge] ? [lsort -integer -index 2 [dict get $placed $edge]] : {}}]
    set found [lmap pin $found {lrange $pin 0 1}]
    if {$found ne $expected} {
        for {set i 0} {$i < max([llength $found], [llength $expected])} {incr i} {
            if {[lindex $found $i] ne [lindex $expected $i]} {
                lappend order_errors "$edge place [expr {$i + 1}]: [lindex $found $i 0] on [lindex $found $i 1] in the LEF, [lindex $expected $i 0] on [lindex $expected $i 1] in the pin order"
                break
            }
        }
    }
}
verdict pin_order [expr {[llength $order_errors] == 0}] \
    "[join [lmap edge {west east south} {format "%s %d" $edge [expr {[dict exists $placed $edge] ? [llength [dict get $placed $edge]] : 0}]}] {, }] pins against flow/pin_order.cfg[expr {[llength $order_errors] ? ": [lindex $order_errors 0]" : ""}]"

# ==========================================================================
# Supply pins
# ==========================================================================

# The TopMetal1 straps of each net, as the database holds them
proc straps_of {net_name} {
    set straps {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
            if {[$sbox getDY] <= [$sbox getDX]} continue
            lappend straps [box_rect $sbox]
        }
    }
    return $straps
}

# Feed points of the IR analysis
proc feed_points {path} {
    set points [dict create VDD {} VSS {}]
    set net ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(VDD|VSS)\s*=\s*\[} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $line -> layer x y]} {
            if {$net eq ""} {
                error "check_lef: feed point outside a net list in $path"
            }
            dict lappend points $net [list $layer [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
        } elseif {[regexp {^\s*\]} $line]} {
            set net ""
        }
    }
    close $channel
    return $points
}

set points [feed_points $sources_path]
set supply_errors {}
set supply_notes {}
foreach {net_name use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $net_name]} {
        lappend supply_errors "no pin $net_name"
        continue
    }
    if {[lindex [dict get $lef_directions $net_name] 1] ne $use} {
        lappend supply_errors "$net_name is USE [lindex [dict get $lef_directions $net_name] 1]"
    }
    set rects {}
    foreach shape [dict get $lef_pins $net_name] {
        lassign $shape layer rect
        if {$layer ne "TopMetal1"} {
            lappend supply_errors "$net_name has a shape on $layer"
            continue
        }
        lappend rects $rect
    }
    set straps [straps_of $net_name]
    if {[lsort $rects] ne [lsort $straps]} {
        lappend supply_errors "$net_name pins differ from its [llength $straps] TopMetal1 straps in the database"
    }
    set fed {}
    set stray 0
    foreach point [dict get $points $net_name] {
        lassign $point layer x y
        set hit -1
        for {set i 0} {$i < [llength $rects]} {incr i} {
            lassign [lindex $rects $i] x0 y0 x1 y1
            if {$layer eq "TopMetal1" && $x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
                set hit $i
                break
            }
        }
        if {$hit < 0} {
            incr stray
        } else {
            dict set fed $hit 1
        }
    }
    if {[llength [dict get $points $net_name]] == 0} {
        lappend supply_errors "$sources_path gives no feed point of $net_name"
    }
    if {$stray > 0} {
        lappend supply_errors "$stray feed points of $net_name lie on no $net_name pin"
    }
    if {[dict size $fed] != [llength $rects]} {
        lappend supply_errors "[expr {[llength $rects] - [dict size $fed]}] $net_name pins hold no feed point"
    }
    lappend supply_notes "$net_name [llength $rects] straps, [llength [dict get $points $net_name]] feed points"
}
verdict supplies [expr {[llength $supply_errors] == 0}] \
    "[join $supply_notes {, }] from [file tail $sources_path][expr {[llength $supply_errors] ? ": [join $supply_errors {; }]" : ""}]"

# ==========================================================================
# Notch and layers
# ==========================================================================

set notch_hits {}
set layer_use [dict create]
foreach obstruction $lef_obstructions {
    lassign $obstruction layer rect
    dict incr layer_use $layer
    if {$layer ne "OVERLAP" && [overlaps $rect $notch_rect]} {
        lappend notch_hits "$layer obstruction [rect_text $rect]"
    }
}
dict for {name shapes} $lef_pins {
    foreach shape $shapes {
        lassign $shape layer rect
        if {[overlaps $rect $notch_rect]} {
            lappend notch_hits "$layer pin $name [rect_text $rect]"
        }
    }
}
verdict notch [expr {[llength $notch_hits] == 0}] \
    "[um [$notch getDX]] x [um [$notch getDY]] um at [rect_text $notch_rect], [llength $notch_hits] LEF shapes inside[expr {[llength $notch_hits] ? ": [lindex $notch_hits 0]" : ""}]"

set missing_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $layer_use $layer]} {
        lappend missing_layers $layer
    }
}
set foreign_layers [lsearch -all -inline -not -regexp [dict keys $layer_use] {^(OVERLAP|Metal[1-5]|TopMetal1)$}]
verdict layers [expr {[llength $missing_layers] == 0 && [llength $foreign_layers] == 0}] \
    "obstructions on [join [lmap {layer count} $layer_use {format "%s %d" $layer $count}] {, }][expr {[llength $missing_layers] ? ", none on [join $missing_layers {, }]" : ""}][expr {[llength $foreign_layers] ? ", also on [join $foreign_layers {, }]" : ""}]"

# ==========================================================================
# Reserved Metal5 tracks
# ==========================================================================

# Track centres by the rule, and the database's own blockages on them
set metal5 [$tech findLayer Metal5]
set tracks [lsort -integer [reserved_metal5_tracks]]
set step   [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set first  [lindex $tracks 0]
set track_errors {}
for {set i 1} {$i < [llength $tracks]} {incr i} {
    if {[lindex $tracks $i] - [lindex $tracks [expr {$i - 1}]] != $step} {
        lappend track_errors "tracks not evenly spaced at [um [lindex $tracks $i]] um"
        break
    }
}
set blocked_centres {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $metal5 || [$box getDY] > [$metal5 getPitchY]} continue
    if {[$box getDX] < [$die dx]} continue
    lappend blocked_centres [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[lsort -integer $blocked_centres] ne $tracks} {
    lappend track_errors "the database blocks [llength $blocked_centres] Metal5 tracks, the rule gives [llength $tracks]"
}

# A minimum-width chip wire on each track, and the spacing that the
# abstract asks of it: the spacing table at the shape's design rule width
# where it gives one
set half_wire [expr {[$metal5 getWidth] / 2}]
set blocked_tracks {}
set least_margin ""
set metal5_rects {}
foreach obstruction $lef_obstructions {
    lassign $obstruction layer rect width
    if {$layer eq "Metal5"} {
        lappend metal5_rects [list $rect $width]
    }
}
dict for {name shapes} $lef_pins {
    foreach shape $shapes {
        lassign $shape layer rect
        if {$layer eq "Metal5"} {
            lappend metal5_rects [list $rect -1]
        }
    }
}
foreach item $metal5_rects {
    lassign $item rect rule_width
    lassign $rect x0 y0 x1 y1
    set width [expr {$rule_width > 0 ? $rule_width : min($x1 - $x0, $y1 - $y0)}]
    set reach [expr {$half_wire + [$metal5 getSpacing $width [expr {$x1 - $x0 + 1}]]}]
    set low  [expr {max(0, int(floor(double($y0 - $reach - $first) / $step)))}]
    set high [expr {min([llength $tracks] - 1, int(ceil(double($y1 + $reach - $first) / $step)))}]
    for {set k $low} {$k <= $high} {incr k} {
        set centre [lindex $tracks $k]
        if {$centre > $y0 - $reach && $centre < $y1 + $reach} {
            dict set blocked_tracks $centre [rect_text $rect]
            continue
        }
        set margin [expr {$centre <= $y0 - $reach ? $y0 - $reach - $centre : $centre - $y1 - $reach}]
        if {$least_margin eq "" || $margin < $least_margin} {
            set least_margin $margin
        }
    }
}
if {[dict size $blocked_tracks] > 0} {
    set first_blocked [lindex [dict keys $blocked_tracks] 0]
    lappend track_errors "[dict size $blocked_tracks] tracks blocked, first at y [um $first_blocked] um by [dict get $blocked_tracks $first_blocked]"
}
verdict reserved_tracks [expr {[llength $track_errors] == 0}] \
    "[llength $tracks] tracks [um $step] um apart from y [um $first] um, [llength $metal5_rects] Metal5 shapes, a [um [$metal5 getWidth]] um chip wire on each keeps its spacing with [expr {$least_margin eq "" ? "no shape near" : "[um $least_margin] um to spare"}][expr {[llength $track_errors] ? ": [join $track_errors {; }]" : ""}]"

# ==========================================================================
# Coverage of the block's own shapes
# ==========================================================================

# Area of each layer that the abstract leaves open: the die less its
# obstructions and pins. Open area beside a pin belongs to the pin's net,
# whose wire reaches the pin through it.
set open_area [dict create]
set owners [dict create]
set bin 5000
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set cover {}
    foreach obstruction $lef_obstructions {
        if {[lindex $obstruction 0] eq $layer} {
            lappend cover [lindex $obstruction 1]
        }
    }
    set layer_pins {}
    dict for {name shapes} $lef_pins {
        foreach shape $shapes {
            if {[lindex $shape 0] eq $layer} {
                lappend cover [lindex $shape 1]
                lappend layer_pins [list $name [lindex $shape 1]]
            }
        }
    }
    set pieces [list $die_rect]
    foreach rect $cover {
        set next {}
        foreach piece $pieces {
            lappend next {*}[subtract $piece $rect]
        }
        set pieces $next
    }
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set owner ""
        foreach pin $layer_pins {
            lassign [lindex $pin 1] px0 py0 px1 py1
            if {$x0 >= $px0 - 2 * $dbu && $x1 <= $px1 + 2 * $dbu && $y0 >= $py0 - 2 * $dbu && $y1 <= $py1 + 2 * $dbu} {
                set owner [[[$block findBTerm [lindex $pin 0]] getNet] getName]
            }
        }
        set index [expr {[dict exists $open_area $layer] ? [llength [dict get $open_area $layer]] : 0}]
        dict lappend open_area $layer [list $piece $owner]
        for {set b [expr {$y0 / $bin}]} {$b <= ($y1 - 1) / $bin} {incr b} {
            lappend open_bins($layer,$b) $index
        }
    }
}

# A shape lies on open area that is not its own net's
proc uncovered {layer rect net_name} {
    if {![dict exists $::open_area $layer]} {
        return ""
    }
    lassign $rect x0 y0 x1 y1
    set pieces [dict get $::open_area $layer]
    for {set b [expr {$y0 / $::bin}]} {$b <= ($y1 - 1) / $::bin} {incr b} {
        if {![info exists ::open_bins($layer,$b)]} continue
        foreach index $::open_bins($layer,$b) {
            lassign [lindex $pieces $index] piece owner
            if {[overlaps $rect $piece] && $owner ne $net_name} {
                return $piece
            }
        }
    }
    return ""
}

set checked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set shape_count 0
set exposed {}
proc check_shape {layer rect net_name what} {
    if {$layer ni $::checked_layers} return
    incr ::shape_count
    if {$layer eq "TopMetal2"} {
        lappend ::exposed "$what on TopMetal2 [rect_text $rect]"
        return
    }
    set piece [uncovered $layer $rect $net_name]
    if {$piece ne ""} {
        lappend ::exposed "$what on $layer [rect_text $rect] in open area [rect_text $piece]"
    }
}

# Routed and special wiring, vias by their metal enclosures
foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set item  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {![$shape isVia]} {
                    check_shape [[$shape getTechLayer] getName] [box_rect $shape] $net_name $net_name
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    check_shape [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $net_name $net_name
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                check_shape [[$sbox getTechLayer] getName] [box_rect $sbox] $net_name $net_name
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                check_shape [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $net_name $net_name
            }
        }
    }
}

# Instances: every cell on Metal1, and each macro on the layers of its own
# obstructions and pins
set instance_count 0
foreach inst [$block getInsts] {
    set master_of [$inst getMaster]
    set rect [box_rect [$inst getBBox]]
    incr instance_count
    if {![$master_of isBlock]} {
        check_shape Metal1 $rect "" [$inst getName]
        continue
    }
    set layers {}
    foreach box [$master_of getObstructions] {
        dict set layers [[$box getTechLayer] getName] 1
    }
    foreach mterm [$master_of getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer [dict keys $layers] {
        check_shape $layer $rect "" [$inst getName]
    }
}
verdict coverage [expr {[llength $exposed] == 0}] \
    "$shape_count wire, via and instance shapes of the database on Metal1 to TopMetal2, [llength $exposed] outside the obstructions and pins[expr {[llength $exposed] ? ": [lindex $exposed 0]" : ""}]"

puts "summary: [expr {$failures == 0 ? "all checks passed" : "$failures checks failed"}] on [file tail $lef_path] against $database"
exit [expr {$failures == 0 ? 0 : 1}]

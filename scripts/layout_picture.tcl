# ==========================================================================
# layout_picture.tcl
# Layout picture with the cells coloured by unit
# ==========================================================================

source flow/setup.tcl

set database [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build_dir/final.odb"}]
set picture  [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$report_dir/layout.png"}]
set width    [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 680}]
read_db $database

set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# ==========================================================================
# Units
# ==========================================================================

# A cell belongs to the unit whose instance name it starts with. Synthesis
# and repair name most cells without a prefix, so a cell without one takes
# the unit that most of its neighbours on signal nets have, over a few
# rounds. Clock and high-fanout nets are left out, and so the clock tree
# stays unassigned.
set units {ingest burst_ctrl bank_switch detector decoder out_path}
set largest_net 24
set rounds 6

set cells {}
set unit_of [dict create]
set named 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lappend cells $inst
    set name [$inst getName]
    foreach unit $units {
        if {[string match "u_$unit.*" $name]} {
            dict set unit_of $name $unit
            incr named
            break
        }
    }
}

for {set round 0} {$round < $rounds} {incr round} {
    set found [dict create]
    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $unit_of $name]} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set terms [$net getITerms]
            if {[llength $terms] > $largest_net} continue
            foreach other $terms {
                set other_name [[$other getInst] getName]
                if {[dict exists $unit_of $other_name]} {
                    dict incr votes [dict get $unit_of $other_name]
                }
            }
        }
        if {[dict size $votes] == 0} continue
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set found $name $best
    }
    if {[dict size $found] == 0} break
    set unit_of [dict merge $unit_of $found]
}

set total [llength $cells]
set assigned [dict size $unit_of]
puts [format "units: %d cells, %.1f%% by name, %.1f%% by connection, %.1f%% unassigned" $total \
    [expr {100.0 * $named / $total}] [expr {100.0 * ($assigned - $named) / $total}] \
    [expr {100.0 * ($total - $assigned) / $total}]]
foreach unit $units {
    set count [llength [lsearch -all -exact [dict values $unit_of] $unit]]
    puts [format "units: %-12s %6d cells" $unit $count]
}

# ==========================================================================
# Picture data
# ==========================================================================

proc pixel {value} {
    return [expr {$value * $::scale}]
}

proc pixel_rect {box} {
    return [format "%.2f %.2f %.2f %.2f" [pixel [$box xMin]] [pixel [$box yMin]] [pixel [$box xMax]] [pixel [$box yMax]]]
}

set data_path [file rootname $picture].txt
set channel [open $data_path w]
puts $channel "size $width $height"
puts $channel "notch [pixel_rect [notch_box]]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set label [lindex [split [$inst getName] ./] 0]
    puts $channel "macro $label [pixel_rect [$inst getBBox]]"
}
foreach inst $cells {
    set name [$inst getName]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
    puts $channel "cell $unit [pixel_rect [$inst getBBox]]"
}

# Routing as wire area per pixel
array set coverage {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} continue
            set x0 [expr {int([pixel [$shape xMin]])}]
            set x1 [expr {int([pixel [$shape xMax]])}]
            set y0 [expr {int([pixel [$shape yMin]])}]
            set y1 [expr {int([pixel [$shape yMax]])}]
            set area [expr {double([$shape getDX]) * [$shape getDY] / (($x1 - $x0 + 1) * ($y1 - $y0 + 1))}]
            for {set x $x0} {$x <= $x1} {incr x} {
                for {set y $y0} {$y <= $y1} {incr y} {
                    if {[info exists coverage($x,$y)]} {
                        set coverage($x,$y) [expr {$coverage($x,$y) + $area}]
                    } else {
                        set coverage($x,$y) $area
                    }
                }
            }
        }
    }
}
set pixel_area [expr {1.0 / $scale / $scale}]
foreach key [array names coverage] {
    lassign [split $key ,] x y
    puts $channel [format "route %d %d %.3f" $x $y [expr {$coverage($key) / $pixel_area}]]
}
close $channel

# ==========================================================================
# Painting
# ==========================================================================

exec klayout -b -rd data=$data_path -rd picture=$picture -r scripts/layout_picture.py >@ stdout 2>@ stderr
file delete $data_path
puts "summary: $picture, $width x $height pixels and legend, [format %.1f [expr {100.0 * ($total - $assigned) / $total}]]% of cells unassigned"

# ==========================================================================
# clock_wires.tcl
# Non-leaf clock nets and their wires held as special wiring
# ==========================================================================

# --------------------------------------------------------------------------
# Non-leaf clock nets
# --------------------------------------------------------------------------

# Traced from the clock ports through buffers, inverters and clock gates,
# as the routed rule check traces them. A net that clocks a register or an
# SRAM is a leaf and is routed with the signals.
proc clock_sink {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return [expr {$pin in {A_CLK B_CLK}}]
    }
    return [expr {$pin eq "CLK" && [$inst findITerm GCLK] eq "NULL"}]
}

proc clock_stage_output {iterm} {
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

proc non_leaf_clock_nets {} {
    set block [ord::get_db_block]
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
            if {[clock_sink $iterm]} {
                set leaf 1
                continue
            }
            set output [clock_stage_output $iterm]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
        if {!$leaf} {
            lappend non_leaf $net
        }
    }
    if {[llength $non_leaf] == 0} {
        error "clock_wires: no non-leaf clock net traced from the clock ports"
    }
    return $non_leaf
}

# --------------------------------------------------------------------------
# Held wiring
# --------------------------------------------------------------------------

# The router rejects guides on a special net (DRT-0218), so a net held as
# special has its guides set aside and put back afterwards.
set ::held_clock_guides {}
set ::held_clock_wires  {}
set ::held_clock_cells  {}

proc set_aside_guides {net} {
    set records {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend records [list $net [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        odb::dbGuide_destroy $guide
    }
    return $records
}

proc put_back_guides {records} {
    foreach record $records {
        lassign $record net layer via_layer x0 y0 x1 y1 congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        if {$jumper} {
            $guide setIsJumper 1
        }
        if {$to_term} {
            $guide setIsConnectedToTerm 1
        }
    }
}

# The router rips up wires beside the violations it repairs, and a clock
# wire routed again took Metal2 and Metal3 (run r07, attempt 1). A held
# net is special and carries a copy of its wire as special wiring, which
# the router keeps as a fixed shape.
# The copies have cut ends (COREWIRE), since the router extends untyped
# ends by half a width. The wire itself is detached meanwhile, because the
# router's write-back destroys every wire on a net, and the net's cells
# are locked so that the copy stays valid.
# The router keeps its view of the design between the routes of a
# session, and a net released and held again in between stopped the next
# route (DRT-0053). Nets are held once, ahead of a session's first route,
# and released after its last.
proc hold_clock_wires {nets} {
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy  [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set item  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $copy $via $x $y COREWIRE
                } else {
                    set direction [expr {[$shape getDX] >= [$shape getDY] ? \
                        $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
                    odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] COREWIRE $direction
                }
            }
        }

        # Minimum-area patches
        # They are rectangle records offset from the wire's last point,
        # which the path iterator leaves out. Copies without them let
        # signal wires short to the patches of the via stacks (run r07,
        # attempt 2). They are typed DRCFILL, because the placement check
        # takes any other vertical special wire on Metal2 or Metal3 for a
        # strap over the cells (DPL-0010).
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set point {0 0}
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
            } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
                set index [$decoder getJunctionId]
                lassign $point x y
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
                set direction [expr {$dx1 - $dx0 >= $dy1 - $dy0 ? \
                    $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
                odb::dbSBox_create $copy [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                    [expr {$x + $dx1}] [expr {$y + $dy1}] DRCFILL $direction
            }
        }
        dict set ::held_clock_wires [$net getName] $wire
        $wire detach
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $::held_clock_cells [$inst getName]]} {
                dict set ::held_clock_cells [$inst getName] [$inst getPlacementStatus]
                $inst setPlacementStatus LOCKED
            }
        }
        lappend ::held_clock_guides {*}[set_aside_guides $net]
        $net setSpecial
        lappend held $net
    }
    return $held
}

proc release_clock_wires {nets} {
    foreach net $nets {
        foreach copy [$net getSWires] {
            odb::dbSWire_destroy $copy
        }
        $net clearSpecial
        [dict get $::held_clock_wires [$net getName]] attach $net
    }
    set ::held_clock_wires {}
    set block [ord::get_db_block]
    dict for {name status} $::held_clock_cells {
        [$block findInst $name] setPlacementStatus $status
    }
    set ::held_clock_cells {}
    put_back_guides $::held_clock_guides
    set ::held_clock_guides {}
}

# Wire below Metal4 on the given nets, vias left out: pieces and length in
# database units
proc clock_lower_metal {nets} {
    set pieces 0
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set item  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] in {Metal4 Metal5}} continue
                incr pieces
                incr length [expr {max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    return [list $pieces $length]
}

# Stored pin access dropped, so that the next route computes it again
proc drop_pin_access {} {
    set block [ord::get_db_block]
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }
    foreach inst [$block getInsts] {
        $inst setPinAccessIdx -1
    }
}

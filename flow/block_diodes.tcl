# ==========================================================================
# block_diodes.tcl
# Antenna diodes beside the SRAM macros' pins
# ==========================================================================

# The router's antenna check reads an SRAM pin's gate area and its own
# wire from the macro's LEF, and takes a diode as joined whatever metal
# layer joins it. In the layout, a diode or a driver protects a gate only
# from the metal layer that joins them, and the SRAM's own wire behind a
# functional input pin reaches a ratio of 84.8 by the kit's LEFs, 42% of
# the limit of 200 (B_ADDR[3] of the two-port SRAM). A net into an SRAM pin
# can thus pass the router's check and break that limit in the GDS.
# So, ahead of global routing and again after each repair that changes
# nets:
#
#   - every SRAM input pin gets an sg13g2_antennanp on its net in the first
#     row outside the macro's halo, facing the pin, unless one is there;
#   - every gate input that an SRAM output drives gets one beside its cell,
#     unless one is there.
#
# Nets driven by a tie cell are left out: the tie cell's own output
# diffusion drives the net, and the tie sharing of the global placement
# gives one tie cell to at most eight loads within one 50 um bin. A diode
# on each tied pin could also take a tie's fanout past the library's limit
# of 8. The strict antenna check of the GDS covers these nets too.
#
# The diodes are placed near their targets and left PLACED; the caller
# legalizes them with detailed_placement and connects their supplies.
# Returns the number of diodes inserted.

set block_diode_master sg13g2_antennanp

# A diode of the given net within the given Manhattan distance (dbu) of a
# point, by cell centre
proc block_diode_near {net x y distance} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::block_diode_master} continue
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($cx - $x) + abs($cy - $y) <= $distance} {
            return 1
        }
    }
    return 0
}

proc block_diode_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && \
            [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Free instance name with the given prefix
proc block_diode_name {block prefix} {
    while {1} {
        set name ${prefix}_[incr ::block_diode_serial]
        if {[$block findInst $name] eq "NULL"} {
            return $name
        }
    }
}
set block_diode_serial 0

proc block_diode_create {block net prefix x y} {
    set master [[ord::get_db] findMaster $::block_diode_master]
    if {$master eq "NULL"} {
        error "block_diodes: no master $::block_diode_master"
    }
    set diode [odb::dbInst_create $block $master [block_diode_name $block $prefix]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return $diode
}

proc insert_block_diodes {prefix halo_um} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::block_diode_master]
    set width  [$master getWidth]
    set height [$master getHeight]
    set halo   [expr {round($halo_um * $dbu)}]
    set gap    [expr {round(0.5 * $dbu)}]
    # A diode counts as beside an SRAM pin within the halo and 40 um more,
    # and as beside a gate within 20 um, which leaves room for the
    # legalizer's moves along a crowded row
    set pin_reach  [expr {$halo + round(40 * $dbu)}]
    set gate_reach [expr {round(20 * $dbu)}]

    set inputs 0
    set gates  0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[block_diode_tied $net]} continue
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found px py
                if {!$found} {
                    error "block_diodes: no shape for pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                if {[block_diode_near $net $px $py $pin_reach]} continue
                # The nearest macro edge; the diode's origin is its lower
                # left corner
                set edges [list \
                    [list [expr {$py - [$box yMin]}] south] \
                    [list [expr {[$box yMax] - $py}] north] \
                    [list [expr {$px - [$box xMin]}] west] \
                    [list [expr {[$box xMax] - $px}] east]]
                set edge [lindex [lsort -integer -index 0 $edges] 0 1]
                switch $edge {
                    south { set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $halo - $gap - $height}] }
                    north { set x [expr {$px - $width / 2}]; set y [expr {[$box yMax] + $halo + $gap}] }
                    west  { set x [expr {[$box xMin] - $halo - $gap - $width}]; set y [expr {$py - $height / 2}] }
                    east  { set x [expr {[$box xMax] + $halo + $gap}]; set y [expr {$py - $height / 2}] }
                }
                block_diode_create $block $net $prefix $x $y
                incr inputs
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    set load_inst [$load getInst]
                    if {[[$load_inst getMaster] isBlock]} continue
                    if {[[$load_inst getMaster] getName] eq $::block_diode_master} continue
                    set load_box [$load_inst getBBox]
                    set lx [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
                    set ly [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
                    if {[block_diode_near $net $lx $ly $gate_reach]} continue
                    block_diode_create $block $net $prefix [$load_box xMax] [$load_box yMin]
                    incr gates
                }
            }
        }
    }
    puts "block diodes: $inputs at SRAM inputs, $gates at gates that SRAMs drive"
    return [expr {$inputs + $gates}]
}

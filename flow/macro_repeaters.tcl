# ==========================================================================
# macro_repeaters.tcl
# Repeaters beside the SRAM pins of long single-load nets
# ==========================================================================

# A net from a standard cell to one SRAM input pin and nothing else, whose
# driver lies farther from the pin than the given distance, runs through a
# corridor or across a channel to the macro's pin edge. The wire's own
# delay then sets the slew at the pin, whatever drives it (run r06: 0.882 ns
# at u_fmc A_ADDR[7] against 0.595 ns). Such a net gets a buffer placed just
# outside the macro's halo, facing the pin, so that the pin sees a short
# wire; the long wire ends on the buffer's input, which the electrical
# repair that follows sizes and buffers like any other net.
#
# Returns the number of repeaters inserted. Nets are found by query: every
# input pin of every block master, its net, the net's drivers and loads.
proc insert_macro_repeaters {min_distance_um halo_um {buffer_cell sg13g2_buf_4}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set candidates {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getBTerms]] > 0} continue
            set drivers {}
            set loads {}
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    lappend drivers $term
                } else {
                    lappend loads $term
                }
            }
            if {[llength $drivers] != 1 || [llength $loads] != 1} continue
            set driver_inst [[lindex $drivers 0] getInst]
            if {[[$driver_inst getMaster] isBlock]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} {
                error "macro_repeaters: no shape for pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            lassign [[lindex $drivers 0] getAvgXY] found drv_x drv_y
            if {!$found} {
                lassign [$driver_inst getLocation] drv_x drv_y
            }
            set distance [expr {double(abs($pin_x - $drv_x) + abs($pin_y - $drv_y)) / $dbu}]
            if {$distance < $min_distance_um} continue
            # The buffer stands outside the halo on the side of the pin's edge
            # (the location is the buffer's lower-left corner, one row high)
            if {abs($pin_y - [$macro_box yMin]) <= abs($pin_y - [$macro_box yMax])} {
                set y [expr {[$macro_box yMin] - round(($halo_um + 6.0) * $dbu)}]
            } else {
                set y [expr {[$macro_box yMax] + round(($halo_um + 2.0) * $dbu)}]
            }
            lappend candidates [list [$net getName] [$inst getName]/[[$iterm getMTerm] getName] \
                [expr {double($pin_x) / $dbu}] [expr {double($y) / $dbu}] $distance]
        }
    }
    foreach candidate $candidates {
        lassign $candidate net_name pin_name x y distance
        incr count
        insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] \
            -location [list $x $y] \
            -buffer_name macro_rep_$count -net_name macro_rep_net_$count
        puts [format "macro repeater %d: %s, %.1f um from its driver" $count $pin_name $distance]
    }
    return $count
}

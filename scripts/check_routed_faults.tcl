# ==========================================================================
# check_routed_faults.tcl
# Planted faults that the routed checks must report
# ==========================================================================

source flow/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set fault_dir $build_dir/faults
file mkdir $fault_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# One fault for each check of check_routed.tcl
set faults {clock_layers reserved_tracks padding notch utilization grid}

# ==========================================================================
# Planting, one fault in a session of its own
# ==========================================================================

if {[info exists ::env(PLANT_FAULT)]} {
    set fault $::env(PLANT_FAULT)
    read_db $database
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]

    switch $fault {
        clock_layers {
            # 20 um of Metal3 on the root buffer's output net
            set root NULL
            foreach inst [$block getInsts] {
                if {[string match clk_core_root* [$inst getName]]} {
                    set root $inst
                }
            }
            set net [[$root findITerm X] getNet]
            lassign [$root getLocation] x y
            set encoder [odb::dbWireEncoder]
            $encoder append [$net getWire]
            $encoder newPath [$tech findLayer Metal3] ROUTED
            $encoder addPoint [expr {$x + 50000}] [expr {$y + 210}]
            $encoder addPoint [expr {$x + 70000}] [expr {$y + 210}]
            $encoder end
            puts "planted: 20 um of Metal3 on [$net getName]"
        }
        reserved_tracks {
            # 10 um of Metal5 on a reserved track, on a new net
            set y [lindex [reserved_metal5_tracks] 200]
            set net [odb::dbNet_create $block planted_net]
            set wire [odb::dbWire_create $net]
            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            $encoder newPath [$tech findLayer Metal5] ROUTED
            $encoder addPoint 1000000 $y
            $encoder addPoint 1010000 $y
            $encoder end
            puts "planted: 10 um of Metal5 on the reserved track at y $y"
        }
        padding {
            # A diode abutting a scan flop
            set target NULL
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
                    set target $inst
                    break
                }
            }
            set box [$target getBBox]
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] planted_diode]
            $diode setOrient [$target getOrient]
            $diode setLocation [$box xMax] [$box yMin]
            $diode setPlacementStatus PLACED
            puts "planted: diode abutting [$target getName]"
        }
        notch {
            # A buffer inside the notch
            set notch [notch_box]
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] planted_cell]
            $cell setLocation [expr {[$notch xMin] + 20160}] [expr {[$notch yMin] + 37800}]
            $cell setPlacementStatus PLACED
            puts "planted: buffer inside the notch"
        }
        utilization {
            # Start utilization recorded as 56%
            [odb::dbDoubleProperty_find $block utilization_at_placement_start] setValue 56.0
            puts "planted: utilization at placement start 56.0%"
        }
        grid {
            # Every Via1 of one VDD rail removed
            set target ""
            set removed 0
            foreach swire [[$block findNet VDD] getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} continue
                    set via [$sbox getTechVia]
                    if {$via eq "NULL" || [$via getName] ne "Via1_XX_s"} continue
                    lassign [$sbox getViaXY] x y
                    if {$target eq ""} {
                        set target $y
                    }
                    if {$y == $target} {
                        odb::dbSBox_destroy $sbox
                        incr removed
                    }
                }
            }
            puts "planted: $removed Via1 cuts removed from the VDD rail at y $target"
        }
        default {
            error "check_routed_faults: unknown fault $fault"
        }
    }
    write_db $fault_dir/$fault.odb
    exit 0
}

# ==========================================================================
# Each check against its fault
# ==========================================================================

# A fault is caught when check_routed.tcl exits with 1 and prints FAIL on
# the line of the check that the fault was planted for, and that line
# differs from the clean database's, since a check that already fails there
# must count the planted fault too.
proc check_line {output name} {
    return [lindex [regexp -all -inline -line "^(PASS|FAIL) $name .*$" $output] 0]
}

catch {
    exec env CHECK_DB=$database FLOW_BUILD=$build_dir \
        openroad -exit -no_init -threads $threads scripts/check_routed.tcl 2>@1
} clean_output

set missed 0
foreach fault $faults {
    exec env PLANT_FAULT=$fault CHECK_DB=$database FLOW_BUILD=$build_dir \
        openroad -exit -no_init scripts/check_routed_faults.tcl 2>@1
    set failed [catch {
        exec env CHECK_DB=$fault_dir/$fault.odb FLOW_BUILD=$build_dir \
            openroad -exit -no_init -threads $threads scripts/check_routed.tcl 2>@1
    } output]
    set line [check_line $output $fault]
    set clean_line [check_line $clean_output $fault]
    if {$clean_line eq ""} {
        error "check_routed_faults: no $fault line on the clean database\n[string range $clean_output end-2000 end]"
    }
    set caught [expr {$failed && [string match "FAIL *" $line] && $line ne $clean_line}]
    puts [format "%-7s %-16s %s" [expr {$caught ? "CAUGHT" : "MISSED"}] $fault $line]
    if {!$caught} {
        incr missed
    }
    file delete $fault_dir/$fault.odb
}

if {$missed > 0} {
    puts "summary: $missed of [llength $faults] planted faults missed"
    exit 1
}
puts "summary: all [llength $faults] planted faults caught"

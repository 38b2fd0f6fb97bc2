# ==========================================================================
# views.tcl
# Hand-off views of the final block
# ==========================================================================

set build_dir  [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set views_dir  $build_dir/views
set design     situla_idd
file mkdir $views_dir

# ==========================================================================
# Timing views, one corner a session
# ==========================================================================

# With several corners loaded, a timing model takes the slow corner's clock
# to output at the fast corner too, which hides hold at the chip. Each
# corner's Liberty and SPEF are therefore written by a session of its own,
# which loads that corner's libraries alone.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner  $::env(VIEW_CORNER)
    set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set sram_views {
        slow_1p08V_125C slow_1p08V_125C
        typ_1p20V_25C   typ_1p20V_25C
        fast_1p32V_m40C fast_1p32V_m55C
    }
    if {![dict exists $sram_views $corner]} {
        error "views: no corner $corner"
    }

    read_db $build_dir/final.odb
    read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
    foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
        read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
    }

    set ::clock_tree_built 1
    read_sdc constraints/situla_idd_func.sdc

    # The chip's own drivers take the place of the SDC's, which the model
    # would otherwise count into every arc.
    set_drive 0 [all_inputs]

    # The extractor annotates the database only, so the timer reads its
    # result back from the SPEF.
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $views_dir/${design}_$corner.spef
    read_spef $views_dir/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design \
        $views_dir/${design}_$corner.lib
    puts "summary: $corner Liberty and SPEF written"
    exit
}

# ==========================================================================
# Netlist and constraints
# ==========================================================================

source flow/setup.tcl
read_db $build_dir/final.odb
set_layers

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$design.v

set ::clock_tree_built 1
read_constraints constraints/situla_idd_func.sdc
write_sdc -no_timestamp $views_dir/$design.sdc

# ==========================================================================
# LEF abstract
# ==========================================================================

# The reserved Metal5 tracks and the notch belong to the chip. Their
# blockages are lifted for the abstract, and every obstruction that the
# abstract merges across them is cut back, so the chip sees each reserved
# track and the notch open.
set metal5  [$tech findLayer Metal5]
set notch   [notch_box]
set notch_rect [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set on_track [expr {[$box getTechLayer] eq $metal5 && [$box getDY] <= [$metal5 getPitchY]}]
    set on_notch [expr {[$box xMin] >= [$notch xMin] && [$box yMin] >= [$notch yMin]}]
    if {$on_track || $on_notch} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$notch xMin] && [$box yMin] == [$notch yMin]} {
        odb::dbBlockage_destroy $blockage
    }
}

set raw_lef $views_dir/$design.raw.lef
write_abstract_lef $raw_lef

# Keep-out band of a reserved track: a minimum-width chip wire and the
# wide-shape spacing on each side
set band_half [expr {[$metal5 getWidth] / 2 + 240}]
set tracks    [reserved_metal5_tracks]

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

# Rectangle cut by every reserved band it crosses
proc open_tracks {rect} {
    lassign $rect x0 y0 x1 y1
    set pieces {}
    set bottom $y0
    foreach track $::tracks {
        set band_y0 [expr {$track - $::band_half}]
        set band_y1 [expr {$track + $::band_half}]
        if {$band_y1 <= $bottom || $band_y0 >= $y1} continue
        if {$band_y0 > $bottom} {
            lappend pieces [list $x0 $bottom $x1 $band_y0]
        }
        set bottom [expr {max($bottom, $band_y1)}]
    }
    if {$bottom < $y1} {
        lappend pieces [list $x0 $bottom $x1 $y1]
    }
    return $pieces
}

proc to_dbu {text} {
    return [expr {round($text * $::dbu)}]
}

proc rect_line {rect indent} {
    return [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}[lmap value $rect {expr {double($value) / $::dbu}}]]
}

set input  [open $raw_lef]
set output [open $views_dir/$design.lef w]
set section ""
set layer ""
set removed 0
set written 0
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set section OBS
    } elseif {[lindex $words 0] eq "END" && $section eq "OBS"} {
        set section ""
    }
    if {[lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
    }
    if {$section ne "OBS" || [lindex $words 0] ne "RECT"} {
        puts $output $line
        continue
    }
    regexp {^(\s*)} $line -> indent
    set rect [lmap value [lrange $words 1 4] {to_dbu $value}]
    set pieces [subtract $rect $notch_rect]
    if {$layer eq "Metal5"} {
        set pieces [concat {*}[lmap piece $pieces {open_tracks $piece}]]
    }
    incr removed
    foreach piece $pieces {
        puts $output [rect_line $piece $indent]
        incr written
    }
}
close $input
close $output
file delete $raw_lef
puts "summary: LEF with $written obstruction rectangles from $removed, netlist and SDC in $views_dir"

# Timing views, a session for each corner
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    exec env VIEW_CORNER=$corner FLOW_BUILD=$build_dir \
        openroad -exit -no_init -threads $threads flow/views.tcl >@ stdout 2>@ stderr
}

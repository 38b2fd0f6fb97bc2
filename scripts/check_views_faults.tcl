# ==========================================================================
# check_views_faults.tcl
# Planted view faults that the view checks must report
# ==========================================================================

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set fault_dir $build_dir/views_faults
set design    situla_idd
set corners   {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc plant_error {fault message} {
    error "check_views_faults: $fault cannot be planted, $message"
}

# Span of the group that opens at index start: from its first character to
# its closing brace
proc group_end {text start} {
    set depth 0
    set open [string first "\{" $text $start]
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $index
                }
            }
        }
    }
    error "check_views_faults: unbalanced group at $start"
}

# ==========================================================================
# Faults
# ==========================================================================

# Each fault: the check script, the files it changes, the verdict line that
# must fail
set faults {
    lef_pin_moved      {lef     {lef}                      pins}
    lef_track_blocked  {lef     {lef}                      reserved_tracks}
    lef_notch_filled   {lef     {lef}                      notch}
    lef_cover_cut      {lef     {lef}                      coverage}
    lib_hold_missing   {liberty {slow_1p08V_125C}          slow_1p08V_125C/arcs}
    lib_other_clock    {liberty {typ_1p20V_25C}            typ_1p20V_25C/arcs}
    lib_sram_unstated  {liberty {fast_1p32V_m40C}          fast_1p32V_m40C/header}
}

proc plant {fault text} {
    switch $fault {
        lef_pin_moved {
            # sym_valid two Metal3 tracks north
            set start [string first "\n  PIN sym_valid\n" $text]
            if {$start < 0} { plant_error $fault "no pin sym_valid" }
            set end [string first "\n  END sym_valid\n" $text $start]
            set section [string range $text $start $end]
            if {![regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $section rect x0 y0 x1 y1]} {
                plant_error $fault "no RECT in pin sym_valid"
            }
            set moved [format "RECT %s %.3f %s %.3f ;" $x0 [expr {$y0 + 0.84}] $x1 [expr {$y1 + 0.84}]]
            set section [string map [list $rect $moved] $section]
            puts "planted: sym_valid moved from y $y0 to [expr {$y0 + 0.84}] um"
            return [string replace $text $start $end $section]
        }
        lef_track_blocked {
            # 20 um of Metal5 obstruction across the band between the 200th
            # and 201st Metal5 obstructions
            set start [string first "LAYER Metal5" $text]
            if {$start < 0} { plant_error $fault "no Metal5 obstruction" }
            set line_end [string first "\n" $text $start]
            set rects [regexp -all -inline {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} [string range $text $line_end end]]
            lassign [regexp -inline -all {[-0-9.]+} [lindex $rects 199]] x0 y0 x1 top
            lassign [regexp -inline -all {[-0-9.]+} [lindex $rects 200]] x0 bottom x1 y1
            set rect [format "\n      RECT 1000.000 %.3f 1020.000 %.3f ;" [expr {$top - 0.1}] [expr {$bottom + 0.1}]]
            puts [format "planted: Metal5 obstruction from y %.3f to %.3f um at x 1000 um" [expr {$top - 0.1}] [expr {$bottom + 0.1}]]
            return [string replace $text $line_end $line_end "$rect\n"]
        }
        lef_notch_filled {
            # 20 x 20 um of Metal2 obstruction inside the notch, whose corner
            # is the second OVERLAP shape's east edge and the first's top
            if {![regexp {LAYER OVERLAP ;\s*RECT\s+\S+\s+\S+\s+\S+\s+([-0-9.]+)\s*;\s*RECT\s+\S+\s+\S+\s+([-0-9.]+)} $text -> notch_y notch_x]} {
                plant_error $fault "no OVERLAP shapes"
            }
            set start [string first "LAYER Metal2 ;" $text]
            if {$start < 0} { plant_error $fault "no Metal2 obstruction" }
            set line_end [string first "\n" $text $start]
            set rect [format "\n      RECT %.3f %.3f %.3f %.3f ;" [expr {$notch_x + 10}] [expr {$notch_y + 10}] \
                [expr {$notch_x + 30}] [expr {$notch_y + 30}]]
            puts "planted: Metal2 obstruction at ([expr {$notch_x + 10}], [expr {$notch_y + 10}]) um in the notch"
            return [string replace $text $line_end $line_end "$rect\n"]
        }
        lef_cover_cut {
            # The first Metal1 obstruction shape, the block's south part, left out
            set start [string first "LAYER Metal1 ;" $text]
            if {$start < 0} { plant_error $fault "no Metal1 obstruction" }
            set line_start [expr {[string first "\n" $text $start] + 1}]
            set line_end [string first "\n" $text $line_start]
            set line [string trim [string range $text $line_start [expr {$line_end - 1}]]]
            if {![string match "RECT *" $line]} { plant_error $fault "no RECT after LAYER Metal1" }
            puts "planted: Metal1 obstruction $line left out"
            return [string replace $text $line_start $line_end ""]
        }
        lib_hold_missing {
            # The hold arc of sym_valid removed
            set start [string first {pin("sym_valid") } $text]
            if {$start < 0} { plant_error $fault "no pin sym_valid" }
            set end [group_end $text $start]
            set hold [string first "timing_type : hold_rising;" $text $start]
            if {$hold < 0 || $hold > $end} { plant_error $fault "no hold arc on sym_valid" }
            set timing [string last "timing() \{" $text $hold]
            set timing_end [group_end $text $timing]
            puts "planted: hold arc of sym_valid removed"
            return [string replace $text $timing $timing_end ""]
        }
        lib_other_clock {
            # dec_data[5] launched by clk_core
            set start [string first {pin("dec_data[5]") } $text]
            if {$start < 0} { plant_error $fault "no pin dec_data\[5\]" }
            set related [string first {related_pin : "clk_sw";} $text $start]
            if {$related < 0 || $related > [group_end $text $start]} { plant_error $fault "no clk_sw arc on dec_data\[5\]" }
            puts "planted: dec_data\[5\] related to clk_core"
            set length [string length {related_pin : "clk_sw";}]
            return [string replace $text $related [expr {$related + $length - 1}] {related_pin : "clk_core";}]
        }
        lib_sram_unstated {
            # Header without the SRAM view
            set header_end [string first "*/" $text]
            set header [string range $text 0 $header_end]
            set cut [regsub -all {fast_1p32V_m55C} $header {colder} header]
            if {$cut == 0} { plant_error $fault "no SRAM view in the header" }
            puts "planted: SRAM view left out of the header"
            return [string replace $text 0 $header_end $header]
        }
    }
}

# ==========================================================================
# Runs
# ==========================================================================

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set caught 0
dict for {fault setting} $faults {
    lassign $setting checker files verdict_name
    set folder $fault_dir/$fault
    file delete -force $folder
    file mkdir $folder
    foreach corner $corners {
        file copy -force $views_dir/${design}_$corner.lib $folder/
    }
    file copy -force $views_dir/$design.lef $folder/

    foreach item $files {
        set path [expr {$item eq "lef" ? "$folder/$design.lef" : "$folder/${design}_$item.lib"}]
        write_text $path [plant $fault [read_text $path]]
    }

    if {$checker eq "lef"} {
        set command [list env CHECK_DB=$database CHECK_LEF=$folder/$design.lef FLOW_BUILD=$build_dir \
            openroad -exit -no_init -threads $threads scripts/check_lef.tcl]
    } else {
        set command [list env VIEWS_DIR=$folder FLOW_BUILD=$build_dir \
            openroad -exit -no_init -threads $threads scripts/check_liberty.tcl]
    }
    set failed [catch {exec {*}$command 2>@1} output]
    write_text $folder/check.log $output
    set line ""
    foreach candidate [split $output \n] {
        if {[regexp "^FAIL\\s+[string map {/ \\/} $verdict_name]\\s" $candidate]} {
            set line $candidate
        }
    }
    if {$failed && $line ne ""} {
        incr caught
        puts "caught  $fault"
        puts "        $line"
    } else {
        puts "missed  $fault: the check [expr {$failed ? "failed, but not on $verdict_name" : "passed"}], see $folder/check.log"
    }
}

set total [dict size $faults]
puts "summary: [expr {$caught == $total ? "all $total planted faults caught" : "[expr {$total - $caught}] of $total planted faults missed"}]"
exit [expr {$caught == $total ? 0 : 1}]

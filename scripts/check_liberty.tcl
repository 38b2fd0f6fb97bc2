# ==========================================================================
# check_liberty.tcl
# Port arcs of the three timing views
# ==========================================================================

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set design    situla_idd
set failures  0

proc verdict {name passed detail} {
    puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Corner: voltage, temperature and the SRAM view it rests on
set corners {
    slow_1p08V_125C {1.08 125.0  slow_1p08V_125C}
    typ_1p20V_25C   {1.20 25.0   typ_1p20V_25C}
    fast_1p32V_m40C {1.32 -40.0  fast_1p32V_m55C}
}

# ==========================================================================
# Expected arcs
# ==========================================================================

# Ports from the hand-off pin order, bus ranges expanded
set ports {}
set channel [open flow/pin_order.cfg]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    foreach pin [lrange $line 2 end] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pin -> bus from to]} {
            set step [expr {$to >= $from ? 1 : -1}]
            for {set bit $from} {$bit != $to + $step} {incr bit $step} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $pin
        }
    }
}
close $channel

# Each port's arcs as {related pin, timing type}, by the functional
# constraints: inputs checked against their own clock, outputs launched by
# it, resets with setup only (their hold is a false path), scan pins at
# their chain's clock, scan_en and test_mode held constant.
proc expected_arcs {port} {
    switch -regexp -matchvar match -- $port {
        {^clk_(core|sw)$}                         { return [list [list {} min_clock_tree_path] [list {} max_clock_tree_path]] }
        {^(sym_data\[\d+\]|sym_valid|sym_sob|sym_eob|sym_cfg)$} { return {{clk_core hold_rising} {clk_core setup_rising}} }
        {^dec_ready$}                             { return {{clk_sw hold_rising} {clk_sw setup_rising}} }
        {^sym_ready$}                             { return {{clk_core rising_edge}} }
        {^(dec_data\[\d+\]|dec_valid|dec_sob|dec_status)$} { return {{clk_sw rising_edge}} }
        {^rst_core_n$}                            { return {{clk_core setup_rising}} }
        {^rst_sw_n$}                              { return {{clk_sw setup_rising}} }
        {^scan_in\[7\]$}                          { return {{clk_sw hold_rising} {clk_sw setup_rising}} }
        {^scan_in\[[0-6]\]$}                      { return {{clk_core hold_rising} {clk_core setup_rising}} }
        {^scan_out\[7\]$}                         { return {{clk_sw rising_edge}} }
        {^scan_out\[[0-6]\]$}                     { return {{clk_core rising_edge}} }
        {^(scan_en|test_mode)$}                   { return {} }
    }
    error "check_liberty: no expected arcs for port $port"
}

# ==========================================================================
# Liberty reading
# ==========================================================================

# Pins with their direction and arcs, from the model writer's layout of one
# statement or group opening per line
proc read_arcs {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set pins [dict create]
    set stack {}
    set pin ""
    set arc {}
    set line_no 0
    foreach line [split $text \n] {
        incr line_no
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend stack $group
            if {$group eq "pin" || $group eq "pg_pin"} {
                set pin $name
                dict set pins $pin [dict create group $group direction "" arcs {} clock false]
            } elseif {$group eq "timing"} {
                set arc [dict create related "" type "" values 0]
            }
            continue
        }
        if {$line eq "\}"} {
            if {[llength $stack] == 0} {
                error "check_liberty: unbalanced braces in $path at line $line_no"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$group eq "timing" && $pin ne ""} {
                set arcs [dict get $pins $pin arcs]
                lappend arcs [list [dict get $arc related] [dict get $arc type] [dict get $arc values]]
                dict set pins $pin arcs $arcs
            } elseif {$group eq "pin" || $group eq "pg_pin"} {
                set pin ""
            }
            continue
        }
        if {$pin eq ""} continue
        if {[regexp {^direction\s*:\s*(\w+)\s*;} $line -> direction]} {
            dict set pins $pin direction $direction
        } elseif {[regexp {^clock\s*:\s*(\w+)\s*;} $line -> clock]} {
            dict set pins $pin clock $clock
        } elseif {[regexp {^related_pin\s*:\s*"([^"]*)"\s*;} $line -> related]} {
            dict set arc related $related
        } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
            dict set arc type $type
        } elseif {[regexp {^values\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> values]} {
            set numbers [split $values ,]
            if {[llength $numbers] > 0 && [llength [lsearch -all -not -regexp $numbers {^\s*-?[0-9.]+(e-?[0-9]+)?\s*$}]] == 0} {
                dict incr arc values
            }
        }
    }
    if {[llength $stack] > 0} {
        error "check_liberty: [llength $stack] groups left open at the end of $path"
    }
    return [list $text $pins]
}

# ==========================================================================
# Checks by corner
# ==========================================================================

dict for {corner figures} $corners {
    lassign $figures volts temperature sram_view
    set path $views_dir/${design}_$corner.lib
    if {![file exists $path]} {
        verdict $corner/present 0 "$path not found"
        continue
    }

    # Read by the timer, as the chip will read it
    set library_count [llength [get_libs -quiet *]]
    if {[catch {read_liberty $path} message]} {
        verdict $corner/read 0 "read_liberty: $message"
        continue
    }
    set library_name [get_name [lindex [get_libs *] end]]
    verdict $corner/read [expr {[llength [get_libs *]] == $library_count + 1 && $library_name eq "${design}_$corner"}] \
        "library $library_name read by read_liberty"

    lassign [read_arcs $path] text pins

    # Header and conditions
    set header_ok [string match "/\* Generated by flow/views.tcl *" $text]
    set sram_note 1
    if {$sram_view ne $corner} {
        set header [string range $text 0 [string first "*/" $text]]
        set sram_note [expr {[string first $sram_view $header] >= 0}]
    }
    regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> nominal_volts
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> nominal_temperature
    set conditions_ok [expr {[info exists nominal_volts] && [info exists nominal_temperature]
        && abs($nominal_volts - $volts) < 1e-6 && abs($nominal_temperature - $temperature) < 1e-6}]
    verdict $corner/header [expr {$header_ok && $sram_note && $conditions_ok}] \
        "generator named [expr {$header_ok ? "yes" : "no"}], [expr {$sram_view eq $corner ? "SRAM view of the same corner" : "SRAM view $sram_view [expr {$sram_note ? "stated" : "not stated"}] in the header"}], [expr {[info exists nominal_volts] ? $nominal_volts : "?"}] V [expr {[info exists nominal_temperature] ? $nominal_temperature : "?"}] C"
    unset -nocomplain nominal_volts nominal_temperature

    # Supplies
    set supplies_ok 1
    foreach supply {VDD VSS} {
        if {![dict exists $pins $supply] || [dict get $pins $supply group] ne "pg_pin"} {
            set supplies_ok 0
        }
    }
    verdict $corner/supplies $supplies_ok "VDD and VSS as power and ground pins"

    # Arcs of every port
    set wrong {}
    set arc_count 0
    foreach port $ports {
        if {![dict exists $pins $port]} {
            lappend wrong "$port missing"
            continue
        }
        set found {}
        foreach arc [dict get $pins $port arcs] {
            lassign $arc related type values
            incr arc_count
            if {$values == 0} {
                lappend wrong "$port $type to $related has no values"
            }
            lappend found [list $related $type]
        }
        set expected [expected_arcs $port]
        if {[lsort -unique $found] ne [lsort $expected] || [llength $found] != [llength $expected]} {
            lappend wrong "$port has {[join [lmap item [lsort $found] {join $item /}] {, }]}, expected {[join [lmap item [lsort $expected] {join $item /}] {, }]}"
        }
        if {[string match clk_* $port] && [dict get $pins $port clock] ne "true"} {
            lappend wrong "$port is not a clock"
        }
    }
    verdict $corner/arcs [expr {[llength $wrong] == 0}] \
        "[llength $ports] ports, $arc_count arcs[expr {[llength $wrong] ? ", [llength $wrong] ports wrong: [lindex $wrong 0]" : ", each against its own clock"}]"
}

puts "summary: [expr {$failures == 0 ? "all checks passed" : "$failures checks failed"}] on the timing views in $views_dir"
exit [expr {$failures == 0 ? 0 : 1}]

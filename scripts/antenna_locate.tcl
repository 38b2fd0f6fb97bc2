# ==========================================================================
# antenna_locate.tcl
# Instances that hold the gates flagged by the strict antenna check
# ==========================================================================

# Reads ANTENNA_DB and the points file of antenna_report.py (x y ratio
# category, in um) and prints, for each point, the instance whose box holds
# it, its master and the nets on its input pins. A point that no instance
# holds is printed as such.

read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set points {}
set channel [open $::env(ANTENNA_POINTS)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4} {
        error "antenna_locate: unparsed line '$line'"
    }
    lappend points $line
}
close $channel

set found [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set index 0
    foreach point $points {
        lassign $point x y
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            dict lappend found $index $inst
        }
        incr index
    }
}

set index 0
foreach point $points {
    lassign $point x y ratio category
    if {![dict exists $found $index]} {
        puts "gate at ($x, $y) um, ratio $ratio in $category: in no instance"
    } else {
        foreach inst [dict get $found $index] {
            set nets {}
            if {![[$inst getMaster] isBlock]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend nets [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
                    }
                }
            }
            puts "gate at ($x, $y) um, ratio $ratio in $category: [$inst getName] ([[$inst getMaster] getName]) [join $nets { }]"
        }
    }
    incr index
}

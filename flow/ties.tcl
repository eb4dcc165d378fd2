# Tie cells shared by both levels

# Tie-cell polarities and their outputs
set ::tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# Eight is the kit's fanout limit
set ::tie_fanout 8

# Find the tie cells that drive only cell pins
proc tie_cells {block master output} {
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        lappend ties $inst
    }
    return $ties
}

# Count the tie cells that sharing will leave
proc shared_tie_count {block} {
    set count 0
    foreach {master output} $::tie_outputs {
        set pins 0
        foreach inst [tie_cells $block $master $output] {
            incr pins [expr {[llength [[[$inst findITerm $output] getNet] getITerms]] - 1}]
        }
        incr count [expr {($pins + $::tie_fanout - 1) / $::tie_fanout}]
    }
    return $count
}

# Share tie cells among neighbouring pins
# Each polarity's pins are ordered along a serpentine of square tiles, and every eight in that order share one
# cell at the centre of their pins. The floorplan counts the same number of cells when it sizes the core.
proc share_tie_cells {block tile} {
    set dbu [$block getDbUnitsPerMicron]
    set tile_dbu [expr {round($tile * $dbu)}]
    foreach {master output} $::tie_outputs {
        set ties [tie_cells $block $master $output]
        set pins {}
        foreach inst $ties {
            foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
                if {[$iterm getInst] eq $inst} continue
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set row [expr {$y / $tile_dbu}]
                set along [expr {$row % 2 ? -$x : $x}]
                lappend pins [list $row $along $y $iterm $inst $x]
            }
        }
        set pins [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $pins]]]

        set kept {}
        for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
            set group [lrange $pins $first [expr {$first + $::tie_fanout - 1}]]
            set tie ""
            foreach pin $group {
                if {![dict exists $kept [lindex $pin 4]]} { set tie [lindex $pin 4]; break }
            }
            if {$tie eq ""} {
                foreach inst $ties {
                    if {![dict exists $kept $inst]} { set tie $inst; break }
                }
            }
            set net [[$tie findITerm $output] getNet]
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign $pin - - y iterm - x
                incr sum_x $x
                incr sum_y $y
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
            dict set kept $tie 1
        }

        # Remove the cells left without a load
        set removed 0
        foreach tie $ties {
            if {[dict exists $kept $tie]} continue
            set net [[$tie findITerm $output] getNet]
            if {[llength [$net getITerms]] > 1} { error "[$tie getName] still drives a pin" }
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed
        }
        puts "ties: [llength $pins] pins tied by [dict size $kept] $master cells, $removed removed"
    }
}

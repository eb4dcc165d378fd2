# Spare cells shared by both levels

# Cells of one spare group
# Each entry is a kind, its cell and its count in a group.
set ::spare_kit {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv sg13g2_inv_1 2
    inv4 sg13g2_inv_4 1
    buf sg13g2_buf_2 1
    buf8 sg13g2_buf_8 1
    mux sg13g2_mux2_1 1
    aoi sg13g2_a21oi_1 1
    oai sg13g2_o21ai_1 1
    flop sg13g2_sdfrbpq_1 2
    tiehi sg13g2_tiehi 1
    tielo sg13g2_tielo 1
}

# Flop pins held inactive
# A spare flop keeps its reset released, as every flop without a reset does, and takes its clock from the tree.
set ::spare_flop_pins {CLK clock RESET_B high D low SCD low SCE low}

# Find the logic cells of a unit
# Physical cells, ties, macros and spares already placed are left out.
proc unit_cells {block patterns} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore] || [$master getType] ne "CORE"} continue
        set name [$inst getName]
        if {[string match spare* $name] || [string match sg13g2_tie* [$master getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend cells $inst; break }
        }
    }
    return $cells
}

# Centre of an instance in dbu
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split points into k clusters and return their centres
# Starts from points spread along the order by height, then moves each centre to the mean of its points.
proc cluster_centres {points count} {
    set sorted [lsort -integer -index 1 [lsort -integer -index 0 $points]]
    set total [llength $sorted]
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
        lappend centres [lindex $sorted [expr {($total * (2 * $i + 1)) / (2 * $count)}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set nearest 1e30
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
                if {$distance < $nearest} { set nearest $distance; set best $index }
                incr index
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        foreach sum $sums centre $centres {
            lassign $sum sx sy n
            lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $centres
}

# Tie a list of pins, eight to a tie cell, beside a point
proc tie_spare_pins {block prefix master output pins x y} {
    set tie_master [[ord::get_db] findMaster $master]
    set count 0
    for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_$count]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_net_$count]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::tie_fanout - 1}]] { $iterm connect $net }
        incr count
    }
    return $count
}

# Insert one spare group at a point
# Returns the count of tie cells and the logic spares.
proc insert_spare_group {block name x y clock_net} {
    set db [ord::get_db]
    set low {}
    set high {}
    set logic {}
    foreach {kind cell count} $::spare_kit {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$i]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                set hold low
                if {$kind eq "flop"} { set hold [dict get $::spare_flop_pins $pin] }
                switch $hold {
                    clock { $iterm connect $clock_net }
                    high { lappend high $iterm }
                    low { lappend low $iterm }
                }
            }
            if {$kind ne "flop"} { lappend logic $inst }
        }
    }
    set ties [tie_spare_pins $block sparetie_${name}_lo sg13g2_tielo L_LO $low $x $y]
    incr ties [tie_spare_pins $block sparetie_${name}_hi sg13g2_tiehi L_HI $high $x $y]
    return [list $ties $logic]
}

# Spread spare groups over each unit's logic
# units is a list of {name patterns groups}. Each group goes to the centre of one cluster of the unit's cells.
proc insert_spares {block units clock_net} {
    set placed {}
    set untouched {}
    foreach unit $units {
        lassign $unit name patterns groups
        set cells [unit_cells $block $patterns]
        if {[llength $cells] < $groups} { error "spares: unit $name has [llength $cells] cells for $groups groups" }
        set centres [cluster_centres [lmap inst $cells { inst_centre $inst }] $groups]
        set ties 0
        set index 0
        foreach centre $centres {
            lassign $centre x y
            lassign [insert_spare_group $block $name$index $x $y $clock_net] count logic
            incr ties $count
            lappend untouched {*}$logic
            incr index
        }
        puts [format "spares: %s, %d logic cells, %d groups, %d tie cells for their inputs" $name [llength $cells] $groups $ties]
        lappend placed $name $cells
    }

    # Mark the logic spares dont_touch once their supplies are joined
    # No repair may then use them, and global connection skips them from here on. Flops stay free for the tree
    # builder, which stops at a dont_touch sink.
    global_connect
    foreach inst $untouched { $inst setDoNotTouch 1 }
    return $placed
}

# Report the spares of each unit and their reach
# The reach of a unit is the largest distance from one of its logic cells to the nearest spare of each kind in any
# group, since a fix can take whichever group lies nearest.
proc report_spares {block units report} {
    set dbu [$block getDbUnitsPerMicron]
    set kinds [lmap {kind cell count} $::spare_kit { set kind }]
    set places {}
    set counts {}
    set total_area 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([a-z]+)\d+_([a-z0-9]+)_\d+$} [$inst getName] -> unit kind]} continue
        dict lappend places $kind [inst_centre $inst]
        dict incr counts $unit
        set master [$inst getMaster]
        set total_area [expr {$total_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    set out [open $report w]
    puts $out [format "%-12s %8s %7s %7s %12s" unit cells groups spares "reach (um)"]
    foreach unit $units {
        lassign $unit name patterns groups
        set cells [unit_cells $block $patterns]
        set reach 0
        foreach inst $cells {
            lassign [inst_centre $inst] x y
            foreach kind $kinds {
                set nearest 1e30
                foreach point [dict get $places $kind] {
                    lassign $point sx sy
                    set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
                }
                set reach [expr {max($reach, $nearest)}]
            }
        }
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        puts $out [format "%-12s %8d %7d %7d %12.1f" $name [llength $cells] $groups $count [expr {$reach / double($dbu)}]]
    }
    puts $out [format "spare cells: %d, area %.1f um2" [tcl::mathop::+ {*}[dict values $counts]] $total_area]
    close $out
    puts [exec cat $report]
}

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

# Flop pins at insertion
# A spare flop takes its clock from the tree and joins a scan chain, so that a fix only moves D and adds loads to
# Q. Its reset pin is tied inactive, as on every flop of the design, whose resets are synchronous.
set ::spare_flop_pins {CLK clock RESET_B high D low SCD chain SCE chain}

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
            if {$kind eq "flop"} { lappend ::spare_flops $inst } else { lappend logic $inst }
        }
    }
    set ties [tie_spare_pins $block sparetie_${name}_lo sg13g2_tielo L_LO $low $x $y]
    if {[llength $high]} { incr ties [tie_spare_pins $block sparetie_${name}_hi sg13g2_tiehi L_HI $high $x $y] }
    return [list $ties $logic]
}

# Follow a scan chain from its input port, flop to flop
proc chain_flops {block port} {
    set net [[$block findBTerm $port] getNet]
    set members {}
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
        }
        if {$next eq "" || $next in $members} break
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    return $members
}

# Stitch each spare flop into the link beside it on the shortest chain
# A link runs from one flop's Q straight to the next flop's SCD. The spare takes the next flop's scan enable, and
# each spare goes to the chain that is shortest at the time, so the chains stay within one flop of each other.
proc stitch_spare_flops {block flops ports} {
    set chains {}
    foreach port $ports { dict set chains $port [chain_flops $block $port] }
    set used {}
    foreach flop $flops {
        set shortest ""
        dict for {port members} $chains {
            if {$shortest eq "" || [llength $members] < [llength [dict get $chains $shortest]]} { set shortest $port }
        }
        set members [dict get $chains $shortest]
        lassign [inst_centre $flop] x y
        set best -1
        set nearest 1e30
        for {set i 1} {$i < [llength $members]} {incr i} {
            set first [lindex $members [expr {$i - 1}]]
            set second [lindex $members $i]
            if {[string match spare* [$first getName]] || [string match spare* [$second getName]]} continue
            if {[[$second findITerm SCD] getNet] ne [[$first findITerm Q] getNet]} continue
            lassign [inst_centre $second] sx sy
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance < $nearest} { set nearest $distance; set best $i }
        }
        if {$best < 0} { error "spares: no link for [$flop getName] on the chain from $shortest" }
        set first [lindex $members [expr {$best - 1}]]
        set second [lindex $members $best]
        set link [[$first findITerm Q] getNet]
        [$flop findITerm SCD] connect $link
        [$flop findITerm SCE] connect [[$second findITerm SCE] getNet]
        set output [odb::dbNet_create $block [$flop getName]_q]
        [$flop findITerm Q] connect $output
        [$second findITerm SCD] disconnect
        [$second findITerm SCD] connect $output
        dict set chains $shortest [linsert $members $best $flop]
    }
    dict for {port members} $chains { puts "spares: chain from $port, [llength $members] flops" }
}

# Spread spare groups over each unit's logic
# units is a list of {name patterns groups}. Each group goes to the centre of one cluster of the unit's cells.
proc insert_spares {block units clock_net chain_ports} {
    set placed {}
    set untouched {}
    set ::spare_flops {}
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

    stitch_spare_flops $block $::spare_flops $chain_ports

    # Mark the logic spares dont_touch once their supplies are joined
    # No repair may then use them, and global connection skips them from here on. Flops stay free for the tree
    # builder, which stops at a dont_touch sink.
    global_connect
    foreach inst $untouched { $inst setDoNotTouch 1 }
    return $placed
}

# Legalize only the spares and their ties
# Every other cell is locked meanwhile, so the logic stays where global placement left it.
proc legalize_spares {block} {
    set fixed {}
    foreach inst [$block getInsts] {
        if {[string match spare* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
    detailed_placement
    foreach inst $fixed { $inst setPlacementStatus PLACED }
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

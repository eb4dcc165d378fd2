# Routed ECO procedures

# Note every cell and its place
proc note_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] { dict set places [$inst getName] [$inst getLocation] }
    return $places
}

# Unroute the nets of new, moved and changed cells, and route them again
# Call it after global_route -start_incremental and the edits. The cells in
# changed (a dict keyed by name) count as touched even where they kept their
# place, as a resized cell does.
proc reroute_touched {places label congestion_report route_args {changed {}}} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] && ![dict exists $changed $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    puts "$label: [dict size $touched] nets to route again"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $congestion_report

    detailed_route {*}$route_args
    return [dict keys $touched]
}

# Note every cell's master
proc note_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

# List the cells that are not in places
proc new_cells {places} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $places [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# Legalize the given cells and hold every other cell where it is
# The other placed cells are set FIRM for the legalizer, which treats them as
# fixed, and PLACED again after it.
proc legalize_only {cells} {
    set free {}
    foreach cell $cells { dict set free [$cell getName] 1 }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# Stop on a cell that moved, changed master or went away, fill left out
proc check_unmoved {places masters fill_cells} {
    set block [ord::get_db_block]
    set faults 0
    dict for {name place} $places {
        if {[dict get $masters $name] in $fill_cells} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "unmoved: $name was removed"; incr faults
        } elseif {[$inst getLocation] ne $place || [[$inst getMaster] getName] ne [dict get $masters $name]} {
            puts "unmoved: $name moved or changed master"; incr faults
        }
    }
    if {$faults} { error "$faults cells moved, changed or went away" }
    puts "unmoved: every cell but the new ones kept its place and master"
}

# Stop on any violation that detailed routing left
proc check_router_drc {report} {
    set count 0
    if {[file exists $report]} {
        set source [open $report]
        foreach line [split [read $source] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} { incr count }
        }
        close $source
    }
    if {$count} { error "detailed routing left $count violations, see $report" }
    puts "router: no violations in $report"
}

# Stream the database and run the stricter antenna check on it
# Returns one list for each gate over the limit: top, rule, ratio, limit, the
# gate's box, the cells that hold it and the names of its net in the last of
# them. The layer file finds its LEFs relative to the DEF's folder, so the DEF
# is written beside it in the build folder.
proc strict_findings {top round gds_files blocks} {
    global build_dir
    set out $build_dir/strict/round$round
    file mkdir $out
    set def $build_dir/strict_round$round.def
    set gds $build_dir/strict_round$round.gds
    write_def $def
    if {[catch {exec klayout -zz -rd design_name=$top -rd in_def=$def -rd in_files=[join $gds_files] -rd seal_file= \
            -rd out_file=$gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
            -r $::env(FLOW_HOME)/util/def2stream.py > $out/gds.log 2>@1}]} {
        error "streaming $def failed, see $out/gds.log"
    }
    puts "strict: streamed $gds"

    # Run the check and read what it flags
    set findings_file $out/findings.txt
    set command [list scripts/antenna_strict --gds $gds=$top --out $out --threads $::env(ANTENNA_THREADS) --findings $findings_file]
    foreach block $blocks { lappend command --block $block }
    catch {exec {*}$command > $out/check.log 2>@1}
    set source [open $out/check.log]
    set log [read $source]
    close $source
    puts -nonewline $log
    file delete $def $gds
    if {[regexp {antenna_strict: PASS} $log]} { return {} }
    if {![regexp {antenna_strict: FAIL, (\d+) findings} $log -> count]} {
        error "the stricter antenna check gave no verdict, see $out/check.log"
    }
    set findings {}
    set source [open $findings_file]
    foreach line [split [read $source] "\n"] {
        if {[string trim $line] ne ""} { lappend findings $line }
    }
    close $source
    if {[llength $findings] != $count} {
        error "the stricter antenna check flags $count items, but lists [llength $findings] gates in $findings_file"
    }
    return $findings
}

# Find the input pin of a flagged gate
# The gate's box lies in exactly one placed cell of the named master, and
# one of its net's names in that cell is an input pin of the master.
proc flagged_pin {master x y names} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "the gate at ($x, $y) lies in [llength $found] cells of $master" }
    set inst [lindex $found 0]
    foreach name [split $names ,] {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "the gate at ($x, $y) in [$inst getName] is on no input pin of $master (net names $names)"
}

# Place a diode beside each flagged input, one for each pin
proc add_strict_diodes {findings round} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set pins {}
    set diodes {}
    foreach finding $findings {
        lassign $finding top rule ratio limit x0 y0 x1 y1 path names
        if {$path eq "-" || $names eq "-"} { error "the stricter check traced the gate at ($x0, $y0) to no pin" }
        set iterm [flagged_pin [lindex [split $path /] end] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $names]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $pins $pin]} continue
        dict set pins $pin 1

        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master strict_diode_${round}_[llength $diodes]]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        lappend diodes $diode
        puts "strict: [$diode getName] on [[$iterm getNet] getName] for $pin, $rule ratio $ratio"
    }
    return $diodes
}

# Count the diodes of this stage
proc strict_diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match strict_diode_* [$inst getName]]} { incr count }
    }
    return $count
}

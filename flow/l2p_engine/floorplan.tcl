# l2p_engine floorplan

source flow/l2p_engine/settings.tcl
source flow/l2p_engine/views.tcl
source flow/l2p_engine/checks.tcl
source flow/l2p_engine/pins.tcl
source flow/ties.tcl

# Read the netlist
foreach lef $lef_files { read_lef $lef }
read_verilog $build_dir/1_synth.v
link_design l2p_engine
read_constraints $func_sdc
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give every tied pin a tie cell of its own
# Each flop without a reset has its RESET_B tied high, and synthesis drives all of them from one cell.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    set cell [lindex [get_lib_cells */[file dirname $tie]] 0]
    repair_tie_fanout -separation 0 [get_name [get_property $cell library]]/$tie
}

# Strip the synthesis buffers
# Synthesis buffers every wide fanout by itself; the resizer buffers the placed netlist again, by distance.
set cells_before [llength [$block getInsts]]
remove_buffers
puts "floorplan: [expr {$cells_before - [llength [$block getInsts]]}] synthesis buffers removed"

# Swap in scan flops
# scan_replace runs before the power grid exists, because it crashes on this kit once the grid is built.
# The scan data inputs stay open until the chains are stitched after global placement.
scan_replace
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    set select [$inst findITerm SCE]
    if {$select eq "NULL"} continue
    if {[$select getNet] ne "NULL"} { $select disconnect }
    $select connect $scan_enable
    incr scan_flops
}
puts "floorplan: $scan_flops scan flops"

# Sum the standard-cell area
# The tie cells are counted as global placement will leave them, one for every eight tied pins.
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
}
set tie_master [$db findMaster sg13g2_tiehi]
set tie_count [shared_tie_count $block]
set cell_area [expr {$cell_area + $tie_count * [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
incr cell_count $tie_count
puts [format "floorplan: %d standard cells, %.0f um2, %d of them tie cells" $cell_count $cell_area $tie_count]

# Measure the partition and the park SRAM
set bank [$db findMaster l2p_bank]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set sram [$db findMaster $park_sram]
set sram_width [expr {[$sram getHeight] / double($dbu)}]
set sram_height [expr {[$sram getWidth] / double($dbu)}]
puts "floorplan: partition outline $bank_width x $bank_height um"

# Size the core around two partition columns and the spine
# place_macro moves a partition by up to half a track (0.48 um) to put its pins on the tracks, so the channel is
# aimed one track short of 30 um and the strip and the top edge each get one track more.
# The park SRAM column is centred on the channel, and each half of the core holds the taller of a partition and an
# SRAM with the gap's half. Below the southern partitions lies the clock strip, and below the southern SRAM its
# halo, which the strip's trunk wires may pass through.
# The spine is at least 460 um wide for its north-south tracks, and wider where its own cells need the rows: it is
# sized so that they fill the start utilization of its rows beside the SRAM halos.
set pin_pitch 0.48
set channel [expr {$channel_max - $pin_pitch}]
set north_half [expr {max($channel / 2 + $bank_height, $sram_gap / 2 + $sram_height)}]
set south_half [expr {max($channel / 2 + $bank_height + $strip_min, $sram_gap / 2 + $sram_height + $sram_halo)}]
set core_height [expr {ceil(($north_half + $south_half + 3 * $pin_pitch) / $row_height - 1e-6) * $row_height}]
set park_rows [expr {2 * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set spine_width [expr {($cell_area / $start_utilization + $park_rows) / $core_height}]
set spine_width [expr {max($spine_min, $spine_width)}]
set core_width [expr {ceil((2 * $bank_width + $spine_width) / $site_width - 1e-6) * $site_width}]
puts [format "floorplan: spine of %.1f um for %.0f um2 of cells at %.0f%%" $spine_width $cell_area [expr {100 * $start_utilization}]]

# Leave room for the pins and the grid ends outside the core
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Put Metal1 to Metal5 tracks on the cells' grid
# The kit's own track pitches miss the cell pins; 0.48 um across and 0.42 um up match them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# Lay out the spine between two partition columns
# The western pair is mirrored so that its pin edge faces east.
set west_x $core_left
set east_x [expr {$core_right - $bank_width}]
set spine_middle [expr {$core_top - $pin_pitch - $north_half}]
set north_y [expr {$spine_middle + $channel / 2}]
set south_y [expr {$spine_middle - $channel / 2 - $bank_height}]
set spine_left [expr {$west_x + $bank_width}]
set spine_right $east_x

# Stack the park SRAMs in the spine, pins east toward the miss table
# R90 turns the SRAM's pin edge from south to east. The gap between them is centred on the partition channel.
# Below Metal5 the SRAMs block every layer, so east-west wires cross the column only on Metal5 or in the gap. A gap
# of two halos left the global route overflowing on Metal5 over the SRAMs; the gap is therefore wider, with rows.
# The column now spans nearly the whole core height. With 60% of the spine east of it, 1,792 nets between the
# spine's own cells crossed it and global routing overflowed on Metal5 over the SRAMs, so the column stands near
# the western partitions and only their pins cross it.
set parks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $park_sram} { lappend parks [$inst getName] }
}
set parks [lsort $parks]
if {[llength $parks] != 2} { error "expected two park SRAMs, found [llength $parks]" }
set sram_x [expr {$spine_left + round($sram_column_gap / $site_width) * $site_width}]
set sram_north_y [expr {$spine_middle + $sram_gap / 2}]
set sram_south_y [expr {$spine_middle - $sram_gap / 2 - $sram_height}]
place_macro -macro_name [lindex $parks 0] -location [list $sram_x $sram_south_y] -orientation R90
place_macro -macro_name [lindex $parks 1] -location [list $sram_x $sram_north_y] -orientation R90

# Check that every SRAM's address pins face east
foreach name $parks {
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm {A_ADDR[0]}] getBBox]
    set inst_box [$inst getBBox]
    if {[$pin_box xMax] < [$inst_box xMax] - 2 * $dbu} { error "$name: pins do not face east" }
}
puts [format "floorplan: park SRAMs %s at x %.2f, y %.2f and %.2f, R90" $parks $sram_x $sram_south_y $sram_north_y]

# Cut the rows in the SRAM halos
# cut_rows takes one halo for every placed macro, so the SRAMs are cut before the partitions are placed.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Place the partitions, pins toward the spine
foreach {name x y orient} [list \
    u_bank0 $west_x $south_y MY \
    u_bank1 $east_x $south_y R0 \
    u_bank2 $west_x $north_y MY \
    u_bank3 $east_x $north_y R0] {
    if {[$block findInst $name] eq "NULL"} { error "partition instance $name is missing" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# Keep the global placer out of every halo
# Rows end at the halos, but the global placer is not held to rows, so each macro and its halo is blocked too.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set margin [expr {round(([$inst getName] in $parks ? $sram_halo : $partition_halo) * $dbu)}]
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Measure spine, channel and clock strip as placed
set south_box [[$block findInst u_bank0] getBBox]
set north_box [[$block findInst u_bank2] getBBox]
set east_box [[$block findInst u_bank1] getBBox]
set spine_left [expr {[$south_box xMax] / double($dbu)}]
set spine_right [expr {[$east_box xMin] / double($dbu)}]
set south_top [expr {[$south_box yMax] / double($dbu)}]
set north_bottom [expr {[$north_box yMin] / double($dbu)}]
set spine [expr {$spine_right - $spine_left}]
set channel [expr {$north_bottom - $south_top}]
set strip [expr {[$south_box yMin] / double($dbu) - $core_bottom}]
puts [format "floorplan: spine %.2f um, channel %.2f um, clock strip %.2f um" $spine $channel $strip]
if {$spine < $spine_min || $channel > $channel_max + 1e-6 || $strip < $strip_min} {
    error "partitions placed off the plan"
}

# Keep the south strip for the clock trunk
# A soft blockage keeps the global placer out, while clock buffers can still be legalized there later.
set trunk [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [$south_box yMin]]
$trunk setSoft

# Keep cells out of the channels between the partitions
# Outside the spine the channel is 29 um of rows that no top logic needs, and cells put there route over the
# partitions, which leave no track below TopMetal2.
foreach {left right} [list [$core xMin] [$south_box xMax] [$east_box xMin] [$core xMax]] {
    odb::dbBlockage_create $block $left [$south_box yMax] $right [$north_box yMin]
}

# Keep cells out of the rows above the northern partitions
# The park SRAM column reaches higher than the partitions, and rows left above them would draw top logic away from
# the spine.
set north_top [[$block findInst u_bank2] getBBox]
if {[$core yMax] - [$north_top yMax] > $row_height * $dbu} {
    foreach {left right} [list [$core xMin] [$south_box xMax] [$east_box xMin] [$core xMax]] {
        odb::dbBlockage_create $block $left [$north_top yMax] $right [$core yMax]
    }
}

# Place the clock pin at the southwest corner
place_pin -pin_name clk -layer $clock_pin_layer -location [list [expr {$core_left + 5.0}] 0] -pin_size {0.4 0.8} -force_to_die_boundary

# Place the ports on the spine's edges
place_spine_pins $spine_left $spine_right

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

check_macros
check_supply_pins

# Report the start utilization of the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "floorplan: rows %.0f um2, start utilization %.1f%%" $row_area [expr {100 * $cell_area / $row_area}]]

report_design_area
write_db $build_dir/floorplan.odb
puts "floorplan: wrote $build_dir/floorplan.odb"

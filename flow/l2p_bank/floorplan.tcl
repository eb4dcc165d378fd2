# l2p_bank floorplan

source [file dirname [info script]]/common.tcl

# Read the netlist
read_physical
read_views {slow fast}
read_verilog $build_dir/1_synth.v
link_design l2p_bank
read_constraints
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Drop the synthesis buffers
puts "Cells from synthesis: [llength [get_cells *]]"
remove_buffers
puts "Cells without buffers: [llength [get_cells *]]"

# Swap in scan flops
# scan_replace must run before the power grid exists, as it crashes on IHP
# once the grid is built.
scan_replace
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    set select [$inst findITerm SCE]
    if {$select eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    if {[$select getNet] ne "NULL"} { $select disconnect }
    $select connect $scan_enable
    incr scan_flops
}
puts "Scan flops: $scan_flops"

# Close each scan loop on its own flop
# Every scan input reads its own output until the chains are stitched after
# a first placement, so the pin is timed and pulls nothing across the core.
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect [[$inst findITerm Q] getNet]
}

# Give every tied pin a tie cell of its own
# The placer puts each beside its pin, and global placement then shares one cell among up to eight neighbours.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Measure the cell area
# The tie cells are counted as global placement will leave them.
set tie_count [shared_tie_count $block]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_area [expr {[ord::dbu_to_microns [$tie_master getWidth]] * [ord::dbu_to_microns [$tie_master getHeight]]}]
set cell_area [expr {[cell_area] - [llength [concat [tie_cells $block sg13g2_tiehi L_HI] [tie_cells $block sg13g2_tielo L_LO]]] * $tie_area + $tie_count * $tie_area}]
puts [format "Standard-cell area with scan flops and %d shared tie cells: %.0f um2" $tie_count $cell_area]

# Find the SRAMs
set way0 [$block findInst u_data0/u_macro]
set way1 [$block findInst u_data1/u_macro]
set tag [$block findInst u_tag/u_macro]
if {$way0 eq "NULL" || $way1 eq "NULL" || $tag eq "NULL"} {
    puts "FAIL: expected data ways u_data0 and u_data1 and the tag array u_tag"
    exit 1
}

# Derive the outline
# The data ways lie along the north and south edges, flush west, and share one write-data bus that runs straight
# across the band between them. The tag array stands on the east edge, turned so that its pins face west, beside the
# band and the inner ends of both data ways, with a channel between. The height is the number of rows whose free
# length, after the halos are cut, brings the cells nearest the start utilization.
set halo $sram_halo
set data_width [ord::dbu_to_microns [[$way0 getMaster] getWidth]]
set data_height [ord::dbu_to_microns [[$way0 getMaster] getHeight]]
set tag_length [ord::dbu_to_microns [[$tag getMaster] getWidth]]
set tag_depth [ord::dbu_to_microns [[$tag getMaster] getHeight]]
set core_width [expr {ceil(($data_width + $tag_channel + $tag_depth) / $site_width - 1e-6) * $site_width}]
set best {}
set first_rows [expr {int(ceil(max(2 * ($data_height + $halo), $tag_length + 2 * $halo) / $row_height))}]
for {set rows $first_rows} {$rows < 1000} {incr rows} {
    set height [expr {$rows * $row_height}]
    set tag_low [expr {$height / 2 - $tag_length / 2 - $halo}]
    set tag_high [expr {$height / 2 + $tag_length / 2 + $halo}]
    set free 0.0
    for {set row 0} {$row < $rows} {incr row} {
        set low [expr {$row * $row_height}]
        set high [expr {$low + $row_height}]
        set beside_tag [expr {$high > $tag_low + 1e-6 && $low < $tag_high - 1e-6}]
        set start 0.0
        if {$low < $data_height + $halo - 1e-6 || $high > $height - $data_height - $halo + 1e-6} {
            if {!$beside_tag} continue
            set start [expr {$data_width + $halo}]
        }
        set end [expr {$beside_tag ? $core_width - $tag_depth - $halo : $core_width}]
        set free [expr {$free + max(0.0, $end - $start) * $row_height}]
    }
    if {$free <= 0.0} continue
    set utilization [expr {$cell_area / $free}]
    if {$best eq "" || abs($utilization - $start_utilization) < abs([lindex $best 1] - $start_utilization)} {
        set best [list $rows $utilization]
    }
    if {$utilization < $start_utilization} break
}
lassign $best rows utilization
set core_height [expr {$rows * $row_height}]
puts [format "Core %.2f x %.2f um, %d rows, start utilization %.1f%%" $core_width $core_height $rows [expr {100 * $utilization}]]

# Create the rows
# The margins keep the core on the 0.48 um and 0.42 um track grids.
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Create the tracks
# Tracks on the cells' own grid, in place of the platform's, cut routing time.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the SRAMs
# Way 0 lies along the north edge with its pins down and way 1 along the south edge mirrored with its pins up, both
# flush with the west edge. The tag array turns its pins west and sits on the east edge, centred on the band.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set band_middle [expr {($core_y0 + $core_y1) / 2}]
set tag_y [expr {round(200.0 * ($band_middle - $tag_length / 2)) / 200.0}]
set placements [list \
    $way0 R0 $core_x0 [expr {$core_y1 - $data_height}] \
    $way1 MX $core_x0 $core_y0 \
    $tag R270 [expr {$core_x1 - $tag_depth}] $tag_y]
foreach {inst orient x y} $placements {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Cut the rows
# Rows end one halo short of every SRAM, which keeps cells out of the SRAM
# channels and leaves the pin edges free for routing.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep cells out of the rows beyond the tag array's ends
# Those rows reach the band only through the channel beside the data ways, where cells placed in them overflowed
# global routing. Their rails stay, because they join the straps over the tag array to the rest of the grid.
set tag_box [$tag getBBox]
set pocket_x [expr {[[$way0 getBBox] xMax] + [ord::microns_to_dbu $halo]}]
set pocket_low [expr {[$tag_box yMin] - [ord::microns_to_dbu $halo]}]
set pocket_high [expr {[$tag_box yMax] + [ord::microns_to_dbu $halo]}]
odb::dbBlockage_create $block $pocket_x [$core yMin] [$core xMax] $pocket_low
odb::dbBlockage_create $block $pocket_x $pocket_high [$core xMax] [$core yMax]
set free 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $pocket_x && ([$box yMax] <= $pocket_low || [$box yMin] >= $pocket_high)} continue
    set free [expr {$free + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "Free rows: %.0f um2, start utilization %.1f%%" $free [expr {100 * $cell_area / $free}]]

# Block the halos for global placement
# The placer ignores the cut rows, and these blockages keep most of the SRAM
# tie cells out of the halos until legalization.
foreach inst [list $way0 $way1 $tag] {
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Place the clock pin
# It takes the middle of the band, where the top's clock branch arrives.
set clock_y [expr {round($band_middle / 0.42) * 0.42}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list 0 $clock_y] -pin_size {0.5 0.5} -force_to_die_boundary

# Set the routing layers
set_signal_layers

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

check_stage floorplan
write_db $build_dir/2_1_floorplan.odb
puts "Wrote $build_dir/2_1_floorplan.odb"

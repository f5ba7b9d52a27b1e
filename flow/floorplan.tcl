# Die and core outline, and the pad map

# Core outline fixed at RTL freeze. The height makes place-2's cells, 49.6%
# of the free area at 1,999.62 um, come to 52%; route-2 placed 52.0%.
set core_width 1780
set core_height 1941.26

# Pads on each edge, west and east from bottom to top, south and north from
# left to right. Signal pads are named by their port, supply pads by instance.
set ::pad_map(west) {
    pix_d0[6] pix_d0[7] pix_d0[8] pix_d0[9] pad_vss_west
    pix_fval pix_lval pix_sstart pad_iovdd_west pix_clk pad_vdd_west
    pix_d1[0] pix_d1[1] pix_d1[2] pix_d1[3] pix_d1[4]
    pix_d1[5] pix_d1[6] pix_d1[7] pix_d1[8] pix_d1[9]
}
set ::pad_map(south) {
    core_clk pix_d0[5] pix_d0[4] pix_d0[3] pix_d0[2] pix_d0[1] pix_d0[0]
    pad_vdd_south_0 pad_vss_south_0 ring_clk ring_in ring_out pad_iovss_south
    rst_n test_mode scan_en pad_vdd_south_1 pad_vss_south_1
}
set ::pad_map(east) {
    res_d0[0] res_d0[1] res_d0[2] res_d0[3] res_d0[4] res_d0[5] res_d0[6]
    pad_vss_east res_d0[7] res_d0[8] res_valid res_clk pad_iovdd_east
    res_d0[9] res_d0[10] res_d0[11] res_d0[12] res_d0[13] res_d0[14] res_d0[15]
    pad_vdd_east res_d0[16] res_d0[17]
}
set ::pad_map(north) {
    res_d1[0] res_d1[1] res_d1[2] res_d1[3] res_d1[4] pad_vss_north
    res_d1[5] res_d1[6] res_d1[7] res_d1[8] res_d1[9] res_d1[10] pad_iovss_north
    res_d1[11] res_d1[12] res_d1[13] res_d1[14] res_d1[15] res_d1[16] pad_vdd_north
    res_d1[17] res_ready
}

# Pad ring dimensions: pad pitch and depth, corner cell, bond pad plus
# seal-ring offset, and the filler kept on each side of a supply pad
set ::pad_width 80.0
set ::pad_depth $::env(IO_LENGTH)
set ::io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set ::supply_filler 10.0

# Each side of the die is the larger of the pad bound and the core bound
proc edge_length_for_pads { edge } {
    set supply_pads [llength [lsearch -all -glob $::pad_map($edge) pad_*]]
    set pads [llength $::pad_map($edge)]
    return [expr {$pads * $::pad_width + 2 * ($::pad_depth + $::io_offset) \
        + 2 * $supply_pads * $::supply_filler}]
}

# The core ring keeps a gap to the pad ring, where the straps from the
# supply pads land
set ring_gap 10.0
set ring_depth [expr {$::env(CORE_RING_OFFSET) + 2 * $::env(CORE_RING_WIDTH) \
    + $::env(CORE_RING_SPACING) + $ring_gap}]
set core_margin [expr {$::io_offset + $::pad_depth + $ring_depth}]

set die_width [expr {max([edge_length_for_pads south], [edge_length_for_pads north], \
    $core_width + 2 * $core_margin)}]
set die_height [expr {max([edge_length_for_pads west], [edge_length_for_pads east], \
    $core_height + 2 * $core_margin)}]

# Die on a 10 um grid
set die_width [expr {10.0 * ceil($die_width / 10.0)}]
set die_height [expr {10.0 * ceil($die_height / 10.0)}]

# Core on the site grid, centred in the die
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set core_width [expr {$site_width * floor($core_width / $site_width)}]
set core_height [expr {$row_height * floor($core_height / $row_height)}]
set core_x [expr {$site_width * round(($die_width - $core_width) / 2 / $site_width)}]
set core_y [expr {$row_height * round(($die_height - $core_height) / 2 / $row_height)}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "Die %.0f x %.0f um, core %.2f x %.2f um at (%.2f, %.2f)" $die_width $die_height $core_width $core_height $core_x $core_y]
foreach edge {west south east north} {
    puts [format "Pads %-5s %2d, pad bound %.0f um" $edge [llength $::pad_map($edge)] [edge_length_for_pads $edge]]
}

# CHIP_ID tie cells. The floorplan's tie repair would replace each of them
# with a copy of its own, so they are dont_touch from here on. They join the
# supplies first, since global_connect passes over dont_touch cells.
set chip_id_ties {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_chip_id.* [$inst getName]]
        && [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend chip_id_ties $inst
    }
}
if {[llength $chip_id_ties] != 16} {
    utl::error FLW 104 "Found [llength $chip_id_ties] CHIP_ID tie cells, not 16"
}
# Only the ties join here, because scan_replace in flow/scan.tcl fails on
# cells whose supplies are already connected
add_global_connection -net VDD -inst_pattern {.*u_chip_id\..*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*u_chip_id\..*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst $chip_id_ties {
    $inst setDoNotTouch 1
}
puts "CHIP_ID: [llength $chip_id_ties] tie cells kept"

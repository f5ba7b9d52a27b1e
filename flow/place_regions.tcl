# Channel units grouped for global placement, which keeps the others in the
# central band

source flow/units.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [sram_rows $block]
set band_bottom [lindex $rows 1 1]
set band_top [lindex $rows 2 0]

# The global placer keeps the cells of no group out of a region's boxes, but
# spreads a group's own cells over the region's bounding box without seeing
# the other cells, and it counts every fixed instance of the core against a
# region's area. A region for each channel, smaller than the SRAMs' 1.4 mm2,
# then gets a negative target density (GPL-0302, then GPL-0305). The channel
# units therefore form one group whose region is the core less the band, so
# that the band's units land in the band. Channel cells that land in the band
# are moved to their channel after global placement (flow/place_release.tcl).
set channel_units {u_bank_* u_acc_lane* u_dec_lane*}

# Density as the flow would set it for the whole core. With the region in
# place its lower bound would count the channels as full.
set density [place_density_with_lb_addon]
set ::env(PLACE_DENSITY) $density
unset ::env(PLACE_DENSITY_LB_ADDON)

set region [odb::dbRegion_create $block channels]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_bottom
odb::dbBox_create $region [$core xMin] $band_top [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region channels]

lassign [core_cell_units $block] cells units
set grouped [dict create]
set free [dict create]
foreach inst $cells unit $units {
    set matched 0
    foreach pattern $channel_units {
        if {[string match $pattern $unit]} {
            set matched 1
        }
    }
    if {$matched} {
        $group addInst $inst
        dict incr grouped $unit
    } else {
        dict incr free [expr {$unit eq "" ? "unknown" : $unit}]
    }
}
foreach pattern $channel_units {
    if {[llength [dict keys $grouped $pattern]] == 0} {
        utl::error FLW 181 "No cells found for the channel units $pattern"
    }
}

puts [format "Central band from %.2f to %.2f um, placement density %.3f" \
    [ord::dbu_to_microns $band_bottom] [ord::dbu_to_microns $band_top] $density]
foreach unit [lsort [dict keys $grouped]] {
    puts [format "Channel unit %-16s %5d cells" $unit [dict get $grouped $unit]]
}
foreach unit [lsort [dict keys $free]] {
    puts [format "Band unit    %-16s %5d cells" $unit [dict get $free $unit]]
}

# Channel cells out of the central band, then the scan chains

source flow/units.tcl

set block [ord::get_db_block]
set group [$block findGroup channels]
if {$group eq "NULL"} {
    utl::error FLW 182 "No channels group from flow/place_regions.tcl"
}
set rows [sram_rows $block]
set band_bottom [lindex $rows 1 1]
set band_top [lindex $rows 2 0]
set band_height [expr {double($band_top - $band_bottom)}]

# Channels inside the SRAM halos, from the bottom
set margin [ord::microns_to_dbu 20]
set channels [list \
    [list [expr {[lindex $rows 0 1] + $margin}] [expr {[lindex $rows 1 0] - $margin}]] \
    [list [expr {[lindex $rows 2 1] + $margin}] [expr {[lindex $rows 3 0] - $margin}]]]

# A unit's channel is the one that holds most of its cells
lassign [core_cell_units $block] cells units
foreach inst $cells unit $units {
    set unit_of([$inst getName]) $unit
}
set balance [dict create]
foreach inst [$group getInsts] {
    set unit $unit_of([$inst getName])
    set y [lindex [$inst getLocation] 1]
    if {$y < $band_bottom} {
        dict incr balance $unit 1
    } elseif {$y > $band_top} {
        dict incr balance $unit -1
    }
}

# Each moved cell keeps its x and its order in y, so that cells near the
# band's edge land near the channel's edge facing the band
set moved [dict create]
foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    if {$y < $band_bottom || $y > $band_top} continue
    set unit $unit_of([$inst getName])
    if {[dict exists $balance $unit] && [dict get $balance $unit] != 0} {
        set below [expr {[dict get $balance $unit] > 0}]
    } else {
        set below [expr {$y - $band_bottom < $band_top - $y}]
    }
    if {$below} {
        lassign [lindex $channels 0] low high
        set new_y [expr {round($high - ($y - $band_bottom) / $band_height * ($high - $low))}]
        dict incr moved "channel 0"
    } else {
        lassign [lindex $channels 1] low high
        set new_y [expr {round($low + ($band_top - $y) / $band_height * ($high - $low))}]
        dict incr moved "channel 1"
    }
    $inst setLocation $x $new_y
}
dict for {channel count} $moved {
    puts "Cells moved from the band to $channel: $count"
}

# The group has done its work. Legalization and repair place freely.
set region [$group getRegion]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

source flow/scan_stitch.tcl

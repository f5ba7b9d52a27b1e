# SRAM rows: A banks west, B banks east, a spine between them

source flow/checks.tcl

# Spine between the two SRAMs of a row, and the channel from one SRAM row to
# the next. The central band takes the rest of the core height.
set spine_width 100
set channel_height 320

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MACRO)} {
        lappend srams $inst
    }
}
if {[llength $srams] != 8} {
    utl::error FLW 130 "Found [llength $srams] $::env(SRAM_MACRO) instances, expected 8"
}
set master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]

# Columns on the site grid, the two rows centred about the spine
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set west [expr {$core_left + ($core_right - $core_left - 2 * $sram_width - $spine_width) / 2}]
set west [expr {$site_width * round($west / $site_width)}]
set east [expr {$west + $sram_width + $spine_width}]
set east [expr {$site_width * round($east / $site_width)}]

# Rows from the bottom. The pins lie along the bottom edge in R0, so each
# row below a channel is mirrored (MX) to face it and each row above stays R0.
set rows [list \
    0 MX $core_bottom \
    2 R0 [expr {$core_bottom + $sram_height + $channel_height}] \
    3 MX [expr {$core_top - 2 * $sram_height - $channel_height}] \
    1 R0 [expr {$core_top - $sram_height}]]

foreach {bank orientation y} $rows {
    foreach {side x} [list a $west b $east] {
        set matches {}
        foreach inst $srams {
            if {[string match "*u_bank_$side$bank*" [$inst getName]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            utl::error FLW 131 "Bank $side$bank matches [llength $matches] SRAMs"
        }
        set name [[lindex $matches 0] getName]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    }
}

check_macros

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

set west [expr {$core_left + ($core_right - $core_left - 2 * $sram_width - $spine_width) / 2}]
set west [expr {0.48 * round($west / 0.48)}]
set east [expr {$west + $sram_width + $spine_width}]
set east [expr {0.48 * round($east / 0.48)}]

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

# Halos as hard placement blockages
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
foreach inst $srams {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] \
        [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] \
        [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# The spine beside each SRAM row carries the clock trunk and the buses
# between the central band and the channels. A soft blockage keeps logic out
# of it and leaves room for repair buffers.
foreach {bank orientation y} $rows {
    set bottom [ord::microns_to_dbu $y]
    set blockage [odb::dbBlockage_create $block \
        [expr {[ord::microns_to_dbu [expr {$west + $sram_width}]] + $halo}] $bottom \
        [expr {[ord::microns_to_dbu $east] - $halo}] [expr {$bottom + [$master getHeight]}]]
    $blockage setSoft
}

check_macros

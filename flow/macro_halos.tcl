# SRAM halos and the spine, after the macro placer has found every SRAM fixed
# (it would count these blockages as well as the SRAMs they cover)

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MACRO)} {
        lappend srams $inst
    }
}

# Halos as hard placement blockages
foreach inst $srams {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] \
        [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] \
        [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# The spine between the two SRAMs of a row carries the clock trunk and the
# buses between the central band and the channels. A soft blockage keeps
# logic out of it and leaves room for repair buffers.
foreach west $srams {
    foreach east $srams {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        if {[$west_box yMin] != [$east_box yMin] || [$west_box xMax] >= [$east_box xMin]} continue
        set blockage [odb::dbBlockage_create $block \
            [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
            [expr {[$east_box xMin] - $halo}] [$west_box yMax]]
        $blockage setSoft
    }
}

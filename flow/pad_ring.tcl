# Pad ring from the pad map in floorplan.tcl

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $::io_offset

# The pad of a signal port is the pad cell whose pad pin is on the port's net
proc pad_of { name } {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 101 "No port or supply pad named $name"
        }
        return $inst
    }
    set pads {}
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
            lappend pads [$iterm getInst]
        }
    }
    if {[llength $pads] != 1} {
        utl::error FLW 102 "Port $name has [llength $pads] pad cells, expected one"
    }
    return [lindex $pads 0]
}

# Pads are spread evenly along each edge. A supply pad keeps a filler of
# at least supply_filler on both sides, since some of the kit's supply pads
# break its rules where they abut another pad.
set die [[ord::get_db_block] getDieArea]
foreach {edge row length} [list \
    west IO_WEST [ord::dbu_to_microns [$die dy]] \
    south IO_SOUTH [ord::dbu_to_microns [$die dx]] \
    east IO_EAST [ord::dbu_to_microns [$die dy]] \
    north IO_NORTH [ord::dbu_to_microns [$die dx]]] {

    set names $::pad_map($edge)
    set start [expr {$::io_offset + $::pad_depth}]
    set free [expr {$length - 2 * $start - [llength $names] * $::pad_width}]

    set gaps {}
    set previous ""
    foreach name [concat $names [list ""]] {
        set gap 0.0
        if {[string match pad_* $previous] || [string match pad_* $name]} {
            set gap $::supply_filler
        }
        lappend gaps $gap
        set free [expr {$free - $gap}]
        set previous $name
    }
    if {$free < 0} {
        utl::error FLW 103 "Edge $edge is [expr {-$free}] um short for its pads"
    }
    set extra [expr {floor($free / [llength $gaps])}]

    set location $start
    foreach name $names gap [lrange $gaps 0 end-1] {
        set location [expr {$location + $gap + $extra}]
        place_pad -row $row -location $location [[pad_of $name] getName]
        set location [expr {$location + $::pad_width}]
    }
}

place_corners sg13g2_Corner

set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# Bond pads outside the pad cells
set pads [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] $pads

remove_io_rows

# Each signal port's pin lies on the bond pad's TopMetal1, under its
# TopMetal2 opening, since signals stay at or below TopMetal1. The supply
# ports keep TopMetal2, where the grid meets the pads.
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set moved 0
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        set boxes {}
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$boxes eq ""} continue
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        foreach box $boxes {
            odb::dbBox_create $pin $top_metal1 {*}$box
        }
        $pin setPlacementStatus $status
        incr moved
    }
}
puts "Port pins moved to TopMetal1: $moved"

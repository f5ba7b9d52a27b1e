# Core clock arrival at each stage of the tree, at the slow corner in
# function mode: the earliest and latest output arrival of each stage, from
# the pad pin of pad_core_clk.
#
#   LAAGER_DB=DATABASE.odb [LAAGER_SPEF=SLOW.spef] openroad -no_init -exit scripts/clock_levels.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(LAAGER_DB)
source $platform/setRC.tcl
read_sdc constraints/laager_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(LAAGER_SPEF)]} {
    read_spef $::env(LAAGER_SPEF)
    set parasitics "extracted ([file tail $::env(LAAGER_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
sta::find_timing -full_update

proc arrival { pin } {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [expr {[$path arrival] * 1e9}]
}

set origin [arrival pad_core_clk/pad]
set stages {
    "input pad"                {pad_core_clk}            p2c
    "trunk buffer 0"           {clock_trunk_0}           X
    "trunk buffer 1"           {clock_trunk_1}           X
    "trunk buffer 2"           {clock_trunk_2}           X
    "trunk buffer 3"           {clock_trunk_3}           X
    "trunk end, spine centre"  {clock_trunk_4}           X
    "distribution level 3"     {clock_tree_3_*}          X
    "distribution level 2"     {clock_tree_2_*}          X
    "distribution level 1"     {clock_tree_1_*}          X
    "node: clock gate"         {gates}                   GCLK
    "node: buffer"             {clock_node_*}            X
    "leaf buffer"              {clock_leaf_*}            X
}
puts "Core clock stages at slow in function mode, $parasitics, from the pad pin"
puts [format "%-26s %6s %8s %8s" stage cells earliest latest]
foreach {label pattern pin} $stages {
    set values {}
    if {$pattern eq "gates"} {
        set cells [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *]
    } else {
        set cells [get_cells $pattern]
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        set value [arrival $name/$pin]
        if {$value ne ""} {
            lappend values [expr {$value - $origin}]
        }
    }
    if {[llength $values] == 0} {
        puts [format "%-26s %6d %8s %8s" $label 0 - -]
        continue
    }
    puts [format "%-26s %6d %8.3f %8.3f" $label [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Sinks: register and SRAM clock pins below the leaf buffers
set values {}
foreach net [get_nets clock_leaf_*_net] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set value [arrival [get_full_name $pin]]
        if {$value ne ""} {
            lappend values [expr {$value - $origin}]
        }
    }
}
puts [format "%-26s %6d %8.3f %8.3f" "sinks" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

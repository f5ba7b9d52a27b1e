# Core power grid: TopMetal1/TopMetal2 ring, a TopMetal1/TopMetal2 mesh with
# via stacks down to the Metal1 rails, and Metal5 straps across the SRAMs'
# Metal4 supply pins. pdn_finish.tcl joins the ring to the supply pads.

# Supply pins of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE

# Lines on TopMetal2 wider than 5 um keep 5 um apart where they run side by
# side for over 50 um, so the ring's two nets are 5 um apart
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $::env(CORE_RING_WIDTH) -spacings $::env(CORE_RING_SPACING) \
    -core_offsets $::env(CORE_RING_OFFSET)

# A Metal1 rail carries 0.26 mA at 60% of its LEF limit. With a via stack
# of each net every 30 um along a rail, the densest clock buffer and lane
# rows stay near 0.17 mA, and the stacks pass little current between
# neighbours at different potential.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 30.0 -offset 10.0 \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 \
    -extend_to_core_ring

# Four cuts a layer carry a stack's current at under half the Via1 limit
# and keep its Metal2 to Metal4 pads to three routing tracks
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: VDD! (periphery, bottom 39 um in R0), VDDARRAY! and VSS! run upright
# on Metal4. A 20 um pitch puts at least one VDD strap across the periphery
# pins in either orientation. The SRAM obstructs Metal1 to Metal4 itself, and
# routing blockages on the free Metal5 tracks keep every signal off it.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACRO) -voltage_domains CORE \
    -grid_over_boundary -obstructions Metal5
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

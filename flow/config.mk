# ORFS settings for laager_chip on IHP SG13G2

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = laager_chip
export DESIGN_NICKNAME = laager

# Runs repeat exactly only with a fixed thread count
override NUM_CORES = 8
export NUM_CORES
export OR_SEED = 1

export OPENROAD_EXE = $(shell command -v openroad)
export OPENSTA_EXE  = $(shell command -v sta)
export YOSYS_EXE    = $(shell command -v yosys)

#-------------------------------------------------------------------------------
# Sources and libraries

export VERILOG_FILES      = $(LAAGER_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/laager_flow.sdc

# Kept for the stages after the tree, where SDC_FILE is no longer set
export LAAGER_SDC = constraints/laager_flow.sdc

export SRAM_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SRAM_MACRO).gds

# The SRAM views are run-time copies, see Makefile.flow
export CORNERS = slow fast
export SLOW_LIB_FILES = \
    $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(LAAGER_VIEWS)/$(SRAM_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES = \
    $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(LAAGER_VIEWS)/$(SRAM_MACRO)_fast_1p32V_m55C.lib

# Synthesis maps against the corner that setup closes at
export LIB_FILES = $(SLOW_LIB_FILES)

# ABC would otherwise use input pads as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

#-------------------------------------------------------------------------------
# Synthesis

# The area script gives faster logic on this kit than the delay script
export ABC_AREA = 1

# core_clk, which the flow SDC sets only through laager_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695

#-------------------------------------------------------------------------------
# Floorplan

export PRE_FLOORPLAN_TCL    = flow/floorplan.tcl
export FOOTPRINT_TCL        = flow/pad_ring.tcl
export MAKE_TRACKS          = flow/make_tracks.tcl
export FASTROUTE_TCL        = flow/fastroute.tcl
export POST_FLOORPLAN_TCL   = flow/scan.tcl
export MACRO_PLACEMENT_TCL  = flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = flow/macro_halos.tcl
export PDN_TCL              = flow/pdn.tcl
export POST_PDN_TCL         = flow/pdn_finish.tcl

# Synthesis buffers are removed before placement and counted without
export REMOVE_ABC_BUFFERS = 1

# The pads are the port buffers
export DONT_BUFFER_PORTS = 1

# Core ring between the core and the pad ring
export CORE_RING_OFFSET  = 10
export CORE_RING_WIDTH   = 10
export CORE_RING_SPACING = 5

# SRAM halo, also read by the macro placer, which then finds every SRAM fixed
export MACRO_PLACE_HALO = 10 10

#-------------------------------------------------------------------------------
# Placement

export PLACE_DENSITY_LB_ADDON = 0.2

# The pads place every pin, so the stage before pin placement never runs and
# the chains are stitched after global placement
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# Scan muxes add about 0.18 ns to every path at the slow corner
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl
export PLACE_SETUP_MARGIN    = 0.1

#-------------------------------------------------------------------------------
# Clock tree

# The Liberty fanout limit of 8 binds the tree too. Buffers every 200 um
# keep the trunk's stages few, and levels are balanced across the clock gates.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 200 -balance_levels -apply_ndr none

# Timing repair after the tree runs in the hook, with the SDC read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_repair.tcl

# The SRAM data inputs need about 1 ns of hold at slow
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.05

#-------------------------------------------------------------------------------
# Routing and fill

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_GLOBAL_ROUTE_TCL = flow/route_repair.tcl

# The stock repair after global routing has no bound on hold rounds, so the
# hook repairs instead
export SKIP_INCREMENTAL_REPAIR = 1

# Antennas are repaired in the hook, with a margin
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Slew and capacitance repair keeps 20% below Liberty's limits, since the
# extracted wires came out longer than the estimates: route-1 had 74 slew
# and 61 capacitance pins over at slow
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Worst setup slack in ns with which detailed routing may start
export LAAGER_ROUTE_SETUP_LIMIT = 0.3

# Decap cells are left out of the fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

#-------------------------------------------------------------------------------
# Final reports

# IR drop is judged on its own workload outside the flow
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = flow/final_report.tcl

# The stock metrics reports repeat the hooks' own at each stage
export SKIP_REPORT_METRICS = 1

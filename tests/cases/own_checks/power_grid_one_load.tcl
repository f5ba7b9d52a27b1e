# One cell draws current on the whole VSS grid, to compare the solver's rail
# currents with the load (see doc/plan.rst, Power grid).
#   LAAGER_DB=build/h5-exp/base.odb LAAGER_VSRC=build/h5-exp/base/VSS.vsrc \
#   LAAGER_LOAD=u_core.g_two_lanes.u_dec_lane1.u_lane_gate.u_cell LAAGER_OUT=build/h5-exp/one_load \
#   openroad -exit tests/cases/own_checks/power_grid_one_load.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(LAAGER_DB)

# Resistances of the technology LEF
foreach {layer ohms} {Metal1 0.135 Via1 20 Metal2 0.103 Via2 20 Metal3 0.103 Via3 20 Metal4 0.103
                      Via4 20 Metal5 0.103 TopVia1 4 TopMetal1 0.021 TopVia2 2.2 TopMetal2 0.0145} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# 0.264 mW, so 0.22 mA, in one cell and nothing anywhere else
foreach inst [[ord::get_db_block] getInsts] {
    set power [expr {[$inst getName] eq $::env(LAAGER_LOAD) ? 2.64e-4 : 0.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}

set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(LAAGER_OUT)
analyze_power_grid -net VSS -vsrc $::env(LAAGER_VSRC) -voltage_file $::env(LAAGER_OUT)/VSS.voltage.csv \
    -enable_em -em_outfile $::env(LAAGER_OUT)/VSS.current.csv

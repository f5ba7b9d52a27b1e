# Laager-SLD, flat chip level laager (laager_chip)
include = "signoff/laager.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/laager/results/ihp-sg13g2/laager/base/1_2_yosys.v"
odb = "build/laager/results/ihp-sg13g2/laager/base/6_final.odb"
gds = "build/laager/results/ihp-sg13g2/laager/base/6_final.gds"

# Pad views by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/laager_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laager_shift.sdc"]

[power]
workload = "test=sustained"

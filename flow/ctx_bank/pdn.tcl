# ctx_bank power grid

source flow/ctx_bank/load.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# M1 and M2 rails along the rows, M5 straps across them, and M6 straps that are
# the bank's supply pins, for the top to reach from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays up to V5 keep their cuts 34 nm apart, which meets the
# deck's 33 nm, so no -cut_pitch is given. Only V6 and above need one.
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# The same M5 straps cross each SRAM and land on its M4 supply stripes.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(DEF_OUT)

source flow/common/platform.tcl
source flow/tile/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)
source flow/common/supply.tcl

# GRID
# Rails on M1 and M2 follow the rows. M5 straps run north to south and M6
# straps east to west, and the M6 straps are the tile's supply pins, which
# the top crosses with its M7 straps.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(STAGE_OUT)/$::env(DESIGN).odb

# Power grid: M1 and M2 rails, M5 to M9 straps, a macro grid on M5, the supply pins on M9

source [file join [file dirname [info script]] load.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails are doubled on M2 so that the via stack to M5 lands on a wire of each layer.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_top_width -pitch $strap_top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_top_width -pitch $strap_top_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the kit's spacing rules allow, so their pitch is given here.
# A stack from M6 straight to M9 also left M7 landings wider than M7 may be, so M7 has straps of its own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros' supply pins run on M4, so M5 straps cross them and meet the core's M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x64} -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_m5_width -pitch $macro_strap_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Connectivity
# M8 and M9 carry no resistance in the kit's estimates, and the grid check needs one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)

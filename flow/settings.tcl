# Layout settings of the vocoder engine by stage (um unless named)

# Floorplan
set core_utilization 53
set die_aspect 1.4
set core_margin 2.16
set macro_halo 2.0
set weight_channel 28.0
set history_channel 20.0
set history_pair_gap 12.0
set channel_mouth 6.0
set tap_distance 25
# Core width and height fixed at RTL freeze, or empty to derive them from the netlist
set frozen_core {}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layer_bottom M2
set signal_layer_top M7

# Power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set macro_strap_m5_width 0.12
set macro_strap_m5_pitch 2.16
set macro_grid_halo 1.0
set strap_top_width 1.6
set strap_top_pitch 12.5
set supply_pin_layer M9

# Placement
set place_density 0.62

# Scan
set scan_chains_core 15
set scan_chains_apb 1
set scan_chain_limit 780
set scan_enable_fanout 32
set asynchronous_inputs {rst_n presetn}

# Functional mode of the vocoder engine (ps, fF)

# Clocks
# Each sign-off configuration sets CORE_PERIOD to its grade (1000, 909 or 833 ps), and the flow to the period
# that the layout closes at (833 ps landscape, 909 ps tall). A session without it gets the 1.0 GHz part.
if {![info exists core_period]} {
  set core_period 1000
  if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
  }
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan_en low so that every scan flop captures its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take twice the derate of the other cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Weight stream
set weight_inputs [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set_input_delay {*}$core_clock -max 550 $weight_inputs
set_input_delay {*}$core_clock -min 0 $weight_inputs
set_output_delay {*}$core_clock -max 550 [get_ports wgt_tready]
set_output_delay {*}$core_clock -min 0 [get_ports wgt_tready]

# Mel input
set mel_inputs [get_ports {mel_tdata[*] mel_tvalid mel_tlast}]
set_input_delay {*}$core_clock -max 450 $mel_inputs
set_input_delay {*}$core_clock -min 0 $mel_inputs
set_output_delay {*}$core_clock -max 450 [get_ports mel_tready]
set_output_delay {*}$core_clock -min 0 [get_ports mel_tready]

# PCM output
set pcm_outputs [get_ports {pcm_tdata[*] pcm_tvalid pcm_tlast}]
set_output_delay {*}$core_clock -max 400 $pcm_outputs
set_output_delay {*}$core_clock -min 0 $pcm_outputs
set_input_delay {*}$core_clock -max 400 [get_ports pcm_tready]
set_input_delay {*}$core_clock -min 0 [get_ports pcm_tready]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports
# Chains 0 to 14 run on clk and chain 15 on pclk. Scan inputs reach only SI pins. The clk chains' ends keep
# 500 ps at either grade, and chain 15 keeps 4 ns of pclk.
set core_scan_in [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { string cat "scan_in\[$chain\]" }]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$core_clock -max 500 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# Resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# rst_n and presetn change at any time and enter through reset_sync, so only their wires are bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizer may take a reset edge in either cycle, so a hold check from the port means nothing.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Every crossing goes through sync_2ff or is a held word qualified by one, so bound the wire to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The synchronizers settle the arrival in the receiving domain, so hold between the clocks is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# A patch that adds more registers at one place than free spare flops lie within reach: 60
# registers that read the run flag and drive nothing yet. The metal-only stage must stop on it, and add no cell.
set registers {}
for {set index 0} {$index < 60} {incr index} {
  lappend registers [dict create name eco_added$index master SDFHx1_ASAP7_75t_L register_master DFFHQNx1_ASAP7_75t_L q_pin QN \
    q_net eco_r${index}_qn d_net eco_r${index}_d clock {port clk} \
    drivers [dict create run_active_qn {{u_core_regs.run_active$_SDFFE_PP0P_} QN}] cells {}]
}
set patch [dict create revision {} points {} registers $registers]

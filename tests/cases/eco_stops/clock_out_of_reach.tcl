# A patch that adds one register beside the PCM output, clocked by pclk, whose tree ends at
# the APB port on the far side of the block. The metal-only stage must stop on it, and add no cell.
set register [dict create name eco_added0 master SDFHx1_ASAP7_75t_L register_master DFFHQNx1_ASAP7_75t_L q_pin QN \
  q_net eco_r0_qn d_net eco_r0_d clock {port pclk} \
  drivers [dict create tvalid_qn {{u_pcm_out.tvalid_q$_DFFE_PP_} QN}] cells {}]
set patch [dict create revision {} points {} registers [list $register]]

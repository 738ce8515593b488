# A patch with more XOR gates at one point than free spares lie within reach: a chain of 64 XOR2 gates, each
# with one input tied low, between the run flag and its loads. The metal-only stage must stop on it, and add
# no cell. The point names its driver by the register, and a layout by the spare rule has about 55 spare
# XOR2 gates in all, so the case holds on any layout of the RTL. The tall layout took the first chain of 24 gates.
set cells {}
set previous eco_kept_run_active
for {set index 0} {$index < 64} {incr index} {
  set output [expr {$index == 63 ? "run_active_qn" : "eco_chain${index}_y"}]
  lappend cells [dict create name eco_chain$index master XOR2x1_ASAP7_75t_L \
    pins [dict create A $previous B eco_tied Y $output]]
  set previous $output
}
set patch [dict create revision {} points [list [dict create net run_active_qn driver {{u_core_regs.run_active$_SDFFE_PP0P_} QN} \
  kept eco_kept_run_active kind chain divisors {} drivers {} cells $cells]]]

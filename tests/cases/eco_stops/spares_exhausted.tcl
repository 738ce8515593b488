# A patch of release 1.3 with more XOR gates at one point than free spares lie within reach: a chain of 24
# XOR2 gates, each with one input tied low, between the start accept gate and its loads. The metal-only
# stage must stop on it, and add no cell.
set cells {}
set previous eco_kept_016316_
for {set index 0} {$index < 24} {incr index} {
  set output [expr {$index == 23 ? "_016316_" : "eco_chain${index}_y"}]
  lappend cells [dict create name eco_chain$index master XOR2x1_ASAP7_75t_L \
    pins [dict create A $previous B eco_tied Y $output]]
  set previous $output
}
set patch [dict create revision {} points [list [dict create net _016316_ driver {_055741_ Y} \
  kept eco_kept_016316_ kind chain divisors {} drivers {} cells $cells]]]

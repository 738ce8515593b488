Release 1.8
===========

Release 1.8 is one new layout of release 1.7's function for a chip that runs
the engine at 1.2 GHz (833 ps). The layout was closed at 833 ps and is signed
off three times on the same netlist and DEF, at 1000, 909 and 833 ps. It
goes into release 1.7's slot. The outline, the pins and their order and the
M8, V8 and M9 wires are release 1.7's, and the LEF is release 1.7's file byte
for byte (``cmp``). Synthesis, placement, the clock tree, the scan chains,
the spares and the routing are new. The register map and IDENT
(0x0107_1020) stay as they were, and the revision cells still give 0x0107.

Release 1.7 misses 833 ps by 44.7 ps at SS. Two RTL changes behind the port
registers remove the causes that no layout can remove. The weight row
register no longer takes an enable from ``wgt_tvalid`` (commits f3f956b and
ed70b97), and the PCM output chooses its next word before ``pcm_tready``
arrives (f3f956b). The rest came from synthesis and repair at 833 ps and
from a layout whose global route ends with no edge over capacity. At
1.0 GHz the block draws 54.59 mW on the sustained workload, 0.20 mW more
than release 1.7, well inside the 1.1 mW that the speed-up may cost.

Run of record
-------------

The run of record is signoff-21: ``make signoff SIGNOFF_FLAGS=--record`` in
a clean clone of commit df8aec7 beside the project's other checkouts, with
an empty build folder and an empty HOME. It rebuilt release 1.7 from
578e69d for the frozen check, synthesized and laid out the tree's sources
(DEF SHA-1 65026e38, the same file as the working tree's signoff-20) and
signed off the three grades one after the other in 65 minutes.

* The three configurations gave SIGNOFF PASS (31, 30 and 30 checks
  passed), with antenna, levels and record not applicable, since the run
  wrote its figures into runs/signoff.csv. Every goal was met at each grade
  (lanes busy, both die area goals and power), and the six planted faults
  were caught. Every figure equals signoff-20's but the simulator's run
  time.
* ``make checks`` then passed in the same run (stall slack at the three
  periods, clock, cells, SLVT by group, spares, reset, forced stall,
  PCM_HELD, scan shift and the routed netlist's equivalence).
* The release bars, ``make signoff-release``, then gave SIGNOFF PASS for
  each grade with nothing open (run release-1.8: 32, 31 and 31 checks
  passed, the record among them, in 50 minutes), and ``make checks``
  passed after them.
* ``make release-1.8`` rebuilds the same DEF from commit df8aec7 (1 min 18
  s with release 1.7 already built).
* ``make view-check`` in the same clone held the rebuilt Liberty models of
  the three corners in both modes to flat timing with sign-off's
  parasitics: 31,716 figures, no miss, the worst 0.93 ps (hold from
  ``pcm_tready`` at FF). The LEF is release 1.7's byte for byte, and the
  models written again at 1000 and 909 ps equal the built ones.
* CI (``bash .ci/run``) in a clean clone of commit f88bdfe with an empty
  HOME passed in 17 min 48 s beside the release bars of this run, with the
  function checks beside the flow and the ECO stage. One after the other
  the same checks took 22 min 47 s beside this run's sign-off (commit
  57ab8c3). Its ``make ci-eco`` replayed the changes of releases 1.1, 1.4
  and 1.7 bit for bit and showed the metal-only stage stopping on its three
  bad inputs on release 1.8's layout.

The sign-off lines are in release-1.8/signoff-21-excerpt.txt, the release
bars in release-1.8/release-excerpt.txt and the checks in
release-1.8/checks-excerpt.txt.

.. image:: layout.png
   :width: 480
   :alt: The routed block of release 1.8 with its spare cell clusters in red

Sign-off in the working tree
----------------------------

Run signoff-20 is ``make signoff`` in the working tree with the sources of
commit 187001a, one build signed off with signoff/vocoder.toml,
signoff/vocoder_1g1.toml and signoff/vocoder_1g2.toml. ``make checks`` ran
on the same layout at commit ca7327b, which adds the SLVT report by path
group and leaves the layout as it was.

Each grade passed every check but ``record`` (31, 30 and 30 checks passed).
Antenna and levels were not applicable, and the planted faults, which only
the 1.0 GHz configuration lists, were all six caught. Every goal was met at
each grade (lanes busy, both die area goals and power). The frozen table
found no change to the ports, pins, pin order, outline, M8, V8 or M9 against
release 1.7's DEF.

The record check compares a run with the figures of signoff-19 in
runs/signoff.csv. At 1.0 and 1.1 GHz it failed on setup slack alone, which
is now 76 ps better than recorded. At 1.2 GHz it could not run, because the
file has no row for that grade yet. It passes once ``--record`` has written
the new figures. ``make checks`` passed. From the three reports and the
checks:

::

  vocoder      record: setup_slack_ns fail 0.19804, recorded as 0.12218 (within 0.02)
  vocoder_1g1  record: setup_slack_ns fail 0.10704, recorded as 0.031183 (within 0.0182)
  vocoder_1g2  record: error runs/signoff.csv has no row for vocoder_1g2: run once with --record, and commit it
  vocoder      goals: power_mw pass 54.593 (at most 55.5)
  vocoder_1g1  goals: power_mw pass 59.848 (at most 60.7)
  vocoder_1g2  goals: power_mw pass 65.133 (at most 66.2)

  check_cells: 60466 standard cells, 6010 SLVT (9.9%, limit 32%)
  check_spares: 55 clusters, 770 spare cells and 55 tie cells, 0 used by the patch, 770 free
  check_spares: revision cells give 0x0107, the RTL 0x0107
  clock: ss: clk insertion 278.6 ps at u_wgt_b0.u_macro/clk, limit 350
  clock: ss: clk mean arrival 233.6 ps, release 1.7 238.8, within 10
  clock: ss: clk skew 35.4 ps over 11249 sinks (8 SRAMs), earliest 243.2 ps at u_sched.taps_half[14]$_DFF_P_/CLK, limit 80
  stall: 833 ps: ss worst setup slack 129.2 ps at u_sched.word_tap_ptr[1]$_DFFE_PP_/D, 907 endpoints (883 register, 8 lane group gate, 8 SRAM gate, 8 SRAM, 0 port)
  checks: PASS

Diagnosis at 833 ps
-------------------

Before anything was changed, release 1.7's routed layout was timed at 833 ps at
SS, TT and FF in the functional mode, with 5% OCV, the 30 ps setup
uncertainty and the parasitics of signoff-19 (run diag-833, ``make
timing-corners`` with CHECK_PERIOD=833 and the scripts of commit c17cd6c).
Release 1.8 was timed the same way with the parasitics of signoff-20's
833 ps configuration. The specification gives the cause of each miss (The
1.2 GHz grade, What limits 833 ps).

.. list-table:: Worst setup slack by group at 833 ps (ps) and failing endpoints at SS
   :header-rows: 1
   :widths: 20 10 10 10 8 10 10 10 8

   * - group
     - 1.7 SS
     - 1.7 TT
     - 1.7 FF
     - 1.7 failing
     - 1.8 SS
     - 1.8 TT
     - 1.8 FF
     - 1.8 failing
   * - register to register
     - -34.1
     - +208.6
     - +334.7
     - 197
     - +38.4
     - +258.0
     - +373.0
     - 0
   * - SRAM read (est.)
     - +347.4
     - +406.3
     - +436.4
     - 0
     - +339.1
     - +398.9
     - +430.8
     - 0
   * - into the SRAMs (est.)
     - -10.9
     - +214.5
     - +341.0
     - 1
     - +138.9
     - +313.8
     - +412.5
     - 0
   * - weight port
     - -36.3
     - +46.7
     - +91.2
     - 254
     - +30.9
     - +95.5
     - +127.1
     - 0
   * - mel port
     - +28.1
     - +124.0
     - +177.5
     - 0
     - +48.3
     - +137.4
     - +184.1
     - 0
   * - PCM port
     - -44.7
     - +91.5
     - +160.6
     - 12
     - +59.3
     - +158.7
     - +210.0
     - 0
   * - APB port
     - +5680.1
     - +5760.5
     - +5805.2
     - 0
     - +5665.2
     - +5751.5
     - +5800.0
     - 0
   * - scan port
     - +18.5
     - +100.9
     - +149.1
     - 0
     - +64.9
     - +128.4
     - +163.6
     - 0
   * - global stall
     - +48.6
     - +265.5
     - +385.0
     - 0
     - +129.2
     - +314.0
     - +413.5
     - 0
   * - ``clk`` to ``pclk``
     - +700.4
     - +741.8
     - +763.3
     - 0
     - +699.2
     - +740.5
     - +762.3
     - 0
   * - ``pclk`` to ``clk``
     - +637.4
     - +697.6
     - +729.1
     - 0
     - +619.4
     - +686.4
     - +722.6
     - 0
   * - whole block, setup
     - -44.7
     - +46.7
     - +91.2
     - 464
     - +30.9
     - +95.5
     - +127.1
     - 0
   * - whole block, hold
     - +23.0
     - +17.1
     - +12.3
     - 0
     - +28.2
     - +19.0
     - +12.0
     - 0

Five groups of release 1.7 missed at SS or kept less than 20 ps: register
to register, into the SRAMs, the weight port, the PCM port and the scan
port. On release 1.8 every group keeps at least 30.9 ps at every corner,
and the weight port is now the tightest, ahead of register to register
(+38.4 ps). Sign-off's own figure for the whole block at 833 ps is +31.0 ps.
Hold does not depend on the period. It moved by less than 1 ps at FF and
gained 5.2 ps at SS on the new placement.

Fixes and what they gave
------------------------

The trial layouts a1 and a2 were timed with the flow's own extraction, and
release 1.8 with sign-off's parasitics as above. Run a1 is the new
synthesis and layout alone, and a2 adds the RTL change of commit f3f956b.

.. list-table:: Worst setup slack at SS at 833 ps (ps)
   :header-rows: 1
   :widths: 16 26 10 10 10 10 10

   * - item
     - fix
     - release 1.7
     - a1
     - a2
     - release 1.8
     - gain
   * - lane products
     - synthesis and repair at 833 ps
     - -34.1
     - -6.9
     - +28.6
     - +40.9
     - 75.0
   * - requantizers
     - synthesis and repair at 833 ps
     - -30.9
     - -2.1
     - +22.3
     - +38.4
     - 69.3
   * - into the SRAMs (est.)
     - new placement and repair
     - -10.9
     - +164.3
     - +108.4
     - +138.9
     - 149.8
   * - ``pcm_held``
     - register placed at its logic
     - -44.7
     - +117.4
     - +138.2
     - +117.4
     - 162.1
   * - scan port
     - chains stitched again
     - +18.5
     - +40.9
     - +41.1
     - +64.9
     - 46.4
   * - weight port
     - RTL, row register without a ``wgt_tvalid`` enable
     - -36.3
     - -19.1
     - +7.9
     - +30.9
     - 67.2
   * - ``pcm_tdata``
     - RTL, output word chosen before ``pcm_tready``
     - -4.1
     - -17.1
     - +64.3
     - +89.8
     - 93.9
   * - whole block
     - all of the above
     - -44.7
     - -19.2
     - +8.1
     - +30.9
     - 75.6

Synthesis and repair at 833 ps closed the lanes and the requantizers
without a pipeline stage, which would have moved the PCM output by a
cycle. The ``pcm_held`` register, which release 1.7's metal-only change had
put on a spare flop across the block, now stands at its logic. On a1 the
weight port still missed by 19.1 ps on the ``wgt_tvalid`` enable of the
256-bit row, and ``pcm_tdata`` by 17.1 ps, so both got RTL changes. The
upper half of the row lost its enable in ed70b97, after a2.

Power was measured by sign-off's power check at 1.0 GHz on the layouts of
a1 and a2 (runs power-a1 and power-a2) and in signoff-20. All figures are
estimates.

.. list-table:: Power on the sustained workload at 1.0 GHz (mW)
   :header-rows: 1

   * - layout (run)
     - power
     - against release 1.7
   * - release 1.7 (signoff-19)
     - 54.40
     -
   * - a1, synthesis and layout at 833 ps (power-a1)
     - 54.44
     - +0.04
   * - a2, with the RTL change of f3f956b (power-a2)
     - 54.64
     - +0.24
   * - release 1.8 (signoff-20)
     - 54.59
     - +0.20

The new synthesis costs 0.04 mW. The RTL change of f3f956b adds 0.20 mW,
because the halves of the weight row now load while no valid beat is shown.
The released layout gave about 0.04 mW of that back.

Layouts tried
-------------

Every trial has release 1.7's die and a netlist synthesized at 833 ps. Each
was judged at global route by the count of gcell edges over the router's
adjusted capacity and by the slow corner's WNS with the flow's own
extraction. The early ones, from before the global route stage stopped on
such an edge, were also routed for information. Every trial that was routed
ended detailed routing with no violation. The weight region is the region of
the weight port registers at the north edge, 18 x 16 um in release 1.7.

.. list-table:: Trial layouts at 833 ps (WNS and hold in ps)
   :header-rows: 1
   :widths: 9 14 22 7 8 8 8 24

   * - run
     - sources
     - change
     - edges over capacity
     - WNS at global route
     - WNS routed
     - hold at FF, routed
     - decision
   * - a1
     - c17cd6c, release 1.7's RTL
     - new synthesis, release 1.7's layout settings (weight region 18 x 16
       um, density 0.62)
     - 6
     - -34.5
     - -19.2
     - +12.4
     - RTL needed on the weight port (-19.1), ``pcm_tdata`` (-17.1), the
       lanes (-6.9) and the requantizers (-2.1)
   * - a2
     - f3f956b
     - a1 with the weight row and PCM output changes
     - 4
     - +11.9
     - +8.1
     - +12.4
     - kept. The worst path is now ``wgt_tdata`` into the row, a data path
       with hold buffers. The routed tree's mean ``clk`` arrival is 229.5 ps
       at SS, 9.3 ps early
   * - a3
     - f3f956b
     - a2 synthesized at high effort
     - 21
     - +16.9
     - +25.2
     - +8.7
     - dropped. 48,430 cells, congestion in the lane area and the weight
       region
   * - a5
     - f94bd39, high-effort netlist
     - weight region 26 x 11 um
     - 26
     - +18.4
     - +20.0
     - +12.6
     - dropped, the congestion moved to the pins
   * - b1
     - f94bd39, medium-effort netlist
     - weight region 26 x 16 um
     - 5
     - +16.4
     - +20.1
     - +9.0
     - dropped, the edges stay at the region's lower edge
   * - b3
     - f94bd39, high-effort netlist
     - weight region 26 x 16 um
     - 25
     - +22.5
     - +25.5
     - +13.3
     - dropped
   * - trial-band
     - f94bd39
     - soft blockage at 50% density under the weight region
     - 14
     - +12.4
     - +14.5
     - +12.7
     - dropped. A hard blockage had failed detailed placement on the end
       caps under it
   * - trial-density-055
     - f94bd39
     - placement density 0.55
     - 10
     - +19.4
     - +23.9
     - +11.8
     - dropped
   * - c1
     - working tree before ed70b97
     - upper half of the row without enable, and the gates ahead of the
       port registers join the region
     - 18
     - +9.8
     - +8.6
     - +13.4
     - dropped alone. It showed 692 hold buffers and the port buffers
       standing below the region, 20 um from the pins, so that each bit
       crossed the region twice
   * - c2
     - as c1
     - c1 with the port buffers in the region too
     - 5
     - +17.5
     - +16.2
     - +11.7
     - kept. The edges left are at SRAM edges, in gcells that straddle a
       macro edge and have a capacity of 7
   * - g1
     - c2's clock tree, global route only
     - ``set_macro_extension 1``
     - 4
     - +21.3
     -
     -
     - dropped
   * - g2
     - as g1
     - the repaired netlist routed again in full after the incremental
       route
     - 1
     - +14.5
     -
     -
     - kept
   * - g3
     - as g1
     - g1 and g2 together
     - 12
     - +21.5
     -
     -
     - dropped
   * - g4
     - as g1
     - g2 with 300 congestion iterations
     - 1
     - +14.5
     -
     -
     - no gain over g2
   * - h2
     - c2 and g2
     - placement density 0.60
     - 1, at a history SRAM edge on M6 (capacity 7)
     -
     -
     -
     - stopped by the new stop on overflow, which it shows working on a bad
       input
   * - h4
     - as h2
     - M6 and M7 give up 10% of their tracks, M2 to M5 20%
     - 0
     - +6.9
     - -1.4
     - +9.7
     - dropped, density 0.60 cost timing
   * - h6
     - 6faa15e
     - h4 at density 0.62
     - 0
     - +23.0
     - +24.0
     - +12.1
     - kept
   * - h8
     - working tree after 6faa15e
     - h6 with the input port paths repaired for hold last, to a margin of
       8 ps
     - 0
     - +22.6
     - +19.9
     - +9.8
     - dropped. 7,409 hold cells against 6,786, and no gain
   * - p1
     - f5797fe
     - every signal pin at release 1.7's place, layer and shape
     - 0
     - +23.9
     - +27.2
     - +12.4
     - released, the layout of signoff-20

Run a1 showed that the new synthesis closes most paths but leaves the
weight port and ``pcm_tdata`` short, and a2 with the RTL changes routed at
+8.1 ps with four edges over capacity. Releases 1.6 and 1.7 had ended
global route with 18 such edges, and release 1.8 must end it with none.

The weight region and the placement density were reshaped first (a5, b1,
b3, trial-band, trial-density-055). Netlists synthesized at high effort
gave more slack but more congestion, and no shape removed the edges. They
only moved between the region, its lower edge and the pins. The synthesis
script now builds both efforts and keeps the better netlist, and on the
final RTL that is the medium one (47,578 cells by sign-off's count).

Run c1 found the cause. The port buffers and 692 hold buffers had been
legalised below the weight region, 20 um from the pins, and each data bit
crossed the region twice. With the port buffers and the gates ahead of the
port registers placed in the region (c2, which went into commit 6faa15e),
five edges were left, at SRAM edges. A full global route of the repaired
netlist after the incremental one (g2) took them to one. A macro extension
(g1, g3) and more congestion iterations (g4) did no better.
At density 0.60 the new stop on overflow stopped the flow (h2), and with
M6 and M7 giving up fewer tracks the edges went to none but the timing went
negative (h4). Back at density 0.62 the route ended clean at +24.0 ps (h6).
Repairing the input port paths for hold last (h8) added 623 hold cells and
cost 4 ps, so it was dropped.

The first attempt at signoff-20, before commit f5797fe, failed the frozen
check on 35 pins and was stopped. The PCM pins stood 10 um from their
release 1.7 places and the ``scan_out`` pins had moved along the edge. Since
f5797fe every signal pin is placed at release 1.7's layer and shape (p1),
and the LEF equals release 1.7's.

The clock tree stage can put a latency buffer ahead of the root to hold the
mean arrival at release 1.7's (commit f94bd39), since a2's tree came out
9.3 ps early. The released layout needed none, because the tree's estimate
was within 5 ps of the target at both corners without one. A trial that
hung the port registers' leaves higher where they were more than 15 ps late
found no such leaf at the tree stage and was dropped.

SLVT, leakage and power
-----------------------

Repair at 833 ps put SLVT on 6,010 of 60,466 standard cells (9.9%), against
2.5% in release 1.7 and a limit of 32%. The clock tree and the flops are
all LVT. ``make vt-groups`` counts each SLVT cell to the path group of its
worst setup path at SS at 833 ps, and gives the worst path through the
group's SLVT cells. It times the final database on its own, so on the port
groups its figures differ from the timing summary's by up to 7 ps.

.. list-table:: SLVT cells by path group (``make vt-groups``)
   :header-rows: 1

   * - group
     - SLVT cells
     - share of the SLVT cells
     - worst path through them (ps)
   * - register to register
     - 5,451
     - 90.7%
     - +38.4
   * - weight port
     - 244
     - 4.1%
     - +33.2
   * - PCM port
     - 133
     - 2.2%
     - +61.6
   * - into the SRAMs (est.)
     - 61
     - 1.0%
     - +138.9
   * - scan port
     - 46
     - 0.8%
     - +58.2
   * - ``clk`` to ``pclk``
     - 33
     - 0.5%
     - +699.2
   * - mel port
     - 24
     - 0.4%
     - +50.6
   * - global stall
     - 16
     - 0.3%
     - +129.2
   * - APB port
     - 1
     - 0.0%
     - +5664.4
   * - outside the groups
     - 1
     - 0.0%
     - +788.1
   * - SRAM read, ``pclk`` to ``clk``, clock tree, untimed
     - 0
     - 0.0%
     -

Nine in ten SLVT cells are on register to register paths, the group of the
lane products and the requantizers that missed on release 1.7. Leakage rose
from release 1.7's 1.11 mW to 1.15 mW and is the same at every grade. The
other classes scale with the clock. All figures are estimates, because the
SRAM power is only the configuration's figure per macro.

.. list-table:: Power of release 1.8 on the workload, signoff-20 (mW)
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
     - 1.2 GHz
   * - ``power_mw`` (goal)
     - 54.59 (55.5)
     - 59.85 (60.7)
     - 65.13 (66.2)
   * - ``leakage_power_mw``
     - 1.15
     - 1.15
     - 1.15
   * - ``switching_power_mw``
     - 9.19
     - 10.08
     - 10.98
   * - ``internal_power_mw``
     - 22.26
     - 24.42
     - 26.61
   * - ``macro_power_mw``
     - 26.63
     - 29.17
     - 31.72
   * - ``clock_power_mw``
     - 6.44
     - 7.07
     - 7.71
   * - ``sequential_power_mw``
     - 15.57
     - 17.09
     - 18.62
   * - ``combinational_power_mw``
     - 5.96
     - 6.52
     - 7.09
   * - ``workload_energy_nj``
     - 13,640.5
     - 13,646.5
     - 13,649.3

Static drop at the bump offsets
-------------------------------

Sign-off analysed the hand-off offset (base) at each grade in signoff-20.
The seven shifted offsets were analysed on the same DEF by the grade's
bump-offset configuration with ``--only ir`` (run ir-1.8). The figures are
estimates, since the SRAM power is the configuration's figure per macro.

.. list-table:: Static drop of VDD and VSS (%, estimates)
   :header-rows: 1

   * - offset
     - 1.0 GHz, VDD
     - 1.0 GHz, VSS
     - 1.1 GHz, VDD
     - 1.1 GHz, VSS
     - 1.2 GHz, VDD
     - 1.2 GHz, VSS
   * - base
     - 0.905
     - 0.731
     - 0.992
     - 0.802
     - 1.079
     - 0.872
   * - shift_x
     - 0.687
     - 0.574
     - 0.753
     - 0.629
     - 0.820
     - 0.684
   * - shift_y
     - 1.140
     - 0.631
     - 1.249
     - 0.692
     - 1.359
     - 0.753
   * - shift_xy
     - 0.814
     - 0.609
     - 0.892
     - 0.667
     - 0.971
     - 0.726
   * - swap
     - 0.824
     - 0.798
     - 0.903
     - 0.875
     - 0.982
     - 0.952
   * - swap_x
     - 0.911
     - 0.594
     - 1.000
     - 0.651
     - 1.089
     - 0.708
   * - swap_y
     - 0.757
     - 1.004
     - 0.831
     - 1.100
     - 0.905
     - 1.198
   * - swap_xy
     - 1.074
     - 0.706
     - 1.179
     - 0.775
     - 1.284
     - 0.843

The worst offset is shift_y at every grade, as in release 1.7, with 1.140%,
1.249% and 1.359% on VDD. At 1.0 and 1.1 GHz both stay within the block's
share of 1.28%, which release 1.7 set, and both are a little below release
1.7's 1.164% and 1.277%. At 1.2 GHz the block takes 1.36%, so a top that
runs it at 1.2 GHz must keep the drop of its own grid within 0.64 points of
the 2%.

Figures against release 1.7
---------------------------

Release 1.7's figures come from signoff-19 and its checks, and at 833 ps
from diag-833, the only run of release 1.7 at that period. Release 1.8's
come from signoff-20 and ``make checks`` on the same layout unless the row
names another run.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 14 14 16

   * - figure
     - release 1.7 at 1000 and 909 ps
     - release 1.8 at 1000 ps
     - release 1.8 at 909 ps
     - release 1.8 at 833 ps
     - run
   * - die, LEF
     - 215.622 x 153.900 um, 33,184 um2
     - the same, LEF byte for byte release 1.7's
     - the same layout
     - the same layout
     - signoff-19, signoff-20
   * - power on the workload (estimate), goal
     - 54.40, 59.64 mW
     - 54.59 mW, at most 55.5
     - 59.85 mW, at most 60.7
     - 65.13 mW, at most 66.2
     - signoff-19, signoff-20
   * - setup slack at SS, functional
     - +122.2, +31.2 ps, and -44.7 ps at 833 ps
     - +198.0 ps
     - +107.0 ps
     - +31.0 ps
     - signoff-19, diag-833, signoff-20
   * - setup slack at TT, FF
     - +46.7, +91.2 ps at 833 ps
     - +262.6, +294.4 ps
     - +171.6, +203.4 ps
     - +95.6, +127.4 ps
     - diag-833, signoff-20
   * - hold slack at FF, SS
     - +12.3, +22.9 ps
     - +12.0, +28.2 ps
     - the same
     - the same
     - signoff-19, signoff-20
   * - scan shift, setup at SS, hold at FF
     - +804.4, +12.3 ps
     - +786.4, +12.0 ps
     - the same
     - the same
     - signoff-19, signoff-20
   * - global stall slack at SS, TT, FF (``make stall-slack``)
     - +215.6, +432.5, +552.0 ps; +124.6, +341.5, +461.0 ps; +48.6,
       +265.5, +385.0 ps at 833 ps
     - +296.2, +481.0, +580.5 ps
     - +205.2, +390.0, +489.5 ps
     - +129.2, +314.0, +413.5 ps
     - signoff-19, diag-833, signoff-20
   * - stall slack at the SRAM gate enables, SS, TT, FF
     - +356.1, +545.8, +653.0 ps; +265.1, +454.8, +562.0 ps
     - +330.0, +528.0, +638.4 ps
     - +239.0, +437.0, +547.4 ps
     - +163.0, +361.0, +471.4 ps
     - signoff-19, signoff-20
   * - lanes busy on the sustained workload, cycles
     - 87.7%, 242,169; 87.7%, 242,180
     - 87.7%, 242,169
     - 87.7%, 242,180
     - 87.7%, 242,192
     - signoff-19, signoff-20
   * - ``clk`` insertion and skew at SS, TT, FF (``make clock-check``),
       over 11,249 sinks
     - 281.5 and 36.4, 210.2 and 28.1, 171.0 and 26.1 ps
     - 278.6 and 35.4, 209.3 and 30.4, 170.7 and 27.9 ps
     - the same tree
     - the same tree
     - signoff-19, signoff-20
   * - mean arrival of ``clk`` at SS, TT, FF
     - 238.8, 178.1, 143.9 ps
     - 233.6, 173.4, 139.6 ps
     - the same
     - the same
     - signoff-19, signoff-20
   * - mean arrival of ``pclk`` at SS, TT, FF
     - 59.4, 44.0, 35.3 ps
     - 60.3, 44.7, 35.8 ps
     - the same
     - the same
     - signoff-19, signoff-20
   * - port skew at SS
     - 8.7 ps
     - 7.8 ps
     - the same
     - the same
     - signoff-19, signoff-20
   * - static drop at the hand-off offset (estimate)
     - 0.936%, 1.027%
     - 0.905%
     - 0.992%
     - 1.079%
     - signoff-19, signoff-20
   * - static drop at the worst shifted offset, shift_y (estimate)
     - 1.164%, 1.277%
     - 1.140%
     - 1.249%
     - 1.359%
     - ir-1.7, ir-1.8
   * - SLVT share of standard cells
     - 2.5% (1,517 of 60,647 cells)
     - 9.9% (6,010 of 60,466 cells)
     - the same
     - the same
     - signoff-19, signoff-20
   * - leakage power (estimate)
     - 1.11 mW
     - 1.15 mW
     - 1.15 mW
     - 1.15 mW
     - signoff-19, signoff-20
   * - cells synthesized, placed
     - 48,389; 60,748
     - 47,578; 60,568
     - the same
     - the same
     - signoff-19, signoff-20
   * - signal wire length
     - 484,228 um
     - 487,337 um
     - the same
     - the same
     - signoff-19, signoff-20
   * - edges over capacity at the end of global route
     - 18
     - 0
     - the same
     - the same
     - signoff-18, p1
   * - spare cells, clusters, farthest logic cell (``make spare-check``)
     - 756, 54, 42.5 um (15 used)
     - 770 and 55 tie cells, 55, 40.0 um
     - the same
     - the same
     - signoff-19, signoff-20
   * - scan chains (``make scan-shift``)
     - 16
     - 16, 11,323 scan flops
     - the same
     - the same
     - signoff-19, signoff-20
   * - DRC, LVS, routing
     - 0 judged, clean, no violation
     - 0, clean, no violation
     - the same
     - the same
     - signoff-19, signoff-20
   * - equivalence
     - 11,331 registers proved
     - 11,331 registers proved
     - the same
     - the same
     - signoff-19, signoff-20
   * - coverage, mutants
     - 100%, 100%; 28 of 30, 20 of 20
     - 100%, 100%; 28 of 30, 20 of 20
     - the same RTL
     - the same RTL
     - signoff-19, signoff-20
   * - planted faults (``[[fault]]``)
     - 6 of 6 caught
     - 6 of 6 caught
     - listed at 1.0 GHz only
     - listed at 1.0 GHz only
     - signoff-19, signoff-20

Setup at SS gained 75.8 ps at 1.0 and 1.1 GHz, and the 1.2 GHz grade keeps
+31.0 ps, about what release 1.7 kept at 1.1 GHz. Hold at FF lost 0.3 ps and
the scan shift's setup 18 ps, both far from a limit. The stall's worst slack
gained 81 ps at SS, 49 ps at TT and 29 ps at FF, while the SRAM gate enables
lost 15 to 26 ps. The mean arrival of ``clk`` is 4.3 to 5.2 ps earlier than
release 1.7's and that of ``pclk`` up to 0.9 ps later, within the 10 ps that
the chip top allows. Synthesis at 833 ps gave 811 fewer cells, and the new
layout 180 fewer placed cells, with one more spare cluster. The signal wire
is 0.6% longer.

What stays open
---------------

* The clean-clone sign-off with ``--record`` and the release bars of each
  grade have not been run. Until ``--record`` writes the new figures, the
  record check fails at 1.0 and 1.1 GHz and cannot run at 1.2 GHz.
* The trial layouts were timed with the flow's own extraction, and the g
  trials were not routed. Only the released layout went through the whole
  of sign-off, and the layouts of a1 and a2 through its power check.
* The weight port is the tightest group at 833 ps, with +30.9 ps at SS in
  the timing summary.
* Hold at FF is +12.0 ps at every grade, 0.3 ps below release 1.7's.
* The antenna check does not apply, because the kit has no antenna rules.
* Power and the static drop rest on the SRAMs' power figures per macro and
  are estimates. The SRAM read and into-the-SRAMs groups rest on a typical
  SRAM model at every corner and are estimates too.

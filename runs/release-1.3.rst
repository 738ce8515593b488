Release 1.3
===========

Release 1.3 is a new layout of the release 1.2 RTL, closed at 909 ps, the
period of the 1.1 GHz grade. The RTL and IDENT (0x0102_1020) are unchanged,
so software sees no difference. The same layout is signed off twice, at
1.0 GHz by ``signoff/vocoder.toml`` and at 1.1 GHz by
``signoff/vocoder_1g1.toml``, whose limits differ only in the clock period
(909 ps) and the SRAM power (4.4 and 1.65 mW per macro against 4.0 and
1.5 mW). The outline, the pins and the M8 and M9 straps are those of
release 1.2, which sign-off's ``frozen`` check holds (8 of 8 items). How the
flow reached 909 ps is in runs/closure-1.3.rst.

The run of record is signoff-10: ``make signoff SIGNOFF_FLAGS=--record`` in
the working tree at commit fb036e9, on the layout of trial a1 (DEF SHA-1
a75ba8e8). Later commits touch only records and report scripts.

* Both configurations gave SIGNOFF PASS, 30 checks each, with antenna,
  levels, faults and record not applicable. ``--record`` wrote the figures
  of both grades to runs/signoff.csv (rows ``vocoder`` and
  ``vocoder_1g1``).
* ``make checks`` then passed: the stall at both periods, the clock trees,
  Vt, spares, the four-state reset simulation, scan shift and the
  equivalence of the final netlist with the RTL.
* ``make view-check`` held the four Liberty models and the LEF of commit
  fb036e9 to the signed-off layout and passed (runs/views.rst).
* The seven shifted bump offsets were analysed at 1.0 GHz (runs ir-1.3)
  and all eight at 1.1 GHz (runs ir-1.3-1g1, below), and two more DRC draws
  ran on the layout (drc-1.3-seed2 and drc-1.3-seed3).

The sign-off lines are in release-1.3/signoff-10-excerpt.txt and those of
the checks in release-1.3/checks-excerpt.txt.

Figures against release 1.2
---------------------------

Every figure below comes from signoff-10 and its checks unless the row
names another run. A figure that the clock period does not change is given
once for both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-9)
     - release 1.3 at 1.0 GHz
     - release 1.3 at 1.1 GHz
   * - setup slack at SS, functional
     - +63.2 ps
     - +139.3 ps
     - +48.3 ps
   * - hold slack at FF, SS (estimate)
     - +6.6, +8.1 ps
     - +9.9, +26.6 ps
     - +9.9, +26.6 ps
   * - scan shift, setup at SS, hold at FF
     - +822, +6.6 ps
     - +807.0, +9.9 ps
     - +807.0, +9.9 ps
   * - global stall slack at SS, TT, FF (``make stall-slack``)
     - +157.9, +402.4, +539.5 ps
     - +234.8, +440.8, +555.5 ps
     - +143.8, +349.8, +464.5 ps
   * - lanes busy on the sustained workload
     - 87.7%
     - 87.7%
     - 87.6%
   * - clk insertion and skew at SS (``make clock-check``)
     - 299.4, 42.4 ps
     - 270.6, 37.2 ps
     - 270.6, 37.2 ps
   * - clk insertion and skew at FF
     - 184.2, 30.8 ps
     - 162.3, 21.9 ps
     - 162.3, 21.9 ps
   * - clk mean arrival and port skew at SS (sign-off), port skew limit
     - 251.7, 8.0 ps, 50 ps
     - 227.9, 22.1 ps, 50 ps
     - 227.9, 22.1 ps, 45.45 ps
   * - port budgets, worst port at SS
     - all met, ``wgt_tvalid`` +73.5 ps
     - all met, ``wgt_tvalid`` +139.3 ps
     - all met, ``wgt_tvalid`` +48.3 ps
   * - SRAM power per 256x256 and 256x64 macro (limits)
     - 4.0, 1.5 mW
     - 4.0, 1.5 mW
     - 4.4, 1.65 mW
   * - static drop, hand-off offset and worst of eight (estimate, ir-1.3 and ir-1.3-1g1)
     - 0.718%, 0.909%
     - 0.719%, 0.906%
     - 0.789%, 0.994%
   * - SLVT share (``make vt-check``)
     - 1.8% (1,071 of 58,415)
     - 1.5% (874 of 60,019)
     - 1.5%
   * - cells synthesized, placed
     - 46,633, 58,514 (57,734 without spares)
     - 48,460, 60,122 (59,282 without spares)
     - the same
   * - spare and tie cells, clusters, farthest logic cell (``make spare-check``)
     - 728, 52, 52, 73.3 um
     - 784, 56, 56, 65.3 um
     - the same
   * - cell area, utilisation (sign-off)
     - 8,946 um2, 57.8%
     - 9,130 um2, 58.3%
     - the same
   * - DRC, LVS
     - 0 judged on 167 windows, clean
     - 0 judged on 171 windows, clean
     - 0 judged on sign-off's 90 windows, clean
   * - power on the workload (estimate)
     - 72.1 mW
     - 72.4 mW
     - 79.4 mW
   * - coverage, mutants
     - 100%, 100%; 28 of 30, 20 of 20
     - 100%, 100%; 28 of 30, 20 of 20
     - 100%, 100%; 28 of 30, 20 of 20
   * - Liberty models against flat timing, worst of 21,144 figures
     - 0.86 ps
     - 0.83 ps
     - the same models

Every figure meets its target at both clocks. Sign-off times the scan shift
mode, the clock trees and the hold checks the same way in both
configurations, so those figures agree to the last digit. The spare count
follows release 1.2's rule: sign-off's 60,122 placed cells include the 784
spare and 56 tie cells (taps and fill aside), and its size check counts the
synthesized netlist without buffers and ties (48,349 cells), which has no
spares.

At 1.0 GHz the new layout keeps more margin than release 1.2 in setup
(+139.3 against +63.2 ps), hold (+9.9 against +6.6 ps at FF), the stall,
the clock insertion and SLVT. At 1.1 GHz the setup slack and the stall's
slack are lower than release 1.2's at 1.0 GHz, because the period is 91 ps
shorter and the port budgets stay in picoseconds. The figures that got
worse, and their causes:

* Setup at 1.1 GHz is +48.3 ps on ``wgt_tvalid`` into the loader's row
  counter ``u_wgt_load.row[6]``. The path is a port buffer, the four AND
  gates that form the loader's ``take``, an inverter and three AND-OR
  gates, 243 ps after the 550 ps budget (runs/paths.rst, paths-1.3-909).
  The lane product (+49.0 ps) and the requantizer's stage 2 (+49.4 ps)
  follow within 2 ps, so the three limit the grade together.
* The port skew rose from 8.0 to 22.1 ps. It is set by
  ``u_wgt_load.phase[0]``, the latest of the 442 port registers, clocked at
  250.0 ps at SS against their mean of 227.9 ps. The same flop sets the
  insertion of ``make clock-check`` (270.6 ps). Its clock leaves the tree
  through ``clkbuf_5_11__f_clk``, a BUFx8 that drives 18 loads with 70.8
  ps of slew, and a leaf buffer of 24 sinks (one-off query on the
  extraction of signoff-10). We did not move this clock, since 22.1 ps is
  within the specification's limit at both grades, and we did not trace
  why the tree builder put this flop late.
* The scan shift setup fell from +822 to +807.0 ps. Its worst path is
  ``u_apb_regs.request_wdata[5]`` into ``u_cdc_handshake.access_wdata[5]``,
  in a 10 ns period, and we did not compare it with release 1.2's path.
* The workload took 242,446 cycles from START at 1.1 GHz against 242,168 at
  1.0 GHz, with the same 360 passes and 512 checked samples, so the lanes
  were busy 87.6% of the time rather than 87.7%. The APB clock stays at
  10 ns in both runs. We did not trace where the 278 cycles go.
* Power at 1.0 GHz rose from 72.1 to 72.4 mW, with 2.1% more cell area and
  1,608 more placed cells, but 1.4% less wire (461,011 against 467,766 um).
  At 1.1 GHz it is 79.4 mW. The workload takes about the same energy at
  both clocks (18.10 against 18.08 uJ) in 228.0 rather than 249.8 us, so
  the power rises with the clock. Sign-off's SRAM share rose from 44.7 to
  49.0 mW, with the grade's 4.4 and 1.65 mW per macro.
* The drop at the hand-off offset is 0.719% at 1.0 GHz, as in release 1.2
  (0.718%), and 0.789% at 1.1 GHz, 9.6% more, close to the 9.7% of the
  power. The worst point moved from ``clkbuf_5_10__f_clk`` (85.1, 23.0) to
  the VDD pin of lane group 0's clock gate ``g_group[0].u_clock_gate.u_icg``
  (148.7, 84.0) at both grades. The worst of the eight offsets is swap_xy, 0.906% at
  1.0 GHz and 0.994% at 1.1 GHz (below), which leaves 1.01 points of the
  2% limit.
* Synthesis at 909 ps gave 1,827 more cells than at 1000 ps. Counted by type
  in the two synthesized netlists, 788 of them are LVT INVx1, 524 AO32x1,
  326 AND2x2 and 193 LVT full adders, while 401 OAI22x1 and 283 SLVT full
  adders went. The cell area rose by 184 um2. Placed cells rose by 1,608,
  of which 60 are spares and ties, because placement left four more 25 um
  squares that needed a cluster of their own (26 against 22).

Static drop at the eight bump offsets
-------------------------------------

At 1.0 GHz each shifted offset ran as ``signoff run
signoff/vocoder_bumps.toml --only ir -D bumps=OFFSET`` (runs ir-1.3), and
the base offset is part of the whole sign-off. At 1.1 GHz all eight ran as
``signoff run signoff/vocoder_1g1_bumps.toml --only ir -D bumps=OFFSET``
(runs ir-1.3-1g1, commit 8aade33), and the base offset repeated
signoff-10's figure of the grade exactly (0.78871%). Every run had its own
``--out`` and read the layout of signoff-10. The drop grows by 9.6 to 9.8%
from 1.0 to 1.1 GHz at every offset, as the power does, and the worst
point of each offset is the same cell at both grades (runs/ir-offsets.rst).

The first 1.1 GHz runs in ir-1.3 took the grade's SRAM power but clocked
the logic at 1.0 GHz, because the bump configuration then named
``design.json`` for both grades. They read 0.05 to 0.07 points low (0.930%
at swap_xy), and runs/ir-offsets.rst keeps them with the fix.

.. list-table:: Worst static drop of either rail, % of 0.7 V (estimates)
   :header-rows: 1

   * - offset
     - release 1.2
     - release 1.3 at 1.0 GHz
     - release 1.3 at 1.1 GHz
   * - base
     - 0.718
     - 0.719
     - 0.789
   * - shift_x
     - 0.794
     - 0.776
     - 0.850
   * - shift_y
     - 0.805
     - 0.761
     - 0.835
   * - shift_xy
     - 0.880
     - 0.864
     - 0.948
   * - swap
     - 0.743
     - 0.722
     - 0.792
   * - swap_x
     - 0.769
     - 0.723
     - 0.793
   * - swap_y
     - 0.849
     - 0.833
     - 0.914
   * - swap_xy
     - 0.909
     - 0.906
     - 0.994

DRC windows
-----------

Sign-off checks 90 of the die's 450 windows, drawn by its seed, and both
configurations drew the same 90. Besides them we ran ``signoff run
signoff/vocoder.toml --only drc --seed 2`` and ``--seed 3`` on the same
layout, each with its own ``--out`` (drc-1.3-seed2 and drc-1.3-seed3)::

  PASS  drc          3 of 3 items passed, 680 s
  PASS  drc          3 of 3 items passed, 724 s

``scripts/drc_windows.py`` counted 171 of the 450 windows covered by the
three draws (90, then 53 and 28 new). Of the 279 windows left, 158 lie
mostly over the SRAMs, which are black boxes here. No marker was judged in
any draw (runs/drc-windows.rst).

Release run
-----------

RELEASE-RUN

What the release leaves open
----------------------------

* DRC ran on sampled windows, 171 of 450 on this layout.
* Two mutants survive, and no test can show them (doc/verification.rst).
* The drop was analysed statically at eight offsets of one 50 um bump grid,
  with each SRAM's power as the grade's limits give it. The drop between
  the offsets was not analysed.
* Sign-off's power and drop rest on the SRAMs' stated power, and every
  figure through the SRAMs on their typical-only model, so all of them are
  estimates.
* The weight port, the lane product and the requantizer's stage 2 lie
  within 2 ps of each other at 1.1 GHz. runs/paths.rst lists the RTL
  changes that a faster grade would need, and none was tried.
* The port skew at ``u_wgt_load.phase[0]`` (22.1 ps) and the 278 extra
  workload cycles at 1.1 GHz were not traced further.
* There is no Liberty model of the typical corner.
* The release run from a clean clone has not been made yet.

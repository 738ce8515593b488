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
flow reached 909 ps, and why the layout of run signoff-10 was replaced by
one with the scan enable tree held during timing repair, is in
runs/closure-1.3.rst.

The run of record is signoff-11: ``make signoff SIGNOFF_FLAGS=--record`` in
a clean clone of commit 02f9820, with its build folder outside the clone.
The flow ran from synthesis and gave the DEF of trial a4 (SHA-1 05c77486).

* Both configurations gave SIGNOFF PASS, 30 checks each, with antenna,
  levels, faults and record not applicable. ``--record`` wrote the figures
  of both grades to runs/signoff.csv (rows ``vocoder`` and
  ``vocoder_1g1``).
* ``make checks`` then passed in the same run: the stall at both periods,
  the clock trees, Vt, spares, the four-state reset simulation, scan shift
  through all 16 chains and the equivalence of the final netlist with the
  RTL.
* ``make view-check`` and ``make view-period-check`` held the four Liberty
  models and the LEF of commit 02f9820 to the same layout (runs/views.rst).
* The seven shifted bump offsets were analysed at each grade (runs ir-1.3b
  and ir-1.3b-1g1), and two more DRC draws ran on the layout
  (drc-1.3b-seed2 and drc-1.3b-seed3).

The sign-off lines are in release-1.3/signoff-11-excerpt.txt and those of
the checks in release-1.3/checks-excerpt.txt. signoff-10's figures on the
replaced layout stay in runs/closure-1.3.rst.

Figures against release 1.2
---------------------------

Every figure below comes from signoff-11 and its checks unless the row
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
     - +128.9 ps
     - +37.9 ps
   * - hold slack at FF, SS
     - +6.6, +8.1 ps
     - +8.3, +30.8 ps
     - +8.3, +30.8 ps
   * - scan shift, setup at SS, hold at FF
     - +822, +6.6 ps
     - +783.1, +8.3 ps
     - +783.1, +8.3 ps
   * - global stall slack at SS, TT, FF (``make stall-slack``)
     - +157.9, +402.4, +539.5 ps
     - +193.6, +418.2, +542.8 ps
     - +102.6, +327.2, +451.8 ps
   * - lanes busy on the sustained workload
     - 87.7%
     - 87.7%
     - 87.6%
   * - clk insertion and skew at SS (``make clock-check``)
     - 299.4, 42.4 ps
     - 284.2, 39.1 ps
     - 284.2, 39.1 ps
   * - clk insertion and skew at FF
     - 184.2, 30.8 ps
     - 173.5, 25.6 ps
     - 173.5, 25.6 ps
   * - clk mean arrival and port skew at SS (sign-off), port skew limit
     - 251.7, 8.0 ps, 50 ps
     - 242.3, 19.7 ps, 50 ps
     - 242.3, 19.7 ps, 45.45 ps
   * - port budgets, worst port at SS
     - all met, ``wgt_tvalid`` +73.5 ps
     - all met, ``wgt_tdata[118]`` +128.9 ps
     - all met, ``wgt_tdata[118]`` +37.9 ps
   * - worst slew at SS (limit 320 ps)
     - 303 ps, ``scan_enable_buffer_527/A``
     - 252.2 ps, ``hold5603/Y``
     - the same
   * - SRAM power per 256x256 and 256x64 macro (limits)
     - 4.0, 1.5 mW
     - 4.0, 1.5 mW
     - 4.4, 1.65 mW
   * - static drop, hand-off offset and worst of eight (estimate, with
       ir-1.3b and ir-1.3b-1g1)
     - 0.718%, 0.909%
     - 0.778%, 0.912%
     - 0.853%, 1.001%
   * - SLVT share (``make vt-check``)
     - 1.8% (1,071 of 58,415)
     - 1.9% (1,142 of 61,016)
     - the same
   * - cells synthesized, placed
     - 46,633, 58,514 (57,734 without spares)
     - 48,460, 61,119 (60,279 without spares)
     - the same
   * - spare and tie cells, clusters, farthest logic cell (``make spare-check``)
     - 728, 52, 52, 73.3 um
     - 784, 56, 56, 64.6 um
     - the same
   * - cell area, utilisation (sign-off)
     - 8,946 um2, 57.8%
     - 9,164 um2, 58.4%
     - the same
   * - DRC, LVS
     - 0 judged on 167 windows, clean
     - 0 judged on 172 windows, clean
     - 0 judged on sign-off's 90 windows, clean
   * - power on the workload (estimate)
     - 72.1 mW
     - 72.5 mW
     - 79.5 mW
   * - coverage, mutants
     - 100%, 100%; 28 of 30, 20 of 20
     - 100%, 100%; 28 of 30, 20 of 20
     - 100%, 100%; 28 of 30, 20 of 20
   * - Liberty models against flat timing, worst of 21,144 figures
     - 0.86 ps
     - 0.89 ps
     - the same models

Every figure meets its target at both clocks. Sign-off times the scan shift
mode, the clock trees and the hold checks the same way in both
configurations, so those figures agree to the last digit. The spare count
follows release 1.2's rule: sign-off's 61,119 placed cells include the 784
spare and 56 tie cells (taps and fill aside), and its size check counts the
synthesized netlist without buffers and ties (48,349 cells), which has no
spares.

At 1.0 GHz the new layout keeps more margin than release 1.2 in setup
(+128.9 against +63.2 ps), hold (+8.3 against +6.6 ps at FF), the stall
and the clock tree. The worst slew fell from 303 to 252.2 ps, because the
scan enable tree that set it on release 1.2 now drives at most 8 BUFx12f
from each buffer above its leaves. At 1.1 GHz the setup slack and the stall's slack are
lower than release 1.2's at 1.0 GHz, because the period is 91 ps shorter
and the port budgets stay in picoseconds. The figures that got worse, and
their causes:

* Setup at 1.1 GHz is +37.9 ps, from ``wgt_tdata[118]`` into the weight
  loader's ``u_wgt_load.wgt_wr_data[246]`` after the port's 550 ps budget.
  The path is two hold cells, the port buffer, two more hold cells and an
  AO32 gate, 247.2 ps after the 550 ps budget, and the four hold cells take
  196.7 ps of it (runs/paths.rst, paths-1.3b-909). The lane product
  (+38.7 ps) and the requantizer's stage 1 (+41.4 ps) follow within 4 ps,
  so the three limit the grade together. On the layout of signoff-10 the
  worst path was ``wgt_tvalid`` into the row counter at +48.3 ps. The
  layout with the scan enable tree held gave up the 10.4 ps
  (runs/closure-1.3.rst), and how was not traced.
* The port skew rose from 8.0 to 19.7 ps. It is set by
  ``u_wgt_load.wgt_wr_data[240]``, the latest of the 442 port registers,
  clocked at 261.9 ps at SS against their mean of 242.3 ps, and the same
  bank of registers sets the insertion of ``make clock-check`` at TT. The
  figure is within the specification's limit at both grades, and why
  the tree clocks this bank late was not traced.
* The scan shift setup fell from +822 to +783.1 ps. Its worst path is
  ``u_apb_regs.request_wdata[5]`` into ``u_cdc_handshake.access_wdata[5]``,
  in a 10 ns period, and it was not compared with release 1.2's path.
* The workload took 242,446 cycles from START at 1.1 GHz against 242,168 at
  1.0 GHz, with the same 360 passes and 512 checked samples, so the lanes
  were busy 87.6% of the time rather than 87.7%. The APB clock stays at
  10 ns in both runs. Where the 278 cycles go was not traced.
* Power at 1.0 GHz rose from 72.1 to 72.5 mW, with 2.4% more cell area and
  2,605 more placed cells, but 1.2% less wire (462,000 against
  467,766 um). At 1.1 GHz it is 79.5 mW. The workload takes about the same
  energy at both clocks (18.11 against 18.13 uJ) in 228.0 rather than
  249.8 us, so the power rises with the clock. Sign-off's SRAM share is
  44.7 mW at 1.0 GHz and 49.0 mW at 1.1 GHz, with the grade's 4.4 and
  1.65 mW per macro.
* The drop at the hand-off offset rose from 0.718% to 0.778% at 1.0 GHz
  (0.719% on the layout of signoff-10), and is 0.853% at 1.1 GHz. The
  worst point is ``clkbuf_2_2__f__012608_`` (149.0, 84.0), a BUFx12f of
  lane group 5's gated clock, in the same spot as signoff-10's worst point
  (lane group 0's clock gate at 148.7, 84.0). The clock gates of several
  lane groups and their root buffers are placed together there. Power
  rose by 0.1 mW only, so the extra drop is local, and it was not traced
  further. The worst of the eight offsets is swap_xy, 0.912% at 1.0 GHz
  and 1.001% at 1.1 GHz (below), which leaves just under 1 point of the
  2% limit.
* The SLVT share rose from 1.8% to 1.9% (1,142 cells), against 1.5% on the
  layout of signoff-10. Synthesis gave the same 48,460 cells for both
  layouts of release 1.3, so the 268 more SLVT cells came from repair in
  the layout stages. It stays far below the 32% limit, and it was not
  traced by unit.
* Synthesis at 909 ps gives 1,827 more cells than at 1000 ps. Counted by
  type in the two synthesized netlists of signoff-10, 788 of them are LVT
  INVx1, 524 AO32x1, 326 AND2x2 and 193 LVT full adders, while 401 OAI22x1
  and 283 SLVT full adders went. Placed cells rose by 2,605 in all, of
  which 60 are spares and ties, because placement left four more 25 um
  squares that needed a cluster of their own (26 against 22), and the
  scan enable tree holds 585 buffers, 73 of them BUFx12f.

Static drop at the eight bump offsets
-------------------------------------

At 1.0 GHz each shifted offset ran as ``signoff run
signoff/vocoder_bumps.toml --only ir -D bumps=OFFSET`` (runs ir-1.3b), and
at 1.1 GHz as ``signoff run signoff/vocoder_1g1_bumps.toml --only ir -D
bumps=OFFSET`` (runs ir-1.3b-1g1). Every run had its own ``--out`` and read
the layout of signoff-11 (the same DEF in the working tree, checked by
the runs' input hashes). The base offset of each grade is signoff-11's own
analysis. The drop grows by 9.6 to 9.8% from 1.0 to 1.1 GHz at every
offset, as the power does, and the worst point of each offset is the same
cell at both grades (runs/ir-offsets.rst).

.. list-table:: Worst static drop of either rail, % of 0.7 V (estimates)
   :header-rows: 1

   * - offset
     - release 1.2
     - release 1.3 at 1.0 GHz
     - release 1.3 at 1.1 GHz
   * - base
     - 0.718
     - 0.778
     - 0.853
   * - shift_x
     - 0.794
     - 0.834
     - 0.915
   * - shift_y
     - 0.805
     - 0.791
     - 0.867
   * - shift_xy
     - 0.880
     - 0.870
     - 0.954
   * - swap
     - 0.743
     - 0.777
     - 0.851
   * - swap_x
     - 0.769
     - 0.779
     - 0.855
   * - swap_y
     - 0.849
     - 0.871
     - 0.955
   * - swap_xy
     - 0.909
     - 0.912
     - 1.001

DRC windows
-----------

Sign-off checks 90 of the die's 450 windows, drawn by its seed, and both
configurations of signoff-11 drew the same 90. Besides them,
``signoff run signoff/vocoder.toml --only drc --seed 2`` and ``--seed 3`` ran
on the same layout, each with its own ``--out`` (drc-1.3b-seed2 and
drc-1.3b-seed3)::

  PASS  drc          3 of 3 items passed, 749 s
  PASS  drc          3 of 3 items passed, 792 s

``scripts/drc_windows.py`` counted 172 of the 450 windows covered by the
three draws (90, then 53 and 29 new). Of the 278 windows left, 159 lie
mostly over the SRAMs, which are black boxes here. No marker was judged in
any draw (runs/drc-windows.rst).

Release run
-----------

After signoff-11, the same clean clone of commit 02f9820 ran the release
bars of both grades (``make signoff-release``, run release-1.3), each into
its own folder, and then ``make checks``::

  SIGNOFF PASS vocoder: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS vocoder_1g1: 31 passed; not applicable: antenna, levels, faults
  make signoff rc=0 in 2421 s
  make signoff-release rc=0 in 2229 s
  make checks rc=0 in 31 s
  checks: PASS

Both release runs gave the figures of signoff-11, with the record check
passing against the figures that signoff-11 wrote (17 of 17 for each grade)
and nothing on the pending list. release-1.3/release-excerpt.txt holds the
check lines of both runs. The first start of the clean-clone build stopped
when the disk filled during sign-off, and was started again from an empty
build folder; only the second start is recorded.

What the release leaves open
----------------------------

* DRC ran on sampled windows, 172 of 450 on this layout.
* Two mutants survive, and no test can show them (doc/verification.rst).
* The drop was analysed statically at eight offsets of one 50 um bump grid,
  with each SRAM's power as the grade's limits give it. The drop between
  the offsets was not analysed.
* Sign-off's power and drop rest on the SRAMs' stated power, and every
  figure through the SRAMs on their typical-only model, so all of them are
  estimates.
* The scan enable tree is held by the flow, but no check holds it to a
  depth or a delay. Its 362 ps at SS, setup included, comes from a one-off query.
* The port skew at ``u_wgt_load.wgt_wr_data[240]`` (19.7 ps), the 10.4 ps
  of setup and the 0.06 points of drop that the final layout gave up
  against signoff-10's, the extra SLVT cells and the 278 extra workload
  cycles at 1.1 GHz were not traced further.
* There is no Liberty model of the typical corner.

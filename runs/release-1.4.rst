Release 1.4
===========

Release 1.4 is a metal-only change of release 1.3. A START that meets a
unit's error in the same ``clk`` cycle is refused (design review, row F1),
and IDENT reads 0x0104_1020. The patch is one spare AO22 and two revision
bits, and eight nets were routed again (runs/eco-1.4.rst). Every cell, the
fill, the clock tree, the pins and the power grid are release 1.3's, which
sign-off's ``frozen`` check holds at both grades (base layers, ports, pins,
pin order, outline, clock tree and V7 to M9, 10 of 10 items, no cell added,
removed, resized or moved, six nets rerouted).

The run of record is signoff-13: ``make signoff SIGNOFF_FLAGS=--record`` in
a clean clone of commit 57bd00a beside the project's other checkouts, with
an empty build folder and an empty HOME. It rebuilt release 1.3 from
02f9820 (DEF SHA-1 05c77486), synthesized the 1.4 RTL, ran the metal-only
ECO and gave the DEF with SHA-1 0eb98d68.

* Both configurations gave SIGNOFF PASS with 30 checks, antenna, levels,
  faults and record not applicable. ``--record`` wrote the figures of both
  grades to runs/signoff.csv (rows ``vocoder`` and ``vocoder_1g1``).
* The release bars then gave SIGNOFF PASS for each grade with nothing open
  (run release-1.4, ``make signoff-release``), and ``make checks`` passed
  after them.
* ``make release-1.4`` rebuilds the same DEF from commit 57bd00a, and ``make
  ci-eco`` replays the patch from the sources of commit b2748d1 bit for bit.
* ``make view-check`` held the rebuilt Liberty models to flat timing
  (21,144 figures, no miss) and ``make view-period-check`` found the models
  written at 909 ps equal to those at 1000 ps. The LEF equals release 1.3's.
* The seven shifted bump offsets were analysed again at each grade (run
  ir-1.4).

A first sign-off of the same sources in the working tree (run signoff-12)
gave the same verdicts and figures.

The sign-off lines are in release-1.4/signoff-13-excerpt.txt, the release
bars in release-1.4/release-excerpt.txt and the checks in
release-1.4/checks-excerpt.txt.

Figures against release 1.3
---------------------------

Every figure below comes from signoff-13 and its checks unless the row
names another run. Release 1.3's come from signoff-11.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, 1.0 GHz and 1.1 GHz
     - release 1.4 at 1.0 GHz
     - release 1.4 at 1.1 GHz
   * - setup slack at SS, functional
     - +128.9, +37.9 ps
     - +128.9 ps
     - +37.9 ps
   * - hold slack at FF, SS
     - +8.3, +30.8 ps
     - +8.3, +30.8 ps
     - +8.3, +30.8 ps
   * - scan shift, setup at SS, hold at FF
     - +783.1, +8.3 ps
     - +783.1, +8.3 ps
     - +783.1, +8.3 ps
   * - worst patched path at SS, setup (``make eco-timing``)
     - +176.7 ps at 909 ps
     - +209.6 ps
     - +118.6 ps
   * - worst patched path at FF, hold (``make eco-timing``)
     - +49.3 ps
     - +54.8 ps
     - +54.8 ps
   * - global stall slack at SS, TT, FF (``make stall-slack``)
     - +193.6, +418.2, +542.8 ps; +102.6, +327.2, +451.8 ps
     - +193.6, +418.2, +542.8 ps
     - +102.6, +327.2, +451.8 ps
   * - lanes busy on the sustained workload, cycles
     - 87.7%, 87.6% (counted at the nominal period)
     - 87.7%, 242,169
     - 87.7%, 242,180
   * - clk insertion and skew at SS, at FF (``make clock-check``)
     - 284.2 and 39.1 ps, 173.5 and 25.6 ps
     - 284.2 and 39.1 ps, 173.5 and 25.6 ps
     - the same tree
   * - port skew at SS (limit)
     - 19.7 ps (50, 45.45)
     - 19.7 ps (50)
     - 19.7 ps (45.45)
   * - worst slew at SS (limit 320 ps)
     - 252.2 ps
     - 252.2 ps, ``hold5603/Y``
     - the same
   * - static drop, hand-off offset and worst of eight (estimate, with
       ir-1.4)
     - 0.778% and 0.912%; 0.853% and 1.001%
     - 0.778%, 0.912% (``swap_xy``)
     - 0.853%, 1.001% (``swap_xy``)
   * - SLVT share (``make vt-check``)
     - 1.9%
     - 1.9%
     - the same
   * - cells synthesized, placed with and without spares
     - 48,460, 61,119, 60,279
     - 47,911, 61,119, 60,280
     - the same
   * - spare cells, free, clusters, farthest logic cell (``make
       spare-check``)
     - 784, 784, 56, 64.6 um
     - 784, 783, 56, 64.6 um
     - the same
   * - cell area, utilisation
     - 9,164 um2, 58.4%
     - 9,164 um2, 58.4%
     - the same
   * - DRC, LVS
     - 0 judged on 172 windows, clean
     - 0 judged on sign-off's 90 windows, clean
     - the same windows, clean
   * - power on the workload (estimate)
     - 72.5, 79.5 mW
     - 72.5 mW
     - 79.5 mW
   * - coverage, mutants
     - 100%, 100%; 28 of 30, 20 of 20
     - 100%, 100%; 28 of 30, 20 of 20
     - the same
   * - Liberty models against flat timing, worst of 21,144 figures
     - 0.89 ps
     - no miss (``make view-check``)
     - the same models

Every figure meets its target at both clocks, and most equal release 1.3's
to the last digit, because only six signal nets and one spare changed.
These moved:

* The synthesized cell count is 47,911 against 48,460, because release 1.4
  is compared with its own synthesis of the 1.4 RTL, which differs from
  release 1.3's in sizes and structure all over. The layout keeps release
  1.3's cells, so the placed count is unchanged.
* The placed cells without spares rise by one, the AO22 that is now logic,
  and the free spares fall by one.
* The patched paths lost 57 to 61 ps at SS, through the new 17.6 um net and
  the AO22 (worst path to ``passes[11]``, +176.7 to +118.6 ps at 909 ps),
  and gained 10 to 19 ps of hold at SS. The block's worst paths lie
  elsewhere.
* The grade's lane figure reads 87.7% where release 1.3 gave 87.6%,
  because the testbench now counts ``clk`` edges (design review, row E2).
  The workload and the schedule are unchanged.

Not run or not checked
----------------------

* DRC ran on sign-off's 90 windows. The patch's wires cross four windows,
  and the draw covers two of them (runs/eco-1.4.rst). No further draws ran.
* The drop is static and rests on the SRAMs' stated power, at eight offsets
  of one bump grid.

Release 1.1
===========

Release 1.1 is commit b6707c4 with the records of this file. From a clean
clone of it, with an empty build folder and an empty HOME, ``make signoff``
rebuilt release 1.0 from its RTL through the routed database, applied the
ECO, rebuilt the GDS and the hand-off views and ran the whole sign-off of
signoff/vocoder_eco.toml (run signoff-6), then ``signoff run
signoff/vocoder_eco.toml --release --out build/signoff/release`` applied the
release bars to the same build (run release-1.1), and ``make checks`` ran
the project's own checks again.

* signoff-6: SIGNOFF PASS, 30 checks passed, with ``frozen`` (11 of 11
  items) and the ECO's goals among them, and ``make checks`` passed,
  including the equivalence of the ECO's netlist with the patched RTL.
  ``--record`` wrote its figures to runs/signoff.csv.
* release-1.1: SIGNOFF PASS with the release bars, 31 checks passed, the
  record against signoff-6's figures among them, and antenna, levels and
  faults not applicable. Nothing is open: signoff/pending has no row. At a
  release, sign-off counts coverage and mutants by the top-level testbench
  alone, without the two further testbenches.
* ``make checks`` after the release run: PASS, with the stall, clock, Vt,
  reset, scan and equivalence checks as in signoff-6.
* ``make view-check`` on the views of signoff-6: all 2,352 model figures
  within 0.86 ps of flat timing on sign-off's parasitics (worst at
  ``scan_out[11]``, late clock-to-output at SS), and the LEF equal to the
  DEF. The LEF is the same file as release 1.0's.
* The clone rebuilt the start DEF of release 1.0 (SHA-1 ea7cfcb3) and the
  same ECO DEF as the working build (SHA-1 5716d4d7).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-4/5)
     - signoff-6
     - release-1.1
   * - setup slack at SS, func
     - +75.2 ps
     - +73.5 ps
     - +73.5 ps
   * - hold slack at FF (estimate)
     - +7.9 ps
     - +7.9 ps
     - +7.9 ps
   * - hold slack at SS
     - +29.1 ps
     - +27.1 ps
     -
   * - shift mode setup at SS
     - +812 ps
     - +812 ps
     -
   * - global stall slack, SS, TT, FF
     - +173, +408, +536 ps
     - +173, +408, +536 ps
     -
   * - clk insertion and skew at SS (project check)
     - 279 ps, 48 ps
     - 279 ps, 48 ps
     -
   * - clk insertion and skew at FF (project check)
     - 166 ps, 29 ps
     - 166 ps, 29 ps
     -
   * - clk mean arrival and port skew at SS (sign-off)
     - 225.1 ps, 27.6 ps (start-clocks)
     - 225.1 ps, 27.6 ps
     -
   * - static drop, hand-off offset
     - 0.66%
     - 0.66%
     - 0.66%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 99.8%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - placed cells
     - 56,959
     - 56,966
     - 56,966
   * - ECO cells added, removed, moved, resized
     -
     - 88, 81, 0, 0
     - 88, 81, 0, 0
   * - power on the workload (estimate)
     - 72.1 mW
     - 72.0 mW
     - 72.0 mW

Run start-clocks is ``signoff run signoff/vocoder.toml --only clocks`` on
the release 1.0 layout in the same build, for sign-off's clock figures of
the start. Port budgets, the timing of both modes at SS, TT and FF, and the clock
figures of this layout are in doc/timing.rst (``make timing-document`` on
the parasitics of signoff-6). The sign-off lines are in
release-1.1/signoff-6-excerpt.txt and release-1.1/release-excerpt.txt, and
those of the checks in release-1.1/signoff-6-checks-excerpt.txt.

Static drop at the eight bump offsets
-------------------------------------

The ECO changed neither the grid nor the SRAMs, and moved the power by
0.03 mW, so the drop is that of release 1.0 (runs/ir-offsets.rst). The
seven shifted offsets were run again on the ECO layout, each as ``signoff run
signoff/vocoder_bumps.toml --only ir -D bumps=OFFSET`` with its own
``--out``.

.. list-table:: Worst static drop of either rail, % of 0.7 V
   :header-rows: 1

   * - offset
     - release 1.0 (signoff-3)
     - release 1.1
     - worst point in release 1.1
   * - base
     - 0.657
     - 0.656
     - ``clkbuf_2_1__f__012604_`` (signoff-6)
   * - shift_x
     - 0.740
     - 0.740
     - ``u_hist_1.u_macro``
   * - shift_y
     - 0.742
     - 0.742
     - ``u_hist_0.u_macro``
   * - shift_xy
     - 0.861
     - 0.861
     - ``u_hist_1.u_macro``
   * - swap
     - 0.726
     - 0.725
     - ``clkbuf_leaf_0__012609_``
   * - swap_x
     - 0.749
     - 0.748
     - ``clkbuf_leaf_0__012609_``
   * - swap_y
     - 0.815
     - 0.815
     - ``u_hist_2.u_macro``
   * - swap_xy
     - 0.883
     - 0.883
     - ``u_wgt_a0.u_macro``

The worst of the eight is still swap_xy at 0.88%, which leaves 1.12 points
of the 2% limit. The new cells draw their current from rows whose rails
and straps are those of release 1.0, and no worst point is near them.

DRC of the patch
----------------

Sign-off checks 90 of the die's 450 windows of about 10 um, drawn by its
seed. The 88 new cells fall in nine windows (columns 1 to 5 and rows 6 and 7
of the 25 x 18 grid of runs/drc-windows.rst). The draw of signoff-6 covered
six of them, which hold 72 of the 88 cells, with no judged marker.

A draw writes its window GDS files in its first seconds, so seeds 3
to 12 were started on the ECO layout, the windows each had drawn were read with a
scratch copy of ``scripts/drc_windows.py`` that does not wait for the
markers, and the draws were stopped. Seed 6 held all nine windows of the patch, and
it was run whole, ``signoff run signoff/vocoder_eco.toml --only drc --seed 6``
with its own ``--out`` (run drc-eco-6)::

  PASS  drc          3 of 3 items passed, 490 s

The committed ``scripts/drc_windows.py`` confirmed that its draw covered
all nine windows of the patch, and 143 of the die's 450 windows with the
draw of signoff-6. No marker was judged in any of them. The rules that
stock blocks break too are counted by sign-off and not judged, as in every
run.

What the release leaves open
----------------------------

* DRC ran on sampled windows. For release 1.0, 210 of the 450 windows
  were covered over seven draws (runs/drc-windows.rst). On release 1.1 two
  draws covered 143, every window of the patch among them.
* Two mutants survive, and no test can show them (doc/verification.rst).
* The weight-row skid in channel-parallel passes is tested only by forcing
  internal flags.
* The drop was analysed statically at eight offsets of one 50 um bump grid.
* The Liberty models cover the functional mode, and were compared with flat
  timing at one input slew and load.
* No spare cells, so a further change needs new base layers.
* Every figure through the SRAMs rests on their typical-only model.

signoff-3 and signoff-4: the final grid, signed off from a clean clone
=====================================================================

Run signoff-3 was the first whole sign-off of the layout with the new power
grid (flow commit a4d0692, after 1ad8b30). It gave SIGNOFF PASS with 30
checks passed, and ``make checks`` passed. Run signoff-4 is the release
build: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
1cca0c6 with an empty build folder. It rebuilt the block from the RTL
through GDS and the hand-off views, ran the whole sign-off and then the
project's own checks. The clone's DEF equals signoff-3's byte for byte
(SHA-1 ea7cfcb3), and every sign-off figure of the two runs is the same.
signoff-4 gave SIGNOFF PASS with 28 checks passed. Its six checks that did
not apply are the frozen start, antennas and hardened levels (none in this
design), planted faults (none listed), the record (written, not compared)
and the lock, because the clone stood where no locked files could be found.
signoff-3 passed the lock and the record against signoff-2's figures.
``make checks`` passed in both.

What changed since signoff-2
----------------------------

* The power grid got M5 straps at the rail ends beside the SRAMs, and M8
  and M9 straps of 2 um every 6.25 um (runs/ir-offsets.rst). Placement and
  routing ran again on the same netlist.
* The hand-off views are built by ``make signoff``, the SPEF and the
  models' parasitics come from OpenROAD's extraction of the DEF, and the
  committed LEF and models are held equal to the built ones
  (runs/views.rst).
* Two more testbenches count for coverage and mutants, and the stall flag
  module is kept as written in the mutant runs (doc/verification.rst).
* The project's checks read the hand-off extraction, and the stall check
  reports TT as well.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-4
   * - setup slack at SS, func
     - +67.2 ps
     - +75.2 ps
   * - hold slack at FF (estimate, into an SRAM)
     - +10.5 ps
     - +7.9 ps
   * - hold slack at SS
     - +30.5 ps
     - +29.1 ps
   * - shift mode setup at SS
     - +826 ps
     - +812 ps
   * - clock mean arrival, skew (sign-off, SS)
     - 223 ps, 30 ps
     - 225 ps, 44 ps
   * - clk insertion, skew (``make clock-check``, SS)
     - 262 ps, 33 ps
     - 279 ps, 48 ps
   * - global stall slack, SS / TT / FF
     - +187 / not run / +540 ps
     - +173 / +408 / +536 ps
   * - static drop, worst rail, hand-off offset
     - 1.92%
     - 0.66%
   * - static drop, worst of eight offsets
     - 2.32% (four offsets, on the signoff-2 layout)
     - 0.88%
   * - placed cells, utilisation
     - 56,613, 57.4%
     - 56,959, 57.6%
   * - SLVT share
     - 1.3%
     - 1.5%
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 100% (top-level testbench alone: 100%, 99.8%)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20 (top-level testbench alone: 28, 19)
   * - DRC markers beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - power on the workload (estimate)
     - 72.0 mW
     - 72.1 mW

Hold at FF fell by 2.6 ps on the write data into ``u_wgt_b1`` with the new
placement. It keeps +7.9 ps after the 8 ps hold uncertainty and the 10%
early derate on the SRAM, and rests on the SRAM's typical-only view.

The sign-off lines are in signoff-4/signoff-excerpt.txt and the project's
checks in signoff-4/checks-excerpt.txt.

Not checked
-----------

DRC ran on sign-off's sample of 90 windows in each run, with more draws on
the same layout in runs/drc-windows.rst. The drop is static. The figures
through the SRAMs rest on their typical-only views.

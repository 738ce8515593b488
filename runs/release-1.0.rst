Release 1.0
===========

Release 1.0 is commit 232a82a. From a clean clone of it, with an empty build
folder, ``make signoff`` rebuilt the block from the RTL through GDS and the
hand-off views and ran the whole sign-off (run signoff-5), then
``signoff run signoff/vocoder.toml --release --out build/signoff/release``
applied the release bars to the same build (run release-1.0), and
``make checks`` ran the project's own checks again.

* signoff-5: SIGNOFF PASS, 30 checks passed, with the lock and the record
  against signoff-4's figures among them, and ``make checks`` passed,
  including the equivalence of the routed netlist with the RTL.
* release-1.0: SIGNOFF PASS with the release bars, 30 checks passed, and
  frozen, antenna, levels and faults not applicable. Nothing is open:
  signoff/pending has no row.
* ``make checks`` after the release run: PASS.

The clone rebuilt the same DEF as signoff-3 and signoff-4 (SHA-1
ea7cfcb3), so every figure of those runs holds for the release. At a
release, sign-off counts coverage and mutants by the top-level testbench
alone, without the two further testbenches.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5
     - release-1.0
   * - setup slack at SS, func
     - +75.2 ps
     - +75.2 ps
   * - hold slack at FF (estimate)
     - +7.9 ps
     - +7.9 ps
   * - static drop, hand-off offset
     - 0.66%
     - 0.66%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.8%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - testbench simulation time, top-level runs
     - 11.5 s
     - 12.0 s
   * - placed cells
     - 56,959
     - 56,959
   * - power on the workload (estimate)
     - 72.1 mW
     - 72.1 mW

The sign-off lines of the release run are in release-1.0/release-excerpt.txt
and those of the checks in release-1.0/checks-excerpt.txt.

What the release leaves open
----------------------------

* DRC ran on sign-off's sample of 90 windows in each run. Seven draws on
  this layout covered 210 of the 450 windows (runs/drc-windows.rst), and the
  other 240, 148 of them mostly over the SRAMs, were not checked.
* Two mutants survive, and no test can show them (doc/verification.rst).
* The weight-row skid in channel-parallel passes is tested only by forcing
  internal flags.
* The drop was analysed statically at eight offsets of one 50 um bump grid.
* The Liberty models cover the functional mode, and were compared with flat
  timing at one input slew and load.
* Every figure through the SRAMs rests on their typical-only model.

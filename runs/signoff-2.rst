signoff-2: whole sign-off passes
================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from the RTL of
5df193c and the flow of f06c1af through GDS, ran the whole sign-off in both
modes at SS, TT and FF, and then the project's own checks. Sign-off gave
SIGNOFF PASS with 28 checks passed and six not applicable (no frozen start,
no antenna rules in the kit, no rebuilt views, no hardened level, no planted
faults, and the first record). ``make checks`` passed.

The change from signoff-1 is the power grid. M7 straps of 0.544 um at a
6.25 um pitch, with V6 cuts at a 0.078 um pitch, replace the stacked vias
from M6 to M9. That cleared both DRC rules and brought the drop under the
limit. The crossings and unread APB bits of signoff-1 were listed, and the
outline was frozen.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - setup slack at SS, func
     - +63.9 ps
     - +67.2 ps
   * - hold slack, worst corner (FF)
     - +1.6 ps
     - +10.5 ps
   * - clock mean arrival, skew (sign-off)
     - 227 ps, 26 ps
     - 223 ps, 30 ps
   * - static drop, VDD and VSS
     - 3.13%, 4.69%
     - 1.86%, 1.92%
   * - DRC markers beyond a stock block's
     - 1,295
     - 0
   * - router violations
     - 0
     - 0
   * - placed cells, utilisation
     - 57,464, 57.6%
     - 56,613, 57.4%

.. code-block:: text

   ir  1.857 % (at most 2), 13 mV at clkbuf_0__012607_ (142.02, 101.25)
   ir  1.9173 % (at most 2), 13.4 mV at clkbuf_0__012607_ (142.02, 100.98)
   stall: ss worst setup slack 187.5 ps at u_hist.read_reg[59]$_DFFE_PP_/D, 898 endpoints
   stall: ff worst setup slack 540.4 ps at u_hist.read_reg[59]$_DFFE_PP_/D, 898 endpoints
   clock: ss: clk insertion 262.3 ps at u_bcast.read_reg[476]$_DFFE_PP_/CLK, limit 350
   clock: ss: clk skew 32.8 ps over 11248 sinks (8 SRAMs), earliest 229.5 ps, limit 80
   check_cells: 56598 standard cells, 719 SLVT (1.3%, limit 32%)
   scan_shift: PASS, 16 chains

Full excerpts are in signoff-2/. ``make signoff`` was then repeated in a new
clone of fc3ed83 with an empty build folder, at the same eight threads. It
rebuilt every stage, gave the same figures, and passed 29 checks, ``record``
among them, with ``make checks`` passing again. Power on the workload is 72.0 mW, of which
44.7 mW is the SRAMs' typical-only figure, so it is an estimate.

What was not checked
--------------------

* The DRC deck ran on 90 of the die's 450 windows, the sample that sign-off
  draws by default. A second draw of 90 (``--only drc --seed 2``) also found
  no marker beyond a stock block's. The other windows were not checked.
* The drop margin is 0.08 points, at the bump offset that the integration
  notes fix. Other offsets were not analysed.
* Global routing left 10 gcell edges over their derated capacity, none short
  of tracks, and detailed routing ended clean.
* The weight-row skid under a mid-pass stall of a channel-parallel layer is
  reached by no port-level test (doc/verification.rst).

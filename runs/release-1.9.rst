Release 1.9
===========

Release 1.9 is the tall layout: release 1.8's synthesized netlist laid out a
second time, for a chip that places the engine in a portrait slot with the
NPU to the east, the audio subsystem to the south, and the mel source and
the APB bridge to the north. The die is 153.900 x 215.730 um (33,201 um2,
height to width 1.402). The weight stream enters on the east edge, the mel
input and APB on the north edge, and the PCM output leaves on the south
edge. The function, the register map, IDENT (0x0107_1020) and every port
cycle are release 1.8's, and the landscape layout stays release 1.8 for the
first chip. The layout reads the landscape layout's synthesized netlist as
it is (SHA-1 e3ed7ba6), is closed at 909 ps, and is signed off as the 1.0
GHz part and the 1.1 GHz grade. Scan stitching, placement, repair, the
clock tree, the spares and the routing are its own.

The first floorplan that was derived from the data flow in the new shape
(T-A) met every target, so no target needed a second attempt. Two other
floorplans were tried and dropped. The RTL did not change.

Run of record
-------------

The run of record is signoff-22: ``make signoff SIGNOFF_FLAGS=--record`` in
a clean clone of commit 9a395ae beside the project's other checkouts, with
an empty build folder and an empty HOME. It synthesized the tree's sources
(netlist SHA-1 e3ed7ba6, release 1.8's), built the landscape layout (DEF
SHA-1 65026e38, release 1.8's) and the tall layout (DEF SHA-1 f975a426),
rebuilt release 1.7 from 578e69d for the landscape layout's frozen check,
and signed off the five configurations, the landscape layout's three grades
beside the tall layout's two. runs/signoff.csv then held the first rows of
``vocoder_tall`` and ``vocoder_tall_1g1``. ``make signoff-release`` (run
release-1.9) and ``make checks`` followed in the same clone.

.. list-table:: Run signoff-22, clean clone of 9a395ae
   :header-rows: 1

   * - configuration
     - layout, DEF SHA-1
     - verdict
     - checks passed
     - setup at SS
     - power (estimate)
   * - ``vocoder``
     - landscape, 65026e38
     - SIGNOFF PASS
     - 31
     - +198.0 ps at 1000 ps
     - 54.59 mW
   * - ``vocoder_1g1``
     - landscape
     - SIGNOFF PASS
     - 30
     - +107.0 ps at 909 ps
     - 59.85 mW
   * - ``vocoder_1g2``
     - landscape
     - SIGNOFF PASS
     - 30
     - +31.0 ps at 833 ps
     - 65.13 mW
   * - ``vocoder_tall``
     - tall, f975a426
     - SIGNOFF PASS
     - 29
     - +137.2 ps at 1000 ps
     - 54.67 mW
   * - ``vocoder_tall_1g1``
     - tall
     - SIGNOFF PASS
     - 29
     - +46.2 ps at 909 ps
     - 59.93 mW

The whole run took 66 minutes, the two layouts' sign-offs side by side. The
synthesized netlist was e3ed7ba6, release 1.8's, and the landscape layout's
figures equal signoff-21's. The tall configurations have no frozen table and
no faults, since both layouts share the RTL and the testbenches and the
faults are planted from signoff/vocoder.toml. Their goals (lanes busy, die
area, height to width, power) passed 5 of 5. The record check wrote 16
figures for each tall configuration and compared none (runs/signoff.csv,
commit 17be167). ``make checks`` at the end passed, with the tall layout's
checks among them. runs/release-1.9/signoff-22-excerpt.txt has the verdict
and figures of each configuration and the checks of ``vocoder_tall_1g1``.

``make signoff-release`` in the same clone then gave SIGNOFF PASS for all
five configurations with nothing open (run release-1.9, 68 minutes, the two
layouts side by side): 32, 31 and 31 checks for the landscape grades and 30
and 30 for the tall ones. The record check of each tall configuration
passed 18 of 18 against the rows that signoff-22 had written (design review,
L1), and the rebuilt views equal the committed ones in both layouts.
``make checks`` passed after it, the tall layout's checks among them
(runs/release-1.9/release-excerpt.txt and checks-excerpt.txt).

``make release-1.9`` in the working tree rebuilt the tall layout from
9a395ae in build/releases/1.9 in 1 min 57 s and held its DEF to f975a426.
``make eco ECO_BASE=1.9`` on the tree's RTL then started from that build,
found 0 of 24,116 endpoints changed and gave f975a426 again (run
eco-1.9-null), so release 1.9 serves as an ECO base.

CI passed from a clean clone with an empty HOME. With the tall layout's
flow step added beside the landscape flow and the three ECO replays one
after the other it took 22 min 9 s (run ci-1.9-a, commit 59283a6), over the
20 minutes that CI aims at. The replays rebuild their own base releases and
share nothing with the flow, so they now run beside it, and CI passed in
14 min 5 s (run ci-1.9-b, commit fd31c5a), with the replays of releases
1.1, 1.4 and 1.7 giving their DEFs bit for bit and the metal-only stage
stopping on all three inputs.

.. figure:: layout-tall.png
   :width: 457
   :alt: The routed tall layout with its spare cell clusters in red

   The routed tall layout of signoff-22 with its spare cells in red (``make
   tall-runs-picture``)

Targets at each grade
---------------------

Every target of the tall layout is met at both grades (specification, The
tall layout). The sign-off figures are signoff-22's, the stall, clock, Vt
and floorplan figures come from ``make tall-checks`` and ``make checks``,
and the drop from ir-1.9 and ir-1.8.

.. list-table:: The tall layout beside the landscape layout at each grade
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - target
     - tall, 1.0 GHz
     - landscape, 1.0 GHz
     - tall, 1.1 GHz
     - landscape, 1.1 GHz
   * - setup at SS (ps)
     - +137.2
     - +198.0
     - +46.2
     - +107.0
   * - hold at FF, SS (ps)
     - +12.7, +27.8
     - +12.0, +28.2
     - +12.7, +27.8
     - +12.0, +28.2
   * - scan shift setup, hold (ps)
     - +829.6, +12.7
     - +786.4, +12.0
     - the same
     - the same
   * - port budgets, port skew (ps)
     - met, 24.8
     - met, 7.8
     - met, 24.8
     - met, 7.8
   * - stall at SS, TT, FF (ps)
     - +234, +441, +553
     - +296, +481, +581
     - +143, +350, +462
     - +205, +390, +490
   * - clk insertion and skew, SS (ps)
     - 290.3, 49.4
     - 278.6, 35.4
     - the same
     - the same
   * - static drop, worst of eight
     - 1.114% (swap_xy)
     - 1.140% (shift_y)
     - 1.220% (swap_xy)
     - 1.249% (shift_y)
   * - power (mW, estimate)
     - 54.67
     - 54.59
     - 59.93
     - 59.85
   * - SLVT
     - 4.7%
     - 9.9%
     - the same
     - the same
   * - lanes busy, cycles
     - 87.7%, 242,169
     - 87.7%, 242,169
     - 87.7%, 242,180
     - 87.7%, 242,180
   * - global route, edges over capacity
     - 0
     - 0
     - 0
     - 0
   * - stream data to register (um)
     - 24.2, 16.0, 12.0
     - 19.7, 15.0, 21.1
     - the same
     - the same

The hand-off views of the tall layout pass ``make tall-view-check`` with
sign-off's parasitics of signoff-22: 31,716 figures compared, no miss, the
worst 1.18 ps (``scan_in[0]`` setup at SS), and the models written at 1000
ps equal those built at 909 ps. The landscape views are byte-equal to the
committed ones (sign-off's ``rebuilt`` check).

Floorplans tried
----------------

Each floorplan was judged at placement and global route, from the worst
paths, the congestion report and the placement picture. Every one keeps the
macros in R0 and MY, since R90 turns the fakeram's M4 pin stubs onto a
horizontal edge where M4 cannot run into them, and no trial showed those
pins reached (specification, The tall layout). The figures are the flow's
own, with estimated wires at placement and the flow's extraction after
routing, at 909 ps.

.. figure:: release-1.9-floorplans.png
   :width: 900
   :alt: Placed cells of the floorplans T-A, T-B and T-W, from left to right

   Placement of T-A (kept), T-B and T-W, left to right

.. list-table:: Floorplans of the tall layout (WNS and hold in ps)
   :header-rows: 1
   :widths: 8 26 8 8 8 8 8 26

   * - run
     - change
     - WNS placed
     - edges over capacity
     - WNS at global route
     - WNS routed
     - hold at FF, routed
     - decision
   * - tall-a (T-A)
     - history column at the west edge (MY), lane strip 34.4 um between it
       and the weight stack, control strip 41.0 um across the north
     - -0.1
     - 0
     - +37.6
     - +41.2
     - +12.6
     - kept, DEF f975a426; weight port registers within 24.2 um of their
       pins
   * - tall-b (T-B)
     - the history column against the weight stack (R0, facing west), the
       lanes at the west edge where ``clk`` enters
     - -8.0
     - 1
     - stopped
     -
     -
     - dropped. Vertical overflow at (31.4, 78.7) um on the strip's east
       side, where the weight rows come down after crossing both columns.
       Run at 4 threads
   * - tall-w (T-W)
     - T-A with the weight port region 12 um deep and 24 um long (16 x 18
       in T-A)
     - +17.3
     - 0
     - +31.5
     - +46.0
     - +5.9
     - dropped. ``wgt_tdata`` within 22.7 um of a register, but the hold
       estimate at FF fell to 5.9 ps, and 1.5 um was not worth 6.7 ps of
       hold

The first build of T-A in build/tall gave another DEF (ef5cc7d6, hold
+5.9 ps in the flow's estimate) because the wrapper that runs a tall target
passed the landscape make's exported period, 833 ps, into the tall make.
The Makefile no longer takes a period from the environment, and two more
builds gave f975a426 (commit 8fbf948).

Trial sign-off
--------------

``signoff run signoff/vocoder_tall_1g1.toml`` on the T-A layout in the
working tree (run trial-tall) passed every check but the record check,
which had no row for the configuration (design review, L1):

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vocoder_tall_1g1: run once with --record, and commit it
   SIGNOFF FAIL vocoder_tall_1g1 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The first ``make tall-checks`` on the layout read the landscape layout's
SPEF, which the landscape make had exported, and reported nonsense slack
(-263.5 ps on the weight port). The tall make now runs without the
landscape's exported period, settings and parasitics, and the checks
passed.

``make tall-eco-stops`` first failed: the metal-only stage took the 24-gate
XOR chain, because the tall layout has 24 free XOR2 spares within 80 um of
the run flag in its control strip. The case now chains 64 gates, more than
the 54 or 55 spare XOR2 gates of either layout, and stops the stage on both
(commit 3642afc).

Static drop at the bump offsets
-------------------------------

Sign-off analysed the hand-off offset (base) at each grade in signoff-22.
The seven shifted offsets were analysed on the same DEF by the grade's
bump-offset configuration with ``--only ir`` (run ir-1.9). The figures are
estimates, since the SRAM power is the configuration's figure per macro.

.. list-table:: Static drop of VDD and VSS, tall layout (%, estimates)
   :header-rows: 1

   * - offset
     - 1.0 GHz, VDD
     - 1.0 GHz, VSS
     - 1.1 GHz, VDD
     - 1.1 GHz, VSS
   * - base
     - 0.666
     - 0.567
     - 0.729
     - 0.620
   * - shift_x
     - 0.913
     - 0.530
     - 1.000
     - 0.581
   * - shift_y
     - 0.671
     - 0.637
     - 0.736
     - 0.699
   * - shift_xy
     - 0.879
     - 0.644
     - 0.963
     - 0.707
   * - swap
     - 0.637
     - 0.591
     - 0.699
     - 0.649
   * - swap_x
     - 0.864
     - 0.669
     - 0.946
     - 0.733
   * - swap_y
     - 0.729
     - 0.629
     - 0.799
     - 0.690
   * - swap_xy
     - 1.114
     - 0.599
     - 1.220
     - 0.657

VDD is the worse rail at every offset. The worst is 1.114% at 1.0 GHz and
1.220% at 1.1 GHz, both at swap_xy, at a clock leaf buffer at (24, 28) um
in the south-west of the lane strip beside ``u_hist_0``. Both stay within
the 1.28% that the plan allows, so the portrait chip keeps 0.78 points at
1.1 GHz. The landscape layout's worst is 1.140% and 1.249% at shift_y (run
ir-1.8). The base offset's drop is lower than the landscape layout's
(0.666% against 0.905% at 1.0 GHz), and the worst offset moves from
shift_y to swap_xy, because the same bump grid falls differently on the
tall layout's current.

Figures against the landscape layout
------------------------------------

The landscape layout's figures are its own in run signoff-22, which equal
signoff-21's, and the tall layout's come from the same run and from ``make
tall-checks`` on the same DEF.

.. list-table:: Tall layout against the landscape layout
   :header-rows: 1
   :widths: 30 24 24 22

   * - figure
     - tall, release 1.9
     - landscape, release 1.8
     - cause of the difference
   * - die (um)
     - 153.900 x 215.730, 33,201 um2
     - 215.622 x 153.900, 33,184 um2
     - the slot
   * - placed cells, signoff-22
     - 58,667
     - 60,568
     - the landscape layout was repaired at 833 ps
   * - standard cell area (um2)
     - 9,037
     - 9,148
     - the same
   * - utilisation routed
     - 73.1%
     - 73.6%
     - 
   * - wire length (um), vias
     - 468,149; 582,802
     - 487,337; 591,358
     - 1,901 fewer placed cells after repair at 909 ps
   * - setup at SS, 1000 ps
     - +137.2
     - +198.0
     - closed at 909 ps, not 833
   * - setup at SS, 909 ps
     - +46.2
     - +107.0
     - the same
   * - hold at FF and SS
     - +12.7, +27.8
     - +12.0, +28.2
     - 
   * - scan shift setup, hold
     - +829.6, +12.7
     - +786.4, +12.0
     - 
   * - power at 1.0 GHz (mW)
     - 54.67
     - 54.59
     - the clock tree +0.22, leakage -0.03
   * - power at 1.1 GHz (mW)
     - 59.93
     - 59.85
     - the same
   * - clock power at 1.0 GHz (mW)
     - 6.66
     - 6.44
     - a longer tree to the control strip and the channel
   * - leakage (mW)
     - 1.119
     - 1.145
     - SLVT 4.7% against 9.9%
   * - SLVT share
     - 4.7%
     - 9.9%
     - repair at 909 ps instead of 833 ps
   * - clk insertion and skew at SS (ps)
     - 290.3, 49.4
     - 278.6, 35.4
     - the tree reaches from the west edge into three strips
   * - clk mean arrival at SS (ps)
     - 244.2
     - 233.6
     - no latency target, the same entry depth
   * - port skew at SS (ps)
     - 24.8
     - 7.8
     - the port registers stand at three edges
   * - stall slack at SS, 909 ps (ps)
     - +143.3
     - +205
     - the history unit's stall flag, by the history column, to the scheduler's pointers in the control strip
   * - static drop, worst of eight, 1.0 and 1.1 GHz
     - 1.114%, 1.220% (swap_xy)
     - 1.140%, 1.249% (shift_y)
     - 
   * - stream data to register (um)
     - 24.2, 16.0, 12.0
     - 19.7, 15.0, 21.1
     - weight, mel, PCM
   * - spare clusters, farthest logic cell
     - 54, 32.0 um
     - 55, 40.0 um
     - 

Power rises by 0.07 mW at 1.0 GHz and 0.08 mW at 1.1 GHz. The clock tree
draws 0.22 mW more, because it reaches from the west edge into the lane
strip, the weight channel and the control strip, and the rest of the block
draws 0.14 mW less with fewer cells. Leakage falls because repair at 909 ps
put SLVT on half as many cells as repair at 833 ps.

What stays open
---------------

Nothing is pending, and every target of the tall layout is met at both
grades. These stay open or were not checked:

* The weight port's data bits have a register within 24.2 um of their pins,
  against the plan's "about 20 um" and the check's 25 um. Run tall-w shows
  that a longer, shallower region gains 1.5 um for 6.7 ps of hold.
* The clock skew at SS is 49.4 ps, against 35.4 ps in the landscape layout
  and the limit of 80 ps, and the port skew 24.8 ps against 7.8 ps. Both
  come from a tree that reaches three strips from one edge, and no attempt
  was made to lower them.
* R90 was not tried, so the plan that turns the landscape floorplan a
  quarter is untested.
* The static drop was analysed at the eight offsets of one 50 um bump grid,
  and it is static only. Power and drop are estimates.
* DRC ran on sign-off's sampled windows only.
* ``make eco ECO_BASE=1.9`` on the tree's RTL finds 0 of 24,116 endpoints
  changed and gives DEF f975a426 again (run eco-1.9-null), but no ECO that
  changes the logic has been tried on the tall layout.
* The open items of release 1.8 stand for both layouts (README).

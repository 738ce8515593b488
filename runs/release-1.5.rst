Release 1.5
===========

Release 1.5 is a new layout of release 1.4's function with a clock gate in
front of every SRAM. Its aim is power: 15% less on the sustained workload at
both grades, which puts sign-off's ``power_mw`` at most 61.6 mW at 1.0 GHz
and 67.6 mW at 1.1 GHz (``[[goal]]`` in both configurations). It reaches
54.5 and 59.7 mW, 24.9% below release 1.4 at either grade, with every other
target of the specification met on the one layout. Every power figure is an
estimate, because most of the saving rests on the SRAM model's energy per
clock edge, and a real macro may spend less while it is not selected.

The run of record is signoff-15: ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit 6ffe999 beside the project's other checkouts, with an
empty build folder and an empty HOME. It rebuilt release 1.4 from 57bd00a
(and release 1.3 beneath it) for the ``[frozen]`` table, synthesized the RTL,
ran the flow to GDS (DEF SHA-1 1abeeaad) and signed off both grades.

* Both configurations gave SIGNOFF PASS, with 31 and 30 checks passed and
  antenna, levels and record not applicable, the three goals of each met
  (lanes, die area and power). The three planted faults, which only the
  1.0 GHz configuration lists, were all caught. ``--record`` wrote the
  figures of both grades to runs/signoff.csv.
* The release bars then gave SIGNOFF PASS for each grade with nothing open
  (run release-1.5, ``make signoff-release``), and ``make checks`` passed
  after them.
* ``make release-1.5`` rebuilds the same DEF from commit 6ffe999, and
  ``make eco ECO_BASE=1.5`` on the tree's RTL found no changed endpoint and
  gave that DEF again.
* CI (``bash .ci/run``) in a clean clone of commit a7a5303 with an empty
  HOME passed in 12 min 36 s, and its ``make ci-eco`` replayed the changes
  of releases 1.1 and 1.4 bit for bit (DEF SHA-1 5716d4d7 and 0eb98d68).
* ``make view-check`` held the rebuilt Liberty models to flat timing
  (21,144 figures, no miss) and ``make view-period-check`` found the models
  written at 909 ps equal to those at 1000 ps. The LEF equals release 1.4's.
* The seven shifted bump offsets were analysed again at each grade (run
  ir-1.5).

A first sign-off of the same sources in the working tree (run signoff-14)
gave the same figures, and failed only on the committed timing models and
the record, which the release renewed.

The sign-off lines are in release-1.5/signoff-15-excerpt.txt, the release
bars in release-1.5/release-excerpt.txt and the checks in
release-1.5/checks-excerpt.txt.

Where the power went
--------------------

Release 1.4's power on the workload at 1.0 GHz (run signoff-13, and
sign-off's power/instances.tsv of the same layout) was 72.5 mW:

* 44.7 mW in the SRAMs. 22.0 mW of that is the power that the
  specification assigns to them (4 mW per weight SRAM, 1.5 mW per history
  SRAM), which sign-off adds to each instance and no design change can
  move. The other 22.7 mW came from their Liberty model, and 21.5 mW of it
  was the ``clk`` pin: 1.345 pJ on each edge, rising and falling, whether
  ``ce_in`` was high or not, so 2.69 mW for each of the eight macros.
* 15.6 mW in the flops, nearly all of it their clock pins.
* 6.6 mW in the clock tree, 5.6 mW in the other logic and 1.1 mW of
  leakage.

The largest class that the design could move was the SRAM clock. A history
SRAM is selected for about one read in 32 cycles of a channel-parallel pass
and for the write-backs, and a compute cycle reads one weight SRAM of four,
so most of that energy bought nothing. Each SRAM wrapper now holds a clock
gate whose enable is the select that drives ``ce_in`` and whose test enable
is ``scan_en`` (specification, Clocks; design review, rows G1 to G6).

Two RTL changes, one at a time, each judged by sign-off's power check on a
flow layout of it at 1.0 GHz:

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - power at 1.0 GHz (estimate)
     - run
   * - release 1.4
     - 57bd00a
     - 72.5 mW
     - signoff-13
   * - history SRAMs gated
     - 0929130
     - 62.3 mW
     - power-1
   * - weight SRAMs gated as well
     - 878f119
     - 54.6 mW
     - power-2
   * - the same RTL, SRAM gates balanced in the tree (release 1.5)
     - 6ffe999
     - 54.5 mW
     - signoff-15

On the workload a history SRAM is now clocked in 6.7% of the cycles, the
lower halves of the weight banks (``u_wgt_a0``, ``u_wgt_b0``) in 49% and 51%,
and the upper halves in 0.9%, because the workload's passes reach them only
for their bias and scale rows.

The remaining classes were measured and left as they are, because the goal
is met with 7.1 mW to spare at 1.0 GHz and 7.9 mW at 1.1 GHz:

* The flops' 15.6 mW is their clock pins. The 3,072 flops of the lane
  groups are gated already. The largest ungated banks are loaded rarely:
  the descriptors (1,056 flops, 1.3 mW), the mel FIFO (1,024, 1.3 mW), the
  PCM FIFO and the requantizers' scales (512 each, 0.6 mW each). A gate for
  each bank in the RTL would save about 4 mW more, at the cost of an enable
  path, a gated branch of the tree and tests for each.
* The clock tree's 6.6 mW is its wires and buffers to 11,248 sinks, and the
  SRAM gates changed it little, because the eight SRAM pins are a small
  share of its load.
* Leakage is 1.1 mW, with flops and clock buffers LVT by the
  specification's rule and 1.5% of the cells SLVT.

Power by class
--------------

Release 1.4's classes come from sign-off's power check run again on its
layout, rebuilt by ``make release-1.4`` (run power-1.4, whose totals equal
signoff-13's), and release 1.5's from signoff-15. The clock, sequential,
combinational and SRAM (macro) classes add up to the total. Internal,
switching and leakage power split the same total the other way, apart from
the power that the specification assigns to the SRAMs (22.0 mW at 1.0 GHz,
24.2 mW at 1.1 GHz), which is in the macro class only. All are estimates.

.. list-table:: Power on the sustained workload (mW) and its energy (nJ)
   :header-rows: 1

   * - figure
     - 1.4 at 1.0 GHz
     - 1.5 at 1.0 GHz
     - 1.4 at 1.1 GHz
     - 1.5 at 1.1 GHz
   * - ``power_mw`` (goal)
     - 72.50
     - 54.49 (61.6)
     - 79.55
     - 59.73 (67.6)
   * - ``macro_power_mw``
     - 44.70
     - 26.60
     - 49.05
     - 29.15
   * - ``sequential_power_mw``
     - 15.56
     - 15.60
     - 17.08
     - 17.12
   * - ``clock_power_mw``
     - 6.64
     - 6.61
     - 7.29
     - 7.25
   * - ``combinational_power_mw``
     - 5.60
     - 5.68
     - 6.13
     - 6.22
   * - ``leakage_power_mw``
     - 1.11
     - 1.11
     - 1.11
     - 1.11
   * - ``internal_power_mw``
     - 40.32
     - 22.23
     - 44.29
     - 24.39
   * - ``switching_power_mw``
     - 9.07
     - 9.15
     - 9.95
     - 10.04
   * - ``workload_energy_nj``
     - 18,111
     - 13,610
     - 18,133
     - 13,617
   * - ``workload_ns``
     - 249,800
     - 249,800
     - 227,960
     - 227,960

The macro class fell by 18.1 and 19.9 mW, the SRAMs' clock pins less the
edges that selected SRAMs still take. The other classes moved by less than
0.1 mW each, with the eight gates and the new layout's own placement and
wires (469 mm of signal wire against 462 mm). The workload takes the same
time, so its energy fell by the same 24.9%.

Figures against release 1.4
---------------------------

Every figure below comes from signoff-15 and its checks unless the row
names another run. Release 1.4's come from signoff-13.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, 1.0 GHz and 1.1 GHz
     - release 1.5 at 1.0 GHz
     - release 1.5 at 1.1 GHz
   * - power on the workload (estimate), goal
     - 72.5, 79.5 mW
     - 54.5 mW, at most 61.6
     - 59.7 mW, at most 67.6
   * - setup slack at SS, functional
     - +128.9, +37.9 ps
     - +123.9 ps
     - +32.9 ps
   * - hold slack at FF, SS
     - +8.3, +30.8 ps
     - +5.0, +29.2 ps
     - +5.0, +29.2 ps
   * - scan shift, setup at SS, hold at FF
     - +783.1, +8.3 ps
     - +826.7, +5.0 ps
     - the same
   * - global stall slack at SS, TT, FF (``make stall-slack``)
     - +193.6, +418.2, +542.8 ps; +102.6, +327.2, +451.8 ps
     - +235.3, +450.1, +568.7 ps
     - +144.3, +359.1, +477.7 ps
   * - stall slack at the SRAM gate enables, SS, TT, FF
     - no SRAM gates
     - +360.3, +546.3, +651.3 ps
     - +269.3, +455.3, +560.3 ps
   * - lanes busy on the sustained workload, cycles
     - 87.7%, 242,169; 87.7%, 242,180
     - 87.7%, 242,169
     - 87.7%, 242,180
   * - clk insertion and skew at SS, TT, FF (``make clock-check``),
       every register and SRAM pin
     - 284.2 and 39.1 ps, 212 and 29 ps, 173.5 and 25.6 ps
     - 277.1 and 42.7 ps, 206.7 and 32.4 ps, 167.4 and 27.7 ps
     - the same tree
   * - port skew at SS (limit)
     - 19.7 ps (50, 45.45)
     - 12.6 ps (50)
     - 12.6 ps (45.45)
   * - static drop, hand-off offset and worst of eight (estimate, with
       ir-1.5)
     - 0.778% and 0.912%; 0.853% and 1.001%
     - 0.634%, 0.753% (``shift_xy``)
     - 0.694%, 0.826% (``shift_xy``)
   * - SLVT share (``make vt-check``)
     - 1.9%
     - 1.5%
     - the same
   * - cells synthesized, placed with and without spares
     - 47,911, 61,119, 60,280
     - 47,844, 59,580, 58,770
     - the same
   * - spare cells, clusters, farthest logic cell (``make spare-check``)
     - 784 (783 free), 56, 64.6 um
     - 756, 54, 64.4 um
     - the same
   * - cell area, utilisation
     - 9,164 um2, 58.4%
     - 9,097 um2, 58.2%
     - the same
   * - DRC, LVS
     - 0 judged on sign-off's 90 windows, clean
     - 0 judged on sign-off's 90 windows, clean
     - the same windows, clean
   * - coverage, mutants
     - 100%, 100%; 28 of 30, 20 of 20
     - 100%, 100%; 28 of 30, 20 of 20
     - the same
   * - planted faults (``[[fault]]``)
     - none
     - 3 of 3 caught
     - the same RTL
   * - Liberty models against flat timing, worst of 21,144 figures
     - no miss
     - no miss (``make view-check``)
     - the same models

Every target is met at both clocks. These moved:

* Power fell by 24.9% at both grades, as the previous section explains.
* Setup at SS lost 5.0 ps at both grades and hold at FF 3.3 ps, in a new
  placement and tree. The worst hold path is still the weight SRAM's write
  data at FF, now into ``u_wgt_b1``, whose clock comes through its gate.
  Hold at the SRAM pins rests on their typical-only model.
* The stall's worst slack at SS rose by 42 ps in the new placement, at a
  tap pointer of the scheduler (``u_sched.word_tap_rel[4]``). The SRAM gate
  enables have 125 ps more than that endpoint, because the select is
  decided early in the cycle.
* Skew at SS rose from 39 to 43 ps. The history SRAM pins are now the
  earliest sinks (234.5 ps at SS), 12 ps ahead of the earliest register,
  because their gates hang one level up.
* Port skew fell from 19.7 to 12.6 ps with the new tree.
* The synthesized and placed counts and the share of SLVT cells fell a
  little: the netlist is a new synthesis of the same function with the eight
  gates, and the new layout needed fewer repair buffers.
* The spare rule gave 54 clusters, two fewer, because it depends on the
  placed logic (Layout, below).

Layout
------

The flow is release 1.3's and 1.4's, on the same floorplan, pins and power
grid. Only the clock tree stage changed. Each SRAM's gate (ICGx5, sized for
the 25 fF ``clk`` pin) is placed at the SRAM's clock pin and hung on the
register tree where the buffer of release 1.4 hung. The gate takes about
60 ps at SS, twice that buffer, so in a first layout (run power-2) the SRAM
pins were the latest sinks of the tree: 267 to 297 ps against a register
median of 252 ps, with 55 ps of skew at SS. The stage now tries each gate one
level up the tree and keeps the level that lands nearer the registers'
median, which moved seven of the eight up. The skew at SS fell to 43 ps, and
insertion to 277 ps. The gate enables are stall-path endpoints, with
at least 269 ps of slack at SS at 909 ps, because the select is decided
early in the cycle.

The LEF is unchanged. The spare cells keep their mix of 14 cells and their
rule, which gives 54 clusters (756 spares) on this placement where release
1.4 had 56 (784), because the rule adds one cluster for every 25 um square
of placed logic without one. Every logic cell lies within 64.4 um of a
cluster (at most 80), and the revision cells read 0x0104 as the RTL does
(``make spare-check``). ``make eco ECO_BASE=1.5`` on the tree's RTL found no
changed endpoint and gave the same DEF (1abeeaad).

The flow reaches GDS in about four minutes at eight threads, so each idea
was judged on a routed layout, with sign-off's power check and ``make
clock-check`` and ``make stall-slack``, rather than at placement. The
picture is runs/layout.png, the routed block with its spare and revision
cells marked.

Not run or not checked
----------------------

* DRC ran on sign-off's 90 windows of 450.
* The drop is static and rests on the SRAMs' stated power, at eight offsets
  of one bump grid.
* The saving rests on the SRAM model's per-edge clock energy, so every power
  figure is an estimate.
* The forced-stall testbench's assertions run on the RTL only, in the
  four-state simulator (``make forced-stall``) and in sign-off's coverage
  and mutant runs.

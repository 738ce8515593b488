Integration notes
=================

The vocoder engine is one flat ASAP7 block with two clocks, two resets and
four stream or bus ports. Release 1.8 is a new layout of release 1.7's
function in release 1.7's slot, for a chip that runs the engine at 1.2 GHz
beside neighbours whose links stay as they are. The one layout is closed at
833 ps and signed off at three grades: 1.0 GHz (1000 ps), 1.1 GHz (909 ps)
and 1.2 GHz (833 ps). Its outline, every pin, the supply wires on M8, V8 and
M9 and the LEF are release 1.7's, and the mean clock arrival at its
registers stays within 10 ps of release 1.7's at every corner. A chip with a
release 1.7 slot therefore takes release 1.8 with no change to its
floorplan, wiring, clock balance or supply grid, and software sees release
1.7, IDENT included. Release 1.7 stays buildable (``make release-1.7``) for
a chip that wants no change. Release 1.9 is a second layout of release
1.8's netlist, for a portrait slot (The tall layout, below). These notes are
for the chip top and for the software that drives the block.

Pins
----

The block is 215.622 x 153.900 um, the outline of releases 1.6 and 1.7
(releases 1.0 to 1.5: 241.434 x 172.530 um). Signal pins sit on M4 on the
west and east edges and on M5 on the north and south edges, as the table
gives them. The LEF (views/vocoder.lef) has every pin's exact shape and
serves all three grades. It is release 1.7's file byte for byte, which is
release 1.6's, so every pin has the layer, shape and place that it has there.
Each edge holds its pins in release 1.5's order. Signals inside the block
use M1 to M7, and the LEF obstructs M1 to M7 over the whole block. M8 and M9
hold the block's supply straps, so a route of the top can cross the block
only in the gaps between them. Sign-off's frozen check holds the ports, the
pins and their order, the outline and the M8, V8 and M9 wires to release
1.7's DEF, rebuilt from its commit, and found no change in run signoff-20.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - edge
     - layer
     - pins
     - span along the edge (um)
   * - north
     - M5
     - ``wgt_*``, 131 pins
     - x 98.9 to 111.4, between the weight SRAM pairs
   * - west
     - M4
     - ``apb_*`` (81), ``mel_*`` (35), ``pclk``, ``presetn``
     - y 34.6 to 45.8, mel and APB pins in release 1.5's order
   * - east
     - M4
     - ``pcm_*``, 19 pins
     - y 27.9 to 29.6
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 103.98 (``clk``) and 103.88 (``rst_n``) between the history SRAM
       pairs, ``scan_in`` and ``scan_en`` from 44.8 to 46.4, ``scan_out``
       from 169.5 to 170.9

Clocks
------

``clk`` runs at the period of the grade (1000, 909 or 833 ps) and enters at
the south edge centre. ``pclk`` runs at 100 MHz at every grade and has no
phase relation to ``clk``. The tree inside the block is built to at most
350 ps of insertion delay and 80 ps of skew at every corner, so the top can
balance it against the NPU and the audio subsystem on the same links. The
grades share one layout, so the tree and the figures below are the same at
every period.

The port budgets count from the mean clock arrival at the block's
registers, so that mean is the latency that the top balances against.
Release 1.8 has a new clock tree, built to keep the mean of each clock within
10 ps of release 1.7's at each corner, and ``make clock-check`` fails if
either moves further. A top balanced for release 1.7 therefore needs no
change. The means below are sign-off's, of run signoff-20 for release 1.8
and run signoff-19 for release 1.7, and ``make clock-check`` gives the same
to 0.1 ps.

.. list-table:: Mean clock arrival at the block's registers (ps)
   :header-rows: 1

   * - corner
     - ``clk``, release 1.7
     - ``clk``, release 1.8
     - ``pclk``, release 1.7
     - ``pclk``, release 1.8
   * - SS
     - 238.8
     - 233.6
     - 59.4
     - 60.3
   * - TT
     - 178.1
     - 173.4
     - 44.0
     - 44.7
   * - FF
     - 143.9
     - 139.6
     - 35.3
     - 35.8

So ``clk`` arrives 4.3 to 5.2 ps earlier than in release 1.7, and ``pclk``
0.5 to 0.9 ps later. Insertion and skew come from ``make clock-check`` on
the same layout, over 11,249 sinks that include the eight SRAM clock pins.
The latest sink at every corner is the clock pin of weight SRAM
``u_wgt_b0``, and the SRAMs' typical-only model makes the ``clk`` figures
estimates.

.. list-table:: Clock tree inside the block, run signoff-20 (ps)
   :header-rows: 1

   * - corner
     - ``clk`` insertion, latest sink
     - ``clk`` skew
     - release 1.7, insertion and skew
   * - SS
     - 278.6
     - 35.4
     - 281.5 and 36.4
   * - TT
     - 209.3
     - 30.4
     - 210.2 and 28.1
   * - FF
     - 170.7
     - 27.9
     - 171.0 and 26.1

Sign-off's skew of the ``clk`` port registers about their mean is 7.3 ps at
SS and 7.8 ps at FF in run signoff-20, within its limit of 5% of the period
(50, 45.45 and 41.65 ps at the three grades). The ``pclk`` port registers
lie within 1 ps of their mean.

Clock grades and constraints
----------------------------

The chip top reads the same LEF and Liberty models at every grade. For the
grade that it runs the block at, it supplies the ``clk`` period, reads that
grade's functional constraints, and provides the supply for the grade's
power, in which the SRAMs draw the power of their access rate:

.. list-table::
   :header-rows: 1

   * - mode and grade
     - ``clk`` period
     - constraints
     - SRAM power, each weight and history SRAM (mW)
   * - functional, 1.0 GHz
     - 1000 ps
     - build/flow/views/vocoder_func.sdc
     - 4.0 and 1.5
   * - functional, 1.1 GHz
     - 909 ps
     - build/flow/views/vocoder_func_1g1.sdc
     - 4.4 and 1.65
   * - functional, 1.2 GHz
     - 833 ps
     - build/flow/views/vocoder_func_1g2.sdc
     - 4.8 and 1.8
   * - scan shift, every grade
     - 10 ns
     - build/flow/views/vocoder_shift.sdc
     -

The top's grid must keep its static drop within the share of the 2%
that the block leaves it. At 1.0 and 1.1 GHz that is 0.72 points, as for
release 1.7. At 1.2 GHz it is 0.64 points, 2% less the block's worst drop
at that grade, 1.36% (Supply and power).

The Liberty models in views/ serve every grade. They are written at 833 ps,
and ``make view-period-check`` writes each corner's functional model again
at 1000 and at 909 ps and holds it to the built one. The two equal each
other line for line apart from the writer's comment lines and the minimum
period, which moves by about 0.0002 ps with the period and is held to
0.01 ps. The shift models do not read the core period. A part that fails
the test of its grade can be sold at a slower one, with the same views and
only that grade's functional SDC.

The specification gives each port's budget as the delay outside the block,
counted from the block's mean clock arrival at its registers. The budgets
stay in picoseconds at every grade, because the neighbours' logic and the
wires across the die do not get faster with this clock. The block keeps the
rest of the period, less the 30 ps setup uncertainty, for its own side (from
an input pin to its first register, or from its last register to an output
pin). On the weight stream that is 1000 - 550 - 30 = 420 ps at 1.0 GHz,
909 - 550 - 30 = 329 ps at 1.1 GHz and 833 - 550 - 30 = 253 ps at 1.2 GHz.
A faster grade therefore takes the whole difference of the period from the
block's side of every ``clk`` port, and the neighbours on the same links
keep the budgets that they have at 1.0 GHz. The minimum delay outside the
block is 0 ps at every port.

.. list-table:: Port budgets and the block's side (ps)
   :header-rows: 1

   * - interface
     - ports
     - budget outside the block
     - block's side at 1000 ps
     - block's side at 909 ps
     - block's side at 833 ps
   * - weight stream, in
     - ``wgt_tdata``, ``wgt_tvalid``, ``wgt_tlast``
     - 550
     - 420
     - 329
     - 253
   * - weight stream, out
     - ``wgt_tready``
     - 550
     - 420
     - 329
     - 253
   * - mel, in
     - ``mel_tdata``, ``mel_tvalid``, ``mel_tlast``
     - 450
     - 520
     - 429
     - 353
   * - mel, out
     - ``mel_tready``
     - 450
     - 520
     - 429
     - 353
   * - PCM, out
     - ``pcm_tdata``, ``pcm_tvalid``, ``pcm_tlast``
     - 400
     - 570
     - 479
     - 403
   * - PCM, in
     - ``pcm_tready``
     - 400
     - 570
     - 479
     - 403
   * - APB, in and out (``pclk``, 10 ns at every grade)
     - ``apb_*``
     - 4000
     - 5970
     - 5970
     - 5970

Sources and sinks
-----------------

The weight source replays the pass order of the specification
(doc/spec.rst, Pass order). It must start at sequence number 0 with the
first-pass flag after every START, and sends nothing before START, because
the idle port discards every beat. After a core reset it first finishes the
packet it was sending, which the block discards, and then waits for software.
The block cannot see a source that paused mid-packet across a core reset,
so software must know from the source that it is idle before it writes
START. The mel source follows the same rules frame by frame.

Apart from the wait for a free bank, ``wgt_tready`` is low for two cycles
after every header while the loader checks it. After the first header of a
run it can stay low longer, until the first pass is planned in cycle
LAST + 8 of the START write. A source that must reach a given throughput
allows for both waits. A source that starts only after the START write has
completed on APB, as in the bring-up sequence below, does not meet the
longer one. The interface specification gives the exact rules in its table
of the waits of ``wgt_tready``. The workload's lane figure already includes
them (87.7% at every grade, from the bench of each grade's sign-off in run
signoff-20).

The mel source and the weight source must be idle when software writes
START. A START that arrives while either port is in the middle of a packet or
frame is refused (STATUS.START_REFUSED), and software tries again. Before
START both ports accept and discard every beat, so a source that was cut off
by a reset can always finish its transfer.

From release 1.4 a START written while a run is stopping on an error may
also be refused, when it reaches the core in the same cycle as that error
(interface specification, Where requests meet). START_REFUSED is then set,
and the error bits and the counters are kept. A driver therefore reads
STATUS after every START. If START_REFUSED is set together with an error
bit, it handles the error as for any stopped run, reading the counters of
that run, and then writes START again. Releases 1.3 and earlier cleared the
error bits and the counters on such a START and began no run.

The PCM sink may apply backpressure for any length of time. The engine then
stalls within its pass and loses no sample.

From release 1.7 STATUS.PCM_HELD (bit 10) is set when the sink held off a
beat while a run was active, and stays set until the next accepted START or
core reset. STOP, errors, refused STARTs and an APB reset keep it, so a
driver can read it after the run has ended. A set bit means that the audio
subsystem did not take the output at the engine's rate for at least one
cycle. No sample is lost, but the run took longer than the workload's
cycle count, and a driver that meets a real-time deadline can report it.
On the sustained workload with the sink always ready the bit stays 0. A
driver reads IDENT first: releases before 1.7 read 0 in bit 10 whatever the
sink did, so the bit means nothing there.

Bring-up sequence
-----------------

1. Release ``presetn`` and ``rst_n``. Read IDENT (0x018) to learn the lane
   count, the descriptor slots and the release, at any grade. Releases 1.7
   and 1.8 read 0x0107_1020, releases 1.4 to 1.6 read 0x0104_1020, and
   releases 1.2 and 1.3 read 0x0102_1020, so software tells release 1.7
   from 1.6 by MINOR (7 against 4). A read of zero means release 1.0.
   Releases that share an IDENT have the same function and register map,
   and software sees no difference between them (Telling the releases
   apart).
2. Write the descriptors (0x100 onwards) and CONFIG.
3. Check that STATUS bits 8 and 9 are clear, then write START and read
   STATUS. If START_REFUSED is set, see Sources and sinks.
4. Start the weight source at sequence 0 and the mel source at frame 0.
5. Read PCM. Poll STATUS for errors. STOP ends the run. From release 1.7,
   STATUS.PCM_HELD then tells whether the sink held the output off.

Telling the releases apart
--------------------------

Release 1.8 reads the same IDENT as release 1.7 (0x0107_1020), because its
function, its register map and every cycle seen at a port are release 1.7's.
Releases 1.5 and 1.6 kept release 1.4's IDENT in the same way. Where
software cannot tell two releases apart, integration tells them by the
data that it was handed:

* The SHA-1 sums of the routed DEF and of the GDS differ. The README's
  release table gives the DEF's for each release.
* The hand-off netlist differs. For example, the upper half of the weight
  row (``u_wgt_load.wgt_wr_data[255:128]``) is 128 plain flops without an
  enable in release 1.8, named ``u_wgt_load.wgt_wr_data[200]$_DFF_P_`` and
  so on, where release 1.7 has ``..._DFFE_PP_``.
* The Liberty models are new. Release 1.8 adds the typical corner, and its
  models give ``clk`` a minimum period of 794.6 ps at SS where release 1.7's
  give 867 ps. The LEF is the same file.

.. list-table:: Releases as a chip sees them
   :header-rows: 1
   :widths: 8 34 30 14 14

   * - release
     - change
     - layout
     - IDENT
     - outline (um)
   * - 1.0
     - first release
     - new
     - 0
     - 241.434 x 172.530
   * - 1.1
     - IDENT register
     - ECO on release 1.0, cells added
     - 0x0101_1020
     - the same
   * - 1.2
     - spare and revision cells
     - new, the same pins
     - 0x0102_1020
     - the same
   * - 1.3
     - the 1.1 GHz grade
     - new, the same pins
     - 0x0102_1020
     - the same
   * - 1.4
     - a START in the cycle of an error is refused
     - metal-only ECO on release 1.3
     - 0x0104_1020
     - the same
   * - 1.5
     - a clock gate in each SRAM wrapper
     - new, the same pins
     - 0x0104_1020
     - the same
   * - 1.6
     - smaller outline, every pin moved along its edge in its order
     - new
     - 0x0104_1020
     - 215.622 x 153.900
   * - 1.7
     - STATUS.PCM_HELD
     - metal-only ECO on release 1.6
     - 0x0107_1020
     - the same
   * - 1.8
     - the 1.2 GHz grade
     - new, release 1.7's pins and supply wires
     - 0x0107_1020
     - the same

Releases 1.0 to 1.5 share one LEF, and releases 1.6 to 1.8 share another,
so a chip tells a release 1.5 slot from a release 1.6 slot by the LEF's size
and pins.

Supply and power
----------------

VDD and VSS are the block's only supplies. Their pins are the M9 straps, 2 um
wide and 6.25 um apart for each net, running the full height of the die, so
the top's bumps or M9/Pad wiring can land on them anywhere. Release 1.8's
straps are release 1.7's.

Static drop was analysed with the chip's bumps on a 50 um grid, VDD and VSS
alternating like a chessboard, each 16 um pad feeding the M9 straps of its
own net beneath it. The same-net bumps repeat every 100 um in x and y, so
the offsets that a top can choose make a cell of 100 x 50 um. The eight
offsets half a pitch apart in that cell were analysed at each grade, with the
grade's SRAM power (Clock grades and constraints). Each offset is named by
the position of a VDD bump from the die's lower left corner. At each grade
the base offset is sign-off's analysis in run signoff-20. The other
offsets were analysed on the same layout by ``signoff run
signoff/vocoder_bumps.toml --only ir -D bumps=NAME`` at 1.0 GHz and by the
same runs of signoff/vocoder_1g1_bumps.toml and signoff/vocoder_1g2_bumps.toml
at 1.1 and 1.2 GHz (run ir-1.8). Every figure is an
estimate, because the SRAMs' share of the current is the power assigned to
them and their model is typical-only.

.. list-table:: Worst static drop of either rail, release 1.8 (estimates)
   :header-rows: 1

   * - offset
     - VDD bump at (um)
     - 1.0 GHz
     - 1.1 GHz
     - 1.2 GHz
   * - base
     - (22.91, 11.265)
     - 0.90%
     - 0.99%
     - 1.08%
   * - shift_x
     - (47.91, 11.265)
     - 0.69%
     - 0.75%
     - 0.82%
   * - shift_y
     - (22.91, 36.265)
     - 1.14%
     - 1.25%
     - 1.36%
   * - shift_xy
     - (47.91, 36.265)
     - 0.81%
     - 0.89%
     - 0.97%
   * - swap (VDD and VSS exchanged)
     - (72.91, 11.265)
     - 0.82%
     - 0.90%
     - 0.98%
   * - swap_x
     - (97.91, 11.265)
     - 0.91%
     - 1.00%
     - 1.09%
   * - swap_y
     - (72.91, 36.265)
     - 1.00%
     - 1.10%
     - 1.20%
   * - swap_xy
     - (97.91, 36.265)
     - 1.07%
     - 1.18%
     - 1.28%

VDD is the worse rail at every offset but swap_y, where VSS is. The worst
figure is 1.14% at 1.0 GHz and 1.25% at 1.1 GHz, both at shift_y, so
release 1.8 stays within the 1.28% that release 1.7 took (shift_y at
1.1 GHz). A top built for release 1.7 keeps its 0.72 points of the 2% that
the specification allows, at either grade. At 1.2 GHz the block's worst is
1.36%, also at shift_y, so a top that runs the block at 1.2 GHz must keep
the drop of its own grid within 0.64 points of the 2%.

Any placement on such a grid lies within a quarter pitch (12.5 um) in x and
in y of one of these offsets. The drop between them was not analysed, but
it changes smoothly with the offset. Another bump pitch or pad size needs a
new analysis (``make bump-sources`` with the offsets changed in the
Makefile, then ``signoff run signoff/vocoder_bumps.toml --only ir -D
bumps=NAME``, and the same with signoff/vocoder_1g1_bumps.toml and
signoff/vocoder_1g2_bumps.toml for the faster grades).

.. list-table:: Power on the sustained workload at the typical corner, run signoff-20 (mW, estimates)
   :header-rows: 1

   * - grade
     - power
     - goal
     - leakage
     - switching
     - internal
     - assigned to the SRAMs
     - SRAMs in all
   * - 1.0 GHz
     - 54.6
     - 55.5
     - 1.15
     - 9.19
     - 22.26
     - 22.0
     - 26.6
   * - 1.1 GHz
     - 59.8
     - 60.7
     - 1.15
     - 10.08
     - 24.42
     - 24.2
     - 29.2
   * - 1.2 GHz
     - 65.1
     - 66.2
     - 1.15
     - 10.98
     - 26.61
     - 26.4
     - 31.7

The power is the leakage, switching and internal power of the cells and of
the SRAM models, and the power that the specification assigns to the SRAMs
at the grade's access rate. The SRAMs in all take that assigned power and
what their typical-only model gives. Release 1.5's saving, which every later
release keeps, comes from gating each SRAM's clock in the cycles in which it
is not selected, and rests on that model's energy of 1.345 pJ on every clock
edge. A real macro may spend less while it is not selected, and then saves
less. The clock takes 6.4, 7.1 and 7.7 mW. The activity comes from a
simulation without cell delays, so glitch power is left out. Sign-off runs
the workload of the faster grades with ``clk`` at 0.91 and 0.834 ns, the
simulator's rounding of 909 and 833 ps.

Release 1.7 draws 54.4 and 59.6 mW at 1.0 and 1.1 GHz, so release 1.8 costs
0.2 mW more at either grade. Timing repair at 833 ps put SLVT on 9.9% of
the cells (release 1.7: 2.5%), which raises leakage from 1.11 to 1.15 mW,
and the upper half of the weight row now loads at every edge. The spare
cells have their inputs tied and add leakage only.

Scan
----

Every flop is a scan flop, in 16 chains, which release 1.8 stitches again
on its new placement. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 shift on ``clk`` and hold 749 or 750 flops
each, and chain 15 shifts on ``pclk`` and holds 82 flops (11,323 in all, as
in release 1.7). The 110 spare flops have their clock, scan enable and scan
input tied off and are in no chain. ASAP7's scan flop has an inverted
output, so a chain inverts the data at every flop. In release 1.8 chains 0,
1, 3, 5, 6, 8, 10, 11 and 13 hand out the complement of what they took in,
and chains 2, 4, 7, 9, 12, 14 and 15 the same value. The lengths and the
polarity of several chains differ from release 1.7's (chain 4 inverted
there and does not here), so a tester program must be generated again for
release 1.8. ``scripts/scan_chains`` reads the lengths and polarity from the
netlist, and ``make scan-shift`` shifts 128 bits through every chain of the
final netlist. The figures above are theirs, from the checks of run
signoff-20.

Shift runs both clocks at 100 MHz with ``scan_en`` high. ``scan_in`` and
``scan_out`` have 40% of the period on either side of the mean clock arrival
(4 ns each at 10 ns). ``scan_en`` is untimed in both modes and must settle
before the first shift edge and before the capture edge. It reaches every
scan flop and clock-gate test enable through a buffer tree, which the flow
holds while it repairs timing, so that repair cannot split it into long
buffer chains. On release 1.3's layout (run signoff-11) the tree was four
levels deep, and the slowest path timed from the pin took 361.6 ps
at SS, the scan flop's setup included, with 20 ps of slew at the port. That
figure was not taken again on later layouts. Shift is the same at every
grade. In functional mode ``scan_en`` must be held low.

Resets
------

Both resets are active low and may be asserted at any time. Each is
synchronized inside the block in both directions, so the block's outputs
change only at clock edges, also when one domain is reset alone while its
neighbours keep running. Hold each reset for at least four ``pclk`` cycles,
which covers the synchronizers of both domains. At power-up the outputs are
defined from the third edge of each clock with its reset asserted, so the
neighbours must still be in reset then. doc/interface.rst (Resets) gives
the edge at which each port closes and opens.

An APB access that is in flight when ``rst_n`` falls may still complete
normally, if the core had already acknowledged it, and a read then returns
data from before the reset. Otherwise it completes with PSLVERR. The
interface specification gives the window in ``pclk`` cycles (Where requests
meet). Either way the reset clears any effect of the access. The APB master
must therefore not take a normal completion during a core reset as proof
that the core was out of reset.

Inside the block the resets are bounded by a max delay of one core period
from the pin (1000, 909 or 833 ps in the grade's constraints), with no
clock latency, and have no hold check. The Liberty models give the resets
as plain setup arcs to their synchronizers, counted from the clock pin, so a
top that times them as asynchronous inputs uses its own bound rather than
the models' arcs. On release 1.3's layout (run signoff-11), from the pin to
the first synchronizer flop, its setup included, ``rst_n`` took 62.7 ps and
``presetn`` 41.4 ps at SS (32.6 and 23.3 ps at FF) on the slower rising
edge, with 20 ps of slew at the pin at SS and 10 ps at FF. These and
the ``scan_en`` figure were taken in a timing session of the router on the routed
database, set up as the flat side of ``make view-check``, and not from a
make target. They were not taken again on later layouts.

Views handed over
-----------------

``make signoff`` rebuilds every view from the signed-off layout before it
runs sign-off. The LEF and the six Liberty models are also committed under
views/, and sign-off holds them equal to the rebuilt ones. One netlist, one
SPEF, the LEF and the models serve all three grades, and each grade has its
functional SDC. The SRAM macros have only a typical Liberty view, so every
timing and power figure that includes them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - how it was checked
   * - GDS
     - build/flow/views/vocoder.gds
     - sign-off holds it to the database, cell by cell and wire by wire, and
       runs DRC (on sampled windows, see the README) and LVS
   * - LEF
     - views/vocoder.lef
     - release 1.7's file byte for byte. ``make view-check`` holds its size
       and every pin's name, direction, layer, place and edge to the DEF,
       and checks that M1 to M7 are obstructed over the block and the supply
       pins are on M9 (runs/views.rst)
   * - Liberty, functional mode, SS, TT and FF
     - views/vocoder_slow.lib, views/vocoder_typical.lib,
       views/vocoder_fast.lib
     - ``make view-check``: every setup, hold, clock-to-output and output
       slew figure of every port at two input slews and three loads, each
       pin's capacitance and each limit, timed in a top of one instance
       against flat timing of the routed block with sign-off's parasitics at
       the same corner
   * - Liberty, scan shift mode, SS, TT and FF
     - views/vocoder_shift_slow.lib, views/vocoder_shift_typical.lib,
       views/vocoder_shift_fast.lib
     - the same comparison with the shift constraints
   * - netlist
     - build/flow/views/vocoder.v
     - sign-off's equivalence with the RTL, its gate-level runs of the
       testbench, and the scan shift through every chain
   * - SPEF
     - build/flow/views/vocoder.spef
     - extracted from the DEF with the platform's rules and via
       resistances, the same as sign-off's extraction (same totals of
       resistance and capacitance on the signoff-2 DEF)
   * - SDC, functional mode at each grade, and scan shift
     - build/flow/views/vocoder_func.sdc, vocoder_func_1g1.sdc,
       vocoder_func_1g2.sdc, vocoder_shift.sdc
     - written from constraints/ by the router after reading them.
       ``make view-check`` holds each functional SDC's ``clk`` period to
       its grade's, and nothing further is checked

The typical models are new in release 1.8. Each model is written in a
session that loads its corner alone, from a copy of its mode's constraints
without ``set_driving_cell``, and its delay arcs carry no derate, so the top
applies its own drivers and derates. Early times are in the arcs that carry
an ``sdf_cond``. Every model carries a ``clk`` minimum period of 794.6 ps at
SS (575.0 ps at TT and 460.0 ps at FF), which the writer derives from the
block's own register paths and not from any grade's period, so the top's
SDC sets the period of each mode and grade. In release 1.8 the shift models
equal the functional ones apart from their names and the minimum period,
which differs by under 0.001 ps, so a top times shift with them as it times
the functional mode with the others.

The models were compared with flat timing at the slews and loads that a top
presents. Inputs and clock ports switch in 20 and 140 ps at SS, 15 and
90 ps at TT and 10 and 65 ps at FF, which is a BUFx2 driving the pin from
beside it or from the end of about 150 um of wire. Every output carries 1,
5 and 20 fF. ``make view-check`` holds all six models of release 1.8 to flat
timing of its routed block in this way, with the parasitics of each corner.
In the release run (signoff-21) it compared 31,716 figures with no miss,
the largest difference 0.93 ps (hold from ``pcm_tready`` at FF).
Each pin's capacitance is its net's extracted wire and gate load, and an
output pin's capacitance is the block's own wire, which the top adds to its
load. The limits are the block's own. An input accepts the slew that keeps
its first cells within their limit after the wire, and an output accepts
the load that its driver's limit leaves after the block's wire. The APB
inputs that no cell reads (``apb_paddr[1:0]``, ``apb_pwdata[31:29]``) carry
the model's 320 ps limit only. Slews above 140 ps and loads above 20 fF rest
on the models' tables alone.

Engineering changes and spare cells
-----------------------------------

Every release from 1.2 on carries clusters of spare cells over the control
logic and the rest of the placed cells, each cluster with its own tie cell,
and 32 revision cells behind IDENT's MINOR and MAJOR fields. The
specification's Spare cells section gives the rule, the mix and the count
by region. Release 1.8 places them again on its new placement by release
1.6's rule and mix. It has 55 clusters with 770 spare cells, all free
(release 1.7: 54 clusters and 756 spares), and every logic cell lies within
40.0 um of a cluster, where the rule allows 80 um. The revision cells give
0x0107, as the RTL does (``make spare-check``, run signoff-20).

A metal-only change keeps every base layer and changes only metal and vias.
``make eco`` does it as the specification's Engineering changes section
describes:

1. The patch is found from the netlist of the changed RTL against the
   base's netlist, which from release 1.6 on is the one written from the
   base's routed layout.
2. Each gate of the patch is a gate of the spares' mix and goes onto a free
   spare of that cell within 80 um of every pin it reaches. A used spare
   leaves its cluster's tie net, except for inputs that the patch holds low.
   Old gates that the patch no longer reads stay in place, their outputs
   open and their inputs on a tie net, as spares of a later change.
3. A register that the change adds goes onto a spare flop (two in each
   cluster). It takes its clock from the nearest leaf net of its clock
   and joins the nearest link of a scan chain in metal, as the PCM_HELD
   register of release 1.7 did.
4. The revision is set by moving each bit of MINOR (and MAJOR if needed)
   from one of its two tie cells to the other beside the register file, so
   software reads the new revision from IDENT.
5. The touched nets are routed again around every other wire, and no fill
   is placed again. ``make spare-check`` holds the layout to the spares that
   remain and the revision to the RTL.

The stage stops, and never adds a cell, on a gate or register with no free
spare of its function within reach, and on an added register whose clock
has no leaf net within 25 um. ``make eco-stops`` shows it stopping on each
of its three bad inputs on release 1.8's layout, and ``make tall-eco-stops``
on release 1.9's.

Every release builds from the commit that it was released from (``make
release-1.7`` and the like), and make holds the result to the released DEF's
SHA-1. An ECO is repaired at the period at which its base release was
closed. Release 1.7 stays the base of an ECO for a chip that keeps it
(``ECO_BASE=1.7``, repaired at 909 ps).

The tall layout
---------------

Release 1.9 is the tall layout, for a chip that places the engine in a
portrait slot with the NPU to its east, the audio subsystem to its south,
and the mel source and the APB bridge to its north. It is release 1.8's
synthesized netlist laid out again, so the function, the register map,
IDENT (0x0107_1020) and every port cycle are release 1.8's, and everything
in these notes about ports, resets, scan and software holds for it. It is
sold as the 1.0 GHz part and the 1.1 GHz grade, with the constraints and
port budgets of those grades, and has no 1.2 GHz grade. Its views stand in
build/tall/views after ``make tall-views``, and its LEF and Liberty models
are committed under views/tall.

The block is 153.900 x 215.730 um (33,201 um2, height to width 1.402). Its
LEF (views/tall/vocoder.lef) gives every pin's shape. Signals use M1 to M7,
the LEF obstructs M1 to M7 over the whole block, and the supply pins are
the M9 straps, as in the landscape layout.

.. list-table:: Pins of the tall layout, from its LEF
   :header-rows: 1
   :widths: 10 8 42 40

   * - edge
     - layer
     - pins, in order along the edge
     - span along the edge (um)
   * - east
     - M4
     - ``wgt_tvalid``, ``wgt_tready``, ``wgt_tlast``, ``wgt_tdata[0]`` to
       ``[127]``, 131 pins, south to north
     - y 186.828 to 199.308
   * - north
     - M5
     - ``mel_tvalid``, ``mel_tready``, ``mel_tlast``, ``mel_tdata[0]`` to
       ``[31]``, then ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_paddr``,
       ``apb_pwdata`` and ``apb_prdata`` from bit 0, west to east
     - mel x 36.444 to 39.708, ``pclk`` 43.692, ``presetn`` 43.788, APB
       43.884 to 51.564
   * - south
     - M5
     - ``pcm_tvalid``, ``pcm_tready``, ``pcm_tlast``, ``pcm_tdata[0]`` to
       ``[15]``, west to east
     - x 37.212 to 38.940
   * - west
     - M4
     - ``scan_en``, ``scan_in[0]`` to ``[15]``, ``clk``, ``rst_n``,
       ``scan_out[0]`` to ``[15]``, south to north
     - scan inputs y 102.300 to 103.836, ``clk`` 107.820, ``rst_n``
       107.916, scan outputs 111.900 to 113.340

``clk`` enters at the middle of the west edge, the nearest edge point to
the core's centre. Its tree has no latency buffer and no mean-arrival
target, so the means below, sign-off's for run signoff-22, are the
reference that a later tall release will be held to. ``make
tall-clock-check`` gives the same to 0.1 ps and holds insertion and skew to
350 and 80 ps over 11,249 sinks, the eight SRAM clock pins among them.

.. list-table:: Clocks of the tall layout: mean arrival from run signoff-22, insertion and skew from make tall-clock-check (ps)
   :header-rows: 1

   * - corner
     - ``clk`` mean arrival
     - ``pclk`` mean arrival
     - ``clk`` insertion, latest sink
     - ``clk`` skew
   * - SS
     - 244.2
     - 64.0
     - 290.3
     - 49.4
   * - TT
     - 180.3
     - 47.1
     - 214.4
     - 37.4
   * - FF
     - 144.5
     - 37.4
     - 172.1
     - 31.5

``clk`` arrives about 10 ps later than in the landscape layout at SS, and
the top of the portrait chip balances against these figures. Sign-off's
skew of the ``clk`` port registers about their mean is 24.8 ps, within
its limit of 5% of the period (50 and 45.45 ps), because the weight, mel and
PCM port registers stand at three different edges.

The supply share is the landscape layout's. At the eight bump offsets of
the 50 um grid the worst static drop of either rail is 1.11% at 1.0 GHz
and 1.22% at 1.1 GHz (run ir-1.9, estimates), within the 1.28% that the
landscape layout takes, so the portrait chip's own grid keeps at least 0.72
points of the 2%.

.. list-table:: Worst static drop of either rail, tall layout (estimates)
   :header-rows: 1

   * - offset
     - VDD bump at (um)
     - 1.0 GHz
     - 1.1 GHz
   * - base
     - (22.91, 11.265)
     - 0.67%
     - 0.73%
   * - shift_x
     - (47.91, 11.265)
     - 0.91%
     - 1.00%
   * - shift_y
     - (22.91, 36.265)
     - 0.67%
     - 0.74%
   * - shift_xy
     - (47.91, 36.265)
     - 0.88%
     - 0.96%
   * - swap (VDD and VSS exchanged)
     - (72.91, 11.265)
     - 0.64%
     - 0.70%
   * - swap_x
     - (97.91, 11.265)
     - 0.86%
     - 0.95%
   * - swap_y
     - (72.91, 36.265)
     - 0.73%
     - 0.80%
   * - swap_xy
     - (97.91, 36.265)
     - 1.11%
     - 1.22%

Power on the sustained workload is 54.7 mW at 1.0 GHz and 59.9 mW at
1.1 GHz, against goals of 55.5 and 60.7 mW (run signoff-22, estimates).
Of that, leakage is 1.12 mW, switching 9.28 and 10.18 mW, internal power
22.27 and 24.43 mW, and the power assigned to the SRAMs 22.0 and 24.2 mW.
The clock draws 6.66 and 7.31 mW. The landscape layout draws 54.6 and
59.8 mW.

The two layouts are one netlist and read the same IDENT, so a chip tells
them apart by the data that it was handed:

* The LEF's size: 153.900 x 215.730 um for the tall layout, 215.622 x
  153.900 um for the landscape one.
* The routed DEF's SHA-1: f975a426 (release 1.9, ``make release-1.9``)
  against 65026e38 (release 1.8). The GDS differs with it.
* The hand-off netlist: the same synthesized netlist (SHA-1 e3ed7ba6) with
  each layout's own scan chains, repair and hold buffers, clock tree and
  spares, so the two routed netlists differ.
* The Liberty models: each layout has its own, characterised from its own
  layout.

Release 1.9 is an ECO base like the landscape releases: ``make eco
ECO_BASE=1.9`` starts from its routed database, rebuilt from its commit and
held to its SHA-1.

What was not checked
--------------------

* DRC ran on sampled windows of the die only (the README gives how many).
* The models were compared over two input slews and three loads at each
  corner, and the clock ports were timed at the data inputs' slews.
* The drop is static only, analysed at eight bump offsets of one 50 um grid
  with 16 um pads, at the typical corner, with each grade's SRAM power.
* Every power figure is an estimate. It rests on the power that the
  specification assigns to the SRAMs and on their model's energy per clock
  edge, and leaves out glitch power.
* The SDC views were not read back into a timing run of the top.
* The reset and ``scan_en`` delays come from one timing session on release
  1.3's layout (run signoff-11), not from a check that make runs. They were
  not taken again on release 1.8's layout and are not held to any limit.
* No check bounds the depth or the delay of the scan enable tree.

Integration notes
=================

The vocoder engine is one flat ASAP7 block with two clocks, two resets and
four stream or bus ports. Release 1.7 is a metal-only change of release 1.6
that adds one status bit, STATUS.PCM_HELD, which tells software that the
PCM sink held the output off during the run. Its base layers, outline and
pins are release 1.6's, and its LEF is the same file, so a chip that has a
release 1.6 slot takes release 1.7 with new masks from M1 to M7 only. Release
1.6 is a new layout of release 1.5's function in an outline 20.3% smaller.
Both are signed off twice, as the 1.0 GHz part and as the 1.1 GHz grade.
Release 1.6 stays buildable (``make release-1.6``) for a chip that wants no
change, and release 1.5 (``make release-1.5``) for a chip that keeps the old
slot. These notes are for the chip top and for the software that drives the
block.

Pins
----

The block is 215.622 x 153.900 um (releases 1.0 to 1.5: 241.434 x 172.530
um). Signal pins sit on M4 on the west and east edges and on M5 on the north
and south edges, as the table gives them. The LEF (views/vocoder.lef) has
every pin's exact shape and serves both grades. Each edge holds the same
pins in the same order as in release 1.5, so the top's wiring to the block
keeps its order, but every position is new. Signals inside the block use M1
to M7, and the LEF obstructs M1 to M7 over the whole block. M8 and M9 hold
the block's supply straps, so a route of the top can cross the block only
in the gaps between them.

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

A release 1.5 slot and a release 1.6 slot are told apart by the LEF's size
and pins. Both releases read the same IDENT (0x0104_1020) and have the same
registers, function and ports. Release 1.7 has release 1.6's LEF, and
software tells it from 1.6 by IDENT (0x0107_1020).

Clocks
------

``clk`` runs at 1.0 GHz, or at 1.1 GHz (909 ps) in the faster grade, and
enters at the south edge centre. Its tree inside the block is built to at
most 350 ps of insertion delay and 80 ps of skew at every corner, so the top
can balance it against the NPU and the audio subsystem on the same links.
Both grades are the same layout, so the tree and the figures below are the
same at either period, and insertion and skew stay within 350 and 80 ps at
both grades. ``pclk`` runs at 100 MHz and has no phase relation to ``clk``. The
port budgets count from the mean clock arrival at the block's registers, so
that mean is the latency that the top balances against. The mean arrivals
are sign-off's, and insertion and skew come from ``make clock-check``, both
on the layout of run signoff-19 (release 1.7). Release 1.6 gives the same
figures to 0.1 ps: release 1.7 adds one flop to a leaf net of the tree. The ``clk`` figures include
the SRAM clock pins, whose typical-only model makes them estimates.

.. list-table:: Clock latency inside the block, release 1.7 (ps)
   :header-rows: 1

   * - corner
     - ``clk`` mean arrival
     - ``clk`` insertion, latest sink
     - ``clk`` skew
     - ``pclk`` mean arrival
   * - SS
     - 238.8
     - 281.5
     - 36.4
     - 59.4
   * - TT
     - 178.1
     - 210.2
     - 28.1
     - 44.0
   * - FF
     - 143.9
     - 171.0
     - 26.1
     - 35.3

The SRAM clock pins are the latest sinks, up to 10 ps after the latest
register at SS. Sign-off's skew of the ``clk`` port registers about that
mean is 8.7 ps at SS in run signoff-19, within its limit of 50 ps at 1.0 GHz
and 45.45 ps at 1.1 GHz. The ``pclk`` port registers lie within 1 ps of
their mean.

Clock grades and constraints
----------------------------

The chip top reads the same LEF and Liberty models for both grades and
takes the functional constraints of its grade:

.. list-table::
   :header-rows: 1

   * - mode and grade
     - ``clk`` period
     - constraints
   * - functional, 1.0 GHz
     - 1000 ps
     - build/flow/views/vocoder_func.sdc
   * - functional, 1.1 GHz
     - 909 ps
     - build/flow/views/vocoder_func_1g1.sdc
   * - scan shift, either grade
     - 10 ns
     - build/flow/views/vocoder_shift.sdc

The Liberty models in views/ serve both grades. ``make view-check`` writes
the slow and fast functional models again at the other grade's period
(1000 ps, since the views are written at 909 ps) and holds them to the
built ones, which they equal line for line apart from the writer's comment
lines (``make view-period-check``). The shift models do not read the core
period.
A part that fails the 1.1 GHz test is sold as the 1.0 GHz part, with the
same views and only the other functional SDC.

The specification gives each port's budget as the delay outside the block,
counted from the block's mean clock arrival at its registers. The budgets
stay in picoseconds at both grades, because the neighbours' logic and the
wires across the die do not get faster with this clock. The block keeps the
rest of the period, less the 30 ps setup uncertainty, for its own side (from
an input pin to its first register, or from its last register to an output
pin). On the weight stream that is 1000 - 550 - 30 = 420 ps at 1.0 GHz and
909 - 550 - 30 = 329 ps at 1.1 GHz. The faster grade therefore takes 91 ps
from the block's side of every ``clk`` port, and the neighbours on the same
links keep the budgets that they have at 1.0 GHz. The minimum delay outside
the block is 0 ps at every port.

.. list-table:: Port budgets and the block's side (ps)
   :header-rows: 1

   * - interface
     - ports
     - budget outside the block
     - block's side at 1000 ps
     - block's side at 909 ps
   * - weight stream, in
     - ``wgt_tdata``, ``wgt_tvalid``, ``wgt_tlast``
     - 550
     - 420
     - 329
   * - weight stream, out
     - ``wgt_tready``
     - 550
     - 420
     - 329
   * - mel, in
     - ``mel_tdata``, ``mel_tvalid``, ``mel_tlast``
     - 450
     - 520
     - 429
   * - mel, out
     - ``mel_tready``
     - 450
     - 520
     - 429
   * - PCM, out
     - ``pcm_tdata``, ``pcm_tvalid``, ``pcm_tlast``
     - 400
     - 570
     - 479
   * - PCM, in
     - ``pcm_tready``
     - 400
     - 570
     - 479
   * - APB, in and out (``pclk``, 10 ns at both grades)
     - ``apb_*``
     - 4000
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
them (87.7% at both grades, from ``signoff run signoff/vocoder.toml --only
design,bench`` and the same run of signoff/vocoder_1g1.toml).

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
that run, and then writes START again. In release 1.3 such a START cleared
the error bits and the counters and began no run, so it was lost silently
and the cause of the stop with it.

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
   count, the descriptor slots and the release, at either grade. Release
   1.7 reads 0x0107_1020, releases 1.4 to 1.6 read 0x0104_1020, and
   releases 1.2 and 1.3 read 0x0102_1020, so software tells release 1.7
   from 1.6 by MINOR (7 against 4) and release 1.4 from 1.3 by MINOR (4
   against 2). A read of zero means release 1.0. Releases 1.5 and 1.6 read
   the same IDENT as 1.4, because their function and register map are
   1.4's and software sees no difference. They differ only in the layout:
   release 1.5 adds the SRAM clock gates and release 1.6 the smaller
   outline.
2. Write the descriptors (0x100 onwards) and CONFIG.
3. Check that STATUS bits 8 and 9 are clear, then write START and read
   STATUS. If START_REFUSED is set, see Sources and sinks.
4. Start the weight source at sequence 0 and the mel source at frame 0.
5. Read PCM. Poll STATUS for errors. STOP ends the run. From release 1.7,
   STATUS.PCM_HELD then tells whether the sink held the output off.

Supply and power
----------------

VDD and VSS are the block's only supplies. Their pins are the M9 straps, 2 um
wide and 6.25 um apart for each net, running the full height of the die, so
the top's bumps or M9/Pad wiring can land on them anywhere.

Static drop was analysed with the chip's bumps on a 50 um grid, VDD and VSS
alternating like a chessboard, each 16 um pad feeding the M9 straps of its
own net beneath it. The same-net bumps repeat every 100 um in x and y, so
the offsets that a top can choose make a cell of 100 x 50 um. We analysed
the eight offsets half a pitch apart in that cell at each grade, with the
SRAM power that the specification gives for it (4 mW per weight SRAM and
1.5 mW per history SRAM at 1.0 GHz, 4.4 and 1.65 mW at 1.1 GHz). Each offset
is named by the position of a VDD bump from the die's lower left corner.
At both grades the base offset is sign-off's own analysis in run
signoff-18. The other seven were analysed on the same layout by ``signoff
run signoff/vocoder_bumps.toml --only ir`` at 1.0 GHz and by ``signoff run
signoff/vocoder_1g1_bumps.toml --only ir`` at 1.1 GHz (run ir-1.6). Every
figure is an estimate, because the SRAMs' share of the current is the
power assigned to them and their model is typical-only. Release 1.7 keeps
release 1.6's cells, grid and power. Its base offset (run signoff-19) and
its worst offset, shift_y (run ir-1.7), gave the same figures to 0.01 point,
so the table stands for both releases.

.. list-table:: Worst static drop of either rail, release 1.6, runs signoff-18 and ir-1.6 (estimates)
   :header-rows: 1

   * - offset
     - VDD bump at (um)
     - 1.0 GHz
     - 1.1 GHz
   * - base
     - (22.91, 11.265)
     - 0.94%
     - 1.03%
   * - shift_x
     - (47.91, 11.265)
     - 0.71%
     - 0.78%
   * - shift_y
     - (22.91, 36.265)
     - 1.16%
     - 1.28%
   * - shift_xy
     - (47.91, 36.265)
     - 0.83%
     - 0.91%
   * - swap (VDD and VSS exchanged)
     - (72.91, 11.265)
     - 0.81%
     - 0.89%
   * - swap_x
     - (97.91, 11.265)
     - 0.89%
     - 0.98%
   * - swap_y
     - (72.91, 36.265)
     - 1.01%
     - 1.11%
   * - swap_xy
     - (97.91, 36.265)
     - 1.04%
     - 1.14%

The smaller die has fewer bumps over it for the same power: at the hand-off
offset six of each net feed it, against eight to ten over release 1.5's die,
whose worst figure was 0.83% (run ir-1.5). Any placement on such a grid lies
within a quarter pitch (12.5 um) in x and in y of one of these offsets. The
drop between them was not analysed, but it changes smoothly with the offset,
and the worst of the sixteen figures (1.28%, shift_y at 1.1 GHz) leaves 0.72
points of the 2% that the specification allows. The top's own grid must
keep its drop within the rest. Another bump pitch or pad size needs a new
analysis (``make bump-sources`` with the offsets changed in the Makefile,
then ``signoff run signoff/vocoder_bumps.toml --only ir -D bumps=NAME``, and
the same with ``signoff/vocoder_1g1_bumps.toml`` for the faster grade).

Power on the sustained workload at the typical corner (run signoff-19,
release 1.7) is 54.4 mW at 1.0 GHz and 59.6 mW at 1.1 GHz, the same as
release 1.6 (run signoff-18), against 54.5 and 59.7 mW for release 1.5 and
goals of 55.5 and 60.7 mW. The new register and its gates switch only while
the PCM sink holds a beat, which the workload never does. All are estimates. 26.6 and 29.2
mW of them are the SRAMs: the power that the specification assigns to them
(22.0 and 24.2 mW) and their typical-only model. Release 1.5's saving, which
release 1.6 keeps, comes from gating each SRAM's clock in the cycles in
which it is not selected, and rests on that model's energy of 1.345 pJ on
every clock edge. A real macro may spend less while it is not selected, and
then saves less. The clock takes 6.5 and 7.1 mW, and leakage 1.1 mW at
either grade. The spare cells have their inputs tied and add leakage only.
Sign-off reports the workload of the 1.1 GHz grade as run with ``clk`` at
0.91 ns, the simulator's rounding of 909 ps.

Scan
----

Every flop is a scan flop, in 16 chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 shift on ``clk`` and hold
749 or 750 flops each, and chain 15 shifts on ``pclk`` and holds 82 flops
(11,322 in all), in the final netlists of releases 1.3 to 1.6. Release 1.7
adds its new flop to chain 10 at position 513, which then holds 750 flops
(11,323 in all). The free spare flops (112 in release 1.3, 108 in releases
1.5 and 1.6, 107 in release 1.7) have their clock, scan enable and scan
input tied off and are in no chain.
ASAP7's scan flop has an inverted output, so a chain inverts the data at
every flop. Chains 0, 1, 3, 4, 6, 7, 9, 12 and 13 hand out the complement of
what they took in, and chains 2, 5, 8, 11, 14 and 15 the same value. Chain
10 inverted up to release 1.6 and no longer does in release 1.7, so a tester
program of release 1.6 must be regenerated for it. ``scripts/scan_chains`` reads the lengths and polarity from the
netlist, and ``make scan-shift`` shifts 128 bits through every chain of the
final netlist. The figures above are theirs, from the checks of runs
signoff-11, signoff-18 and signoff-19.

Shift runs both clocks at 100 MHz with ``scan_en`` high. ``scan_in`` and
``scan_out`` have 40% of the period on either side of the mean clock arrival
(4 ns each at 10 ns). ``scan_en`` is untimed in both modes and must settle
before the first shift edge and before the capture edge. It reaches every
scan flop and clock-gate test enable through a buffer tree four levels
deep, in 361.6 ps at SS on the slowest path that we timed from the pin, the
scan flop's setup included (release 1.2: 496 ps), and the last scan enable
pin switches 299.4 ps after the port. That is 20 ps of slew at the port, as
from a BUFx2 beside it, and sign-off's SS parasitics of run signoff-11. The
first layout of the grade (run signoff-10) took 863 ps here and was
replaced, because timing repair at 909 ps had split this untimed tree into
buffer chains up to 14 deep. The flow now holds the tree while it repairs
timing. Shift is the same at both grades. In functional mode
``scan_en`` must be held low.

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
from the pin (1 ns, or 909 ps in the faster grade's constraints), with no
clock latency, and have no hold check. From the pin to the first
synchronizer flop, its setup included, ``rst_n`` takes 62.7 ps and
``presetn`` 41.4 ps at SS (32.6 and 23.3 ps at FF), on the slower rising
edge, with 20 ps of slew at the pin at SS and 10 ps at FF. They are taken
on the layout of run signoff-11 with sign-off's parasitics. The Liberty
models give the resets as plain setup arcs to their synchronizers, counted
from the clock pin, so a top that times them as asynchronous inputs uses
these figures and its own bound rather than the models' arcs.

The ``scan_en`` and reset figures do not come from a make target. We took
them in a timing session of the router on the routed database, set up as
the flat side of ``make view-check`` (its constraints without a driving
cell, its smallest input slew at each corner). For the resets the session
kept the bound of one core period that the view check lifts. For
``scan_en`` it lifted the case analysis of the functional mode and timed
the pin's whole fan-out (11,322 scan flops and 8 clock gates, both
edges). The same session on the layout of release 1.2, with the router's
extraction of that layout, gives that release's reset figures to within
1.1 ps and its ``scan_en`` figure 3.9 ps higher (499.9 against 496 ps).

Views handed over
-----------------

``make signoff`` rebuilds every view from the signed-off layout before it
runs sign-off. The LEF and the four Liberty models are also committed under
views/, and sign-off holds them equal to the rebuilt ones. The SRAM macros
have only a typical Liberty view, so every timing and power figure that
includes them is an estimate.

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
     - ``make view-check``: size, every pin's name, direction, layer, place
       and edge against the DEF, M1 to M7 obstructed over the block, supply
       pins on M9 (runs/views.rst)
   * - Liberty, functional mode, SS and FF
     - views/vocoder_slow.lib, views/vocoder_fast.lib
     - ``make view-check``: every setup, hold, clock-to-output and output
       slew figure of every port at two input slews and three loads, each
       pin's capacitance and each limit, timed in a top of one instance
       against flat timing of the routed block with sign-off's parasitics at
       the same corner (figures below)
   * - Liberty, scan shift mode, SS and FF
     - views/vocoder_shift_slow.lib, views/vocoder_shift_fast.lib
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
   * - SDC, both modes and both grades
     - build/flow/views/vocoder_func.sdc, vocoder_func_1g1.sdc,
       vocoder_shift.sdc
     - written from constraints/ by the router after reading them, and not
       checked further

Each model is written in a session that loads its corner alone, from a
copy of its mode's constraints without ``set_driving_cell``, and its delay
arcs carry no derate, so the top applies its own drivers and derates. Early
times are in the arcs that carry an ``sdf_cond``. Every model carries a
``clk`` minimum period of 867 ps at SS (498 ps at FF), which the writer
derives from the block's own register paths and not from either grade's
period, so the top's SDC sets the period of each mode and grade. The shift models
differ from the functional ones only in the setup tables of ``scan_in[0]``
(by up to 6.6 ps at SS and 5.7 ps at FF) and in a few clock figures by
under 0.4 ps, so a top times shift with them as it times the functional
mode with the others.

We compared the models with flat timing at the slews and loads that a top
presents. Inputs and clock ports switch in 20 and 140 ps at SS (10 and 65
ps at FF), which is a BUFx2 driving the pin from beside it or from the end
of about 150 um of wire. Every output carries 1, 5 and 20 fF. Over that
range, on the models of release 1.7, no setup, hold or clock-to-output
figure is off by more than 1.37 ps, and no output slew by more than 0.31 ps
(release 1.3: 0.89 and 0.33 ps, release 1.2: 0.86 and 0.28 ps,
runs/views.rst). These come from ``make view-check`` on the layout of run
signoff-19, which compared 21,144 figures with the parasitics of that run
and found no miss. Each pin's capacitance is its net's extracted wire and gate
load, and an output pin's capacitance is the block's own wire, which the top
adds to its load. The limits are the block's own. An input accepts the slew
that keeps its first cells within their limit after the wire, and an output
accepts the load that its driver's limit leaves after the block's wire. The
APB inputs that no cell reads (``apb_paddr[1:0]``, ``apb_pwdata[31:29]``)
carry the model's 320 ps limit only. Slews above 140 ps and loads above
20 fF rest on the models' tables alone.

Engineering changes and spare cells
-----------------------------------

Release 1.2 is a new layout from the RTL inside the outline of releases 1.0
and 1.1, with the same pins (the LEF is unchanged), the same power grid and
the same supply pins. It carries 52 clusters of spare cells over the control
logic and the rest of the placed cells (728 gates and flops, each cluster
with its own tie cell) and 32 revision cells behind IDENT's MINOR and MAJOR
fields. The specification's Spare cells section gives the rule, the mix and
the count by region.

Release 1.3 is a new layout of the same RTL, closed at 909 ps. Its
sign-off holds the outline, pins and supply straps to release 1.2 in the
``[frozen]`` table, and its spare and revision cells follow the same rule
(56 clusters and 784 spare cells, ``make spare-check`` in run signoff-11).
An ECO is repaired at the period that its base release was closed at, so a
change on release 1.3 or 1.4 closes at 909 ps, while the replay of release
1.1 on release 1.0 runs at 1000 ps.

Release 1.4 is a metal-only change of release 1.3. Every cell, the fill,
the clock tree and the power grid stand where release 1.3 has them, so the
LEF, the pins and the supply straps are unchanged, and only signal wires on
M1 to M7 differ.

Release 1.5 is a new layout of release 1.4's function, closed at 909 ps,
with a clock gate in each SRAM wrapper. It keeps the outline, the pins and
their order and the supply straps (the LEF is unchanged), and its spare and
revision cells follow the same rule. Software can't tell it from release
1.4, since IDENT and every register read the same. Integration tells the
two layouts apart by the SHA-1 of the routed DEF and the GDS that the
README's release table gives for each, and in the hand-off netlist by the
eight SRAM clock gates (``u_hist_0.u_clock_gate.u_icg`` to
``u_wgt_b1.u_clock_gate.u_icg``) that drive the macros' ``clk`` pins.
Release 1.6 is a new layout of release 1.5's RTL in an outline 20.3%
smaller, closed at 909 ps. Its pins keep their edges and their order but
stand at new positions, and its LEF has the new size. Its spare and revision
cells follow the same rule (54 clusters, 756 spare cells). Software can't
tell it from releases 1.4 and 1.5, since IDENT and every register read the
same. Integration tells it from release 1.5 by the LEF (215.622 x 153.900 um
against 241.434 x 172.530 um) and by the SHA-1 of the routed DEF and the
GDS. Release 1.6 is the base of the next ECO, repaired at 909 ps, and
release 1.5 stays the base for a chip that keeps the old outline
(``make eco ECO_BASE=1.5``).

A metal-only change keeps every base layer and changes only metal and vias.
``make eco`` does it as the specification's Engineering changes section
describes:

1. The patch is found from the netlist of the changed RTL against the base's
   (for a base that was itself a metal-only release, the netlist that its
   ECO wrote, build/eco/netlist.v).
2. Each gate of the patch is a gate of the spares' mix and goes onto a free
   spare of that cell within 80 um of every pin it reaches. A used spare
   leaves its cluster's tie net, except for inputs that the patch holds low.
   Old gates that the patch no longer reads stay in place, their outputs
   open and their inputs on a tie net, as spares of a later change.
3. The revision is set by moving each bit of MINOR (and MAJOR if needed)
   from one of its two tie cells to the other beside the register file, so
   software reads the new revision from IDENT.
4. The touched nets are routed again around every other wire, and no fill
   is placed again. ``make spare-check`` holds the layout to the spares that
   remain and the revision to the RTL.

The stage stops, and never adds a cell, on an added register or on a gate
with no free spare of its function within reach. A change that needs a new
register would use a spare SDFHx1: it must take its clock from a leaf net of
the same clock and clock gate as the registers of the logic it joins, never
merely the nearest leaf, and join the nearest scan chain in metal (SE to a
``scan_en`` buffer net, SI and QN spliced into the chain), or the scan checks
fail on it. The stage does not do that yet.

The patch of release 1.4 used one spare gate (the AO22 of cluster
spare_grid_3), moved MINOR's bits 1 and 2 and routed eight nets again. The
run records give its figures and the slack of the patched paths.

What was not checked
--------------------

* DRC ran on sampled windows of the die only (the README gives how many).
* The models were compared over two input slews and three loads at SS and
  FF. There is no model of the typical corner, and the clock ports were
  timed at the data inputs' slews.
* The drop was analysed at eight bump offsets of one 50 um grid with 16 um
  pads, statically, at the typical corner, with each grade's SRAM power.
* The SDC views were not read back into a timing run of the top.
* The reset and ``scan_en`` delays come from one timing session on the
  layout of run signoff-11, not from a check that make runs, and so are not
  held to any limit.

Integration notes
=================

The vocoder engine is one flat ASAP7 block with two clocks, two resets and
four stream or bus ports. These notes are for the chip top and for the
software that drives the block.

Pins
----

The block is 241.434 x 172.530 um. Signal pins sit on M4 on the west and
east edges and on M5 on the north and south edges, as the table gives them.
The LEF (views/vocoder.lef) has every pin's exact shape. Signals inside the
block use M1 to M7, and the LEF obstructs M1 to M7 over the whole block. M8
and M9 hold the block's supply straps, so a route of the top can cross the
block only in the gaps between them.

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
     - x 98.9 to 113.9, between the weight SRAM pairs
   * - west
     - M4
     - ``apb_*`` (81), ``mel_*`` (35), ``pclk``, ``presetn``
     - y 2.2 to 84.0 (APB), 27.0 to 61.2 (mel), 70.0 and 70.4 (``presetn``,
       ``pclk``)
   * - east
     - M4
     - ``pcm_*``, 19 pins
     - y 40.3 to 55.0
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 116.8 (``clk``) and 116.75 (``rst_n``), scan ports from 2.2 to 184.0
       on both sides of the history SRAMs

Clocks
------

``clk`` runs at 1.0 GHz and enters at the south edge centre. Its tree inside
the block is built to at most 350 ps of insertion delay and 80 ps of skew at
every corner, so the top can balance it against the NPU and the audio
subsystem on the same links. ``pclk`` runs at 100 MHz and has no phase
relation to ``clk``. The port budgets count from the mean clock arrival at
the block's registers, so that mean is the latency that the top balances
against. The mean arrivals are sign-off's, and insertion and skew come from
``make clock-check``, both on the layout of run signoff-3. The ``clk``
figures include the SRAM clock pins, whose typical-only model makes them
estimates.

.. list-table:: Clock latency inside the block (ps)
   :header-rows: 1

   * - corner
     - ``clk`` mean arrival
     - ``clk`` insertion, latest sink
     - ``clk`` skew
     - ``pclk`` mean arrival
   * - SS
     - 225
     - 279
     - 48
     - 57
   * - TT
     - 167
     - 204
     - 32
     - 42
   * - FF
     - 135
     - 166
     - 29
     - 34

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

The mel source and the weight source must be idle when software writes
START. A START that arrives while either port is in the middle of a packet or
frame is refused (STATUS.START_REFUSED), and software tries again. Before
START both ports accept and discard every beat, so a source that was cut off
by a reset can always finish its transfer.

The PCM sink may apply backpressure for any length of time. The engine then
stalls within its pass and loses no sample.

Bring-up sequence
-----------------

1. Release ``presetn`` and ``rst_n``. Read IDENT (0x018) to learn the lane
   count, the descriptor slots and the release. A read of zero means
   release 1.0.
2. Write the descriptors (0x100 onwards) and CONFIG.
3. Check that STATUS bits 8 and 9 are clear, then write START.
4. Start the weight source at sequence 0 and the mel source at frame 0.
5. Read PCM. Poll STATUS for errors. STOP ends the run.

Supply and power
----------------

VDD and VSS are the block's only supplies. Their pins are the M9 straps, 2 um
wide and 6.25 um apart for each net, running the full height of the die, so
the top's bumps or M9/Pad wiring can land on them anywhere.

Static drop was analysed with the chip's bumps on a 50 um grid, VDD and VSS
alternating like a chessboard, each 16 um pad feeding the M9 straps of its
own net beneath it. The same-net bumps repeat every 100 um in x and y, so
the offsets that a top can choose make a cell of 100 x 50 um. We analysed
the eight offsets half a pitch apart in that cell. Each is named by the
position of a VDD bump from the die's lower left corner.

.. list-table:: Worst static drop of either rail (runs/ir-offsets.rst)
   :header-rows: 1

   * - offset
     - VDD bump at (um)
     - drop
   * - base
     - (22.91, 11.265)
     - 0.66%
   * - shift_x
     - (47.91, 11.265)
     - 0.74%
   * - shift_y
     - (22.91, 36.265)
     - 0.74%
   * - shift_xy
     - (47.91, 36.265)
     - 0.86%
   * - swap (VDD and VSS exchanged)
     - (72.91, 11.265)
     - 0.73%
   * - swap_x
     - (97.91, 11.265)
     - 0.75%
   * - swap_y
     - (72.91, 36.265)
     - 0.82%
   * - swap_xy
     - (97.91, 36.265)
     - 0.88%

Any placement on such a grid lies within a quarter pitch (12.5 um) in x
and in y of one of these offsets. The drop between them was not analysed,
but it changes smoothly with the offset, and the worst of the eight (0.88%)
leaves 1.12 points of the 2% that the specification allows. The top's own grid must keep
its drop within the rest. Another bump pitch or pad size needs a new
analysis (``make bump-sources`` with the offsets changed in the Makefile,
then ``signoff run signoff/vocoder_bumps.toml --only ir -D bumps=NAME``).

Power on the sustained workload is 72.1 mW at the typical corner (run
signoff-3), an estimate because 44.7 mW of it is the SRAMs' typical-only
model and the power that the specification assigns to them. The clock takes
6.4 mW and leakage 1.1 mW.

Scan
----

Every flop is a scan flop, in 16 chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 shift on ``clk`` and hold
749 or 750 flops each, and chain 15 shifts on ``pclk`` and holds 82 flops
(11,322 in all). ASAP7's scan flop has an inverted output, so a chain
inverts the data at every flop. Chains 0, 1, 3, 4, 6, 7, 9, 10, 12 and 13
hand out the complement of what they took in, and chains 2, 5, 8, 11, 14 and
15 the same value. ``scripts/scan_chains`` reads the lengths and polarity
from the netlist, and ``make scan-shift`` shifts 128 bits through every
chain of the final netlist.

Shift runs both clocks at 100 MHz with ``scan_en`` high. ``scan_in`` and
``scan_out`` have 40% of the period on either side of the mean clock arrival
(4 ns each at 10 ns). ``scan_en`` is untimed in both modes and must settle
before the first shift edge and before the capture edge. It reaches every
scan flop and clock-gate test enable through a buffer tree, in 792 ps at SS
on the slowest path that we timed from the pin (a BUFx2 driver, sign-off's
SS parasitics of run signoff-3). In functional mode ``scan_en`` must be held
low.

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

Inside the block the resets are bounded by a 1 ns max delay from the pin,
with no clock latency, and have no hold check. From the pin to the first
synchronizer flop, its setup included, ``rst_n`` takes 58.6 ps and
``presetn`` 39.3 ps at SS (30.3 and 22.2 ps at FF). The Liberty models give
the resets as plain setup arcs to their synchronizers, counted from the
clock pin, so a top that times them as asynchronous inputs uses these
figures and its own bound rather than the models' arcs.

Views handed over
-----------------

``make signoff`` rebuilds every view from the signed-off layout before it
runs sign-off. The LEF and the two Liberty models are also committed under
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
     - build/eco/views/vocoder.gds
     - sign-off holds it to the database, cell by cell and wire by wire, and
       runs DRC (on sampled windows, see the README) and LVS
   * - LEF
     - views/vocoder.lef
     - ``make view-check``: size, every pin's name, direction, layer, place
       and edge against the DEF, M1 to M7 obstructed over the block, supply
       pins on M9 (runs/views.rst)
   * - Liberty, SS and FF
     - views/vocoder_slow.lib, views/vocoder_fast.lib
     - ``make view-check``: every setup, hold and clock-to-output figure of
       every port, timed in a top of one instance, against flat timing of
       the routed block with sign-off's parasitics at the same corner, all
       within 0.9 ps (runs/views.rst)
   * - netlist
     - build/eco/views/vocoder.v
     - sign-off's equivalence with the RTL, its gate-level runs of the
       testbench, and the scan shift through every chain
   * - SPEF
     - build/eco/views/vocoder.spef
     - extracted from the DEF with the platform's rules and via
       resistances, the same as sign-off's extraction (same totals of
       resistance and capacitance on the signoff-2 DEF)
   * - SDC, both modes
     - build/eco/views/vocoder_func.sdc, vocoder_shift.sdc
     - written from constraints/ by the router after reading them, and not
       checked further

Each model is written in a session that loads its corner alone, from the
functional constraints without ``set_driving_cell``, and its delay arcs
carry no derate, so the top applies its own drivers and derates. Early
times are in the arcs that carry an ``sdf_cond``. The models cover the
functional mode only.

Engineering changes and spare cells
-----------------------------------

Release 1.1 was made by an ECO on the routed database of release 1.0 (see
the README). Every cell of release 1.0 kept its place and size, and the
clock tree, the pins and the power grid are those of release 1.0, so the
pin list, the clock latency and the supply pins of these notes hold for
both releases. The ECO added cells, so it changes the base layers as well
as the metal.

Neither release carries spare cells. A change made after the base masks of
the chip are cut therefore needs new base layers as well as new metal. A
metal-only change would need spare gates and spare flops spread over the
core before the base layers are frozen: a mix of the gates that a patch
usually needs (inverters, NAND, NOR, AOI and a few flops), placed after
global placement with their inputs tied and kept from repair. The ECO
stage would then connect spares in place of new cells and change only the
wires, and its sign-off would keep the base layers as well.

What was not checked
--------------------

* DRC ran on sampled windows of the die only (the README gives how many).
* The models were compared at 0 ps input slew and a 5 fF load only, and not
  in shift mode or at the typical corner.
* The drop was analysed at eight bump offsets of one 50 um grid with 16 um
  pads, statically, at the typical corner.
* The SDC views were not read back into a timing run of the top.

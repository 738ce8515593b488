Integration notes
=================

The vocoder engine is one flat ASAP7 block with two clocks, two resets and
four stream or bus ports. These notes are for the chip top and for the
software that drives the block.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and enters at the south edge centre. Its tree inside
the block is built to at most 350 ps of insertion delay and 80 ps of skew at
every corner, so the top can balance it against the NPU and the audio
subsystem on the same links. ``pclk`` runs at 100 MHz and has no phase
relation to ``clk``.

Both resets are active low and may be asserted at any time. Each is
synchronized inside the block in both directions, so the block's outputs
change only at clock edges, also when one domain is reset alone while its
neighbours keep running. Hold each reset for at least four ``pclk`` cycles.
At power-up the outputs are defined from the third edge of each clock with
its reset asserted, so the neighbours must still be in reset then.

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

1. Release ``presetn`` and ``rst_n``.
2. Write the descriptors (0x100 onwards) and CONFIG.
3. Check that STATUS bits 8 and 9 are clear, then write START.
4. Start the weight source at sequence 0 and the mel source at frame 0.
5. Read PCM. Poll STATUS for errors. STOP ends the run.

Supply bumps
------------

Static drop was signed off with the chip's bumps on a 50 um grid centred on
the die, VDD and VSS alternating like a chessboard, with a VDD bump at
(22.9, 11.3) um from the die's lower left corner and the grid running from
there. The measured drop is close to the 2% limit, so the top must place the
block at that offset on its bump grid, or repeat the drop analysis at its
own offset.

Views handed over
-----------------

The Makefile builds GDS, LEF, Liberty (slow and fast corner), the netlist,
SPEF and the SDC of both modes. The two SRAM macros have only a typical
Liberty view, so every timing and power figure that includes them is an
estimate.

Vocoder engine interface
========================

This is what is seen at the ports and registers of ``vocoder``, in enough
detail to verify the block from. How the engine computes is in the
specification (doc/spec.rst). All stream ports follow AXI4-Stream: a beat
transfers at a rising ``clk`` edge where both ``tvalid`` and ``tready`` are
high, and a source keeps ``tvalid`` and its data steady until the beat
transfers.

Release 1.3 is a new layout of the release 1.2 RTL, signed off at 1.0 GHz
and as a 1.1 GHz grade. Release 1.4 changes the register file of release 1.3
in two places. A START that meets a unit's error in the same ``clk`` cycle is
refused (see Where requests meet), and IDENT reads 0x0104_1020. Nothing else
at the ports or registers differs between the two grades or from release
1.2, and every cycle count below holds at both. Releases 1.5 and 1.6 keep the
registers of release 1.4. Release 1.7 adds STATUS.PCM_HELD, which tells
software that the PCM sink held the output off during the run, and IDENT
reads 0x0107_1020.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - edge
     - clock
     - use
   * - ``clk``
     - in
     - south
     -
     - core clock, 1.0 GHz, or 1.1 GHz (909 ps) in the faster grade
   * - ``rst_n``
     - in
     - south
     - async
     - core reset, active low, at least four ``pclk`` cycles
   * - ``pclk``
     - in
     - west
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - west
     - async
     - APB reset, active low, at least four ``pclk`` cycles
   * - ``wgt_tdata[127:0]``
     - in
     - north
     - clk
     - weight packets
   * - ``wgt_tvalid``, ``wgt_tlast``
     - in
     - north
     - clk
     - ``wgt_tlast`` on the last beat of a packet
   * - ``wgt_tready``
     - out
     - north
     - clk
     -
   * - ``mel_tdata[31:0]``
     - in
     - west
     - clk
     - four mel bins a beat
   * - ``mel_tvalid``, ``mel_tlast``
     - in
     - west
     - clk
     - ``mel_tlast`` on the last beat of a frame
   * - ``mel_tready``
     - out
     - west
     - clk
     -
   * - ``pcm_tdata[15:0]``
     - out
     - east
     - clk
     - one signed PCM sample a beat
   * - ``pcm_tvalid``, ``pcm_tlast``
     - out
     - east
     - clk
     - ``pcm_tlast`` on the last sample of a frame
   * - ``pcm_tready``
     - in
     - east
     - clk
     -
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - west
     - pclk
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - west
     - pclk
     - APB3 response
   * - ``scan_en``
     - in
     - south
     - clk, pclk
     - scan shift enable, low in functional mode
   * - ``scan_in[15:0]``
     - in
     - south
     - clk, pclk
     - chains 0 to 14 in ``clk``, chain 15 in ``pclk``
   * - ``scan_out[15:0]``
     - out
     - south
     - clk, pclk
     - low in the RTL, driven once the chains are stitched

Mel input
---------

A frame is ``C/4`` beats, where ``C`` is layer 0's input channel count (80
bins, 20 beats, in the workload). Beat ``b`` carries bins ``4b`` to ``4b + 3``,
bin ``4b + i`` in ``mel_tdata[8i+7:8i]``, each a signed INT8. ``mel_tlast``
marks beat ``C/4 - 1`` and no other. The port accepts a beat whenever its
32-entry FIFO has room. Frames are numbered from 0 at START. Frame ``f`` is
time step ``f`` of the mel ring.

Weight stream
-------------

Each pass has one packet. Its first beat is a header, followed by
``2 * (rows + 6)`` data beats that carry ``rows`` weight rows, four bias rows
and two scale rows, two beats a row. The first beat of a row is its bits
127:0 (lanes 0 to 15) and the second its bits 255:128 (lanes 16 to 31).
``wgt_tlast`` marks the last data beat.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - value
   * - 3:0
     - LAYER
     - descriptor index of the pass
   * - 24:16
     - ROWS
     - weight rows in the packet, equal to the descriptor's ROWS
   * - 47:32
     - SEQ
     - pass sequence number, from 0 at START, modulo 2^16
   * - 48
     - FIRST
     - 1 exactly when SEQ is the first of the run (0)
   * - others
     -
     - ignored

.. list-table:: Rows of a bank
   :header-rows: 1

   * - rows
     - contents
   * - 0 to ROWS - 1
     - weight rows, byte ``j`` (bits ``8j+7:8j``) for lane ``j``, signed INT8
   * - 506 to 509
     - bias row ``q`` holds lanes ``8q`` to ``8q + 7``, lane ``8q + i`` in bits
       ``32i+23:32i`` (signed 24 bits, bits ``32i+31:32i+24`` ignored)
   * - 510, 511
     - scale row ``q`` holds lanes ``16q`` to ``16q + 15``, lane ``16q + i`` in
       bits ``16i+15:16i`` (unsigned 16 bits)

The packets arrive in the order of the pass sequence (doc/spec.rst, Pass
order), and each goes to bank ``SEQ mod 2``. A source that sends at its full
rate is held back by the waits below, and by nothing else. Cycles are
counted as in Run control, from cycle 0 in which START reaches the ``clk``
domain, a beat transfers in the cycle that ends with its transfer edge, and
LAST is the field of CONFIG.

.. list-table:: Waits of ``wgt_tready``
   :header-rows: 1
   :widths: 18 82

   * - wait
     - rule
   * - header check
     - ``wgt_tready`` is low in the two cycles after the one in which a
       header beat transfers, while the header is checked against the plan.
       It stays low longer only while the header's pass is not yet planned
       or its bank is in use.
   * - first plan
     - The first header of a run is accepted in cycle LAST + 8 at the
       earliest. A first header that transfers in cycle ``h`` (1 at the
       earliest) keeps ``wgt_tready`` low through cycle
       ``max(h + 2, LAST + 8)``. With the workload's 13 descriptors (LAST 12)
       a header in cycle 1 waits 19 cycles. Later passes are planned while
       earlier ones load and run. A source that starts after the START write
       has completed on APB never sees the first plan's wait.
   * - bank
     - The loader accepts packet ``s`` once pass ``s - 2`` has finished and
       its bank is free, so ``wgt_tready`` may stay low for the length of a
       pass.

Row layout by kind: a dilated layer's row ``k*C + c`` is tap ``k`` of channel
``c``; a transposed layer's row ``(p + S*m)*C + c`` is tap ``p + S*m``; a
time-parallel layer's row ``c`` is the reversed kernel of channel ``c``
(doc/spec.rst, Layers).

PCM output
----------

Each beat carries one signed 16-bit sample in time order. ``pcm_tlast`` is
set on every sample whose count since START is a multiple of
CONFIG.FRAME_SAMPLES (256 in the workload). ``pcm_tvalid`` stays high until the
beat transfers, and the sink may hold ``pcm_tready`` low for any time.

Registers
---------

APB3 with 32-bit data and 12-bit byte addresses. Every register is in the
``clk`` domain and is reached through a four-phase handshake, so at the rated
``clk`` periods an access takes five ``pclk`` cycles, its setup phase included,
and six when it follows directly on another. A read returns every register as
it is in its cycle 0 (see Run control). A sample counts in SAMPLES from the
cycle after it transfers, and a frame counts in FRAMES from the third cycle
after its last beat transfers. PASSES counts a pass when it finishes, a cycle
that the ports do not show. Reserved bits read as zero and ignore writes.
Reads of an unmapped address return zero, and writes to it are ignored.
PSLVERR is raised only for an access during a core reset (see Resets).

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 8 62

   * - address
     - name
     - access
     - contents
   * - 0x000
     - CONTROL
     - W
     - bit 0 START, bit 1 STOP; reads 0
   * - 0x004
     - CONFIG
     - RW
     - bits 3:0 LAST (index of the last layer), bits 28:16 FRAME_SAMPLES
       (PCM samples per frame, 1 to 8191)
   * - 0x008
     - STATUS
     - R
     - see below
   * - 0x00C
     - FRAMES
     - R
     - mel frames accepted in this run, 16 bits, wraps
   * - 0x010
     - PASSES
     - R
     - passes finished in this run, 16 bits, wraps
   * - 0x014
     - SAMPLES
     - R
     - PCM samples sent in this run, 32 bits, wraps
   * - 0x018
     - IDENT
     - R
     - sizes and release of the design, see below; writes are ignored
   * - 0x100 + 16i
     - DESC_i word 0
     - RW
     - layer ``i`` (0 to 15): shape
   * - 0x104 + 16i
     - DESC_i word 1
     - RW
     - layer ``i``: rings
   * - 0x108 + 16i
     - DESC_i word 2
     - RW
     - layer ``i``: output stage and rows
   * - 0x10C + 16i
     - DESC_i word 3
     - R
     - reserved, reads 0

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - BUSY
     - a run is active
   * - 4
     - ERR_HEADER
     - a weight packet did not match the plan; the run stopped
   * - 5
     - ERR_MEL_LEN
     - a mel frame had the wrong length; the run stopped
   * - 6
     - ERR_SCHEDULE
     - layer 0 was planned without room; the run stopped
   * - 7
     - START_REFUSED
     - the last START arrived mid-packet or mid-frame, during a run, or in
       the cycle of a unit's error
   * - 8
     - WGT_IN_PACKET
     - the weight port has taken a beat without ``wgt_tlast`` since the last
       one with it
   * - 9
     - MEL_IN_FRAME
     - the mel port has taken a beat without ``mel_tlast`` since the last one
       with it
   * - 10
     - PCM_HELD
     - from release 1.7: the PCM sink held off a beat while a run was
       active, at some time since the last accepted START

PCM_HELD is set at the end of every ``clk`` cycle in which a run is active
(BUSY set) and ``pcm_tvalid`` is high while ``pcm_tready`` is low. Only an
accepted START and a core reset clear it. STOP, a refused START, a run that
stops on an error, a write to STATUS and ``presetn`` alone leave it as it
is, so after a run software can read whether the audio subsystem ever held
the output off. A beat held off in cycle ``t`` shows in a read whose cycle 0
is ``t + 1`` or later, and not in one whose cycle 0 is ``t``. In the
cycle of an accepted START no run is active yet, so a beat held off in that
cycle does not set the bit. A run ends at the end of cycle 0 of a STOP, or
of the cycle of an error, so a beat held off in that cycle sets the bit.
``pcm_tvalid`` falls one cycle later, and a beat held off in that last cycle
does not set it. The bit reads 0 in releases up to 1.6.

IDENT tells software which derivative it runs on. Every field is a
constant of the RTL, so it reads the same in every cycle, in a run or not, and
a write to it neither changes it nor has any other effect. Release 1.0 did not
map this address and reads zero there, which software can take as release 1.0
with 32 lanes and 16 descriptor slots.

.. list-table:: IDENT (0x018), release 1.7
   :header-rows: 1

   * - bits
     - name
     - value
     - meaning
   * - 7:0
     - LANES
     - 32
     - MAC lanes, one per output channel of a pass (24 to 40 in a derivative)
   * - 15:8
     - SLOTS
     - 16
     - layer descriptor slots, DESC_0 to DESC_(SLOTS-1)
   * - 23:16
     - MINOR
     - 7
     - minor revision
   * - 31:24
     - MAJOR
     - 1
     - major revision

The whole word reads 0x0107_1020 in release 1.7, 0x0104_1020 in releases
1.4 to 1.6, 0x0102_1020 in releases 1.2
and 1.3 and 0x0101_1020 in release 1.1. It reads the same at both grades, so
software cannot tell the grade from IDENT, nor release 1.3 from 1.2, whose
RTL it shares. MINOR and MAJOR come from tie cells in the layout, so a
metal-only release can change them without new base layers, and software
tells such a release apart by this register (see the integration notes).

.. list-table:: Descriptor fields
   :header-rows: 1

   * - word
     - bits
     - field
     - values
   * - 0
     - 1:0
     - KIND
     - 0 dilated, 1 transposed, 2 time-parallel
   * - 0
     - 7:4
     - CIN
     - input channels / 8, 1 to 15
   * - 0
     - 11:8
     - TAPS
     - ``K``, 1 to 15 (transposed: ``S * M``)
   * - 0
     - 15:12
     - DIL
     - ``d``, 1 to 15 (1 in a transposed layer)
   * - 0
     - 19:16
     - STRIDE
     - ``S``, 1 to 8 (1 unless transposed)
   * - 0
     - 25:20
     - OUTS
     - ``P``, outputs per pass, 1 to 32
   * - 1
     - 7:0
     - IN_BASE
     - input ring base entry
   * - 1
     - 11:8
     - IN_LOG2
     - input ring size ``2^n``, ``n`` 0 to 8
   * - 1
     - 23:16
     - OUT_BASE
     - output ring base entry
   * - 1
     - 27:24
     - OUT_LOG2
     - output ring size ``2^n``, ``n`` 0 to 8
   * - 2
     - 5:0
     - SHIFT
     - requantizer shift, 0 to 47
   * - 2
     - 8
     - RELU
     - leaky ReLU
   * - 2
     - 9
     - RESID
     - residual add
   * - 2
     - 10
     - PCM
     - output to the PCM port with 16-bit saturation
   * - 2
     - 24:16
     - ROWS
     - weight rows per pass, 1 to 506

Descriptors and CONFIG can be written only while no run is active. A write
while BUSY is set is ignored, so a running pass never sees its descriptor
change. Software must give layer ``i`` the ring that layer ``i - 1`` writes
(IN of ``i`` equal to OUT of ``i - 1``), give layer 0 a mel ring of at least
``E`` times the input steps from the oldest that one of its blocks reads to its
newest (``E * (P + (K-1)*d)`` entries for a dilated or time-parallel layer,
``E * (P/S + M - 1)`` for a transposed one, with ``E = ceil(C/32)`` entries a
step), set PCM in the last layer alone, and keep ``ROWS`` equal to ``C*K``
(dilated), ``C*K`` (transposed, all phases) or ``C`` (time-parallel). The PCM
layer writes no ring, and its OUT_BASE and OUT_LOG2 are ignored. The engine
checks neither these rules nor the ranges in the table nor the layer rules in
the Layers section of the specification.
Every field keeps and reads back the bits written to it, and a START is
judged as usual whatever the descriptors hold. A few values outside the
ranges have a defined effect:

.. list-table:: Values outside the legal ranges
   :header-rows: 1
   :widths: 45 55

   * - value
     - effect
   * - KIND 3
     - the layer runs as dilated (KIND 0)
   * - STRIDE other than 1 outside a transposed layer, DIL other than 1 in a
       transposed layer
     - ignored
   * - SHIFT 48 to 63
     - as 47, so every result is 0 before the residual add
   * - ROWS above the count of its kind, up to 506
     - the extra rows are loaded and never read
   * - ROWS 507 to 511
     - no weight packet of the layer can end correctly. Its ``wgt_tlast``
       sets ERR_HEADER wherever it falls
   * - FRAME_SAMPLES 0 (CONFIG)
     - as 8192
   * - every other value or broken rule
     - output unspecified

With unspecified output a run may send wrong PCM or none, hold ``wgt_tready``
or ``mel_tready`` low until STOP, or stop with an error bit. Nothing else is
affected. Every APB access completes as usual, and STATUS and the counters can
be read at any time. STOP ends the run at the end of its cycle 0 (see Run
control), which is always before the APB access completes, and an error ends
it at the end of the cycle in which a unit reports it. A beat that transfers
in the last cycle of a run (cycle 0 of the STOP, or the error's cycle) or in
the next cycle is discarded, and a frame that it ends is not counted in
FRAMES. From the second cycle after the last one, BUSY reads 0, ``pcm_tvalid``
is low and both input ports take and discard every beat. The sources must
still finish the packet or frame that they are in before the next START. The
next run on legal descriptors gives the same PCM as it would after a reset.

Run control
~~~~~~~~~~~

A register write reaches the ``clk`` domain in the cycle that begins at the
third ``clk`` edge after the ``pclk`` edge that ends its setup phase, or at
the fourth when the request meets the first synchronizer flop's setup window.
That cycle is counted as cycle 0 of the write. An access whose setup phase
follows directly on the cycle in which the previous access completed
normally (``apb_psel`` held high) is passed on one ``pclk`` edge later, so its count
starts at the ``pclk`` edge after the one that ends its setup phase. A write
of CONTROL with START set begins a run if, in its cycle 0, no run is active,
neither stream port is mid-packet or mid-frame (STATUS bits 8 and 9 clear) and
no unit reports an error. Otherwise it sets START_REFUSED and does nothing
else. An accepted START acts at the end of cycle 0, so the ports take beats
for the run from cycle 1 on. It clears the error bits, START_REFUSED and the
counters. STOP ends a run at once: it clears the pipelines, the FIFOs and
BUSY, and the stream ports go back to discarding. If one write sets both bits,
STOP wins and START is ignored without setting START_REFUSED.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - STOP and an error in the same cycle
     - the run stops; the error bit is set
   * - START taking effect at the edge where a stream beat transfers
     - START is judged on STATUS bits 8 and 9 as they were before that edge,
       and the beat is still discarded. Sources must be idle when START is
       written (doc/integration.rst)
   * - two errors in one cycle
     - both bits are set
   * - START reaching the ``clk`` domain in the cycle in which a unit reports
       an error
     - START is refused. START_REFUSED is set, the error bits and the
       counters are kept, and no run begins. With both ports between packets
       this happens when a run stops on one error and a second error from the
       same cycle is reported one cycle later. For example, a header beat with
       ``wgt_tlast`` transfers at the end of cycle ``t`` and the last beat of a
       short mel frame at the end of ``t + 1``. The run stops at the end of
       ``t + 2``, a START in cycle ``t + 3`` is refused, and one in ``t + 4``
       begins a run
   * - accepted START in a cycle in which ``pcm_tvalid`` is high and
       ``pcm_tready`` low
     - PCM_HELD is cleared. The beat does not set it, because the run begins
       at the end of that cycle. ``pcm_tvalid`` is high with no run active
       only in the cycle after a run ends, so this needs a START in the
       cycle after an error, and no APB write can follow a STOP so closely
   * - STATUS read in the cycle in which PCM_HELD is set
     - the read returns the bit as it was before that cycle, and the next
       read returns it set
   * - STOP or an error in a cycle in which ``pcm_tvalid`` is high and
       ``pcm_tready`` low
     - PCM_HELD is set, because the run ends at the end of that cycle. A beat
       held off in the next cycle, the last one with ``pcm_tvalid`` high, does
       not set it
   * - descriptor write during a run
     - ignored, and the APB access completes normally
   * - APB access while ``rst_n`` is asserted
     - completes with PSLVERR, no effect
   * - APB access starting within three ``pclk`` cycles after ``rst_n`` rises
     - either completes with PSLVERR and no effect, or completes normally
   * - ``rst_n`` asserted during an APB access
     - The access completes normally if the ``clk`` side acknowledged it
       before the core reset reached it, and a read then returns the data
       from before the reset. This is the case when the third ``clk`` edge
       after ``rst_n`` falls comes later than the ``pclk`` edge two cycles
       before the one at which ``apb_pready`` would rise without the reset.
       The window is the last two ``pclk`` cycles before that edge plus the
       two to three ``clk`` cycles of the reset synchronizer, 2.2 to 2.3
       ``pclk`` cycles at 1 GHz. Otherwise the access completes with PSLVERR.
       Either way any effect of the access is cleared by the reset, and
       ``apb_pready`` rises by the fourth ``pclk`` edge after ``rst_n`` falls
       (by the third for a normal completion)
   * - ``presetn`` asserted during an APB access
     - the access is either completed in the ``clk`` domain or dropped, never
       half-written; the APB master sees no response
   * - history write and read on one SRAM in one cycle
     - the write goes first; the read waits (spec, History port arbitration)
   * - weight packet for a bank still in use
     - ``wgt_tready`` stays low until the bank is free

Where a case involves an error, its outcome depends on the cycle in which the
unit reports it, counted from the cycle ``x`` in which the beat transfers:

.. list-table:: Cycle of each error
   :header-rows: 1
   :widths: 55 45

   * - error
     - reported in cycle
   * - header beat with ``wgt_tlast``
     - ``x + 2``
   * - header whose LAYER, ROWS, SEQ or FIRST differs from the plan
     - ``x + 3``. For the first header of a run, the cycle after its
       first-plan wait, ``max(x + 3, LAST + 9)``
   * - ``wgt_tlast`` on a data beat before the last, or missing from the last
       (the ``wgt_tlast`` of a ROWS 507 to 511 packet included)
     - ``x + 1``
   * - ``mel_tlast`` on a beat other than beat ``C/4 - 1``, or missing from it
     - ``x + 2``
   * - ERR_SCHEDULE
     - not specified

Resets
------

See doc/spec.rst, Reset and run control, for what each reset clears. At the
ports: from the third ``clk`` edge after ``rst_n`` falls, ``wgt_tready``,
``mel_tready`` and ``pcm_tvalid`` are low, until the third ``clk`` edge after it
rises. ``apb_pready`` is low from the third ``pclk`` edge after ``presetn``
falls. Either edge count may be one more when the reset meets the first
synchronizer flop's setup window. A port closes one edge before the logic
behind it resets, so no port accepts a transfer while that logic is in reset.
An access whose setup phase ends before the fourth ``pclk`` edge after
``presetn`` rises is passed on at that edge (one edge later when the release
meets the first synchronizer flop's setup window), and its cycle 0 counts from
there.

Vocoder engine specification
============================

The vocoder engine turns INT8 mel frames into 16-bit PCM by running a stack
of up to 16 convolution layers over a stream. One MAC array of ``LANES``
lanes (32 in this release) does all the arithmetic. Every cycle one INT8
activation is broadcast to all lanes, each lane multiplies it by its own INT8
weight from a 256-bit weight row, and the 26-bit accumulators hold one output
sample per lane. Layers run one at a time as short passes. While a pass
computes from one weight bank, the weights of the next pass are streamed into
the other bank.

The block is hardened flat in ASAP7 in two layouts of one netlist. The
landscape layout is signed off at 1.0 GHz and, as faster grades, at 1.1 GHz
(909 ps) and 1.2 GHz (833 ps). The tall layout, for a portrait slot, is
signed off at 1.0 and 1.1 GHz (The tall layout). The ports, registers and stream
formats are given in the interface specification (doc/interface.rst). This
document describes how the engine works and fixes every rule that the
reference model and the testbench depend on.

Overview
--------

.. code-block:: text

   mel_tdata ──> mel_in ──> history SRAMs (4 x 256x64) <── post (write-back)
                               │                             ^
                               v                             │
   wgt_tdata ──> wgt_load ──> weight banks A/B ──> bcast ──> mac_array ──> post ──> pcm_out ──> pcm_tdata
                               ^
   apb_* ──> apb_regs ══ cdc ══> descriptors ──> sched (passes, addresses, stall)

.. list-table:: Units
   :header-rows: 1
   :widths: 20 80

   * - module
     - job
   * - ``mel_in``
     - AXI4-Stream slave with a 32 x 32-bit frame FIFO. Packs two beats into
       one 64-bit history word and copies each frame into the first layer's
       ring. Checks the frame length.
   * - ``wgt_load``
     - AXI4-Stream slave. Checks each packet's header against the schedule,
       packs two 128-bit beats into one 256-bit row and writes the idle bank.
   * - ``hist``
     - Ring address generation, the history read stream with its prefetch,
       arbitration between reads and writes on the four single-port SRAMs,
       and the residual read.
   * - ``bcast``
     - Byte select from the history word and a two-stage replicated register
       tree to the eight lane groups. Weight row register at each group.
   * - ``mac_array``, ``mac_lane``
     - ``LANES`` lanes of 8x8 signed multiply, product register, 26-bit
       accumulator preloaded with the bias, and a shadow register for the
       drain. Eight lane groups of four lanes, each behind its own clock gate.
   * - ``post``, ``requant``
     - Four shared requantizers. Scale, shift, round, saturate, leaky ReLU and
       residual add, then either a history write-back word or PCM samples.
   * - ``sched``
     - Plans the pass order, runs the tap, channel and output counters of the
       running pass, and raises the global stall.
   * - ``pcm_out``
     - 32 x 16-bit FIFO and AXI4-Stream master.
   * - ``apb_regs``, ``cdc_*``
     - APB3 slave in the ``pclk`` domain. Descriptors, control and status live
       in the ``clk`` domain behind a four-phase handshake.
   * - ``sram_*``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - Wrappers. Every macro, ICG and synchronizer is instantiated through one.

Numbers
-------

Activations, weights and mel bins are signed INT8. A product of two INT8
values lies in [-16256, 16384]. The accumulator is 26 bits, signed, and is
preloaded with a 24-bit signed bias. A bank has room for 506 weight rows (504 is the most that a legal
descriptor reaches, with channels in multiples of 8), so an output sums at
most 506 products, and

.. math::

   2^{23} + 506 \cdot 2^{14} = 16{,}678{,}912 < 2^{25},

so the accumulator can never overflow. The model and the RTL still wrap the
accumulator in 26 bits, so that both agree on any input.

Requantization
~~~~~~~~~~~~~~

Each output channel ``j`` has a 16-bit unsigned scale ``m[j]``. Each layer has
a shift ``s`` (0 to 47). For an accumulator value ``a``:

1. ``p = a * m[j]``, exact (a 42-bit signed product).
2. ``q = (p + 2^(s-1)) >> s`` for ``s > 0``, and ``q = p`` for ``s = 0``. The
   shift is arithmetic, so the rounding is half up (towards plus infinity):
   2.5 becomes 3 and -2.5 becomes -2.
3. Saturate ``q`` to [-128, 127], or to [-32768, 32767] in a PCM layer.
4. Leaky ReLU, where the layer enables it: a negative ``y`` becomes
   ``y >> 3`` (arithmetic, so -1 stays -1 and -9 becomes -2).
5. Residual add, where the layer enables it: ``y = sat8(y + x)``, where ``x``
   is the layer's own input activation of the same channel at the same time
   step. Only a dilated layer with equal input and output channels may enable
   it, and never a PCM layer.

For example, with ``a = 1000``, ``m = 300`` and ``s = 12``,
``p = 300000`` and ``q = (300000 + 2048) >> 12 = 73``. With ``a = -1000``,
``q = (-300000 + 2048) >> 12 = -73``, and the leaky ReLU gives ``-10``.

Layers
------

A layer is described by one descriptor (doc/interface.rst, Descriptors). The
lanes are the output channels except in the time-parallel kind. A layer has
``C`` input channels, a multiple of 8 from 8 to 120, and reads ``E = ceil(C/32)``
history entries per time step. Layer ``i`` reads the ring that layer ``i - 1``
writes. Layer 0 reads the mel ring, which ``mel_in`` writes. A channel-parallel
layer has ``LANES`` output channels, so every layer after the first has at most
32 input channels. The last layer is time-parallel and writes PCM, and no
other layer is time-parallel.

In the formulas below ``x[t][c]`` is input channel ``c`` at input step ``t``,
``W[r]`` is weight row ``r`` (32 bytes, byte ``j`` for lane ``j``), and ``b[j]``
is lane ``j``'s bias. An input step below zero reads as zero (see Start of a
run).

Dilated convolution (kind 0)
   ``K`` taps at dilation ``d``, one output step per input step.
   Row ``k*C + c`` holds tap ``k`` of input channel ``c``, and

   ``y[t][j] = b[j] + sum over k < K, c < C of W[k*C + c][j] * x[t - k*d][c]``.

   Tap 0 is the newest input. The first layer of the workload is of this
   kind with ``C = 80``.

Polyphase transposed convolution (kind 1)
   Upsampling by the stride ``S``, with ``K = S * M`` taps. Output step
   ``S*t + p`` (phase ``p < S``) is

   ``y[S*t + p][j] = b[j] + sum over m < M, c < C of W[(p + S*m)*C + c][j] * x[t - m][c]``.

   The workload uses ``M = 1``, so each output reads one input step.

Time-parallel convolution (kind 2)
   One output channel. Lane ``j`` accumulates output step ``t0 + P - 1 - j``
   of a block of ``P`` outputs starting at ``t0``, so lane 0 holds the newest
   output. For each input channel ``c`` the engine broadcasts the
   ``(K-1)*d + P`` input samples ``x[t0 - (K-1)*d + n][c]``, ``n = 0, 1, ...``,
   one per cycle. Row ``c`` holds the reversed and dilated kernel of channel
   ``c``: byte ``q`` is ``w[c][k]`` where ``q = P - 1 + (K-1)*d - k*d``, and
   zero elsewhere. The row is loaded into the lane weight registers at
   ``n = 0``, and every later cycle each lane takes the weight of the lane
   above it (lane ``j`` from lane ``j + 1``, lane ``LANES - 1`` takes zero).
   Lane ``j`` then sees tap ``k`` of channel ``c`` exactly when the broadcast
   sample is ``x[t0 + P - 1 - j - k*d][c]``, and the result is

   ``y[t][0] = b + sum over k < K, c < C of w[c][k] * x[t - k*d][c]``.

   This needs ``P - 1 + (K-1)*d <= 31``. Every lane's bias and scale slot holds
   the same channel bias and scale. Lanes ``P`` and above compute values that
   are never used.

For example, with ``P = 16``, ``K = 7`` and ``d = 1`` the kernel occupies
bytes 15 to 21 of the row, with ``w[c][6]`` in byte 15 and ``w[c][0]`` in
byte 21.

Passes
------

A pass computes a block of ``P`` output steps of one layer (``P`` is the
descriptor's outputs per pass). Block ``n`` of a layer covers output steps
``n*P`` to ``n*P + P - 1``. The pass uses one weight bank for all of its rows.

.. list-table:: What a block needs
   :header-rows: 1

   * - kind
     - input steps needed (count)
     - oldest input step read
   * - dilated, time-parallel
     - ``n*P + P``
     - ``n*P - (K-1)*d``
   * - transposed (``P`` a multiple of ``S``)
     - ``(n+1)*P/S``
     - ``n*P/S - (M-1)``

The room rule and the mel copy rule take the oldest step as given here,
negative near the start of a run.

Cycle order within a pass
~~~~~~~~~~~~~~~~~~~~~~~~~

In a dilated pass the engine loops over output steps, then taps ``k`` from 0
to ``K - 1``, then channels ``c`` from 0 to ``C - 1``, one broadcast cycle each.
A transposed pass loops over input steps, then phases ``p``, then ``m``, then
channels. A time-parallel pass loops over channels, then the
``(K-1)*d + P`` samples. One history word carries eight channels, so a
channel-parallel pass reads one word every eight cycles. A time-parallel pass
reads one word every cycle and uses one byte of it.

An output step of a channel-parallel layer takes ``C * K`` cycles (``C * M``
for a transposed layer), at least 32 in any legal layer because the
accumulators must stay in the shadow registers for eight drain cycles.

Pass order
~~~~~~~~~~

The order of passes is a function of the descriptors alone, so that the
weight source can replay it. The scheduler plans passes in advance with
counters of planned blocks, ``n[i]`` for layer ``i``, which start at zero on
START. Layer ``i`` (from 1 to the last) is ready when both hold:

* Input: layer ``i - 1`` has planned enough output steps,
  ``n[i-1] * P[i-1] >= `` the input steps that block ``n[i]`` needs.
* Room: writing block ``n[i]`` leaves the consumer's window intact. With ``R``
  the size of the ring that layer ``i`` writes and ``o`` the oldest input step
  read by block ``n[i+1]`` of layer ``i + 1``,
  ``(n[i] + 1) * P[i] - o <= R``. The last layer writes PCM and always has
  room.

The next pass is the deepest ready layer. If no layer from 1 up is ready,
the next pass is layer 0, which has no input condition in the plan (its input
is the mel stream). If layer 0 then has no room, the descriptors deadlock.
The engine stops the run and sets the schedule error in STATUS. Planning a
pass increments its layer's counter. Its sequence number is the count of
passes planned before it in the run, modulo 2^16.

Pass ``s`` uses bank A for even ``s`` and bank B for odd ``s``. Its weight
packet carries the same sequence number and its layer index.

Starting a pass
~~~~~~~~~~~~~~~

The scheduler holds the next pass at issue until all of these hold:

* its weight packet is complete in its bank and its header matched;
* the previous pass has finished, including its last write-back;
* for layer 0, every mel frame that the block reads has been copied into the
  mel ring.

None of these raise the global stall, so a missing mel frame or a late weight
packet never freezes work that is already in flight. Each pass first reads its
four bias rows into the lanes' bias registers and its two scale rows into the
requantizers' scale registers, then starts its broadcast.

Because a pass starts only after the previous one has written back, a pass
never reads an entry that is still in the post-processing pipeline. The cost
is about 25 cycles per pass, which the lane budget below includes.

History rings
-------------

The history store is 256 entries of 256 bits, one time step of 32 channels per
entry. SRAM ``g`` (``u_hist_g``) holds channels ``8g`` to ``8g + 7`` of every
entry, channel ``8g + i`` in byte ``i`` of its 64-bit word, and all four
SRAMs use the same address for one entry. A layer with ``C`` input channels
uses ``E`` consecutive entries per time step. Input channel ``c`` of step
``t`` lies in entry offset ``E*t + c/32``, SRAM ``(c mod 32)/8``, byte
``c mod 8``.

Each ring is ``2^n`` entries at a base address, and entry offset ``u`` of a
ring lives at address ``(base + (u mod 2^n)) mod 256``. The offset wraps in
the ring's ``n`` address bits before the base is added, so a base need not be
aligned to the ring's size (the workload's bases are). The producer's write pointer, ``E`` times the next step
it writes, marks the oldest retained entry once the ring is full. This is the
ring convention of *FPGA Debug, ILA Capture and Board Bring-Up*, section 3
(the oldest retained sample sits at the write pointer). The consumer keeps a
step pointer at the newest input of the output step it computes. Tap ``k`` of
dilation ``d``, entry ``e``, reads

``base + ((E*t - E*k*d + e) mod 2^n)``

where ``t`` is the newest input step. The producer writes a block only when
it lands behind the oldest entry that the consumer still needs (the room rule
above). For the mel ring, ``mel_in`` copies frame ``f`` only when
``E * (f + 1 - o) <= R``, where ``o`` is the oldest frame that the next layer-0
block not yet finished reads.

Start of a run
~~~~~~~~~~~~~~

Input steps before the first step of a run read as zero. The engine keeps,
for each layer, the count of its input steps since START, saturating at 255.
A tap whose input step would be negative broadcasts zero instead of the SRAM
byte. The SRAMs have no reset, and this rule makes the output of a run
independent of what the history held before it. The largest reach in a legal
descriptor, ``(K-1)*d = 14 * 15 = 210``, is inside the saturation.

Sustained workload
------------------

The workload fixes the descriptors exactly. It has 80 mel bins per frame and
13 layers, and gives 256 PCM samples per frame.

.. list-table:: Workload descriptors
   :header-rows: 1

   * - layer
     - kind
     - C in
     - K
     - d
     - S
     - P
     - rows
     - input ring (base, size)
     - ReLU
     - residual
   * - 0
     - dilated
     - 80
     - 3
     - 1
     - 1
     - 1
     - 240
     - 96, 16 (mel)
     - yes
     - no
   * - 1
     - transposed
     - 32
     - 8
     - 1
     - 8
     - 8
     - 256
     - 224, 1
     - yes
     - no
   * - 2
     - dilated
     - 32
     - 3
     - 1
     - 1
     - 8
     - 96
     - 112, 16
     - yes
     - yes
   * - 3
     - dilated
     - 32
     - 3
     - 3
     - 1
     - 8
     - 96
     - 128, 16
     - yes
     - yes
   * - 4
     - transposed
     - 32
     - 8
     - 1
     - 8
     - 8
     - 256
     - 208, 8
     - yes
     - no
   * - 5
     - dilated
     - 32
     - 3
     - 1
     - 1
     - 8
     - 96
     - 144, 16
     - yes
     - yes
   * - 6
     - dilated
     - 32
     - 3
     - 3
     - 1
     - 8
     - 96
     - 160, 16
     - yes
     - yes
   * - 7
     - dilated
     - 32
     - 3
     - 9
     - 1
     - 8
     - 96
     - 0, 32
     - yes
     - yes
   * - 8
     - transposed
     - 32
     - 4
     - 1
     - 4
     - 8
     - 128
     - 216, 8
     - yes
     - no
   * - 9
     - dilated
     - 32
     - 3
     - 1
     - 1
     - 8
     - 96
     - 176, 16
     - yes
     - yes
   * - 10
     - dilated
     - 32
     - 3
     - 3
     - 1
     - 8
     - 96
     - 192, 16
     - yes
     - yes
   * - 11
     - dilated
     - 32
     - 3
     - 9
     - 1
     - 8
     - 96
     - 32, 32
     - yes
     - yes
   * - 12
     - time-parallel
     - 32
     - 7
     - 1
     - 1
     - 16
     - 32
     - 64, 32
     - no
     - no

Each layer's output ring is the next layer's input ring, and layer 12 writes
PCM. The shifts, scales and biases are data of the test case, not of the
workload. The rings take 225 of the 256 entries. Every ring is the smallest
power of two that holds the consumer's window and the producer's block:

.. list-table:: Ring sizes
   :header-rows: 1

   * - ring (input of layer)
     - consumer window (steps)
     - producer block (steps)
     - entries needed
     - size
   * - 0 (mel, E = 3)
     - 3 frames
     - 1 frame, up to 2 ahead
     - 3 x 5 = 15
     - 16
   * - 1
     - 1
     - 1 (written after the consumer is done)
     - 1
     - 1
   * - 2 (d 1), 5, 9
     - 8 + 2 = 10
     - 8
     - 10
     - 16
   * - 3 (d 3), 6, 10
     - 8 + 6 = 14
     - 8
     - 14
     - 16
   * - 4, 8 (transposed, M 1)
     - 1 (layer 4) or 2 (layer 8)
     - 8
     - 8
     - 8
   * - 7 (d 9), 11
     - 8 + 18 = 26
     - 8
     - 26
     - 32
   * - 12 (K 7, P 16)
     - 16 + 6 = 22
     - 8
     - 22
     - 32

The room rule needs the whole producer block to fit behind the consumer's
oldest entry. For ring 12, block ``c`` of layer 12 needs steps up to
``16c + 15`` and reads back to ``16c - 6``. The last layer-11 block it
waits for writes steps ``16c + 8`` to ``16c + 15``, and
``16c + 16 - (16c - 6) = 22 <= 32``, so that block always has room. The
reference model plans the schedule of every case for several frames and
fails on any ring whose room rule would deadlock it, or any read of an
overwritten entry.

Per frame, the workload is 180 passes: 1 of layer 0, 1 of layer 1, 1 each of
layers 2 and 3, 8 of layer 4, 8 each of layers 5 to 7, 32 of layer 8, 32 each
of layers 9 to 11 and 16 of layer 12. The broadcast takes 115,696 cycles per
frame (104,432 channel-parallel cycles and 16 x 704 time-parallel cycles).
The useful MACs per frame are

``32 x 104,432 + 16 x (16 x 7 x 32) = 3,399,168``.

With about 25 cycles lost per pass and the layer-1 bank wait of about 260
cycles (its 525-beat packet can only load during the 265 cycles of the
layer-0 pass), a frame takes about 120,460 cycles, and the lanes are busy
``3,399,168 / (32 x 120,460) = 88.2%`` of the time. The specification's floor
of 85% allows 124,969 cycles a frame, about 51 cycles per pass. The testbench
measures this on the sustained workload as useful MACs over ``LANES`` times
the cycles from START to the last PCM beat, and prints it as
``FIGURE lane_busy_pct``. Weight packets take 2 x (rows + 6) + 1 beats, about
1,430 beats per frame for layers 0 to 3 and 38,640 for the rest, about a third
of the weight stream's bandwidth.

Pipeline
--------

.. list-table:: Compute pipeline
   :header-rows: 1

   * - stage
     - history and broadcast
     - weight row
   * - 0
     - history address register to SRAM
     -
   * - 1
     - SRAM read, read register in the macro channel
     - weight address register to SRAM
   * - 2
     - byte select, broadcast register 1 (4 copies)
     - SRAM read, read register in the macro channel
   * - 3
     - broadcast register 2 (8 copies, one per lane group)
     - bank select, row register at the lane group
   * - 4
     - lane activation and weight registers
     -
   * - 5
     - 8x8 product register
     -
   * - 6
     - accumulator update
     -

History read address to accumulator update is six cycles, within the
specification's limit of eight. At the last cycle of each output step the
shadow registers take the accumulators, and the four requantizers drain them
in eight cycles (four lanes a cycle). The requantizer is three stages deep,
and a write-back word of eight channels leaves it every two drain cycles.

Read ports
~~~~~~~~~~

The SRAM models drive ``rd_out`` to X in any cycle without a read, so read
data is valid for exactly one cycle. Behind each read port is an in-order
buffer of two words: the read register and a skid register. A word that
lands while the next stage is frozen and the read register is still full goes
into the skid register. When the stall ends, the next stage takes the read
register first, then the skid register. The issuing side counts reads in
flight and issues only when the buffer has room for them, so no word is ever
lost or reordered.

Stall
~~~~~

The global stall is the OR of registered flags:

* the PCM FIFO is almost full (in a PCM pass);
* the history prefetch will be empty in the next cycle.

The flags are replicated, one register set per region, so the OR is one gate
level. In the cycle after a flag is set, the stall freezes every enable of the
compute front: the scheduler's counters, the broadcast registers, the lanes,
the accumulators, every lane-group clock-gate enable and the read term of
every SRAM select. No multicycle path covers it, and its worst slack is
reported at each corner.

The stall never blocks the work that clears it. The loader's writes, the mel
copy, the write-backs and the prefetch refills make their own SRAM requests
outside the stall. The shadow drain and the requantizers stall only on the
PCM FIFO flag. The front holds (and counts this as a stall) when a shadow
capture would overwrite words not yet drained.

History port arbitration
~~~~~~~~~~~~~~~~~~~~~~~~

Each history SRAM serves one request a cycle, in this priority: write-back,
mel copy, residual read, prefetch read. Only reads are delayed by a conflict,
and the prefetch covers a short one. In a time-parallel pass the prefetch
reads every cycle, so a mel-copy write to the same SRAM costs one stall cycle,
at most ten per frame.

Reset and run control
---------------------

Each clock domain has its own reset, active low: ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. A reset is synchronized to its clock in both
directions by ``reset_sync``, three flops with no asynchronous reset, and no
other flop has an asynchronous reset. Every handshake output is a register
output, so it changes only at a clock edge, also when one domain is reset
alone while its neighbours keep running. At power-up the neighbours are in
reset too, and the outputs are defined from the third edge of each clock with
its reset asserted.

The minimum length of either reset is four ``pclk`` cycles (40 ns), which
covers the three-flop synchronizer on both sides. After either reset, each
side of the APB handshake waits until it sees the other side's handshake
signal low before it starts or performs a transfer, so a request that was in
flight when one side was reset is never performed twice, and never after a
core reset has answered it with PSLVERR.

Because the synchronizer is clocked, a reset acts from the third edge after
it is asserted, or the fourth if the first flop goes metastable. A beat that
transfers before then is taken by logic that is about to be reset and is
lost. The port closes one edge before the logic behind it resets, so no port
accepts a transfer while that logic is in reset.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n``
     - Clears every ``clk``-domain register: descriptors, CONFIG, STATUS,
       counters, the run and every pipeline and FIFO. From the third ``clk``
       edge after it is asserted until the third after it is released,
       ``mel_tready``, ``wgt_tready`` and ``pcm_tvalid`` are low. An APB access to
       a ``clk``-domain register meanwhile completes with PSLVERR and no
       effect, except one whose acknowledge is already in the crossing, which
       may complete normally within the window that the interface
       specification gives (Where requests meet). After release the engine is idle, and the mel and weight ports
       discard beats until START. STATUS.PCM_HELD reads 0 in every read
       that completes without PSLVERR after release.
   * - ``presetn``
     - Clears the APB state machine and the ``pclk`` side of the handshake.
       ``apb_pready`` is low while it is asserted. A request already passed to
       the ``clk`` side either completes or is dropped, never half-written,
       because its held address and data have no reset. The engine runs on,
       and every ``clk``-domain register, STATUS.PCM_HELD included, keeps its
       value.

START and the stream ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

While no run is active (after reset, after an error and after STOP), both
``wgt_tready`` and ``mel_tready`` are high and every beat is discarded. The
loader and ``mel_in`` track whether the last discarded beat ended a packet or
frame (``wgt_tlast``, ``mel_tlast``). START is accepted only when neither is in
the middle of a packet or frame, so the first beat after START always begins a
packet and a frame. A START that arrives mid-packet or mid-frame is refused
and sets STATUS.START_REFUSED. Software retries once the sources have
finished their interrupted transfers.

From release 1.4 a START is also refused when it reaches the ``clk`` domain
in the same cycle as a unit's error. With both ports between packets this
happens when a run stops on one error and a second error from the same cycle
is reported one cycle later. The refused START sets STATUS.START_REFUSED and
keeps the error bits and the counters, so software still sees why the run
stopped. Release 1.3 took such a START in part. It cleared the error bits,
START_REFUSED and the counters, set only the late error again, and began no
run. The exact cycles are in the interface specification (Where requests
meet).

After an accepted START, the first weight packet must carry sequence number
0 and the first-pass flag, and every later packet the next sequence number
and no flag. A header whose layer, row count, sequence number or flag differs
from the plan, or a ``wgt_tlast`` on any beat but the last of a packet (or
missing from it), sets STATUS.ERR_HEADER and stops the run. A mel frame whose
``mel_tlast`` is not on beat ``C/4`` of layer 0 (20 for 80 bins) sets
STATUS.ERR_MEL_LEN and stops the run. Stopping, by an error or by STOP,
clears the run state and the PCM FIFO, but not the descriptors or the error
bits, which the next accepted START clears.

From release 1.7 STATUS.PCM_HELD records whether the PCM sink held off a
beat while the run was active. It is kept over STOP, errors and refused
STARTs, and cleared only by an accepted START and a core reset, so it
describes the last run that began. On the sustained workload with
``pcm_tready`` always high it stays 0.

After a core reset, the weight source sets its pass sequence back to 0 and
waits for START before it sends (see doc/integration.rst).

End of an utterance
~~~~~~~~~~~~~~~~~~~

A run has no length. When the mel stream pauses, every pass that can be
planned without a new frame still runs, and because each layer's per-frame
output count is a multiple of its block, every PCM sample of the last frame
reaches ``pcm_tdata`` and the last one carries ``pcm_tlast``. The engine then
waits at the next layer-0 pass, with STATUS.BUSY still set, until the next
frame or STOP.

Floorplan
---------

The block is a rectangle of 1.4:1 with the SRAMs in two bands, and the die
adds a margin of 2.16 um (eight rows) on every side of the core. The plan
sized the core for the synthesized cells and the macros at 53% starting
utilisation. On the first netlist the cells took 7,148 um2 and the macros
13,981 um2 (53.0% of the core), so releases 1.0 to 1.5 have a core of
237.114 x 168.210 um and a die of 241.434 x 172.530 um (41,655 um2), fixed
at RTL freeze (commit 5df193c).

Release 1.6 gives a fifth of that area back to the chip. Its outline is set
in the layout settings and is no longer derived from the utilisation:

.. list-table:: Outline
   :header-rows: 1

   * - item
     - releases 1.0 to 1.5
     - release 1.6
   * - die (um)
     - 241.434 x 172.530
     - 215.622 x 153.900
   * - die area (um2)
     - 41,655
     - 33,184 (20.3% less)
   * - core (um)
     - 237.114 x 168.210
     - 211.302 x 149.580
   * - width to height
     - 1.3994
     - 1.4011
   * - starting utilisation (cells of release 1.5's synthesized netlist,
       7,290 um2, and macros over the core)
     - 53.3%
     - 67.3%
   * - standard-cell density outside the macros, routed
     - 35.1%
     - 52.0%

``make check-floorplan`` prints both utilisation figures of the layout that it
checks. The height sets the size. The weight band (84 um), the history
band (42 um) and two halos take 130 um, and the middle band that carries
the weight rows and the broadcast to the lanes keeps 19.6 um. The width
follows from the aspect ratio, and it still holds four weight SRAMs and
two 28 um channels with 22.3 um to spare between the pairs. At 67% starting
utilisation the standard cells fill about half the free area once the tree,
the repairs and the spares are in, which routed without overflow.

Every data port should have its first or last register within about 20 um
of its pin. In releases 1.0 to 1.5 the placer left that to timing, and it
pulled the PCM output registers towards the scheduler, which reads the FIFO's
level: at release 1.5 they stood about 170 um from their pins, and about 190
um in the first layout of the smaller outline. Release 1.6 therefore gives
each stream's port registers a small fenced region at its pins, and the pins
of that edge take the region's span:

.. list-table:: Port register regions
   :header-rows: 1

   * - stream
     - edge
     - region (um)
     - registers
   * - weight
     - north, between the weight SRAM pairs
     - 18 x 16
     - the 256-bit row being packed (``wgt_wr_data``) and ``wgt_tready``
   * - mel
     - west, centred below the weight band
     - 8 x 24
     - the input beat, its last flag and ``mel_tready``
   * - PCM
     - east, centred below the weight band
     - 8 x 12
     - ``pcm_tdata``, ``pcm_tvalid`` and ``pcm_tlast``

The regions hold the registers through global and detailed placement, and
the detailed placement stage then removes them, because later stages would
put every repair and hold buffer beside a member into regions sized for the
registers alone. The FIFOs behind the port registers are not fenced, and
they follow the registers to their edges. ``make check-floorplan`` holds every data bit of
the three streams to a register within 25 um of its pin.

Each edge keeps the pins of release 1.5 in their order. Release 1.6 gave
them new places on its smaller outline, and from release 1.8 on every pin
takes exactly the layer and shape of release 1.7's abstract.
flow/pin_places.tcl lists them (``make pin-places`` writes it from that
release's commit), and the floorplan places each pin there. Before that
the pin placer chose the places inside each edge's stretch, and a new
netlist moved them: the PCM pins by 10 um on release 1.8's first sign-off
(run signoff-20, before commit f5797fe). Sign-off's frozen table holds the
ports, pins and pin order to release 1.7's DEF.

Releases 1.2 to 1.5 were new layouts inside the outline of release 1.0.
Release 1.2 added spare cells (see Spare cells below), release 1.3 was
closed at the faster grade's period, and release 1.5 added the SRAM clock
gates.

.. list-table:: Regions
   :header-rows: 1
   :widths: 22 78

   * - region
     - contents
   * - north band, 84 um
     - The four weight SRAMs flush with the top edge in two facing pairs.
       ``u_wgt_a0`` (MY) at the west edge and ``u_wgt_a1`` (R0) face a 28 um
       channel, and ``u_wgt_b0`` (MY) and ``u_wgt_b1`` (R0, at the east edge)
       face another. The 22.3 um between the pairs holds the ``wgt_*`` pins
       and the first registers behind them.
   * - middle band, 19.6 um
     - The weight rows and the broadcast on their way to the lanes.
   * - south band, 42 um
     - The history SRAMs flush with the bottom edge, centred, as two pairs
       (MY and R0) around 20 um channels, 12 um apart. ``clk`` and ``rst_n``
       enter between the pairs. The 46 um on either side of the history
       SRAMs holds the lanes in the east and the control units in the west.
   * - west and east edges
     - ``mel_*``, ``apb_*``, ``pclk`` and ``presetn`` on the west edge,
       ``pcm_*`` on the east edge, scan ports on the south edge on either side
       of the history band.

The fakeram pins all lie on one edge on M4, so each macro turns its pin edge
to a channel. Every macro has a 2 um hard halo, and the open end of each
channel has a 6 um soft blockage so that placement leaves room for the wires
that leave it. Pins sit on M4 and M5. Taps stand 25 um apart, inside the
kit's 30 um.

.. figure:: ../runs/units.png
   :width: 640
   :alt: Placed cells of the routed block coloured by unit

   Placed cells of the routed block, coloured by unit (``make unit-picture``)

The picture shows the data flow against the macros. The weight loader sits
at the north edge between the two weight SRAM pairs, where the weight stream
enters, with its port registers in their region under the pins. The
broadcast registers that take the weight rows stand in the channels that
the weight SRAMs face and in the middle band. The lanes fill the east
channel, the east half of the middle band and the 46 um beside the history
SRAMs in the east, so bank A's rows cross the middle band eastwards. The
global route of run fp-d2 has no overflow there, and its tightest area is
the weight port region. Post-processing fills the gap between the pairs
and the middle of the middle band, between the lanes and the history SRAMs
that take its write-backs, and the history logic fills the history
channels. The mel FIFO fills the south-west corner beside its port
registers, and the PCM FIFO the south-east corner beside its own. The
scheduler, the control registers and APB sit in the west channel and by
their pins. The scheduler reads the PCM FIFO's level as the registered
almost-full flag, whose copies feed the stall, so that path across the die
is timed with the stall (Stall).

Power grid
~~~~~~~~~~

Rails run on M1 and are doubled on M2 so that the via stack to M5 lands on a
wire of each layer. M5 (0.12 um) and M6 (0.288 um) straps repeat at a 5.4
um pitch. Over the SRAMs a macro grid of M5 straps at a 2.16 um pitch crosses their
M4 supply pins and meets the M6 straps. M7 straps of 0.544 um at a 6.25 um
pitch, and M8 and M9 straps of 2 um at a 6.25 um pitch, carry the supply
across the block, and the block's supply pins are its M9 straps. In each
pitch the VSS strap stands half a pitch (3.125 um) from the VDD strap,
which leaves 1.125 um between them, inside the 1.0 um that wide M8 and M9
need. The pitch is an eighth of the 50 um bump pitch, so the straps stand
the same way under every bump, and a 16 um pad covers two straps of its net
at any offset. The stage derives every strap from the core's corner, so the
smaller outline of release 1.6 has the same grid with fewer straps (33 VDD
and 34 VSS straps on M9). Signals
route on M1 to M7. M7 is vertical at a 0.064 um track pitch, and a 0.544 um
strap with its wide-metal spacing blocks 11 or 12 tracks, so a VDD and a VSS
strap in every 6.25 um take about 23 of its 98 tracks (24%).

Rows stop at each macro's 2 um halo, and the regular M5 straps can stand up
to a pitch back from the row ends, which left the last few microns of each
rail fed from one side. Every side of a macro that faces rows therefore gets
an M5 strap of each net over the last micron of its rails, unless a regular
strap is already there (21 straps).

The first grid joined M6 to M9 by stacked vias with no M7 straps. Its V6
cuts broke the deck's spacing, its M7 landings were wider than M7 allows,
and the drop reached 4.7% on VSS (runs/signoff-1.rst). The M7 straps, with
their own cut pitches from M6 and to M8, cleared both. With M8 and M9 at
1.6 um every 12.5 um and no straps at the rail ends, the drop was 1.86% at
the hand-off bump offset and 2.32% with the bump grid shifted by half a
pitch, at clock root buffers on a rail end beside ``u_wgt_b0``
(runs/ir-offsets.rst).

Static drop is budgeted at 2% of the supply on each rail with 4 mW per weight
SRAM and 1.5 mW per history SRAM at 1.0 GHz. The faster grade reads the SRAMs
10% more often, so its budget takes 4.4 and 1.65 mW. The chip feeds the M9
straps from bumps on a 50 um pitch, VDD and VSS interleaved, and sign-off
takes each bump's 16 um pad as source points on every M9 strap of its net
beneath it. The drop is analysed at eight offsets of the bump grid, half a
pitch apart over the 100 x 50 um cell in which the same-net bumps repeat, at
every grade. The 1.2 GHz grade reads them 20% more often than the 1.0 GHz
part and takes 4.8 and 1.8 mW. On release 1.8 the drop is at most 1.14%
at 1.0 GHz, 1.25% at 1.1 GHz and 1.36% at 1.2 GHz, each at the shift_y
offset (run ir-1.8), against 1.16% and 1.28% on releases 1.6 and 1.7.
The integration notes give every offset. These figures are estimates,
because the SRAMs' current is the power assigned to them and their model is
typical-only.

Clocks
~~~~~~

``clk`` runs at 1.0 GHz, or at 1.1 GHz (909 ps) or 1.2 GHz (833 ps) in the
faster grades. All grades are the same RTL and layout, which synthesis and
layout close at 833 ps from release 1.8 on (909 ps before), and sign-off
times the one layout at each period. Each faster grade's limits stand in a
limits file of their own (signoff/vocoder_1g1.limits.toml and
signoff/vocoder_1g2.limits.toml). They set the clock period in the
functional mode and the SRAM power, and every other limit is that of the
1.0 GHz part. Scan shift runs at 100 MHz at every grade. Each grade's
configuration adds release 1.6's goals: a die of at most 33,324 um2, and
power on the sustained workload of at most 55.5 mW at 1.0 GHz and 60.7 mW
at 1.1 GHz (release 1.5's figures plus 1 mW), and 66.2 mW at 1.2 GHz (the
1.1 GHz goal scaled by 1.2/1.1).

The port budgets of the specification are delays outside the block, counted
from the mean clock arrival at the registers, and they stay in picoseconds
at every grade because the neighbours' delays do not scale with this clock.
A port path inside the block (from an input pin to its first register, or
from the last register to an output pin) gets the rest of the period less
the 30 ps setup uncertainty:

.. list-table:: The block's side of a port path (ps)
   :header-rows: 1

   * - interface
     - budget outside
     - at 1000 ps
     - at 909 ps
     - at 833 ps
   * - weight stream, in and out
     - 550
     - 1000 - 550 - 30 = 420
     - 909 - 550 - 30 = 329
     - 833 - 550 - 30 = 253
   * - mel, in and out
     - 450
     - 1000 - 450 - 30 = 520
     - 909 - 450 - 30 = 429
     - 833 - 450 - 30 = 353
   * - PCM, in and out
     - 400
     - 1000 - 400 - 30 = 570
     - 909 - 400 - 30 = 479
     - 833 - 400 - 30 = 403
   * - APB (``pclk``), in and out
     - 4000
     - 10000 - 4000 - 30 = 5970
     - 5970
     - 5970

The faster grades take their 91 and 167 ps from the block's side of every
``clk`` port, and the neighbours keep their budgets.

``clk`` enters at the south edge centre and is balanced to at most 350 ps of
insertion delay and 80 ps of skew at every corner, SRAM clock pins included.
The SRAM clock pins hang on the register tree rather than on a separate macro
tree, so that a macro's read register and its macro see the same edge. Clock
buffers and flops are LVT. Each lane group of four lanes has its own clock
gate, enabled when the group has work and the stall is low. ``pclk`` has its
own small tree.

From release 1.5 every SRAM has a clock gate in its wrapper, enabled by the
select that drives its ``ce_in``, with its test enable on ``scan_en``. The
SRAM model spends 1.345 pJ on each clock edge whether the macro is selected
or not, which was about 2.7 mW a macro at 1.0 GHz, and a macro is selected
in few cycles. On the sustained workload a history SRAM is clocked in about
7% of the cycles, the lower half of each weight bank in about half of them
(one bank computes while the other loads), and the upper halves in under 1%,
because the workload's passes reach them only for their bias and scale
rows. A gated macro
gets an edge in exactly the cycles in which it is selected, so its read data
stays valid after a read rather than turning to X, which nothing uses. The
gate enable is decided from the stall flags like ``ce_in`` and is timed as a
stall-path endpoint. Each gate (ICGx5, sized for the 25 fF pin) stands at
its SRAM's clock pin. Because the gate is slower than the leaf buffer it
takes the place of, the clock tree stage hangs it one level up the tree
where that brings the SRAM pin nearer the registers' median arrival.

Scan
~~~~

Every flop is a scan flop. Flops are swapped for their scan twins after the
floorplan and stitched by location after global placement into 16 chains:
15 on ``clk`` and one on ``pclk``. The first netlist has 11,290 ``clk`` flops,
so a ``clk`` chain holds up to 780 flops, more than the 700 first planned.
ASAP7's scan flop has only an inverted output, so each chain inverts at
every flop. No chain ends on a synchronizer's first stage. ``scan_en`` reaches
every scan flop and every clock gate's test enable through a buffer tree.
BUFx4 leaves drive up to 32 pins each, and the levels above them use
BUFx12f with a fanout of 8, because a net to 32 leaves across the die came
too close to the kit's slew limit of 320 ps at SS. ``scan_en`` is held low and
untimed in the functional mode, so timing repair must leave the tree
alone. From release 1.3 the flow holds the tree's nets and buffers through
repair, and on the layout of run signoff-11 the tree is four buffer levels
deep.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries spare gates and flops, so that a change
after the base masks are cut can be made in metal alone. They are placed
after global placement, where the control logic that a change is most
likely to touch has settled, by ``flow/spare_cells.tcl``.

A spare cluster holds the gates that a patch of control logic needs:

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - INVx2
     - 2
     - inversion, and the select of a mux
   * - NAND2x1, NOR2x1
     - 2 each
     - two-input logic
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - and-or terms of decode and enables
   * - AO22x1
     - 1
     - a 2:1 mux with one inverter (ASAP7 has no mux cell)
   * - XOR2x1
     - 1
     - comparisons and parity
   * - SDFHx1
     - 2
     - flops of the kind that the design uses, kept out of the chains
   * - TIELOx1
     - 1
     - holds every input of the cluster low

Every input of a cluster is tied low through its own tie cell, and every
output is open. The spares, their tie cells and the tie nets are marked
dont_touch, so repair and the clock tree leave them alone, the scan stitcher
skips the flops, and a flop's clock, scan enable and scan input stay on the
tie cell.

The rule follows the data flow. The datapath (lanes, broadcast, the
requantizers' multipliers) changes only with a new architecture, while the
control units decide the order, handshakes and modes that a late fix is
likely to touch. A unit's control registers are its registers, found by
name after global placement, less its data: FIFO and SRAM words,
descriptors, read and write data and the datapath pipelines
(``spare_data_registers`` in the settings). Each control unit gets one
cluster for every 150 control registers and at least two. The lanes'
control (accumulator preload, capture and drain flags, and the lane groups'
stall flags and clock gates) gets one cluster for each of the eight lane
groups. A unit's control registers are cut into as many slices of equal
count along the longer side of their bounding box, and a cluster goes to the
median of each slice. Each cluster takes the least crowded room within 8 um
of that point, outside the macro halos and the channel mouths, and is
legalized with the other cells. Then every 25 um square of the core that
holds at least 100 placed cells and no cluster yet gets one at the median of
its cells, so that a fix anywhere in the logic finds spares nearby.

.. list-table:: Spare clusters by region (52 clusters, 728 spare cells)
   :header-rows: 1
   :widths: 40 20 20 20

   * - region
     - control registers
     - clusters
     - spare cells
   * - scheduler
     - 1,429
     - 10
     - 140
   * - register file, crossing and reset synchronizers
     - 128
     - 2
     - 28
   * - mel input
     - 73
     - 2
     - 28
   * - weight loader
     - 61
     - 2
     - 28
   * - PCM output
     - 31
     - 2
     - 28
   * - requantizers
     - 92
     - 2
     - 28
   * - history
     - 31
     - 2
     - 28
   * - lanes' control, one per lane group
     - 160
     - 8
     - 112
   * - 25 um squares without a cluster
     -
     - 22
     - 308

Every placed logic cell lies within 80 um (Manhattan) of a cluster's tie
cell, and ``make spare-check`` holds the routed layout to that reach, to the
mix above, to the spares of the placed design (none lost, added or resized)
and to the revision of the RTL. The 728 spare cells are 1.3% of the placed
cells (taps and fill aside), and 1.4% with their 52 tie cells. The
README's picture marks them. Release 1.3 places its spares by the same rule
on its own placement and has 56 clusters and 784 spare cells, because four
more 25 um squares needed a cluster (``make spare-check`` in run
signoff-11). Release 1.4 keeps them all in place and uses one, the AO22 of
cluster spare_grid_3, so 783 remain free. Its ``make spare-check`` holds the
layout to release 1.3's spares, less the one that the patch lists. Releases
1.5 and 1.6 place theirs by the same rule on their own placements and have
54 clusters and 756 spare cells each. In release 1.6 the farthest logic cell
stands 42.5 um from a cluster (``make spare-check`` in run signoff-18).

Revision cells
~~~~~~~~~~~~~~

The MINOR and MAJOR fields of IDENT come from ``revision_cells``, a wrapper
that holds a tie-high and a tie-low cell for every bit and wires the bit to
one of them. Synthesis keeps both cells of every bit, and layout marks all
32 as dont_touch and places each bit's pair beside the register-file logic
that reads the bit. A metal-only release moves a bit's wire from one cell of
its pair to the other, so software can tell it apart without new base
layers (see the integration notes).

The 1.2 GHz grade
-----------------

Release 1.8 is one new layout of release 1.7's function for a chip that runs
the engine at 1.2 GHz (833 ps) beside neighbours whose links stay as they
are. The layout is closed at 833 ps and signed off three times, as the
1.0 GHz part, as the 1.1 GHz grade and as the 1.2 GHz grade. It goes into
release 1.7's slot. The outline, the pins and their order, and the M8, V8
and M9 wires that the chip's grid meets are release 1.7's, and the LEF is
the same file byte for byte. A chip with a release 1.7 slot therefore takes
release 1.8 with no change to its floorplan, wiring, clock balance or supply
grid. Sign-off's ``[frozen]`` table holds these to release 1.7's DEF, rebuilt
from commit 578e69d. Synthesis, placement, the clock tree, the scan chains,
the spares and the routing are new. Release 1.7 stays buildable (``make
release-1.7``) for a chip that wants no change.

Software sees release 1.7. The function, the register map, IDENT
(0x0107_1020) and each cycle seen at a port stay as they are, including the
two cycles of ``wgt_tready`` low after each header and the first plan at
LAST + 8. The locked testbenches check all of this and must pass unchanged,
which keeps every timing fix behind the port registers. Inside the block,
history read address to accumulator update stays within eight cycles (six
in release 1.7), and the global stall still reaches each pipeline enable and
SRAM select in the next cycle with no multicycle path. Lanes busy stays at
85% or more, and the workload takes at most 1% more cycles than release
1.7's 242,169 at 1.0 GHz. Releases 1.5 and 1.6 kept release 1.4's IDENT in
the same way. The integration notes say how a chip tells release 1.8 from
release 1.7.

Grades and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 GHz grade's limits stand in signoff/vocoder_1g2.limits.toml. They
set ``clk`` to 833 ps in the functional mode and raise the SRAM power to
that of the faster access rate, and every other limit is the 1.0 GHz
part's. Scan shift runs at 100 MHz at each grade, and the die area goal is
at most 33,324 um2 at each grade.

.. list-table:: Grades of release 1.8
   :header-rows: 1

   * - grade
     - ``clk`` period (ps)
     - SRAM power, weight and history SRAM (mW)
     - power goal on the workload (mW)
   * - 1.0 GHz
     - 1000
     - 4.0 and 1.5
     - 55.5
   * - 1.1 GHz
     - 909
     - 4.4 and 1.65
     - 60.7
   * - 1.2 GHz
     - 833
     - 4.8 and 1.8
     - 66.2, the 1.1 GHz goal scaled by 1.2/1.1

The port budgets stay in picoseconds at each grade (see Clocks), because
the neighbours' delays do not scale with this clock. At 833 ps the block's
side of a ``clk`` port is 167 ps shorter than at 1.0 GHz and 76 ps shorter
than at 909 ps:

.. list-table:: The block's side of a port path at 833 ps (ps)
   :header-rows: 1

   * - interface
     - budget outside
     - block's side
   * - weight stream, in and out
     - 550
     - 833 - 550 - 30 = 253
   * - mel, in and out
     - 450
     - 833 - 450 - 30 = 353
   * - PCM, in and out
     - 400
     - 833 - 400 - 30 = 403
   * - scan, functional mode (``clk`` chains)
     - 500
     - 833 - 500 - 30 = 303
   * - APB (``pclk``), in and out
     - 4000
     - 5970

What limits 833 ps
~~~~~~~~~~~~~~~~~~

At 909 ps release 1.7 kept +41.9 ps register to register, +39.7 ps on the
weight port, +31.3 ps on the PCM port and +65.1 ps (est.) into the SRAMs
(Timing summary, Worst path of each group). Taking another 76 ps off the
period turns each of these into a miss. Before anything was changed,
release 1.7's routed layout was timed at 833 ps at SS, TT and FF in the functional
mode, with 5% OCV, the 30 ps setup uncertainty and the parasitics of release
1.7's sign-off (run diag-833, ``make timing-corners`` with CHECK_PERIOD=833
and the scripts of commit c17cd6c). The groups are those of the timing
summary, and the crossings are bound to one period.

.. list-table:: Release 1.7 at 833 ps, functional mode, run diag-833 (ps)
   :header-rows: 1
   :widths: 20 10 12 12 12 10 24

   * - group
     - budget or bound
     - SS
     - TT
     - FF
     - failing at SS
     - cause
   * - register to register
     -
     - -34.1
     - +208.6
     - +334.7
     - 197
     - logic depth
   * - SRAM read
     -
     - +347.4 (est.)
     - +406.3 (est.)
     - +436.4 (est.)
     - 0
     -
   * - into the SRAMs
     -
     - -10.9 (est.)
     - +214.5 (est.)
     - +341.0 (est.)
     - 1
     - fanout, with hold buffers on the same path
   * - weight port
     - 550
     - -36.3
     - +46.7
     - +91.2
     - 254
     - fanout of the capture enable
   * - mel port
     - 450
     - +28.1
     - +124.0
     - +177.5
     - 0
     -
   * - PCM port
     - 400
     - -44.7
     - +91.5
     - +160.6
     - 12
     - wire and placement, and logic depth
   * - APB port
     - 4000
     - +5680.1
     - +5760.5
     - +5805.2
     - 0
     -
   * - scan port
     - 500
     - +18.5
     - +100.9
     - +149.1
     - 0
     - placement of the chain end
   * - global stall
     -
     - +48.6
     - +265.5
     - +385.0
     - 0
     -
   * - ``clk`` to ``pclk``
     - 833
     - +700.4
     - +741.8
     - +763.3
     - 0
     -
   * - ``pclk`` to ``clk``
     - 833
     - +637.4
     - +697.6
     - +729.1
     - 0
     -

Hold does not depend on the period. Its worst slack is +23.0 ps at SS,
+17.1 ps at TT and +12.3 ps at FF, and no endpoint fails. Five groups miss
or keep less than 20 ps at SS, and the worst paths of each were read.

Register to register fails at 197 endpoints because of logic depth. The
worst path runs from ``u_bcast.g_group[3].activation[3]`` to
``u_mac_array.g_lane[13].u_lane.product[14]``. After 85 ps of clock-to-Q it
passes a recoding XNOR and an OR2 with a fanout of 25, and then twelve
full-adder carry stages (FAx1, about 35 ps each at SS) in the final adder
of the 8x8 product. The failing endpoints are 70 lane product registers,
122 requantizer pipeline registers, four scheduler registers
(``entry_reach``, at worst -15.3 ps) and one other. In the requantizers
(``u_post.g_requant[*]``) the products ``low_1`` and ``high_1`` of the scale,
``shifted_2`` and ``out_value`` fail by up to 30.9 ps. That is depth too, in
the 16-bit scale products and the rounding adder.

Into the SRAMs one path fails, from ``u_post.group_tag[7]`` to ``wd_in[4]``
of ``u_hist_1``. A select of the history write data fans out through seven
inverter stages with a fanout of 16 to 23 each, and four hold buffers then
stand in front of the SRAM pin, because the SRAM pins need about 50 ps of
hold.

On the weight port 254 endpoints fail. ``wgt_tvalid`` passes three gates
and a buffer with a fanout of 47 to the AO32 multiplexers of the 256-bit
row register, and then a hold buffer. In release 1.7 ``wgt_tvalid`` drove
the capture enable of the 256 row bits, the row address, the phase and the
control. That enable reached 256 registers in one cycle, and no layout can
remove its fanout.

The PCM port fails at 12 endpoints on two paths. ``pcm_tready`` reaches
``u_core_regs.pcm_held`` through the three pairs of spare inverters with
which the metal-only change of release 1.7 crossed the block, a matter of
wire and placement. It also reaches ``pcm_tdata`` and the sample counter
(-26.9 ps) through the FIFO's pop logic, which stands far from the port
register, so placement and depth add up there.

The scan port passes with +18.5 ps. Its worst path runs from
``u_core_regs.desc[770]`` to ``scan_out[12]`` over four repeaters, because
the chain's last flop stands far from its pin.

The other groups keep at least 28 ps at every corner. The mel port comes
closest, with +28.1 ps at SS from ``mel_tvalid`` to ``mel_tready`` through
an inverter with a fanout of 36.

Fixes
~~~~~

The RTL changes only where layout cannot remove the cause. That is the
weight port, whose enable reached 256 registers, and ``pcm_tdata``, which
still missed on the trial layout of run a1 below. The other paths are left
to the new synthesis at 833 ps and to timing repair, which sizes cells and
uses SLVT where a path needs it, within the limit of 32% of cells.

The weight row register no longer takes an enable from ``wgt_tvalid``
(commits f3f956b and ed70b97). Its lower half loads in each cycle in
which the port is open for that beat (``wgt_tready`` high, a run active and
not halted, and the beat's phase), valid or not. A beat without valid is
loaded and then overwritten by the valid one that follows, before the half
is read. The upper half loads in every cycle with no enable at all, because
the row write reads it only in the cycle after its beat is taken. The row
address loads whenever the port is open for the upper beat, also without
waiting for valid. ``wgt_tvalid`` then drives only the phase, the half, the
row counter and the control flops, about 30 in all. The port cycles, the
two-cycle wait after each header and the first plan at LAST + 8 are
unchanged, and the locked testbenches pass.

In the PCM output, ``pcm_tready`` now only chooses between two words that
are ready before it arrives (commit f3f956b). The next word is taken when
the sink takes the current one, and the word to hold is kept when it does
not. The ``pcm_held`` path needs no RTL change. The new synthesis places the
register at its logic, where release 1.7's metal-only change put it on a
spare flop and reached it from the PCM port through spare inverters.

Register to register and into the SRAMs get no RTL change. A pipeline stage
in the multiplier or the requantizer was not taken, because either would
move the PCM output by a cycle. A stage in the multiplier would also add to
history read address to accumulator update, which already takes six of its
eight cycles. The scan chains are stitched again on the new placement.

The trial layouts at 833 ps were timed with the flow's own extraction. Run
a1 has the new synthesis and layout only, and run a2 adds the first RTL
change, that of commit f3f956b. Release 1.8 was timed with sign-off's
parasitics of its 833 ps configuration (run signoff-20), as release 1.7 was
in run diag-833. Power is that of the sustained workload at 1.0 GHz from
sign-off's power check on each layout, against release 1.7's 54.40 mW.

.. list-table:: Fixes at 833 ps, worst setup slack at SS (ps)
   :header-rows: 1
   :widths: 18 22 10 10 10 12

   * - item
     - fix
     - release 1.7
     - run a1
     - run a2
     - release 1.8
   * - lane products
     - synthesis and repair at 833 ps
     - -34.1
     - -6.9
     - +28.6
     - +40.9
   * - requantizers
     - synthesis and repair at 833 ps
     - -30.9
     - -2.1
     - +22.3
     - +38.4
   * - into the SRAMs
     - new placement and repair
     - -10.9 (est.)
     - +164.3 (est.)
     - +108.4 (est.)
     - +138.9 (est.)
   * - ``pcm_held``
     - register placed at its logic
     - -44.7
     - +117.4
     - +138.2
     - +117.4
   * - scan port
     - chains stitched again
     - +18.5
     - +40.9
     - +41.1
     - +64.9
   * - weight port
     - RTL: row register without a ``wgt_tvalid`` enable
     - -36.3
     - -19.1
     - +7.9
     - +30.9
   * - ``pcm_tdata``
     - RTL: output word chosen before ``pcm_tready``
     - -4.1
     - -17.1
     - +64.3
     - +89.8
   * - whole block
     - all of the above
     - -44.7
     - -19.2
     - +8.1
     - +30.9

.. list-table:: Power of the fixes on the sustained workload at 1.0 GHz (mW)
   :header-rows: 1

   * - layout
     - power
     - against release 1.7
   * - release 1.7 (run signoff-19)
     - 54.40
     -
   * - run a1, synthesis and layout at 833 ps
     - 54.44
     - +0.04
   * - run a2, with the RTL change of commit f3f956b
     - 54.64
     - +0.24
   * - release 1.8 (run signoff-20)
     - 54.59
     - +0.20

The weight row's halves now load while the port shows no valid beat, and
the upper half at every edge, which costs about 0.2 mW at 1.0 GHz. Repair at
833 ps put SLVT on 9.9% of the cells where release 1.7 had 2.5%, and
leakage rose from 1.11 to 1.15 mW. Everything together stays well inside
the 1.1 mW that the speed-up may cost.

Release 1.7 draws 54.4 mW on the sustained workload at 1.0 GHz, against the
goal of 55.5 mW. The one netlist serves all three grades, so each speed fix
is paid for at 1.0 GHz too, and all of them together may cost at most
1.1 mW there. A fix that would take the total beyond 1.1 mW is not taken.
The 1.2 GHz miss that it would have closed is then listed as pending with
its figure, its cause and the power that closing it would take. The release
record gives the leakage and the switching power at each grade.

Clock and routing
~~~~~~~~~~~~~~~~~

The chip top balances ``clk`` against the mean arrival at the block's
registers, and the port budgets count from that mean. Release 1.8 must
therefore keep the mean arrival of ``clk`` and of ``pclk`` within 10 ps of
release 1.7's at each corner (integration notes, Clocks). On trial layouts a
new tree came out up to 9 ps early (229.5 ps at SS in run a2). The clock
tree stage therefore tries each buffer of a short list between the ``clk``
port and the root, and keeps the one that brings the mean nearest release
1.7's at SS and FF, or none when none comes nearer. Release 1.8 needed none:
its mean arrival of ``clk`` is 233.6, 173.4 and 139.6 ps at SS, TT and FF,
and of ``pclk`` 60.3, 44.7 and 35.8 ps. ``make clock-check`` fails when
either clock's mean arrival at any corner is more than 10 ps from release
1.7's.

Releases 1.6 and 1.7 ended global routing with 18 gcell edges one track over
the router's adjusted capacity. Release 1.8 ends it with none, and the
global route stage stops if an edge is still over capacity, so that detailed
routing starts only from such a route. On the trial layouts the edges stood
at the weight port register region. Its port buffers had been legalised
below the region, 20 um from the pins, so each data bit and its hold buffers
ran through the region twice. The port buffers and the gate in front of each
port register now join the register's region. The repaired netlist is then
routed again in full, since the incremental route left an edge or two where
the hold buffers crowd, and M6 and M7, which carry no cell pins, give up 10%
of their tracks where the lower layers give up 20%. The floorplans and
settings tried are listed in the release record.

Every signal pin takes the layer and shape that release 1.7's abstract gives
it (flow/pin_places.tcl), so the LEF of release 1.8 is release 1.7's file.

Sign-off at three grades
~~~~~~~~~~~~~~~~~~~~~~~~

The three sign-off configurations take the same layout, netlist and
testbenches, each with its bump-offset configuration: signoff/vocoder.toml
at 1000 ps, signoff/vocoder_1g1.toml at 909 ps and signoff/vocoder_1g2.toml
at 833 ps. Each grade is held to the same targets. Setup
must hold at SS and hold at FF and SS, with OCV and uncertainty. Scan shift
and the port budgets must hold, and the global stall's worst slack is
reported at each corner. Insertion delay stays within 350 ps and skew
within 80 ps at SS and FF, SRAM clock pins included. SLVT stays at most 32%
of cells and is reported by path group with where its cells stand, and
signals stay on M1 to M7.

Static drop is analysed at the eight bump offsets at each grade. Release
1.7 left the top 0.72 points of the 2% (integration notes, Supply and
power), so the worst offset at 1.0 and 1.1 GHz must stay at most 1.28%. The
1.2 GHz figure is not held to that. It is given as the share of the 2% that
a top running the block at 1.2 GHz must leave to it.

The 1.0 and 1.1 GHz grades must give SIGNOFF PASS and meet the release bars
(``--release``). The 1.2 GHz grade must do the same, unless three
different, well-founded attempts miss a target at 833 ps. Each attempt is
then recorded with what it changed, its figures and what limits it, and the
grade may give SIGNOFF OPEN with only its listed pending rows, each with its
best figure and cause. It then gets no ``--release``, and the README says
that the 1.2 GHz grade is not signed off.

The netlist, the SPEF and the LEF serve all three grades, and each grade has
its functional SDC. A Liberty model of the typical corner joins the slow and
fast models, and ``make view-check`` holds it to flat timing in the same
way.

The tall layout
---------------

Release 1.9 lays out release 1.8's synthesized netlist a second time, for a
chip that places the engine in a portrait slot. The NPU stands to its east,
the audio subsystem to its south, and the mel source and the APB bridge to
its north. The function, the register map, IDENT (0x0107_1020) and every
port cycle are release 1.8's, and the landscape layout stays release 1.8
for the first chip. One tree builds and signs off both layouts. ``make
tall-TARGET`` runs a target for the tall layout, in build/tall.

The tall layout reads the landscape layout's synthesized netlist as it is
(build/flow/synth.v, SHA-1 e3ed7ba6), so it has no synthesis of its own.
It offers the 1.0 GHz part and the 1.1 GHz grade and is closed at 909 ps,
with a period stamp and a period list (1000 and 909 ps) of its own, so no
repair is spent on 833 ps. Scan stitching, placement, repair, the clock
tree, the spares and the routing are its own. flow/settings_tall.tcl
replaces the outline, the port register regions and the pin rules of the
layout settings and drops the mean-arrival target, and flow/floorplan_tall.tcl
is its floorplan. Every other stage runs the landscape layout's script.

Outline
~~~~~~~

The slot takes height to width 1.4 within 1% and at most 33,324 um2. The
tall die keeps the landscape die's 153.900 um as its width and the
landscape layout's core margin of 2.16 um. Its height is the whole number
of rows nearest the landscape die's 215.622 um, 783 rows, so the die is
215.730 um tall. Both limits hold with room (a core of 784 rows and 2,775
sites would also fit, with 100 um2 more):

.. list-table:: Outline of the tall layout
   :header-rows: 1

   * - item
     - tall layout
     - landscape layout (release 1.8)
   * - die (um)
     - 153.900 x 215.730
     - 215.622 x 153.900
   * - die area (um2)
     - 33,201
     - 33,184
   * - core (um)
     - 149.580 x 211.410 (2,770 sites, 783 rows)
     - 211.302 x 149.580
   * - height to width
     - 1.402 (1.386 to 1.414 allowed)
     - 0.714
   * - starting utilisation
     - 67.2%
     - 67.3%

Floorplan
~~~~~~~~~

The tall slot is the landscape slot turned a quarter clockwise: the weight
stream moves from the north edge to the east, the mel input and APB from
the west to the north, and the PCM output from the east to the south. The
landscape plan turned the same way would put the weight SRAMs in an 84 um
band along the east edge, which needs every macro turned by R90. The fakeram
pins are M4 stubs on one edge, and R90 turns them onto a horizontal edge,
where M4 cannot run into them along its own direction. The macros therefore
keep R0 and MY, with their pin edges vertical, and R90 was not tried.

With vertical pin edges the weight SRAMs stack two high in two columns that
face one channel. The history SRAMs stack four high in one column. Both
stand on the south edge, which leaves a strip across the north for the
control units and their pins, and a strip between the columns for the
lanes:

.. list-table:: Regions of the tall layout
   :header-rows: 1
   :widths: 24 76

   * - region
     - contents
   * - weight stack, south-east, 94.5 x 168.2 um
     - ``u_wgt_b0`` (MY) and ``u_wgt_b1`` (R0) flush with the south and
       east edges, ``u_wgt_a0`` (MY) and ``u_wgt_a1`` (R0) above them. The
       28 um channel between the columns holds the read registers, the skid
       registers and the bank select, and its north end has a 6 um soft
       blockage.
   * - history column, west edge, 16.7 x 168.4 um
     - ``u_hist_0`` to ``u_hist_3`` from the south, MY, with their pins
       towards the lanes.
   * - lane strip, 34.4 um wide
     - The lanes, the broadcast tree and the row registers, between the
       history pins and the west weight column. The PCM port registers stand
       at its south end, under the PCM pins.
   * - control strip, north, 41.0 um tall
     - The mel FIFO and its port registers under the mel pins, the scheduler,
       the descriptors, APB and the crossing, and the weight loader at the
       east end, where the weight stream enters and the channel opens.

The weight channel carries the pins of four macros over 168 um, as the
landscape's two channels carry the pins of two macros each over 84 um, so
its width stays 28 um. The lane strip and the control strip share the rest
of the core: 34.4 um across and 41.0 um down, where the landscape layout
had a 19.6 um middle band and 46 um on either side of the history SRAMs.

.. figure:: ../runs/units-tall.png
   :width: 640
   :alt: Placed cells of the routed tall layout coloured by unit

   Placed cells of the routed tall layout, coloured by unit (``make
   tall-unit-picture``)

The placer used the channel as lane area as well. The lanes fill the south
two thirds of the lane strip and of the weight channel, beside the read
registers, with the broadcast registers among them and the history logic
along the history pins. Post-processing fills the north ends of the strip
and the channel, between the lanes and the control strip. The mel input
sits in the north-west corner under its pins, the control registers and
APB in the middle of the control strip, the scheduler east of them, and the
weight loader in the north-east corner beside the weight stream.

Estimates made from the floorplan before the first run:

.. list-table:: Wire estimates of the tall floorplan (um, Manhattan)
   :header-rows: 1

   * - path
     - estimate
     - reason
   * - weight SRAM read pins to the row register of the farthest lane group
     - about 180
     - the channel's centre to the far side of the lane strip is 85 um, and
       a lane group at the north end of the strip is up to 130 um along it
       from bank B's read pins
   * - weight SRAM read pins to the nearest lane
     - about 50
     - the channel's centre to the east side of the lane strip
   * - history read pins to the broadcast's second stage
     - under 40 across, up to 85 along
     - the history pins face the strip, and the eight copies of the second
       stage are spread along its 168 um
   * - ``wgt_tdata`` pin to its first register
     - at most 25
     - the region is 16 um deep and 18 um long, centred on the 12.5 um of pins
   * - ``mel_tdata`` pin to its first register
     - at most 20
     - 8 um deep, 24 um long, centred on 3.4 um of pins
   * - ``pcm_tdata`` pin to its last register
     - at most 14
     - 8 um deep, 12 um long, centred on 1.7 um of pins

The row register at the lane group and the broadcast's two stages each take
a full cycle, so the long wires sit in register-to-register paths with 909
ps, as in the landscape layout.

Pins
~~~~

Every interface takes one span of its edge, with its ports one after another
at 0.096 um (every second track), on M4 on the east and west edges and on M5
on the north and south edges. Within a span the handshake comes first and a
bus runs from bit 0, south to north on the side edges and west to east on
the north and south edges. flow/settings_tall.tcl lists the rules, and the
floorplan places each pin from them on tracks.

.. list-table:: Pins of the tall layout
   :header-rows: 1
   :widths: 12 22 66

   * - edge
     - interface
     - order and place
   * - east
     - weight stream (131)
     - ``wgt_tvalid``, ``wgt_tready``, ``wgt_tlast``, ``wgt_tdata[0]`` to
       ``[127]``, centred on the control strip (186.8 to 199.3 um)
   * - north
     - mel input (35)
     - ``mel_tvalid``, ``mel_tready``, ``mel_tlast``, ``mel_tdata[0]`` to
       ``[31]``, centred over the lane strip (36.4 to 39.7 um)
   * - north
     - APB (83)
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pready``, ``apb_pslverr``, ``apb_paddr``, ``apb_pwdata`` and
       ``apb_prdata`` from bit 0, starting 4 um east of the mel pins (43.7
       to 51.6 um)
   * - south
     - PCM output (19)
     - ``pcm_tvalid``, ``pcm_tready``, ``pcm_tlast``, ``pcm_tdata[0]`` to
       ``[15]``, centred under the lane strip (37.2 to 38.9 um)
   * - west
     - clock and reset, scan
     - ``clk`` and ``rst_n`` at the core's middle height (107.8 um), then
       ``scan_en`` and ``scan_in[0]`` to ``[15]`` ending 4 um below them, and
       ``scan_out[0]`` to ``[15]`` starting 4 um above them

``clk`` enters at the middle of the west edge because that is the nearest
edge point to the core's centre (77 um, against 108 um from the north or
south edge), and the east edge belongs to the weight stream. The pin stands
over the history column, and its wire leaves M1 to M4 there on M5 and above.
``rst_n`` enters beside it, next to the core's reset synchronizer. ``pclk``
and ``presetn`` enter on the north edge with APB, because the APB bridge
stands to the north and the ``pclk`` domain sits in the control strip. The
scan ports share the west edge with the clock, since only the tester drives
them and no neighbour stands to the west. Only the stream pins must keep
clear of a macro that is flush with their edge, and ``make check-floorplan``
holds that, with the pin edges and orders above.

Power grid
~~~~~~~~~~

The power grid stage is the landscape layout's, and it derives every strap
from the core's corner. The tall layout therefore has the same grid with
the M9 straps shorter and fewer (24 of each net, against 33 and 34) and the
M8 straps longer. The rail ends beside the macros get their straps as
before. The bumps keep their 50 um pitch and the eight offsets of the
landscape layout, taken from the die's corner.

The cell current is densest where the lanes stand, in the south half of
the lane strip and the weight channel. There the M1 rails are fed only from
the straps above them, with macros on both sides and no rows beyond, so the
drop is worst there. The analysis mostly agrees. At six of the eight offsets
the worst VDD node lies in the south half of the lane strip or at
``u_hist_0`` beside it, for example a clock leaf buffer at (24, 28) um at
swap_xy, the worst offset at both grades. At shift_y it lies in the weight
channel at (100, 68) um, and at shift_xy at a clock buffer in the control
strip at (23, 205) um. The drop is analysed at the eight
offsets at both grades (Targets of the tall layout, below).

Clock
~~~~~

The tall layout has no mean-arrival target and no latency buffer ahead of
the root. Its clock check holds 350 ps of insertion and 80 ps of skew at
SS, TT and FF, SRAM clock pins counted, and prints the mean arrival of
``clk`` and ``pclk`` at each corner. These means are the reference for
later releases of the tall layout, and the integration notes give them.
The landscape layout's check keeps its 10 ps rule against release 1.7.

Floorplans tried
~~~~~~~~~~~~~~~~

Each floorplan was judged at placement and global route, from the worst
paths, the congestion report and the layout picture, and the kept one was
routed and signed off. runs/release-1.9.rst gives their figures and
pictures.

.. list-table:: Floorplans of the tall layout
   :header-rows: 1
   :widths: 14 46 40

   * - floorplan
     - change
     - result
   * - T-A (kept)
     - history column at the west edge, lanes between it and the weight
       stack
     - placed WNS -0.1 ps at 909 ps, no global-route edge over capacity,
       routed with no DRC violation
   * - T-B
     - history column against the weight stack, facing west, lanes at the
       west edge where ``clk`` enters
     - placed WNS -8.0 ps, and one global-route edge over capacity (vertical,
       at 31.4, 78.7 um, the lane strip's east side beside the history
       column), where the weight rows come down into the strip after
       crossing both columns
   * - T-W
     - T-A with the weight port region 12 um deep and 24 um long
     - ``wgt_tdata`` within 22.7 um of a register (24.2 in T-A), but the
       flow's hold estimate at FF fell from 12.6 to 5.9 ps

Targets of the tall layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tall layout is held to these targets at 1.0 GHz and at 1.1 GHz:

- SIGNOFF PASS with the goals (die area, height to width, lanes busy,
  power) and the release bars;
- setup at SS with OCV and uncertainty, hold at FF and SS, scan shift and
  the port budgets;
- every stream data bit within about 20 um of its first or last register
  (``make tall-check-floorplan`` holds 25 um);
- the global stall's worst slack at SS, TT and FF at each period, reported
  on its own (``make tall-stall-slack``);
- insertion delay at most 350 ps and skew at most 80 ps at every corner,
  SRAM clock pins counted (``make tall-clock-check``), with no mean-arrival
  target;
- static drop within 2% per rail at the eight bump offsets at each grade,
  and the worst offset at most 1.28% at both grades, so that the portrait
  chip's grid keeps 0.72 points as the landscape chip's does;
- SLVT at most 32% of cells, reported by path group
  (``make tall-vt-groups``);
- no global-route edge over capacity;
- power on the sustained workload at most 55.5 mW at 1.0 GHz and 60.7 mW
  at 1.1 GHz (estimates);
- lanes busy at least 85% and the cycles of release 1.8 (242,169 and
  242,180);
- spares by release 1.6's rule and mix with every logic cell within reach
  (``make tall-spare-check``), and ``make tall-eco-stops`` stopping on each
  of its bad inputs.

Release 1.9 is an ECO base like the others. ``make release-1.9`` rebuilds
the tall layout from its commit, held to its DEF SHA-1, with its folder
(build/tall), period (909 ps) and routed netlist (final.v), so that ``make
eco ECO_BASE=1.9`` starts from it.

Engineering changes
-------------------

Once a release is signed off, a change of function can go in as an ECO on
its routed database, so that the placement, the clock tree and the power
grid that were signed off stay where they are. The tree holds the sources of
the newest release, and every earlier release builds from its own commit:
``make release-1.0`` to ``make release-1.7`` unpack that commit into
build/releases, run the make target that built it there and hold the routed
DEF to the SHA-1 that was signed off. Release 1.1 was an ECO on release 1.0
that added the IDENT register. Releases 1.2 and 1.3 are new layouts, the
first because its spare cells change the base layers anyway and the second
because the faster grade needs its own placement and clock tree. Release 1.4
is a metal-only ECO on release 1.3. Release 1.5 is a new layout again,
because its SRAM clock gates are new cells in the base layers. Release 1.6
is a new layout of release 1.5's RTL in a smaller outline. Release 1.7 is
a metal-only ECO on release 1.6 that adds a register, and release 1.6 is the
tree's ECO base (``ECO_BASE``), which ``make eco`` patches to give release
1.7. Release 1.6 stays buildable for a chip that wants no change, and
release 1.5 for a chip that keeps its outline. An ECO is repaired at the period that its base release was closed
at, 909 ps on releases 1.3 to 1.6 and 1000 ps on the earlier ones.

The ECO stage (``make eco``) starts from a base release (``ECO_BASE``,
rebuilt as above and checked before anything is patched) and takes the
tree's netlist as the new one, or that of the sources of a commit
(``ECO_NEW_COMMIT``). The new RTL is synthesized with the tree's settings.
The stage works from the two netlists and never names the change. It has two
modes (``ECO_MODE``). The default, ``metal``, keeps every base layer. The
mode ``cells`` adds and removes cells and is kept for the replay of release
1.1.

Metal-only mode
~~~~~~~~~~~~~~~

1. The old netlist is the base's. For releases up to 1.5 it is the netlist
   that the layout was built from, or for release 1.4 the one that its ECO
   wrote (build/eco/netlist.v). From release 1.6 on it is the netlist
   written from the routed layout itself (final.v), because repair can move
   loads between a net and the copies that it buffers and so leave a
   synthesized net's name on a net of the other polarity. In the layout's
   netlist buffers and pairs of inverters pass their input on, idle spares
   are left out, and the scan pins of the flops and the scan outputs are
   not compared, as sign-off's equivalence leaves them out with scan enable
   low. Registers, ports
   and the revision nets are the sources of both netlists, matched by name.
   Nets of equal structure (by cell function, with interchangeable pins in
   sorted order) are equal. Every other new net is proved equal to an old
   net of the same values on random patterns by an SMT solver, within six
   levels of logic, and a register input or output port that is still not
   matched is proved equal over its whole cone or gives a counterexample.
   A register that the new netlist adds keeps its name as a source in both
   (see Added registers). The stage stops on a removed register, and on a
   proof that the solver leaves undecided.
2. A changed endpoint is mended at one old net, the point. With the
   counterexamples added to the patterns, the point is an old net in the
   fan-in of every changed endpoint whose value, flipped where some endpoint
   differs, mends every endpoint and breaks none. The flip is written as the
   point AND NOT h, the point OR h, or the point XOR h, where h is an old
   net, its complement, or the AND or OR of two, or of three when two give
   nothing. An added register's output counts as an old net here. The cheapest circuit of
   the spare gates' functions with that truth table is found by
   enumeration, and an input that the circuit holds low stays on the spare's
   tie net. Every endpoint behind the point is then proved equal to the new
   netlist on the patched old netlist. A candidate that fails gives a
   counterexample, and the search runs again with it.
3. The point's driver keeps its inputs and feeds a net of its own, which the
   patch reads. Each gate of the patch goes onto the free spare of its cell
   that lies within the reach of 80 um of every pin it will connect and
   nearest their centre. It leaves its cluster's tie net for the patch's
   nets. A driver that the patch no longer reads is cut, its output left open
   and its inputs moved to the nearest cluster's tie net, as a spare of a
   later change. Each revision bit that changes moves from one tie cell of
   its pair to the other. The stage stops, and adds no cell, when a gate
   has no free spare of its function within reach.
4. Only the nets whose pins changed lose their wires. They are routed on the
   signal layers (wires on M2 to M7, pins reached on M1) in a session in
   which every other net is held as a special net
   with its present wires, so the router can't move them. Only the touched
   nets' wiring is copied into the patched DEF, and an antenna fault stops
   the stage, since a diode would be a new cell. No fill is placed again.

Added registers
~~~~~~~~~~~~~~~

A register that the new netlist adds goes onto a spare flop (SDFHx1, two in
each cluster), which takes D as the new register does while scan enable is
low. The stage checks that from both cells' Liberty functions.

1. Its D function is taken from the new netlist's cone down to nets that
   equal old ones and that the layout still has. An input port counts as
   the net behind its port buffer, since repair can remove or rebuild the
   gates of the synthesized netlist. The function is split into pieces of at
   most three inputs, each piece a simple disjoint decomposition, and among
   the splits that exist the one whose inputs lie closest together in the
   base layout comes first. Each piece is mapped onto the spare gates'
   functions as in step 2, with each input's complement free where the old
   netlist has it on an inverter, and the whole D logic is proved equal to
   the new netlist's.
2. The flop is the free spare flop nearest to the median of the pins that
   the register meets, within 80 um of the pins that it drives (of those
   that it reads when nothing reads it yet). Its D logic follows, inputs
   first, each gate within 80 um of its old inputs and of the flop. A patch
   net that would be longer than that passes through pairs of spare
   inverters, each pair as far along as the reach allows.
3. The flop takes the register's name, so that sign-off's equivalence and a
   later change find the register by it. A name is no mask data, and the
   cell stays where it was, so ``[frozen]`` lists both names under
   ``except`` only for the clock tree, to which the flop is a new sink.
4. The clock pin joins the nearest leaf net of the register's clock in the
   new netlist (the ``clk`` port's tree, or that below a clock gate), found
   by walking the tree from that root through buffers and inverters. The
   stage stops when no leaf net lies within 25 um.
5. The flop joins the nearest link between two flops of a core-clock scan
   chain. Its scan input takes the net of the first flop's output, its output
   drives the second flop's scan input, and its scan enable joins the nearest
   net of the scan-enable tree. ``make scan-shift`` traces the chains of the
   layout's netlist, so the new length goes into the shift simulation and
   the scan check. A flop that finds no link within 80 um stays out of the
   chains, and the report says so.

Hold on the new paths is mended with spare gates only. Once the patch is
connected, the stage times for hold, at both corners with wires estimated
from placement, every endpoint behind the patch's own cells and the scan
inputs of its flops. An endpoint under 10 ps (``eco_hold_margin``) gets a
pair of spare inverters ahead of its pin, up to three pairs, which are
routed with the rest of the patch, and the stage stops if one stays
negative. Sign-off judges the routed result at both corners.

``make eco-stops`` shows the stage stopping on three inputs of
tests/cases/eco_stops, all written for release 1.3: 60 added registers that
read one net, where the 59th finds no free spare flop within reach, an added
register clocked by ``pclk`` beside the PCM port, where no leaf of the
``pclk`` tree lies within 25 um, and a patch of XOR gates at one point that
outgrows the free XOR2 spares within reach. The chain was 24 gates until
the tall layout, which has 24 such spares in its control strip and took
it, so it is now 64, more than either layout holds. ``make tall-eco-stops``
runs the same inputs on the tall layout.

The patch report (build/eco/patch_report.txt) lists the cells added,
removed, resized and moved (none in this mode), each used spare with its
cluster and its distance to its farthest pin, the cut gates, each added
register with its spare flop, cluster and distance, the leaf net that it
joined with that net's sinks before and after and its place in a scan
chain, the repeaters, and each rerouted net with its wire before and after. ``make spare-check`` holds the
layout to the base's spares, less those that the patch used. The sign-off
configuration's ``[frozen]`` table keeps ``base_layers`` (the same cells in
the same places, fill too), the ports, pins, pin order, outline, the clock
tree and the power-only layers V7 to M9. A used spare flop is a new sink of
the clock tree, so the table names it under ``except``.

Release 1.4 is this mode's first change. On release 1.3 with the RTL of
release 1.4 it found 68 changed endpoints (the three error bits,
START_REFUSED and the 64 counter bits), one point, the start accept gate,
and one gate, an AO22 that ANDs the old start accept with the old "no
error" net, on a free spare 17 um from its farthest pin. MINOR's bits 1 and
2 moved between their tie cells, and eight nets were routed again.

Release 1.7 is the first that adds a register. On release 1.6 with the RTL
of release 1.7 it found one changed endpoint (bit 10 of the read data that
the crossing takes) and the added register ``u_core_regs.pcm_held``. The D
function reads six old nets and is split into four pieces on six spare
gates: one beside the PCM port (``pcm_tvalid`` and not ``pcm_tready``), one
beside the register file (reset and not START accepted), and two at the
flop. The PCM piece reaches the register file through three pairs of spare
inverters. The read data is mended at one point by two gates. MINOR's bits 0
and 1 moved. The patch report and runs/release-1.7.rst give the spares,
their distances and the rerouted nets.

Cells mode
~~~~~~~~~~

The gates of the new netlist that the changed cones need, and whose output
equals no old net, are copied into the routed database and placed at the
mean position of what they connect to, legalized with every start cell
locked. Repair may size the new cells and buffer the touched nets. Old gates
that drive nothing are removed, the touched nets are routed again and fill
is placed again. Its ``[frozen]`` table keeps placement rather than the base
layers.

``make ci-eco`` keeps both modes tested from end to end. It replays the
change of release 1.1 in cells mode, with release 1.0 as the base and the
sources of commit 6d84c2d (those of release 1.1), which must give 88 cells
added, 81 removed and none moved or resized. It replays the change of
release 1.4 in metal-only mode, with release 1.3 as the base and the sources
of commit b2748d1 (those of release 1.4), which must give one spare used,
no cell added, removed, moved or resized, and the release's DEF bit for bit.
Each patched netlist is then proved against its sources.

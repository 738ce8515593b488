Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases followed from a later
reading of the plan, a third from a review of the changes made since
(rows C1 to C6), a fourth from a review of release 1.2's spare cells,
revision cells and fixed pins (rows D1 to D9), and a fifth from a review of
release 1.3's 1.1 GHz grade (rows E1 to E7). A sixth, on the register
file and run control of release 1.3, has its own section at the end (rows
F1 to F3). Every case that held is below with the fix that the
specification now carries and the testbench run or flow run that covers it.
Run names are the testbench's ``+test=`` arguments (tests/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Weight rows 41 and 42 are read in back-to-back cycles and the stall
       rises in the next one. The read register takes row 42 over row 41,
       which the frozen row stage never used, so every lane adds a41 x w42.
     - high
     - A skid register behind every SRAM read register, and reads issued
       only when the two-word buffer has room for all reads in flight.
     - ``stalls``
   * - R2
     - The first layer ends while the next bank is still loading. A stall
       that gates every SRAM enable also stops the loader and the
       write-backs, so the flag never clears and frame 0 deadlocks.
     - high
     - A missing bank or mel frame holds the next pass at issue and is no
       stall. Fill requests have their own SRAM enable term. Drain and
       requantizers stall only on the PCM FIFO.
     - ``slow_weights``; stall slack per corner (runs/)
   * - R3
     - Eight outputs per pass in every layer need 257 ring entries, one more
       than the store has.
     - high
     - The PCM layer runs 16 outputs per pass in a 32-entry ring. The rings
       take 225 entries, each derived in the specification.
     - reference model ring check; ``workload``
   * - R4
     - With the write pointer used as the tap origin, all outputs of a pass
       read the same taps, and in the mel ring tap 1 lands mid-frame.
     - medium
     - Taps count back from the consumer's step pointer, ``E`` entries a step,
       wrapping in the ring's address bits.
     - ``rings``
   * - R5
     - A core reset 60 beats into a packet makes the loader read beat 61 as a
       header, and every later header mismatches.
     - high
     - The ports discard beats until START, and START is refused while a
       packet or frame is unfinished. The source restarts at sequence 0.
     - ``core_reset``; ``errors``
   * - R6
     - ``rst_n`` falls just after an edge while a beat is offered, and the
       source sees it accepted while the loader drops it.
     - medium
     - Reset is synchronized in both directions, and every handshake output
       is a register output, so it changes only at an edge.
     - ``core_reset``; ``reset_crossing``; four-state simulation after reset
   * - R7
     - A 26-bit bias of 30,000,000 plus 506 products of 16,384 wraps negative.
     - medium
     - The bias is 24 bits, sign-extended, so the sum stays below 2^25.
     - ``extremes``
   * - R8
     - Four history macros in two stacked pairs fit only in a 9 um channel
       beside the weight band.
     - medium
     - The history SRAMs stand in one row at the south edge, two pairs, each
       around its own channel.
     - floorplan check script; placement picture (runs/)
   * - R9
     - At 24 lanes the 32-channel workload runs as 24 + 8, and lane use falls
       to 64.5%.
     - medium
     - The workload's channel width is ``LANES``. The range in this
       organization is 24 to 32.
     - trial synthesis count (runs/)
   * - S1
     - After reset the loader drops beats up to the next ``wgt_tlast``. A
       source that was idle sends pass 0, which is dropped, and no later
       packet carries the first-pass flag, so the run never starts.
     - high
     - Same fix as R5. Before START the port discards, and it knows whether
       it is mid-packet. The first beat after START is always a header.
     - ``core_reset``
   * - S2
     - The last pass of an utterance is in flight when the scheduler turns to
       layer 0, whose frame is missing. A stall on that flag freezes the
       products, and the last 16 samples never leave.
     - high
     - A missing frame or bank holds the next pass at issue. Passes in flight
       run to write-back.
     - every run, since each ends its mel stream and waits for the last
       frame's PCM and ``pcm_tlast``; ``reach`` with frames one at a time
   * - S3
     - A reset that asserts asynchronously and is ANDed into ``wgt_tready``
       can change it inside a running neighbour's setup window.
     - medium
     - Same fix as R6.
     - ``core_reset``; ``apb_reset``
   * - S4
     - History from before START is read by the first taps of a run, so the
       output depends on the previous utterance or on power-up contents.
     - medium
     - Input steps before START read as zero, from a saturating step count
       per layer.
     - ``rings`` (``tiny`` again on the history of the runs before)
   * - S5
     - The skid rule as planned returns the landing word ahead of the older
       one in the read register, so two rows swap after a stall.
     - high
     - The read register keeps its word when the next stage is frozen. The
       landing word goes to the skid, and the order is read register, then
       skid.
     - ``stalls``
   * - S6
     - A core reset mid-frame leaves the mel source with 12 beats of an old
       frame, which the new run takes as a short frame.
     - medium
     - Same fix as R5 for the mel port.
     - ``core_reset``
   * - C1
     - ``rst_n`` falls just before an edge. The port flops close at the third
       edge (the fourth after metastability), so a beat can transfer while
       ``rst_n`` is already low, and the resetting FIFO then drops it.
     - high
     - No design change, because synchronous assertion is the fix of S3.
       The documents now promise the third or fourth edge, and say that the
       port closes one edge before the logic behind it resets.
     - ``core_reset`` (exact edges); ``make reset-x``
   * - C2
     - An APB write is in flight when ``rst_n`` is held for the minimum 40 ns.
       The core side leaves reset, finds the request still high and performs
       it after the APB master was answered with PSLVERR.
     - medium
     - Already handled: after either reset each side waits until it sees the
       other side's handshake signal low. The specification now says so.
     - ``reset_crossing`` (each reset in every ``pclk`` cycle of a write)
   * - C3
     - A source sends before START, or pauses mid-packet across a core reset,
       and the idle port discards its beats or lets START through.
     - medium
     - Integration rule: sources send nothing before START, and software
       knows from the source that it is idle. Holding ``tready`` low before
       START would bring back S1 and S6.
     - ``errors`` (START refused); ``core_reset``
   * - C4
     - The lane budget allowed about 60 idle cycles a pass and left out the
       layer-1 bank wait of about 260 cycles a frame.
     - low
     - Corrected to about 51 cycles a pass, with the wait listed.
     - ``workload`` (87.7%)
   * - C5
     - The bumps' offset against the die was not stated, and at other
       offsets the block keeps fewer VDD feed points with 1.92% already read.
     - high
     - The integration notes fix the offset that sign-off used. Other
       offsets are not analysed, which stays open.
     - sign-off ``ir`` at the stated offset
   * - C6
     - A 0.544 um M7 strap blocks 11 or 12 tracks, so the M7 straps take
       about 24% of M7's tracks, not the figure first quoted.
     - low
     - The specification quotes the loss in tracks. At this pitch global
       routing left 10 gcell edges over their derated capacity, all with free
       tracks, and detailed routing ended with no violation.
     - signoff-2 ``routing``
   * - D1
     - Revision 1.2 to 1.3 in metal only needs one wire moved beside the
       register file, but the ECO stage answers that change with five new
       gates, removes the old ones, places fill again and refuses an added
       register, so it changes the base layers.
     - high
     - No change of the stage yet: the specification defers the metal-only
       mode to the first change that needs it, and the integration notes
       now say what the stage does with such a change. Open.
     - none yet (listed in the README and doc/verification.rst)
   * - D2
     - In that run the patch took a net behind MAJOR bit 5's tie cell as a
       constant 0 of its own, so a later change of MAJOR would have flipped
       an IDENT bit that no check looks at.
     - medium
     - The stage no longer reuses any net in the fan-out of the revision
       cells (110 nets on the 1.2 netlist).
     - the same run repeated, no such net among the reused ones
   * - D3
     - The ECO's hold on start cells cleared dont_touch on every cell
       afterwards, the spares and revision cells too, so a second ECO could
       sweep an unused revision cell as dead.
     - medium
     - The stage keeps the flags of what the start already held.
     - ``make ci-eco`` (no effect on release 1.0's start); a later ECO's
       ``make spare-check``
   * - D4
     - A spare flop put on a clock in metal, as first described, is counted
       by the scan checks as a flop in no chain and fails them.
     - medium
     - The integration notes now have a used spare flop join the nearest
       chain in metal. The checks stay strict.
     - ``scripts/scan_chains`` on such a netlist (fails)
   * - D5
     - "The nearest leaf net" would clock a lane group's spare flop from
       another group's clock gate, or an APB fix from ``clk``.
     - low
     - The notes now take the leaf of the same clock and clock gate as the
       logic that the flop joins.
     - review of the notes
   * - D6
     - The cluster count followed storage (FIFO words, descriptors, the PCM
       store), and the eight lane-group clusters fell in one 25 x 31 um
       window because each group's lanes are spread over the array.
     - low
     - Clusters now follow control registers only, the lanes' control is
       cut into eight slices over the array, and every 25 um square of
       placed logic without a cluster gets one.
     - ``make spare-check`` (reach at most 80 um), runs/release-1.2.rst
   * - D7
     - Nothing held the spares and revision cells of the routed layout to
       what the spare stage placed.
     - low
     - ``make spare-check``: none lost, added or resized since placement,
       the mix and tie of every cluster, the reach, and the revision cells
       against the RTL's revision.
     - ``make checks``; fails on a DEF without one spare inverter and on an
       RTL revision of 1.3
   * - D8
     - Release 1.2 was no ECO base, and the ``[frozen]`` table's reason named
       release 1.0 for every base.
     - low
     - Release 1.2 joins the release table once released, the stage defaults
       to it, and the reason names the real base.
     - ``make -n eco``
   * - D9
     - A port added to the netlist would take the pin placer's default, on
       no interface's edge.
     - low
     - The floorplan stops on a port that no interface's edge names, and on
       a pin of the abstract that the netlist lacks.
     - the floorplan on a netlist with an added port (stops)
   * - E1
     - The grade's drop at the seven shifted bump offsets ran the workload at
       1.0 GHz with the grade's SRAM power, because the bump configuration
       named the 1.0 GHz design file for both grades. Its standard cells
       drew 27.7 mW where the grade's own run draws 30.4 mW, so the worst
       offset read 0.93% where about 0.99% was expected.
     - medium
     - The grade has its own bump configuration with its design file and
       its functional mode at 909 ps, and the eight offsets were run again
       with it, the base offset among them as a check against sign-off's
       own figure.
     - run ir-1.3, the grade's eight offsets
   * - E2
     - The testbench turned the workload's elapsed time into cycles with the
       nominal 0.909 ns, while the simulator applies 0.910 ns (the half
       period rounded to the 1 ps time step). The grade's cycle count was
       about 266 cycles high, and lanes busy read 87.6% where 87.7% holds.
     - low
     - Left open in release 1.3, whose testbench was that of release 1.2.
       From release 1.4 the testbench counts ``clk`` edges from the START
       write to the last sample's transfer, and lanes busy reads 87.7% at
       both grades.
     - ``bench`` of both grades at release 1.4 (``signoff run
       signoff/vocoder.toml --only design,bench`` and the same with
       signoff/vocoder_1g1.toml)
   * - E3
     - The documents make release 1.3 the base of the next ECO, repaired at
       909 ps, but the release table had no row for it and the ECO's base
       stayed at release 1.2.
     - low
     - The release table gains release 1.3 with its period, and the ECO's
       base becomes release 1.3, once its commit is built and its DEF
       signed off.
     - ``make release-1.3``
   * - E4
     - In shift mode every port was held to a budget of at least 0.4 ns,
       while the constraints give the tester 4 ns on the scan and APB ports,
       so a cut of that budget would pass.
     - low
     - Sign-off holds the scan and APB ports to 4 ns in shift mode.
     - the release run's ``sdc`` check
   * - E5
     - A comment in the functional constraints gave the scan ports 500 ps
       at either clock, while chain 15 keeps 4 ns of ``pclk``.
     - low
     - Comment corrected. The layout rebuilt from it is unchanged.
     - DEF SHA-1 a75ba8e8 after the change
   * - E6
     - The integration notes said that the shift models differ only in
       100 MHz period checks, but every model carries an 860 ps ``clk``
       minimum period and the shift models differ in ``scan_in[0]``'s
       tables. That one model set serves both grades rested on one manual
       comparison.
     - low
     - The notes describe the models as they are, and ``make view-check``
       writes the functional models again at the other grade's period and
       holds them to the built ones (``make view-period-check``).
     - ``make view-check``
   * - E7
     - At 909 ps timing repair took the scan enable tree apart, since
       ``scan_en`` is held low in the functional constraints and its nets
       are untimed there. The tree of three levels that scan stitching
       built left the clock tree stage as buffer chains up to 14 deep, and
       the enable reached its last flop 0.86 ns after the pin at SS (setup
       included), against 0.50 ns in release 1.2. Sign-off times no transition of the enable,
       so nothing failed.
     - medium
     - The tree is held while timing is repaired and stays open to design
       repair. Its levels above the leaves drive at most eight BUFx12f
       each, since a held tree with 32 buffers on a trunk net left 313 ps of
       slew at SS against the kit's 320. The enable now reaches its last
       flop 0.36 ns after the pin, setup included, through four buffers.
     - sign-off ``electrical`` of the release run; a one-off query of the
       tree's depth and the enable's arrival, given in the run record

Register file and run control at release 1.3
--------------------------------------------

This review read the RTL of the register file, the crossing, the scheduler
and the stream ports of release 1.3 against the interface specification. It
found one defect and two places where the specification misstated the RTL.
The defect is fixed in release 1.4, a metal-only change of release 1.3's
layout, and the two statements are corrected in the interface
specification. The datapath was not traced in this review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A run stops on a header beat with ``wgt_tlast``, and a short mel
       frame that ended one cycle later reports its error in the first
       cycle after the stop. A START that reaches the ``clk`` domain in that
       cycle, with both ports between packets, clears ERR_HEADER,
       START_REFUSED and the counters, and only ERR_MEL_LEN is set again.
       The START neither begins a run nor is refused, so the cause of the
       stop is lost.
     - medium
     - ``start_accept`` also needs no error in that cycle. Such a START is
       refused with START_REFUSED set, and the error bits and counters are
       kept. The interface specification lists the case among the requests
       that meet. Release 1.4 reads MINOR 4 (IDENT 0x0104_1020).
     - ``start_meets_error`` (run ``errors+start_meets_error``), which fails
       on the register file of release 1.3. That file is also the mutant
       that removes the new term, which ``make f1-mutant`` builds in CI.
   * - F2
     - The interface specification said that an APB access during which
       ``rst_n`` is asserted always completes with PSLVERR. When the
       ``clk`` side has already acknowledged it, the access completes
       normally, and a read returns data from before the reset. The
       testbench accepted a normal completion up to 50 ns after ``rst_n``
       fell.
     - low (document)
     - The row of the requests that meet now gives what the RTL does, with
       the window in ``pclk`` cycles. The RTL is unchanged, because a fix
       could only narrow the window.
     - ``reset_crossing``, with its bound taken from the corrected row and a
       core reset stepped across a write in 1 ns steps
   * - F3
     - The interface specification said that a weight source at full rate
       is held back only by the bank wait. The RTL also holds
       ``wgt_tready`` low for two cycles after every header while it checks
       it, and after START until the first pass is planned (19 cycles for
       the workload's 13 layers with the header in cycle 1).
     - low (document)
     - The interface specification gives the three waits of ``wgt_tready``
       as rules in cycles. The RTL is unchanged.
     - the testbench's check of the waits after every header of a run; the
       first plan's wait in ``start_meets_error``

SRAM clock gates of release 1.5
-------------------------------

Release 1.5 puts a clock gate in front of every SRAM, enabled by the select
that drives the macro's ``ce_in``, because the SRAM model spends 1.345 pJ on
every clock edge whether the macro is selected or not. This review worked
cases through the changed wrappers, the clock tree and the testbenches. The
function and the register map are those of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A history read is issued in the cycle in which the stall rises. If the
       gate took its enable from the read request alone, the macro would be
       clocked with ``ce_in`` low (no harm) or, with an enable that lacks the
       fill term, a write-back in a stalled cycle would lose its edge.
     - high
     - The gate's enable is the macro's ``ce_in`` itself, so a macro is
       clocked in exactly the cycles in which it is selected.
     - the forced-stall testbench's assertion at every SRAM, in every run;
       the planted fault that gates the history SRAMs on writes only
   * - G2
     - The gate latches its enable while ``clk`` is low and sees the clock
       about 60 ps ahead of the macro pin, so the select has less time than
       it had to ``ce_in``. The select is decided from the registered stall
       flags and no multicycle path covers it.
     - medium
     - The gate enable is a stall-path endpoint. ``make stall-slack`` counts
       the SRAM gate enables apart from the lane-group ones and reports
       their worst slack at SS, TT and FF at both grades.
     - ``make stall-slack``
   * - G3
     - A gate at the SRAM pin takes about 60 ps at SS where the buffer it
       replaces took 25, so hung where the buffer was, the SRAM pins were
       the latest sinks of the tree (297 ps against a register median of
       252 ps, skew 55 ps).
     - medium
     - The clock tree stage tries each SRAM gate one level up the tree and
       keeps the level that brings the pin nearer the registers' median
       arrival.
     - ``make clock-check`` at SS, TT and FF, counted to every register and
       SRAM clock pin
   * - G4
     - The forced-stall testbench binds its probe to every ICGx1 instance
       and takes each as a lane group's gate. With eight SRAM gates its
       lane-group enable count would be wrong.
     - low
     - The probe tells the gates apart by instance, and the testbench also
       checks that a forced stalled edge clocks no SRAM for a read.
     - ``tb_forced_stall``
   * - G5
     - In scan shift the SRAMs must keep their clock, or the shift would
       differ from release 1.4 at the macro pins.
     - low
     - The gate's test enable is on the scan enable tree, so every SRAM is
       clocked while ``scan_en`` is high.
     - the forced-stall assertion (clocked when the test enable is high);
       ``make scan-shift``
   * - G6
     - The saving rests on the SRAM model's energy per clock edge. A real
       macro may spend less when it is not selected, so the saving would be
       smaller.
     - low (estimate)
     - The power figures of release 1.5 are marked as estimates in the
       README, the run records and the integration notes.
     - sign-off's ``power`` check on the sustained workload, with its note

Outline of release 1.6
----------------------

Release 1.6 puts the block in an outline 20.3% smaller, keeps release 1.5's
pins in their order on each edge, and fences each stream's port registers at
its pins. This review read only the requirements, the request for the
smaller outline and the specification's Floorplan, Power grid and Clocks
sections, and recomputed every number in them. The function and the register
map are release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The text gave each edge's pins to the placer as one group. The south
       edge has three stretches (scan ports west of the history SRAMs,
       ``clk`` and ``rst_n`` in the 12 um between the pairs, scan ports east),
       so one group would pull ``clk`` out of the gap or put every scan port
       on one side.
     - medium
     - Each edge's order is cut into one group a stretch, and the floorplan
       stops if a pin of a later stretch comes before one of an earlier
       stretch. The south edge has three groups. The west edge has one,
       because release 1.5's order puts APB pins on both sides of the mel
       pins. The specification now says so.
     - sign-off's ``frozen`` check (``pin_order``) against release 1.5's
       DEF; ``make check-floorplan`` (pin edges)
   * - H2
     - The lanes' place was given twice and the two disagreed: in the regions
       table beside the history SRAMs in the east, in the text under the
       pairs. Bank A's rows must then cross the 19.6 um middle band to lanes
       in the east, 256 wires on its horizontal tracks.
     - medium
     - The text now gives the placement that the flow made (lanes in the
       east channel, the east half of the middle band and beside the history
       SRAMs) and the route of bank A's rows. The global route shows no
       overflow in the middle band, and the tightest area is the weight port
       region.
     - the congestion report of run fp-d2; setup at both grades
       (signoff-18)
   * - H3
     - The starting utilisation did not follow from the plan's first netlist:
       (7,148 + 13,981) / 39,885 um2 is 53.0% and / 31,607 um2 66.8%, not
       53.3% and 67.3%.
     - low
     - Both figures are now said to count the cells of release 1.5's
       synthesized netlist (7,290 um2), which ``make check-floorplan``
       prints, and the first netlist's 53.0% is given apart.
     - ``make check-floorplan``
   * - H4
     - The Clocks section said that every limit of the faster grade other
       than the clock and the SRAM power is the 1.0 GHz part's. Release 1.6's
       power goals differ by grade (55.5 and 60.7 mW), and the section gave
       neither them nor the area goal.
     - low
     - The section now lists the goals of each grade: die area at most
       33,324 um2 at both, power at most 55.5 and 60.7 mW.
     - sign-off's ``goals`` at both grades (signoff-18)
   * - H5
     - The offset between the VDD and VSS straps on M8 and M9 was not given.
       2 um straps at a 6.25 um pitch need 1.0 um between them, so the
       offset must lie between 3.0 and 3.25 um.
     - low
     - The specification gives it: half the pitch, 3.125 um, as the power
       grid stage writes it for every outline.
     - sign-off's ``routing`` and ``drc`` checks of the supply straps
       (signoff-18)
   * - H6
     - The text said that the FIFOs follow their fenced registers to the
       edges, but the scheduler, which pulled the PCM registers west, still
       reads the PCM FIFO's level. Either the FIFO or its level path spans
       the die.
     - low
     - In the layout the PCM FIFO stands in the south-east corner beside its
       registers, and the level reaches the scheduler as the registered
       almost-full flag, whose copies feed the stall. That path is a stall
       path and is timed as one.
     - ``make stall-slack`` at SS, TT and FF at both grades;
       ``make check-floorplan`` (port registers within 25 um)

Checked and found sound: the outline (33,184 um2, 1.4011:1, 554 rows and
3,913 sites), the band heights and widths, the macro orientations against
their pin edges, the three port regions against the halos and free strips,
the pin count of every stretch at the layers' track pitches, the port budgets
at both periods, the clock reach from the south edge (about 222 um against
253 um before) and the stall's reach, the M7 strap track use, and a 16 um pad
covering two straps of its net at any offset. The reviewer's own sheet model
put the worst static drop of the eight offsets at about 1.3 to 1.4%, which
only the analysis of every offset could settle (run ir-1.6).

The 1.2 GHz grade of release 1.8
--------------------------------

Release 1.8 is one new layout of release 1.7's function in release 1.7's
slot, closed at 833 ps and signed off at 1000, 909 and 833 ps. This review
read the requirements, the plan (specification, The 1.2 GHz grade), the
locked limits and release 1.7's records, by reading only, and looked for
faults against the budgets and at the limits. The plan carries the fix of
every row below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The locked testbenches compare IDENT with 0x0107_1020 at power-up,
       after a write to IDENT and in each case, and they check port cycles
       exactly, for example ``wgt_tready`` low for two cycles after each
       header and the first plan at LAST + 8. A MINOR of 8, or a timing fix
       that moves one port cycle, fails every run of the testbench.
     - high
     - IDENT and each cycle seen at a port stay release 1.7's, and timing
       fixes stay behind the port registers. The integration notes say how
       a chip tells release 1.8 from 1.7 without software.
     - the locked testbenches passing unchanged at every grade; sign-off's
       ``lock`` check
   * - K2
     - Release 1.7 draws 54.4 mW at 1.0 GHz against a goal of 55.5 mW, and
       the one netlist pays for the speed fixes at every grade, so they may
       cost 1.1 mW together. The plan gave no outcome for a layout that
       meets 833 ps and draws 55.9 mW at 1.0 GHz.
     - high
     - Each fix has its power at 1.0 GHz from a trial, and all of them
       together stay within 1.1 mW. A fix beyond that is not taken, and the
       1.2 GHz miss is listed with the power that closing it would take.
     - the power column of the specification's table of fixes (The 1.2 GHz
       grade, Fixes); power at each grade in runs/release-1.8.rst
   * - K3
     - The port budgets count from the mean clock arrival, which the top
       balances against (release 1.7: 238.8, 178.1 and 143.9 ps at SS, TT
       and FF). Release 1.2's new layout in the same slot moved the mean at
       SS from 225.1 to 251.7 ps. A shift of about 27 ps comes out of the
       neighbours' budgets or out of input hold, which keeps +29.7 ps at FF
       on the weight port.
     - high
     - The mean arrival of ``clk`` and ``pclk`` stays within 10 ps of
       release 1.7's at each corner. The clock tree stage puts a buffer
       ahead of the root to hold it there.
     - ``make clock-check``, the mean arrival at each corner against
       release 1.7's
   * - K4
     - The integration notes leave the top 0.72 points of the 2% (the
       block's worst drop is 1.28%, at shift_y at 1.1 GHz). A plan that
       analyses only the hand-off offset at 1.0 and 1.1 GHz passes a layout
       with 1.5% at shift_y, which takes a release 1.7 chip over 2%.
     - medium
     - The eight bump offsets are analysed at every grade, and the worst at
       1.0 and 1.1 GHz stays at most 1.28%. The 1.2 GHz figure is given as
       the share that a 1.2 GHz top must leave to the block.
     - the bump-offset runs at every grade (runs/release-1.8.rst)
   * - K5
     - The plan let the release go out with the 1.2 GHz miss pending, and
       also asked for SIGNOFF PASS and ``--release`` at every grade. A
       pending row makes the verdict SIGNOFF OPEN, and the release bars
       allow nothing open, so both could not hold.
     - medium
     - SIGNOFF PASS and the release bars at 1.0 and 1.1 GHz in every case.
       At 1.2 GHz the same, or SIGNOFF OPEN with only its listed rows and
       no ``--release``, and the README then says that the grade is not
       signed off.
     - the release run's verdict at each grade (runs/release-1.8.rst)

Checked and found sound: the port arithmetic at 833 ps (253 ps on the weight
port, and about +18.5 ps on the scan port after the shorter period, which
the diagnosis catches with its 20 ps threshold), the SRAM model's minimum
period of 157 ps and its typical-only access time, both marked as estimates,
the eight-cycle bound with six used, a LEF equal byte for byte, since it
holds only the size, the pins, the M9 straps and whole-block obstructions,
and hold and scan shift, which do not depend on the period. CI time with a
third grade is a risk that the review could not show to fail.

Release 1.9, the tall layout
----------------------------

Release 1.9 lays out release 1.8's synthesized netlist a second time, for a
portrait slot, beside the landscape layout of release 1.8. This review read
the requirements, the plan (specification, The tall layout), the locked
limits of both tall grades and release 1.8's records, flow scripts and
Makefile, by reading only, and looked for faults in ordinary operation, at
the limits and against the budgets. The plan carries the fix of every row
below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - runs/signoff.csv holds rows for ``vocoder``, ``vocoder_1g1`` and
       ``vocoder_1g2`` only. A release run of ``make signoff`` and then
       ``--release`` finds no row for ``vocoder_tall`` or
       ``vocoder_tall_1g1``, the record check cannot run, and both
       configurations end SIGNOFF FAIL on a clean layout, as ``vocoder_1g2``
       did before its first record.
     - high
     - The release run first signs off with ``--record``, the new rows are
       committed, and the release bars run after them.
     - the release record: the ``--record`` run, then SIGNOFF PASS with
       the record check passing for both tall configurations
       (runs/release-1.9.rst). The first trial sign-off of the tall layout
       failed on the record check alone.
   * - L2
     - The clock stage puts a latency buffer ahead of the root to hold the
       mean arrival at release 1.7's (238.8 ps at SS), and ``make
       clock-check`` fails beyond 10 ps of it. A new floorplan and clock
       entry move the mean by tens of ps (release 1.2: 26.6 ps), so the tall
       layout would either carry a buffer that it does not need or fail
       ``make checks``.
     - high
     - The tall layout has no mean-arrival target and no latency buffer.
       Its clock check holds 350 and 80 ps and prints the mean of ``clk`` and
       ``pclk`` at each corner, the reference for later tall releases. The
       landscape layout keeps its rule.
     - ``make tall-clock-check``, and its means in the integration notes
       (The tall layout)
   * - L3
     - Every stage reads one period stamp (833 ps by default). Run at 909
       ps, synthesis runs again, so the netlist no longer equals release
       1.8's and the next landscape build redoes every stage, and the checks
       also time an 833 ps grade that the tall layout does not have. Run at
       833 ps, repair spends SLVT and power on a grade that the tall layout
       never offers, with 0.9 mW left under the 55.5 mW goal.
     - high
     - The tall layout reads release 1.8's synthesized netlist with no
       synthesis rule, is closed at 909 ps, and has its own period stamp and
       period list (1000 and 909 ps). A period in the environment is not
       taken, since the first tall build got the landscape's 833 ps that
       way.
     - the netlist's SHA-1 against release 1.8's in the release record, the
       landscape DEF still 65026e38 from ``make final``, and the tall
       checks at 1000 and 909 ps only
   * - L4
     - The Makefile keys each release to one commit, folder, DEF SHA-1,
       period and netlist, and the ECO base follows from ``ECO_BASE``. Two
       DEFs under one release name leave the tall layout with no base that
       make can rebuild and hold to its SHA-1, so a metal-only fix for the
       portrait chip has nowhere to start.
     - medium
     - Release 1.9 is the tall layout alone, with its own folder, DEF
       SHA-1, period (909 ps) and routed netlist. Release 1.8 stays the
       landscape layout's release. ``spare-check`` and ``eco-stops`` run on
       release 1.9.
     - ``make release-1.9`` held to its SHA-1, and ``make tall-eco-stops``
       and ``make tall-spare-check`` on the same layout
   * - L5
     - The plan accepted the tall layout up to the locked 2% at the worst
       bump offset. A layout at 1.9% leaves the portrait chip's grid 0.1
       points (about 0.7 mV), which no top can meet, because the drops of
       the two levels add.
     - medium
     - The worst of the eight offsets stays at most 1.28% at both grades,
       so the portrait chip keeps 0.72 points, as the landscape chip does.
       The locked 2% stays sign-off's limit.
     - the bump-offset runs of both tall configurations (run ir-1.9)

Checked and found sound: a legal outline of whole sites and rows (153.9 x
215.73 um, 33,201 um2, height to width 1.402), the macros without
R90 (a 2 x 2 weight stack of 94.5 x 168 um with a 28 um channel and a
history column leave a 34 um logic strip and a 41 um strip across the die,
which the review took at the south and the plan puts at the north beside
the mel and APB pins), the pins per edge (131 east, 118 north, 19 south), the locked limits against
the landscape files at each grade, the bump offsets and the strap
derivation in the tall orientation, corner-to-corner spans for the stall
and clock paths, and the spare count.

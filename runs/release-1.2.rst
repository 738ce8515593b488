Release 1.2
===========

Release 1.2 is a new layout from the RTL, with spare cells and the revision
in tie cells, inside the outline, pins and power grid of release 1.1. Four
whole sign-offs went into it:

* signoff-7, in the working tree with the first spare rule: SIGNOFF PASS,
  30 checks. ``make checks`` then failed on scan-shift, which was fixed in
  the chain tracer (commit b0ba2a2).
* signoff-8, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
  commit 0a88ede with an empty build folder and an empty HOME: SIGNOFF
  PASS, the same DEF as signoff-7 (SHA-1 27e8384d) and the same figures.
  An independent review of the change (doc/design_review.rst, rows D1 to
  D9) then showed that the spare rule followed storage rather than control,
  so the release bars were not run on this build.
* signoff-9, the same from a clean clone of commit c2d0669 with the revised
  rule: SIGNOFF PASS, 30 checks with ``frozen`` (8 of 8 items) and
  ``rebuilt`` (5 of 5) among them, and ``make checks`` passed, ``make
  spare-check`` included. The working tree gave the same DEF (SHA-1
  171ec6af).
* release-1.2, ``signoff run signoff/vocoder.toml --release --out
  build/signoff/release`` on the build of signoff-9: SIGNOFF PASS with the
  release bars, 31 checks passed, the record against signoff-9's figures
  among them, and antenna, levels and faults not applicable. Nothing is
  open: signoff/pending has no row. Then ``make checks`` again: PASS.

The sign-off lines are in release-1.2/signoff-9-excerpt.txt and
release-1.2/release-excerpt.txt, those of the checks in
release-1.2/checks-excerpt.txt.

Spare cells
-----------

``flow/spare_cells.tcl`` runs after global placement. The log of signoff-9's
build::

  spare_cells: scheduler has 1429 control registers, 10 clusters
  spare_cells: registers has 128 control registers, 2 clusters
  spare_cells: mel_input has 73 control registers, 2 clusters
  spare_cells: weight_loader has 61 control registers, 2 clusters
  spare_cells: pcm_output has 31 control registers, 2 clusters
  spare_cells: requantizers has 92 control registers, 2 clusters
  spare_cells: history has 31 control registers, 2 clusters
  spare_cells: lane_control has 160 control registers, 8 clusters
  spare_cells: 52 clusters, 728 spare cells and 52 tie cells
  spare_cells: 32 revision cells kept and placed beside their loads

The 22 clusters that the log does not name by unit are those of the 25 um
squares. ``make spare-check`` on the routed DEF::

  check_spares: 52 clusters, 728 spare cells and 52 tie cells
  check_spares: farthest logic cell _051103_, 73.3 um from a cluster (at most 80)
  check_spares: revision cells give 0x0102, the RTL 0x0102
  check_spares: PASS

Sign-off's placed-cell figure counts them: 58,514 placed cells, 57,734
without the 780 spare and tie cells (taps and fill aside in both). Its size
check counts the synthesized netlist (46,521 cells, buffers and ties aside),
which has no spares. runs/layout.png marks the spares in red.

.. list-table:: The two spare rules on the release 1.2 netlist
   :header-rows: 1

   * - figure
     - first rule (signoff-7, -8)
     - revised rule (signoff-9)
   * - clusters by unit, by square
     - 54, none
     - 30, 22
   * - spare cells, tie cells
     - 756, 54
     - 728, 52
   * - logic cells within 12 um of a cluster (median)
     - 12.8 um
     - 11.7 um
   * - 90%, 99% of logic cells within
     - 29.8, 46.3 um
     - 19.5, 27.1 um
   * - farthest logic cell
     - 88.3 um
     - 73.3 um
   * - lane-group clusters
     - all eight in one 25 x 31 um window
     - eight slices over the array

The first rule counted every register of a unit, so the mel FIFO's 1,024
words, the 1,056 descriptor bits and the PCM store set the counts, and it
put each lane group's cluster at the median of its four lanes, which
placement spreads over the array. The revised rule counts control
registers only and adds the squares. The farthest logic cell, at (180.1,
170.1), sits at the top of the east weight channel.

The first flow run with spares had also placed the pins anew, because the
pin placer follows the netlist, and the LEF would have changed. The
floorplan now places every signal pin where the committed abstract has it
(commit bccbcee), and the rebuilt LEF is the committed file byte for byte.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-6)
     - first rule (signoff-7)
     - release 1.2 (signoff-9)
   * - setup slack at SS, functional
     - +73.5 ps
     - +75.2 ps
     - +63.2 ps
   * - hold slack at FF, SS (estimate)
     - +7.9, +27.1 ps
     - +10.5, +32.3 ps
     - +6.6, +8.1 ps
   * - scan shift, setup at SS, hold at FF
     - +812, +7.9 ps
     - +820, +10.5 ps
     - +822, +6.6 ps
   * - global stall slack at SS, TT, FF (``make stall-slack``)
     - +173.3, +407.7, +536.0 ps
     - +187.2, +424.1, +555.1 ps
     - +157.9, +402.4, +539.5 ps
   * - lanes busy on the sustained workload
     - 87.7%
     - 87.7%
     - 87.7%
   * - clk insertion and skew at SS (``make clock-check``)
     - 278.8, 48.2 ps
     - 261.9, 28.3 ps
     - 299.4, 42.4 ps
   * - clk insertion and skew at FF
     - 165.7, 28.9 ps
     - 158.1, 18.0 ps
     - 184.2, 30.8 ps
   * - clk mean arrival and port skew at SS (sign-off)
     - 225.1, 27.6 ps
     - 227.4, 14.9 ps
     - 251.7, 8.0 ps
   * - port budgets
     - all met
     - all met
     - all met (doc/timing.rst)
   * - static drop, hand-off offset and worst of eight
     - 0.656%, 0.883%
     - 0.670%, 0.910%
     - 0.718%, 0.909%
   * - SLVT share (``make vt-check``)
     - 1.5%
     - 1.6%
     - 1.8%
   * - cells synthesized, placed
     - 46,168, 56,966
     - 46,633, 57,628
     - 46,633, 58,514 (57,734 without spares)
   * - cell area, utilisation
     - 8,835 um2, 57.6%
     - 8,924 um2, 57.8%
     - 8,946 um2, 57.8%
   * - DRC, LVS
     - 0 judged on 143 windows, clean
     - 0 judged on 168 windows, clean
     - 0 judged on 167 windows, clean
   * - power on the workload (estimate)
     - 72.0 mW
     - 72.1 mW
     - 72.1 mW
   * - coverage, mutants
     - 100%, 100%; 28 of 30, 20 of 20
     - 100%, 100%; 28 of 30, 20 of 20
     - 100%, 100%; 28 of 30, 20 of 20
   * - Liberty models against flat timing, worst of 21,144 figures
     - 0.86 ps (2,352 figures)
     - 0.85 ps
     - 0.86 ps

Every figure meets its target. Against release 1.1 several keep less
margin, and each has a cause in the reports:

* Clock insertion rose from 279 to 299 ps at SS, and the mean arrival from
  225 to 252 ps. The tree builder made 493 leaf buffers for the 11,240
  sinks of ``clk``, where release 1.0's tree had 680 (clock_tree logs), so a
  leaf drives 23 sinks on average rather than 17, and the leaves are slower.
  Both trees have seven levels. The layout of the first spare rule reached
  262 ps, so the tree follows where placement puts the sinks, and why the
  builder chose fewer leaves here was not traced. The skew (42 ps) is still
  below release 1.1's 48 ps, and the port skew fell to 8 ps.
* Setup at SS fell from +73.5 to +63.2 ps. The worst path is now lane 24's
  ``first_q`` into its accumulator's bit 15: the launching flop, on the free
  clock, is clocked 44 ps after the capturing one, which sits behind lane
  group 6's clock gate, and ``first_q`` drives 14 loads through one INVx1
  with 145 ps of slew. Repair left it, since the path kept more than the
  flow's 15 ps margin. In release 1.1 the worst path was the ``wgt_tvalid``
  input, which keeps 73.5 ps here too.
* Hold at SS fell from +27.1 to +8.1 ps and at FF from +7.9 to +6.6 ps, both
  on ``scan_in[8]`` in the functional mode. Its first flop,
  ``u_bcast.g_group[4].row_reg[5]``, sits behind lane group 4's clock gate
  and is clocked 43 ps after the register that the port budgets count from,
  while the path from the pin is one BUFx2. The flow repairs hold against
  its own choice of that register, made from arrivals before wires, so its
  15 ps margin did not reach sign-off's budget here. Release 1.1's worst
  hold at FF was the write data into a weight SRAM, which keeps 11.4 ps.
* The stall slack at SS fell from +173 to +158 ps, with the same endpoints;
  its worst path now ends at ``u_sched.word_outer[2]``.
* The drop at the hand-off offset rose from 0.656% to 0.718%, at the clock
  buffer ``clkbuf_5_10__f_clk`` (85.1, 23.0) in the channel between the
  first two history SRAMs. The worst of the eight offsets stays at ``u_wgt_a0``'s supply pins
  (0.909% against 0.883%). The grid, the macros and the bump sources are
  those of release 1.1 (frozen V7 to M9, ``bump-check``).
* SLVT rose from 1.5% to 1.8% and synthesis gave 465 more cells. The RTL
  change is 32 tie cells and 16 IDENT bits that are now read from cells
  rather than constants, but synthesis took a different course in the
  arithmetic: 379 more full adders in SLVT and 431 fewer in LVT, for 0.1%
  more area (20,940 against 20,914 um2 with macros).
* Placed cells rose by 1,548, of which 780 are the spares and their ties.
  Power stayed at 72.1 mW, with 2.4% more wire (467,766 against 456,850
  um) and the spares' leakage.

Static drop at the eight bump offsets
-------------------------------------

Each shifted offset ran as ``signoff run signoff/vocoder_bumps.toml --only
ir -D bumps=OFFSET`` with its own ``--out`` on the layout of signoff-9. The
base offset is part of every whole sign-off.

.. list-table:: Worst static drop of either rail, % of 0.7 V
   :header-rows: 1

   * - offset
     - release 1.1
     - release 1.2
     - worst point in release 1.2
   * - base
     - 0.656
     - 0.718
     - ``clkbuf_5_10__f_clk`` (85.1, 23.0)
   * - shift_x
     - 0.740
     - 0.794
     - ``clkbuf_5_10__f_clk``
   * - shift_y
     - 0.742
     - 0.805
     - ``clkbuf_5_10__f_clk``
   * - shift_xy
     - 0.861
     - 0.880
     - ``clkbuf_5_10__f_clk``
   * - swap
     - 0.725
     - 0.743
     - ``clkbuf_leaf_227_clk`` (121.0, 17.0)
   * - swap_x
     - 0.748
     - 0.769
     - ``clkbuf_0__012608_`` (187.4, 75.3)
   * - swap_y
     - 0.815
     - 0.849
     - ``clkbuf_leaf_227_clk``
   * - swap_xy
     - 0.883
     - 0.909
     - ``u_wgt_a0.u_macro``

The worst of the eight is swap_xy at 0.91%, which leaves 1.09 points of the
2% limit.

DRC windows
-----------

Sign-off checks 90 of the die's 450 windows, drawn by its seed. Besides the
draw of signoff-9, ``signoff run signoff/vocoder.toml --only drc
--seed 2`` and ``--seed 3`` ran on the same layout, each with its own ``--out``
(runs drc-2 and drc-3)::

  PASS  drc          3 of 3 items passed, 960 s
  PASS  drc          3 of 3 items passed, 990 s

``scripts/drc_windows.py`` counted 167 of the 450 windows covered by the
three draws (90, then 54 and 23 new). Of the 283 windows left, 156 lie
mostly over the SRAMs, which are black boxes here. No marker was judged in
any draw, and the rules that stock blocks break too are counted by sign-off
and not judged, as in every run. The same two seeds on the layout of the
first spare rule covered 168 windows, also with no judged marker.

What the release leaves open
----------------------------

* DRC ran on sampled windows, 167 of 450 on this layout.
* Two mutants survive, and no test can show them (doc/verification.rst).
* The weight-row skid in channel-parallel passes is tested only by forcing
  internal flags.
* The drop was analysed statically at eight offsets of one 50 um bump grid.
* The ECO stage does not map a patch onto spares, so no metal-only change
  has been tried (design review D1).
* The flow picks the register that port budgets count from before the
  wires are estimated, so its hold repair of port paths can miss sign-off's
  budget by tens of picoseconds (``scan_in[8]`` above).
* There is no Liberty model of the typical corner.
* The closest electrical figure is the slew at ``scan_enable_buffer_527/A``,
  303 ps at SS against the 320 ps limit, on the scan enable tree, which is
  untimed in both modes.
* Every figure through the SRAMs rests on their typical-only model.

Static drop at eight bump offsets
=================================

Run signoff-2 passed the static drop with 1.86% on VDD and 1.92% on VSS
against the specification's 2%, at the one bump offset that the integration
notes then fixed. A chip top places the block wherever its own 50 um bump
grid falls, so the drop was repeated with the grid shifted by half a pitch in
x, in y and in both, what set the worst figure was found, and the grid
was changed.
The same-net bumps of the chessboard repeat every 100 um, so the offsets
that a top can choose make a cell of 100 x 50 um. On the final grid the four
offsets with VDD and VSS exchanged also ran, so that the eight offsets
half a pitch apart in that cell were analysed.

How the drop is taken
---------------------

``scripts/bump_sources.py`` reads the M9 straps from the routed DEF and
writes the source points of one bump offset (signoff/bumps). Each 16 um pad
feeds every strap of its own net that lies wholly under it, at points 4 um
apart along the covered length. signoff-2 fed only one strap per pad, which
is why its VSS figure is higher than the same layout's below. The offsets
are named by the VDD bump that the chessboard runs from:

.. list-table::
   :header-rows: 1

   * - offset
     - VDD bump at (um)
     - bumps on the die (VDD, VSS)
   * - base (the hand-off offset)
     - (22.91, 11.265)
     - 10, 10
   * - shift_x
     - (47.91, 11.265)
     - 8, 10
   * - shift_y
     - (22.91, 36.265)
     - 8, 7
   * - shift_xy
     - (47.91, 36.265)
     - 6, 8
   * - swap
     - (72.91, 11.265)
     - 10, 10
   * - swap_x
     - (97.91, 11.265)
     - 8, 10
   * - swap_y
     - (72.91, 36.265)
     - 7, 8
   * - swap_xy
     - (97.91, 36.265)
     - 6, 7

``signoff run signoff/vocoder_bumps.toml --only ir -D bumps=OFFSET`` runs
the drop at a shifted offset with its own ``--out``, and
``signoff/vocoder_1g1_bumps.toml`` does the same at the 1.1 GHz grade. The
base offset is part of every whole sign-off.

What set the worst figure
-------------------------

On the signoff-2 layout the worst point at every offset was the same VDD
pin, clock root buffer ``clkbuf_0__012607_`` (BUFx16f) at (142.02, 101.25),
13.0 to 16.2 mV. Four BUFx16f roots of the gated clocks stand in one column
there, at the west end of the rows beside ``u_wgt_b0``. The rows stop at the
macro's 2 um halo, at x = 142.72 um, while the last M2 to M5 via stack of
VDD sits on the M5 strap at 140.16 um and the next one (146.84 um) is over
the macro. The last 2.6 um of each VDD rail (5.3 um of VSS, whose last stack
is at 137.46 um) carried the buffers' current on 18 nm wide M1 and M2 from
one end. A drop map in 10 um bins showed that spot 2 to 3 mV above its
neighbours, on top of a broad rise of 3 mV at the bumps to 11 mV midway
between them.

The broad part comes from the top straps. M8 and M9 were 1.6 um wide at a
12.5 um pitch per net, so the current of a bump spread sideways through
little metal. The kit allows 2 um at most on both layers.

Fix
---

* Every side of a macro that faces rows now gets an M5 strap of each net
  over the last micron of its rails, unless a regular strap is already
  there (21 straps, ``flow/power_grid.tcl``).
* M8 and M9 straps are 2 um wide at a 6.25 um pitch per net, the kit's
  widest and twice as dense. The gap between nets is 1.125 um, over the
  1 um that the deck asks of wide metal.

The two changes were run apart on the same netlist to see what each is worth
(runs ir-2 and ir-3, trial layouts of the flow in a scratch checkout, with
the sources of their own straps).

.. list-table:: Worst static drop of either rail, % of 0.7 V
   :header-rows: 1

   * - offset
     - signoff-2 layout (ir-1)
     - rail ends only (ir-2)
     - rail ends and top straps (ir-3)
     - signoff-3
   * - base
     - 1.86
     - 1.59
     - 0.66
     - 0.66
   * - shift_x
     - 1.93
     - 1.86
     - 0.74
     - 0.74
   * - shift_y
     - 2.20
     - 1.90
     - 0.74
     - 0.74
   * - shift_xy
     - 2.32
     - 2.31
     - 0.86
     - 0.86

The four offsets with VDD and VSS exchanged, run on the signoff-3 layout
only, read 0.73% (swap), 0.75% (swap_x), 0.82% (swap_y) and 0.88% (swap_xy,
6.2 mV at the supply pin of ``u_wgt_a0.u_macro``).

The rail-end straps took the clock roots off the top of the list. The worst
point then moved to the supply pins of the history SRAMs and to other clock
buffers, where the broad drop of the top straps decides, and shift_xy still
failed. The top straps removed most of the rest. The worst of the eight
offsets is now swap_xy at 0.88%, which leaves 1.12 points of the 2% limit
(56%). Any placement on a 50 um grid lies within a quarter pitch in x and
in y of one of the eight offsets. The drop between them was not analysed.

Sign-off lines (signoff-3, base offset, and the shifted runs)::

  ir: 0.657 % (at most 2), 4.6 mV at clkbuf_2_1__f__012604_ (126.414, 73.17)
  ir: 0.64571 % (at most 2), 4.52 mV at clkbuf_3_2_0_clk (127.926, 107.46)
  shift_x:  0.74043 % (at most 2), 5.18 mV at u_hist_1.u_macro (106.37, 23.328)
  shift_y:  0.74171 % (at most 2), 5.19 mV at u_hist_0.u_macro (69.65, 23.328)
  shift_xy: 0.86114 % (at most 2), 6.03 mV at u_hist_1.u_macro (106.37, 23.328)
  swap:     0.72643 % (at most 2), 5.09 mV at clkbuf_leaf_0__012609_ (137.106, 101.79)
  swap_x:   0.74886 % (at most 2), 5.24 mV at clkbuf_leaf_0__012609_ (137.106, 101.79)
  swap_y:   0.815 % (at most 2), 5.7 mV at u_hist_2.u_macro (135.09, 23.328)
  swap_xy:  0.88271 % (at most 2), 6.18 mV at u_wgt_a0.u_macro (18.785, 128.064)

Release 1.3 on its final layout
-------------------------------

The layout of signoff-10 was replaced by that of trial a4, with the scan
enable tree held during timing repair (runs/closure-1.3.rst), so the
offsets were run again on the DEF of signoff-11 (SHA-1 05c77486), which the working
tree's flow folder holds too. At 1.0 GHz each shifted offset ran as
``signoff run signoff/vocoder_bumps.toml --only ir -D bumps=OFFSET`` (runs
ir-1.3b), and at 1.1 GHz as ``signoff run signoff/vocoder_1g1_bumps.toml
--only ir -D bumps=OFFSET`` (runs ir-1.3b-1g1), each with its own
``--out``. The input hashes in each run's report name the same DEF as
signoff-11, and the base offset of each grade is signoff-11's own analysis.

.. list-table:: Worst static drop of either rail, % of 0.7 V, release 1.3 final layout (estimates)
   :header-rows: 1

   * - offset
     - release 1.2
     - 1.0 GHz (ir-1.3b)
     - 1.1 GHz (ir-1.3b-1g1)
     - worst point at both grades
   * - base
     - 0.718
     - 0.778 (signoff-11)
     - 0.853 (signoff-11)
     - ``clkbuf_2_2__f__012608_`` (149.0, 84.0)
   * - shift_x
     - 0.794
     - 0.834
     - 0.915
     - ``clkbuf_2_2__f__012608_``
   * - shift_y
     - 0.805
     - 0.791
     - 0.867
     - ``clkbuf_2_2__f__012608_``
   * - shift_xy
     - 0.880
     - 0.870
     - 0.954
     - ``clkbuf_2_2__f__012608_``
   * - swap
     - 0.743
     - 0.777
     - 0.851
     - ``clkbuf_2_2__f__012608_``
   * - swap_x
     - 0.769
     - 0.779
     - 0.855
     - ``clkbuf_leaf_101_clk`` (147.7, 22.4)
   * - swap_y
     - 0.849
     - 0.871
     - 0.955
     - ``clkbuf_0_clk`` (122.1, 2.4)
   * - swap_xy
     - 0.909
     - 0.912
     - 1.001
     - ``_084196_`` (17.9, 30.5), an INVx1

Every worst point is on VDD, and at each offset it is the same cell at both
grades. The drop at 1.1 GHz is 9.6 to 9.8% above the 1.0 GHz figure at
every offset, as on the layout of signoff-10, because the power rises by
9.7% with the clock. Against that layout the drop rose by 0.006 to 0.060
points at every offset, and by 0.055 to 0.059 points at base, shift_x, swap
and swap_x. Five of the
eight worst points are now ``clkbuf_2_2__f__012608_``, a BUFx12f in the
gated clock of lane group 5, which stands where the clock gates of several
lane groups and their root buffers are placed together. The worst point of
the base offset on signoff-10's layout, lane group 0's clock gate at
(148.7, 84.0), was in the same spot. Power rose by only 0.1 mW, so the
change is local, and it was not traced further. The worst figure is
swap_xy at 1.001% at 1.1 GHz, which leaves just under 1 point of the 2%
limit. Sign-off lines of swap_xy at 1.0 and 1.1 GHz::

  drop/VDD: 0.91186 % (at most 2), 6.38 mV at _084196_ (17.901, 30.51)
  drop/VDD: 1.001 % (at most 2), 7.01 mV at _084196_ (17.901, 30.51)

Release 1.3 on the layout of signoff-10
---------------------------------------

This section and the next keep the runs on the layout of trial a1, which
the final layout replaced. Their figures no longer describe the release.


Release 1.3 is one layout signed off at 1.0 and 1.1 GHz, and the 1.1 GHz
grade takes 4.4 mW per 256x256 SRAM and 1.65 mW per 256x64 SRAM where the
specification gives 4.0 and 1.5 mW at 1.0 GHz. At 1.0 GHz the base offset
comes from signoff-10 itself, and the seven shifted offsets ran as
``signoff run signoff/vocoder_bumps.toml --only ir -D bumps=OFFSET`` (runs
ir-1.3). At 1.1 GHz all eight ran as ``signoff run
signoff/vocoder_1g1_bumps.toml --only ir -D bumps=OFFSET`` (runs
ir-1.3-1g1, commit 8aade33). Each run had its own ``--out`` and read the
layout of signoff-10 (the same DEF). The base offset of ir-1.3-1g1 checks
the configuration, and it gives 0.78871% at the same point as signoff-10's
own analysis of the grade. Release 1.2's figures are those of
runs/release-1.2.rst.

.. list-table:: Worst static drop of either rail, % of 0.7 V, release 1.3 (estimates)
   :header-rows: 1

   * - offset
     - release 1.2
     - 1.0 GHz (ir-1.3)
     - 1.1 GHz (ir-1.3-1g1)
     - worst point at both grades
   * - base
     - 0.718
     - 0.719 (signoff-10)
     - 0.789
     - ``g_group[0].u_clock_gate.u_icg`` (148.7, 84.0)
   * - shift_x
     - 0.794
     - 0.776
     - 0.850
     - ``clkbuf_0__012603_`` (149.8, 84.0)
   * - shift_y
     - 0.805
     - 0.761
     - 0.835
     - ``clkbuf_5_9__f_clk`` (89.3, 16.5)
   * - shift_xy
     - 0.880
     - 0.864
     - 0.948
     - ``clkbuf_5_9__f_clk``
   * - swap
     - 0.743
     - 0.722
     - 0.792
     - ``clkbuf_leaf_173_clk`` (121.7, 16.5)
   * - swap_x
     - 0.769
     - 0.723
     - 0.793
     - ``u_hist_2.u_macro`` (135.1, 23.3)
   * - swap_y
     - 0.849
     - 0.833
     - 0.914
     - ``clkbuf_leaf_173_clk``
   * - swap_xy
     - 0.909
     - 0.906
     - 0.994
     - ``clkbuf_leaf_44_clk`` (18.5, 29.4)

Every worst point is on VDD, and at each offset it is the same cell at both
grades. At 1.0 GHz the new layout stays within 0.05 points of release 1.2
at every offset and is lower at seven of them. At 1.1 GHz the drop is 9.6
to 9.8% above the 1.0 GHz figure at every offset, close to the power's
9.7%, because all of the power but the leakage (1.1 of 79.4 mW) grows with
the clock and a static drop is linear in the currents. The worst figure of
the grade is swap_xy at 0.994%, which leaves 1.01 points of the 2% limit.
Sign-off lines of swap_xy at 1.0 and 1.1 GHz::

  drop/VDD: 0.90571 % (at most 2), 6.34 mV at clkbuf_leaf_44_clk (18.468, 29.43)
  drop/VDD: 0.99429 % (at most 2), 6.96 mV at clkbuf_leaf_44_clk (18.468, 29.43)

The first runs of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's shifted offsets were first run within ir-1.3, as
``signoff/vocoder_bumps.toml`` with ``-D grade=vocoder_1g1``. That gave the
SRAMs the grade's power, but the configuration named ``design.json`` for
both grades, so the power analysis behind the drop clocked ``clk`` at
1.000 ns where signoff-10's 1.1 GHz configuration uses 0.909 ns
(``power/mode.sdc`` of the runs)::

  create_clock -name clk -period 1.000000000 [get_ports {clk}]   first runs
  create_clock -name clk -period 0.909000039 [get_ports {clk}]   ir-1.3-1g1

Those runs held the logic at 1.0 GHz and understated the grade's drop by
0.05 to 0.07 points. With only the SRAMs' power raised, the worst point
moved to an SRAM supply pin at shift_xy (``u_hist_1.u_macro``) and swap_xy
(``u_wgt_a0.u_macro``, 6.51 mV). At the grade's period both return to the
clock buffers of the 1.0 GHz runs. Commit 8aade33 added
``signoff/vocoder_1g1_bumps.toml``, which takes the grade's limits,
``design_1g1.json`` and the functional mode at a ``CORE_PERIOD`` of 909,
and ``signoff/vocoder_bumps.toml`` now serves the 1.0 GHz grade alone with
its period set to 1000. The 1.0 GHz runs of ir-1.3 stand, because with no
mode in the configuration the functional constraints took their default
period of 1000 ps and ``design.json``'s clock.

.. list-table:: Worst static drop at 1.1 GHz, % of 0.7 V, before and after the fix
   :header-rows: 1

   * - offset
     - first runs, logic at 1.0 GHz
     - ir-1.3-1g1
   * - shift_x
     - 0.784
     - 0.850
   * - shift_y
     - 0.775
     - 0.835
   * - shift_xy
     - 0.886
     - 0.948
   * - swap
     - 0.737
     - 0.792
   * - swap_x
     - 0.745
     - 0.793
   * - swap_y
     - 0.851
     - 0.914
   * - swap_xy
     - 0.930
     - 0.994

Until the rerun the records scaled each 1.0 GHz figure by the base
offset's factor of 1.096, and that estimate came within 0.001 points of
every figure of ir-1.3-1g1.

Release 1.4
-----------

Release 1.4 keeps every cell and the grid of release 1.3 and changes six
signal nets and one spare, so the same runs on its DEF (SHA-1 0eb98d68,
run ir-1.4, ``--only ir`` at each shifted offset of both grades, each with
its own ``--out``) gave the same figures as ir-1.3b and ir-1.3b-1g1 to the
third decimal at every offset: worst of eight 0.912% at 1.0 GHz and 1.001%
at 1.1 GHz, both at ``swap_xy``, and 0.778% and 0.853% at the base offset
(signoff-13).

Not checked
-----------

The drop is static, at sign-off's typical corner and the workload's
activity, with each SRAM's power as the specification gives it for the
grade and the SRAMs on their typical-only model, so every figure is an
estimate. Offsets between these eight, the exchanged offsets on the earlier
layouts, bump pads of another size, and a drop shared with the chip top's
own grid were not analysed. Current density is not judged.

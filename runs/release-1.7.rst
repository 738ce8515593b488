Release 1.7
===========

Release 1.7 adds one status bit, STATUS.PCM_HELD, so that software can tell
a run whose PCM output the audio subsystem held off. It is the first change
that needs a new register, and it goes in as a metal-only ECO on the routed
database of release 1.6 (rebuilt from commit f9157de, DEF SHA-1 7fe83796):
one spare flop takes the register, spare gates its D logic and the mended
STATUS read, and two revision bits move, so IDENT reads 0x0107_1020. No cell
is added, removed, moved or resized, the LEF is release 1.6's file, and the
base layers are release 1.6's.

The run of record is signoff-19: ``make signoff SIGNOFF_FLAGS=--record`` in
a clean clone of commit 578e69d beside the project's other checkouts, with an
empty build folder and an empty HOME. It rebuilt release 1.6 from f9157de,
synthesized the tree's RTL, ran ``make eco`` on release 1.6 (DEF SHA-1
81d8ea8d) and signed off both grades.

* Both configurations gave SIGNOFF PASS (31 and 30 checks passed), with
  antenna, levels and record not applicable and all four goals of each met
  (lanes, both die area goals and power). The six planted faults, three of
  them of the new bit, were all caught. The frozen table held base layers,
  ports, pins, pin order, outline, the clock tree (with the used spare flop
  under ``except``) and V7 to M9 to release 1.6's DEF, with no change.
* The release bars then gave SIGNOFF PASS for each grade with nothing open
  (run release-1.7, ``make signoff-release``: 32 and 31 checks, the record
  among them), and ``make checks`` passed after them.
* ``make release-1.7`` rebuilds the same DEF from commit 578e69d (3 min 8
  s with release 1.6 already built).
* CI (``bash .ci/run``) in a clean clone of commit 578e69d with an empty
  HOME passed in 18 min 7 s, beside the sign-off of this run. Its ``make
  ci-eco`` replayed the changes of releases 1.1, 1.4 and 1.7 bit for bit
  (DEF SHA-1 5716d4d7, 0eb98d68 and 81d8ea8d) and showed the metal-only
  stage stopping on its three bad inputs. CI passed again on commit 8d6429e,
  which adds the hold step, in 17 min 28 s with the same three DEFs.
* ``make view-check`` in the same clone held the rebuilt Liberty models to
  flat timing (21,144 figures, no miss, worst 1.37 ps) and the LEF to the
  DEF. The LEF is release 1.6's byte for byte, and the committed models equal
  the rebuilt ones.
* The worst bump offset of release 1.6, shift_y, was analysed again on this
  layout at both grades (run ir-1.7): 1.164% and 1.277%, as on release 1.6.

.. image:: eco-1.7.png
   :width: 480
   :alt: The patch of release 1.7 in cyan: the spare gates beside the PCM port, the three repeater pairs across the middle band and the flop, its D logic and the STATUS read beside the register file in the west

The function
------------

PCM_HELD is set at the end of every ``clk`` cycle of a run in which
``pcm_tvalid`` is high and ``pcm_tready`` low, and cleared only by an
accepted START and a core reset (interface specification, STATUS). The RTL
is one register in ``core_regs`` with two new inputs from the PCM port,
bit 10 of STATUS and MINOR 7 (commit 3f1ab5c). The testbench gained a test
of its own, ``pcm_held``, and checks of the bit at every START and at the
end of every utterance (doc/verification.rst, Checks added in release 1.7).
Three faults of the new logic are planted by sign-off's ``faults`` check:
the set term dropped, the START clear dropped and the reset clear dropped.
Each fails ``make pcm-held`` with its own message.

Finding the patch
-----------------

The new netlist has one register that the old one lacks,
``u_core_regs.pcm_held``, and one changed endpoint, bit 10 of the read data
that the crossing takes. The comparison keeps the new register's name as a
source in both netlists, builds its D function from old nets and mends the
changed endpoint as before, with the new register's output as one of its
divisors::

  eco_metal: the base's layout netlist: 810 idle spare and tie cells left out
  eco_metal: added register u_core_regs.pcm_held$_SDFFE_PP0P_ (DFFHQNx1_ASAP7_75t_L), clock clk
  eco_metal: 48227 of 52189 new nets are old nets, 34331 of them by proof
  eco_metal: 24114 endpoints, 1 changed
  eco_metal: register u_core_regs.pcm_held$_SDFFE_PP0P_: D reads 6 old nets through 4 new gates, 4 pieces on 6 spare gates
  eco_metal: register u_core_regs.pcm_held$_SDFFE_PP0P_: D logic proved equal to the new netlist's
  eco_metal: point _013894_ (OA332x1_ASAP7_75t_L _052678_), andnot_and of _013530_, _013638_, eco_r0_qn inverted: 2 gates, 1 endpoints behind the point proved equal

The D function of six inputs (PCM valid, PCM ready, run active, START
accepted, the core reset and the register itself) has simple disjoint
decompositions, and the one whose first piece reads the two PCM nets, which
lie together at the east edge, comes first. The pieces are a NOR2 beside the
PCM port (valid and not ready), a NOR2 beside the register file (out of
reset and no START accepted), and an AOI21 and a NOR2 with two inverters at
the flop. The read data is mended at an OA332 of bit 10's read multiplexer by an
AO22 and a NAND2, which add "STATUS selected and PCM_HELD". Bits 0 and 1 of MINOR moved from their
tie-low to their tie-high cells.

Attempts before the patch of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first patch (run eco-1.7-a) compared with release 1.6's synthesized
netlist, as release 1.4 did with release 1.3's. Sign-off's gate-level simulation of the routed
netlist then failed six bench runs (``register 008 reads 00000101, expected
00000401``), and ``equiv`` found the new register's next state different.
The patch had read old net ``_013701_``, which is "run active" in the
synthesized netlist. In release 1.6's layout repair had moved that net's
loads to a buffered copy and had left the name on the inverted signal, so
the patched flop saw "run not active" and never set. The stage's proof had
been right about the synthesized netlist and wrong about the layout.

From release 1.6 on, a base is therefore compared by the netlist written from
its routed layout (``release_netlist`` final.v), in which buffers and
inverter pairs pass through, idle spares are left out and the scan pins are
not compared. The first patch so found (run eco-1.7-b) read the start
accept term through its five inputs (ten old nets, nine gates and four
repeater pairs), because the many old nets that are low in almost every
pattern crowded out the right one, and it missed setup at 909 ps by 75.3 ps on ``pcm_tready``. With
candidates of the same driver function tried first, the D logic reads the
start accept gate itself, and the patch of record has six gates and three
repeater pairs.

The flop kept its spare's name at first, and sign-off's ``equiv`` found no
partner for it (``1 registers of the synthesised netlist have no partner:
u_core_regs.pcm_held``). The patch stage now gives the flop its register's
name. The cell stays where it was, and no mask changes. The frozen check
then sees the clock tree's new sink under both names, which the ``except``
list holds.

The patch in the layout
-----------------------

.. list-table:: Patch report (build/eco/patch_report.txt)
   :header-rows: 1

   * - figure
     - release 1.7
   * - cells added, removed, resized, moved, renamed
     - 0, 0, 0, 0, 1 (the spare flop takes the register's name)
   * - fill added, removed, changed
     - 0, 0, 0
   * - spares used, gates cut, revision bits moved
     - 15 (1 flop, 6 D gates, 6 repeater inverters, 2 read gates), 0, 2
   * - nets added, rewired, rerouted
     - 15, 22, 20 (35 nets routed again)
   * - wire added
     - 515.0 um
   * - cells with and without spares
     - 60,748 and 59,953 (release 1.6: 59,938)

.. list-table:: Spares used
   :header-rows: 1

   * - spare
     - cell
     - takes
     - cluster
     - to its farthest pin (um)
   * - spare_registers_2_13
     - SDFHx1
     - the register ``u_core_regs.pcm_held``
     - spare_registers_2
     - 12.7 (14.0 from the median of the pins that it meets)
   * - spare_pcm_output_2_6
     - NOR2x1
     - PCM valid and not ready
     - spare_pcm_output_2
     - 27.6
   * - spare_lane_control_4_1, _4_2
     - INVx2, INVx2
     - repeater 1 of the PCM piece's output
     - spare_lane_control_4
     - 74.8, 75.8
   * - spare_grid_12_2, _12_1
     - INVx2, INVx2
     - repeater 2
     - spare_grid_12
     - 55.9, 55.4
   * - spare_scheduler_10_1, _10_2
     - INVx2, INVx2
     - repeater 3
     - spare_scheduler_10
     - 59.7, 59.9
   * - spare_scheduler_8_6, _8_1
     - NOR2x1, INVx2
     - out of reset and no START accepted, and its complement
     - spare_scheduler_8
     - 26.7, 1.7
   * - spare_registers_2_7, _2_5, _2_2
     - AOI21x1, NOR2x1, INVx2
     - the D function at the flop
     - spare_registers_2
     - 26.0, 42.1, 0.5
   * - spare_registers_2_11
     - AO22x1
     - bit 10 of the read data
     - spare_registers_2
     - 13.3
   * - spare_grid_1_4
     - NAND2x1
     - STATUS selected
     - spare_grid_1
     - 73.3

The flop's clock pin joined ``clknet_leaf_163_clk``, 0.9 um away, which had
24 sinks and now has 25. The flop joined scan chain 10 at position 513,
between ``u_bcast.read_reg[196]`` and ``u_bcast.read_reg[194]``, with scan
enable from ``scan_enable_tree_205`` 0.9 um away, so chain 10 has 750 flops
and now shifts without inversion. ``make scan-shift`` traced the chains of
the routed netlist and shifted through all 16. The patch report lists the
wire of each rerouted net before and after. The longest new nets are the
PCM piece's output and its repeaters (75.0, 57.4, 61.8 and 26.6 um) and the
NAND2's output (73.5 um). ``_013530_``, an input of that NAND2, grew from
23.3 to 78.6 um.

.. list-table:: Nets routed again (wire in um, from the patch report)
   :header-rows: 1
   :widths: 40 15 15 30

   * - net
     - before
     - after
     - what changed
   * - ``_005200_``
     - 27.8
     - 27.8
     - scan link, now into the new flop
   * - ``_010520_``
     - 7.0
     - 11.2
     - old net, new load
   * - ``_010529_``
     - 1.9
     - 16.7
     - old net, new load
   * - ``_013530_``
     - 23.3
     - 78.6
     - old net, new load
   * - ``_013638_``
     - 22.7
     - 26.1
     - old net, new load
   * - ``_013894_``
     - 0.7
     - 12.8
     - mended read data
   * - ``_016377_``
     - 0.7
     - 27.8
     - old net, new load
   * - ``clknet_leaf_163_clk``
     - 26.8
     - 23.2
     - clock leaf, new sink
   * - ``eco_kept_013894_``
     - 0.0
     - 13.0
     - mended read data
   * - ``eco_patch1_y``
     - 0.0
     - 73.5
     - mended read data
   * - ``eco_r0_d``
     - 0.0
     - 1.8
     - D logic of the new register
   * - ``eco_r0_g2_1_y``
     - 0.0
     - 1.4
     - D logic of the new register
   * - ``eco_r0_g4_1_y``
     - 0.0
     - 42.2
     - D logic of the new register
   * - ``eco_r0_n0``
     - 0.0
     - 75.0
     - D logic of the new register
   * - ``eco_r0_n1``
     - 0.0
     - 1.6
     - D logic of the new register
   * - ``eco_r0_n2``
     - 0.0
     - 0.9
     - D logic of the new register
   * - ``eco_r0_qn``
     - 0.0
     - 8.3
     - D logic of the new register
   * - ``eco_relay0_a``
     - 0.0
     - 0.8
     - repeater net
   * - ``eco_relay0_y``
     - 0.0
     - 57.4
     - repeater net
   * - ``eco_relay1_a``
     - 0.0
     - 0.4
     - repeater net
   * - ``eco_relay1_y``
     - 0.0
     - 61.8
     - repeater net
   * - ``eco_relay2_a``
     - 0.0
     - 0.2
     - repeater net
   * - ``eco_relay2_y``
     - 0.0
     - 26.6
     - repeater net
   * - ``net1721``
     - 59.5
     - 70.0
     - old net, new load
   * - ``net4356``
     - 0.4
     - 28.5
     - old net, new load
   * - ``scan_enable_tree_205``
     - 17.5
     - 16.3
     - scan enable, new sink
   * - ``spare_grid_12_tied``
     - 9.4
     - 10.7
     - tie net of a used spare
   * - ``spare_grid_1_tied``
     - 7.8
     - 7.3
     - tie net of a used spare
   * - ``spare_lane_control_4_tied``
     - 8.3
     - 8.1
     - tie net of a used spare
   * - ``spare_pcm_output_2_tied``
     - 7.9
     - 8.2
     - tie net of a used spare
   * - ``spare_registers_2_tied``
     - 11.0
     - 8.4
     - tie net of a used spare
   * - ``spare_scheduler_10_tied``
     - 10.4
     - 9.9
     - tie net of a used spare
   * - ``spare_scheduler_8_tied``
     - 8.4
     - 7.4
     - tie net of a used spare
   * - ``u_core_regs.u_revision.value[0]``
     - 0.1
     - 0.7
     - revision bit moved
   * - ``u_core_regs.u_revision.value[1]``
     - 0.1
     - 1.9
     - revision bit moved

Timing of the new paths
-----------------------

``make eco-timing`` times every endpoint of release 1.6 and of the patched
layout at SS and FF in both modes with the project's own extraction. The new
register's paths, at 909 ps and (in brackets) 1000 ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``u_core_regs.pcm_held/D``, from ``pcm_tready`` through the
       repeaters
     - +31.3 (+122.3)
     - +40.0
   * - ``u_core_regs.pcm_held/SI``, from ``u_bcast.read_reg[196]``
     - +739.1 (+830.1)
     - +32.4
   * - ``u_bcast.read_reg[194]/SI``, from the new flop
     - shift only
     - +20.7

The patch stage timed these endpoints and the read data's register for hold
with estimated wires before routing (worst 19.4 ps, at
``u_bcast.read_reg[194]/SI``), above its margin of 10 ps, so no spare went
to hold. The hold step was added after the release commit, and it gives
release 1.7's DEF again. To see it repair, the patch was made once more in a
folder of its own with the margin raised to 30 ps (run eco-1.7-hold30,
``ECO_HOLD_MARGIN=30``). It put a pair of spare inverters ahead of the new
flop's scan input and one ahead of the next flop's, which routed clean, and
``make eco-timing`` on that layout read hold at FF of +62.3 and +50.5 ps on
those pins, against +32.4 and +20.7 ps without the pairs. The D path is now
the worst setup path at both grades. Of release 1.6's endpoints, 902 moved at FF
and more at SS, nearly all by a few ps of coupling to the rerouted nets, the
worst by -17.9 ps at FF setup with 236.6 ps left.

Figures against release 1.6
---------------------------

Every figure comes from signoff-19 and its checks unless the row names
another run. Release 1.6's come from signoff-18.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, 1.0 GHz and 1.1 GHz
     - release 1.7 at 1.0 GHz
     - release 1.7 at 1.1 GHz
   * - die, core, LEF
     - 215.622 x 153.900 um, 211.302 x 149.580 um
     - the same, LEF byte for byte release 1.6's
     - the same layout
   * - power on the workload (estimate), goal
     - 54.40, 59.64 mW
     - 54.40 mW, at most 55.5
     - 59.64 mW, at most 60.7
   * - setup slack at SS, functional, worst path
     - +132.4, +41.4 ps (``wgt_tvalid``)
     - +122.2 ps (``pcm_tready`` to the new flop)
     - +31.2 ps (the same path)
   * - hold slack at FF, SS
     - +12.3, +22.9 ps
     - +12.3, +22.9 ps (the same paths)
     - the same
   * - scan shift, setup at SS, hold at FF
     - +804.4, +12.3 ps
     - +804.4, +12.3 ps
     - the same
   * - global stall slack at SS, TT, FF (``make stall-slack``)
     - +215.6, +432.5, +552.0 ps; +124.6, +341.5, +461.0 ps
     - +215.6, +432.5, +552.0 ps
     - +124.6, +341.5, +461.0 ps
   * - stall slack at the SRAM gate enables, SS, TT, FF
     - +356.2, +545.8, +653.0 ps; +265.2, +454.8, +562.0 ps
     - +356.1, +545.8, +653.0 ps
     - +265.1, +454.8, +562.0 ps
   * - lanes busy on the sustained workload, cycles
     - 87.7%, 242,169; 87.7%, 242,180
     - 87.7%, 242,169
     - 87.7%, 242,180
   * - clk insertion and skew at SS, TT, FF (``make clock-check``),
       every register and SRAM pin
     - 281.5 and 36.4, 210.2 and 28.1, 171.0 and 26.1 ps over 11,248 sinks
     - the same over 11,249 sinks
     - the same tree
   * - port skew at SS (limit)
     - 8.7 ps (50, 45.45)
     - 8.7 ps (50)
     - 8.7 ps (45.45)
   * - static drop at the hand-off offset (estimate)
     - 0.936%, 1.027%
     - 0.936%
     - 1.027%
   * - static drop at shift_y, the worst offset of release 1.6 (estimate)
     - 1.164%, 1.277% (ir-1.6)
     - 1.164% (ir-1.7)
     - 1.277% (ir-1.7)
   * - SLVT share (``make vt-check``)
     - 2.5%
     - 2.5% (1,517 of 60,647 cells)
     - the same
   * - cells synthesized, placed with and without free spares
     - 47,844; 60,748, 59,938
     - 48,389; 60,748, 59,953
     - the same
   * - spare cells, used, clusters, farthest logic cell
     - 756, 0, 54, 42.5 um
     - 756, 15, 54, 42.5 um; revision 0x0107
     - the same
   * - scan chains (``make scan-shift``)
     - 16, chain 10 749 flops
     - 16, chain 10 750 flops with the new flop, all shifted
     - the same
   * - signal wire length (sign-off)
     - 483,713 um
     - 484,228 um
     - the same
   * - DRC, LVS, routing
     - 0 judged on 71 windows, clean, no violation
     - 0 judged on 71 windows, clean, no violation
     - the same
   * - equivalence and gate-level simulation
     - pass
     - 11,331 registers proved; 24 runs of the routed and synthesized
       netlists pass
     - the same
   * - coverage, mutants
     - 100%, 100%; 28 of 30, 20 of 20
     - 100%, 100%; 28 of 30, 20 of 20
     - the same RTL
   * - planted faults (``[[fault]]``)
     - 3 of 3 caught
     - 6 of 6 caught
     - the same RTL

The new register and its D logic cost nothing that shows in power: the
flop and 14 gates switch only when the sink holds a beat, which the workload
never does. Setup at SS lost 10.2 ps at both grades because the new path is
now the worst. It runs from ``pcm_tready`` at the east edge, whose budget is
400 ps, through the port buffer, a NOR2 and three repeater pairs to the
register file in the west. Every other figure is release 1.6's, since the
base layers, the tree and the fill are.

What stays open
---------------

* The new flop's D path passes six repeater inverters across the middle
  band. It meets 909 ps with 31 ps, less than release 1.6's worst path
  (41.4 ps), and it sets the grade's worst setup slack.
* A later ECO on release 1.7 compares with release 1.7's routed netlist, in
  which the flop has its register's name. Its replay has not been tried,
  because no such change exists yet.
* The hold step times the new paths with wires estimated from placement,
  before they are routed. Its margin of 10 ps covers the difference on
  release 1.7's short scan links (19.4 ps estimated, 20.7 ps routed), but a
  long new path could come out lower after routing. Sign-off judges the
  routed result.
* DRC ran on sign-off's sample of 71 windows, as in release 1.6. The patch's
  wires were not checked window by window. Detailed routing of the 37
  touched nets ended with no violation.

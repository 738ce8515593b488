ECO of release 1.1
==================

Release 1.1 adds the IDENT register (interface specification, Registers) by
an ECO on the routed database of release 1.0. ``make eco`` rebuilt the start
from the release 1.0 sources, checked that its DEF is the one that release
1.0 signed off (SHA-1 ea7cfcb3), and patched it. The same build ran twice
and wrote the same ECO DEF both times (SHA-1 5716d4d7).

The patch
---------

Synthesis of the patched RTL with the settings of release 1.0 gave 46,168
cells against 46,131, and renamed and resized cells all over the netlist, so
the two netlists cannot be compared by name or by structure. Simulated on
16,384 random patterns per source, 4 of the 24,106 endpoints differ, the
inputs of ``u_cdc_handshake.response_rdata`` bits 5, 12, 16 and 24, which
are the bits that IDENT sets::

  eco_compare: 24106 endpoints, 4 changed over 16384 patterns
  eco_compare: 87 new gates, 235 old nets reused

Synthesis rebuilt the read multiplexer of those four bits as a whole, with
the descriptor read folded into it, so the patch copies four complete bit
slices of the multiplexer (about 20 gates each) rather than one OR gate a
bit. The old slices then drive nothing and are removed.

.. list-table:: Patch report (build/eco/patch_report.txt)
   :header-rows: 1

   * - figure
     - count
   * - cells added
     - 88 (87 patch gates and one hold buffer)
   * - cells removed
     - 81
   * - cells resized or moved
     - 0
   * - nets added, removed, rewired
     - 88, 81, 269
   * - nets rerouted
     - 357 (sign-off counts 526, which includes the nets whose wires only
       moved)
   * - fill changed
     - 724 fillers removed, 698 added and 50 changed in size where the new
       cells went

The new cells sit between x = 11.6 and 48.5 um and y = 58.9 and 74.5 um,
beside the register file, in nine of sign-off's DRC windows. Legalization moved them 1.4 um
at most with every start cell locked. Repair within the patch added one hold
buffer (``hold12709``) on a scan input that one of the reused register
outputs feeds, and sized nothing. The router's first pass over the block
left 154 violations around the new cells, and the fourth none. No antenna
violation was left, so no repair round ran.

The first sign-off of the ECO layout (run eco-1) failed ``frozen`` alone::

  FAIL  frozen       10 of 11 items passed, 218 s
          fail listed: 1 frozen.except names that match no change: FILLER_*

Sign-off does not hold fill to the start, so the ``FILLER_*`` entry that
the patch report had written matched nothing. The report now lists only the
81 removed gates, and the clean-clone run signoff-6 passed ``frozen``
(11 of 11 items: ports, pins, pin order, outline, placement, clock tree and
the layers V7 to M9).

Timing against release 1.0
--------------------------

``make eco-timing`` times both layouts in both modes at SS and FF, each with
the extraction of its own DEF and one corner a session, and lists every
endpoint whose worst setup or hold slack moved by more than 1 ps. For each
one it reads the worst paths in both layouts and names the first cause that
fits: a patch cell on the path, a net of the path that the ECO rewired or
rerouted, a moved clock arrival at the launching or capturing register, or
else none of these.

Of the 48,129 path ends, 3,299 moved at SS and 2,388 at FF in the
functional mode, and the same in shift mode, whose data paths are the same.
Every moved endpoint is in eco-timing.csv, with its slack in both releases
and the reason. The summary for the functional mode:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - cause
     - endpoints
     - change (ps)
     - worst 1.1 slack (ps)
   * - SS
     - setup
     - path through patch cells
     - 5
     - -24.5 to +70.7
     - 257.9
   * - SS
     - setup
     - path through rewired or rerouted nets
     - 1,857
     - -36.5 to +18.5
     - 201.7
   * - SS
     - setup
     - clock arrival moved
     - 151
     - -6.4 to +2.2
     - 296.0
   * - SS
     - setup
     - none of these
     - 844
     - -6.6 to +3.5
     - 144.0
   * - SS
     - hold
     - path through patch cells
     - 5
     - +3.2 to +27.2
     - 68.6
   * - SS
     - hold
     - path through rewired or rerouted nets
     - 318
     - -17.2 to +32.6
     - 40.1
   * - SS
     - hold
     - clock arrival moved
     - 42
     - -2.1 to +4.3
     - 40.6
   * - SS
     - hold
     - none of these
     - 77
     - -2.8 to +5.1
     - 41.4
   * - FF
     - setup
     - path through patch cells
     - 5
     - -21.3 to +36.6
     - 586.0
   * - FF
     - setup
     - path through rewired or rerouted nets
     - 1,772
     - -17.5 to +7.9
     - 557.8
   * - FF
     - setup
     - none of these
     - 331
     - -2.8 to +1.8
     - 551.2
   * - FF
     - hold
     - path through patch cells
     - 5
     - +1.7 to +13.8
     - 29.3
   * - FF
     - hold
     - path through rewired or rerouted nets
     - 254
     - -7.4 to +15.8
     - 15.4
   * - FF
     - hold
     - none of these
     - 21
     - -1.3 to +2.6
     - 19.6

Most moves come from the 235 old nets that the new gates read: the outputs
of the descriptor registers, the held register address and the status
bits. Each of them lost the loads of the removed slices and gained those of
the new ones, placed a little elsewhere, so every path that starts from
such a register or passes through such a net is a few picoseconds faster or
slower. The descriptor fields feed the scheduler, which is why nearly two
thousand setup endpoints moved. The hold moves are mostly scan inputs that
those registers' outputs feed.

The clock arrival moved by more than 1 ps at 162 launching or capturing
registers, by 3.9 ps at most. The router rerouted one clock net,
``clknet_leaf_95_clk``, beside the new cells, and the leaves of these
registers (``clknet_leaf_147_clk`` and others) kept every wire. Their change
fits the new signal wires beside them, whose coupling capacitance the
extraction adds to the clock net. The endpoints with none of these causes
moved by a few picoseconds with their cells, nets and clock arrivals
unchanged, which fits the same effect on one of their data nets. Neither was
traced further.

No moved endpoint came near its limit. The worst setup path of the block,
from ``wgt_tvalid`` into ``u_wgt_load.wgt_wr_data[187]``, moved from
72.57 to 72.54 ps in these sessions, and the worst hold, into
``u_wgt_b1.u_macro/wd_in[4]`` at FF, stayed at 8.52 ps. Sign-off's own
figures moved from +75.2 to +73.5 ps of setup at SS (signoff-4 against
signoff-6) and stayed at +7.9 ps of hold at FF.

Not checked
-----------

* The comparison reads the extraction of each DEF once, at both corners,
  where sign-off extracts each corner with its own RC. Its worst slacks are
  therefore a few picoseconds from sign-off's.
* The coupling explanation of the clock arrivals and of the last group was
  not traced.
* DRC ran on windows, not on the whole die. Every window that holds a new
  cell was among them (release-1.1.rst).

Closure of the 1.1 GHz grade
============================

Release 1.3 is a new layout of the release 1.2 RTL. Synthesis and layout
close it at the grade's period of 909 ps, and the same database is signed
off twice, at 1.0 GHz by ``signoff/vocoder.toml`` and at 1.1 GHz by
``signoff/vocoder_1g1.toml``. The outline, the pins and the M8 and M9 straps
are those of release 1.2, and IDENT still reads 0x0102_1020.

These runs decided it:

* base12_1g1, sign-off's timing groups (``--only timing``) at 909 ps on the
  layout of release 1.2 (DEF SHA-1 171ec6af, rebuilt from commit c2d0669):
  FAIL, 204 endpoints miss setup at SS.
* trial a1, the flow of commit d56804e at ``CORE_PERIOD=909`` (DEF SHA-1
  a75ba8e8), with sign-off's timing groups on it at 909 ps and at 1000 ps
  and the project's clock, stall and cell checks: PASS at both periods.
* signoff-10, ``make signoff`` on the layout of trial a1 with both
  configurations: SIGNOFF PASS at 1.0 GHz and at 1.1 GHz, and ``make
  checks`` passed.
* trials a2, a3 and a4, sign-off's timing groups at 909 ps on layouts with
  the scan enable tree held during timing repair (commit 9527f0b), after
  repair at 909 ps was found to have taken that tree apart on trial a1.
* signoff-11, the release build, a clean clone of commit 02f9820 on the
  layout of trial a4 (DEF SHA-1 05c77486): SIGNOFF PASS at both grades,
  and ``make checks`` passed.

The first attempt met the grade. The fix of the scan enable tree changed
the layout but kept the grade met, with +37.9 ps of setup at 909 ps in
signoff-11 against +48.3 ps on trial a1.

Release 1.2 at 909 ps
---------------------

Sign-off of base12_1g1::

  FAIL  slack        35 of 36 items passed, 269 s
          fail setup/func/SS: -0.02776 ns (at least 0), u_mac_array.g_lane[24].u_lane.first_q$_DFF_P_/QN to u_mac_array.g_lane[24].u_lane.acc_low[15]$_DFF_P_/D; 204 of 23997 endpoints miss, by 1.663 ns in all
  SIGNOFF FAIL vocoder_1g1 (not signed off): 7 passed; failed: slack; not run: lock, design, bench, ...

Hold passed, with +8.1 ps at SS and +6.6 ps at FF, both at ``scan_in[8]``
into ``u_bcast.g_group[4].row_reg[5]``. The 204 failing endpoints were grouped
by their worst path, as the run's slack list at SS gives them
(``timing/func/SS`` of the run):

.. list-table:: Endpoints that miss setup at SS, release 1.2 layout at 909 ps (base12_1g1)
   :header-rows: 1

   * - unit
     - from
     - to
     - endpoints
     - worst (ps)
   * - MAC lanes
     - ``first_q``
     - ``acc_low`` (bits 0 to 15 of the accumulator)
     - 12
     - -27.8
   * - MAC lanes
     - ``u_bcast.g_group[g].activation``
     - ``product``
     - 51
     - -25.3
   * - MAC lanes
     - ``first_q``
     - ``carry``
     - 2
     - -3.9
   * - requantizers
     - ``u_post.scale_0``
     - stage 1, ``high_1``
     - 12
     - -20.2
   * - requantizers
     - ``u_post.scale_0``
     - stage 1, ``low_1``
     - 3
     - -7.4
   * - requantizers
     - ``high_1``
     - stage 2, ``shifted_2``
     - 33
     - -14.4
   * - requantizers
     - ``low_1``
     - stage 2, ``shifted_2``
     - 12
     - -2.0
   * - requantizers
     - ``shifted_2``
     - stage 3, ``out_value``
     - 25
     - -14.2
   * - weight loader
     - ``wgt_tvalid``
     - ``wgt_wr_data``
     - 52
     - -19.5
   * - weight loader
     - ``wgt_tvalid``
     - ``wgt_tready``, ``row``
     - 2
     - -4.4

That is 65 endpoints in 27 of the 32 lanes, 85 in all four requantizers
and 54 behind the weight port. ``make paths`` at 909 ps on the same layout
with the run's SS extraction finds the same worst path at -28.1 ps
(runs/paths.rst). The count of 22 endpoints at 909 ps in that file came
from signoff-3, the layout of release 1.0, and no longer holds.

Causes
------

Three causes were read from the paths.

* The flow closed at 1000 ps, so nothing was repaired for 909 ps. Release
  1.2 kept +63.2 ps at 1.0 GHz (signoff-9), and the 204 endpoints are those
  that kept less than the 91 ps that the shorter period takes. The lane
  accumulator is the clearest case. ``first_q`` drove 14 loads through one
  INVx1 with 145 ps of slew, which repair left at 1000 ps because the path
  kept more than the flow's margin.
* Hold repair padded the weight port on the register side of its last gate.
  The select gate of the row register is shared by ``wgt_tdata`` and the
  late ``wgt_tvalid`` enable, so a hold cell behind it delays the enable as
  well. On signoff-3 that was 125 ps of hold cells. On release 1.2's layout,
  58 of the 256 ``wgt_wr_data`` bits have a hold cell at D, and the worst
  ``wgt_tvalid`` path carries ``hold11790`` (29.3 ps) at the flop, a port
  buffer of 66.4 ps and a buffer driving 41 loads (one-off query on the
  base12_1g1 extraction).
* The port budgets count from the register at the mean clock arrival. The
  flow picked that register before the clock tree's wires had parasitics,
  and sign-off picks it after extraction, so the flow's hold repair of port
  paths aimed at another budget. On release 1.2 that left ``scan_in[8]``
  with +8.1 ps of hold at SS, against +27.1 ps on release 1.1.

Attempt 1
---------

Commit d56804e changes the flow in three ways, and commit a23f2fb runs
both configurations from ``make signoff`` and CI without touching the
layout.

* ``CORE_PERIOD ?= 909`` in the Makefile sets the functional clock of
  synthesis and layout, and a stamp redoes the stages when it changes.
  Synthesis gives 48,460 cells by sign-off's count, against 46,633 at
  1000 ps (its own log counts the eight SRAMs too).
* ``read_constraints`` in ``flow/load_corners.tcl`` reads the constraints
  again after every parasitics estimate and after extraction, so the flow
  takes its budget reference as sign-off does.
* ``port_gate_nets`` in ``flow/load_corners.tcl`` collects the nets from the
  last gate of each input port into a register, and hold repair leaves them
  alone, so the padding goes on the port side of the gate. The clock tree
  and global route logs of trial a1 both report::

    repair_hold: 331 nets behind the last gate of an input port kept from padding

The budget reference now lies within 0.1 ps of sign-off's. The arrivals
were measured on trial a1 with sign-off's extraction, each as the middle of its
early and late arrival:

.. list-table:: Reference register of the port budgets, trial a1
   :header-rows: 1

   * - register
     - chosen by
     - SS (ps)
     - FF (ps)
   * - mean of the ``clk`` sinks
     -
     - 227.86
     - 136.77
   * - ``u_mel_in.mel_wr_data[35]``
     - sign-off at SS
     - 227.86
     - 137.00
   * - ``u_mac_array.g_lane[21].u_lane.shadow[7]``
     - sign-off at FF
     -
     - 136.79
   * - ``u_mel_in.fifo[0][14]``
     - the flow, constraints read after extraction
     - 227.93
     - 136.87
   * - ``u_bcast.read_reg[289]``
     - the flow, constraints read before
     - 226.53
     - 134.62

Sign-off of trial a1 at 909 ps (``build/signoff/a1_1g1``)::

  PASS  slack        36 of 36 items passed, 274 s
  figures: period_ns=0.909 setup_slack_ns=0.048259 hold_slack_ns=0.009917 timed_endpoints=48134 exceptions=14 excepted_endpoints=308 max_delays_ns=1.909
  SIGNOFF PARTIAL vocoder_1g1 (not signed off): 8 passed; not run: lock, design, bench, ...

The worst setup path is now ``wgt_tvalid`` into the loader's row counter
``u_wgt_load.row[6]`` (+48.3 ps), and no ``wgt_wr_data`` bit has a hold cell
at D. The port buffer on that path takes 27.4 ps and the largest fanout is
8. The lane accumulator keeps +110.0 ps. Repair at 909 ps put a BUFx3 and an
INVx3 behind ``first_q``'s first inverter, driving 24 and 25 loads, and the
data path fell from 875 to 736 ps. Hold at SS rose to +26.6 ps, the level of
release 1.1, and hold at FF is +9.9 ps, both at ``scan_in[15]`` into
``u_apb_regs.apb_prdata[11]``. At 1000 ps (``build/signoff/a1_1g0``) every
timing group passes too, with +139.3 ps of setup at SS on the same port
path.

Means of the release's goals
----------------------------

The goals of release 1.3 name seven means for the faster clock. Attempt 1
used two of them. It met every timing group at both periods, so the
others were left alone rather than change the layout without a failing path to
justify it.

.. list-table::
   :header-rows: 1

   * - mean
     - used
     - on trial a1
   * - SLVT on the critical cones
     - no
     - No swap was added. Synthesis and repair at 909 ps chose 874 SLVT
       cells (1.5%), fewer than the 1,071 (1.8%) of release 1.2.
   * - the weight port's hold padding
     - yes
     - ``port_gate_nets``, with no hold cell left on the row data.
   * - fanout of ``wgt_tvalid``
     - no
     - Repair at 909 ps left a fanout of 8 on the worst path, where release
       1.2's layout had 41.
   * - clock arrival at the port registers
     - yes, the budget reference
     - The reference now follows sign-off's. The port registers' own clocks
       were not moved, and their skew of 22.1 ps is within the
       specification's 45.5 ps.
   * - the clock tree
     - no
     - The settings are those of release 1.2. Insertion at SS fell from
       299.4 to 270.6 ps.
   * - useful skew
     - no
     - The tree is balanced as before. No group needed it.
   * - placement of the weight loader and the lane groups
     - no
     - The floorplan and placement scripts are those of release 1.2.

The unused means stay open for a faster grade, and runs/paths.rst lists
what the paths of trial a1 would call for first.

Figures before and after
------------------------

.. list-table:: Sign-off's timing groups, functional mode unless named
   :header-rows: 1

   * - figure
     - release 1.2 at 909 ps (base12_1g1)
     - trial a1 at 909 ps
     - trial a1 at 1000 ps
     - release 1.2 at 1000 ps (signoff-9)
   * - setup at SS
     - -27.8 ps, 204 endpoints, TNS -1.663 ns
     - +48.3 ps
     - +139.3 ps
     - +63.2 ps
   * - setup at TT
     - +84.9 ps
     - +126.2 ps
     - +217.2 ps
     - not recorded
   * - hold at SS, FF
     - +8.1, +6.6 ps
     - +26.6, +9.9 ps
     - +26.6, +9.9 ps
     - +8.1, +6.6 ps
   * - scan shift, setup at SS
     - +821.9 ps
     - +807.0 ps
     - +807.0 ps
     - +822 ps
   * - global stall at SS, TT, FF (``make stall-slack``)
     - not run
     - +143.8, +349.8, +464.5 ps
     - +234.8, +440.8, +555.5 ps
     - +157.9, +402.4, +539.5 ps

The stall check was not run on release 1.2's layout at 909 ps. ``make
paths`` gives its global stall group +66.9 ps at SS there.

.. list-table:: The two layouts
   :header-rows: 1

   * - figure
     - release 1.2
     - trial a1
   * - cells synthesized
     - 46,633
     - 48,460
   * - standard cells, SLVT (``make vt-check``)
     - 58,415, 1,071 (1.8%)
     - 60,019, 874 (1.5%)
   * - utilisation (sign-off)
     - 57.8% (signoff-9)
     - 58.3% (signoff-10)
   * - spare cells, tie cells, clusters (flow log)
     - 728, 52, 52
     - 784, 56, 56
   * - clk insertion and skew at SS (``make clock-check``)
     - 299.4, 42.4 ps
     - 270.6, 37.2 ps
   * - clk insertion and skew at FF
     - 184.2, 30.8 ps
     - 162.3, 21.9 ps
   * - clk mean arrival, skew and port skew at SS (sign-off)
     - 251.7, 41.3, 8.0 ps
     - 227.9, 33.9, 22.1 ps

Sign-off figures of release 1.2 are those of base12_1g1, and the checks'
figures those of release-1.2.rst. The spare rule and its 30 clusters by unit
are unchanged, and placement left four more 25 um squares that needed a
cluster of their own (26 against 22).

signoff-10
----------

signoff-10 ran ``make signoff SIGNOFF_FLAGS=--record`` in the working tree
at commit fb036e9 on the layout of trial a1, both configurations and then
``make checks``. Both configurations passed, and so did the checks. The
layout of trial a1 was replaced after this run (next section), so
runs/release-1.3.rst gives the figures of signoff-11, and signoff-10's stay
here.

.. code-block:: text

   SIGNOFF PASS vocoder: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS vocoder_1g1: 30 passed; not applicable: antenna, levels, faults, record
   checks: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz (``signoff/vocoder.toml``)
     - 1.1 GHz (``signoff/vocoder_1g1.toml``)
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - DEF SHA-1
     - a75ba8e8, that of trial a1
     - the same DEF
   * - setup at SS, hold at FF
     - +139.3, +9.9 ps
     - +48.3, +9.9 ps
   * - SRAM power per 256x256 and 256x64 macro from the limits, total
       power (estimate)
     - 4.0 and 1.5 mW, 72.4 mW
     - 4.4 and 1.65 mW, 79.4 mW
   * - static drop, worst rail
     - 0.719% (VDD, 5.04 mV)
     - 0.789% (VDD, 5.52 mV)
   * - DRC, LVS
     - 0 violations on sign-off's 90 windows, clean
     - the same 90 windows, clean
   * - ``make checks``
     - PASS, the stall at both periods
     -

Scan enable tree
----------------

After signoff-10 the scan enable was examined on the layout of trial a1.
Scan stitching builds a balanced tree from ``scan_en`` to every SE pin and
clock gate test enable, three levels of BUFx4 deep. On trial a1 it left
the clock tree stage as buffer chains up to 14 deep, and ``scan_en``
reached its last SE pin 0.86 ns after the port at SS with a 20 ps input
slew, against 0.50 ns on release 1.2. The functional constraints hold
``scan_en`` low, so its nets are untimed there, and setup and hold repair
at 909 ps were free to buffer and resize them as they liked. No timing
group of sign-off sees this, because the shift mode has a 10 ns period
and the functional mode does not time the nets at all.

Commit 9527f0b holds the tree's nets and buffers during setup and hold
repair in the clock tree and global route stages, and leaves them open to
design repair, which keeps the slew and load limits. Both stages'
logs report::

  hold_scan_enable: 585 buffers of the scan enable tree held
  hold_scan_enable: 585 buffers of the scan enable tree released

The fix was reached in three trials, each the flow at ``CORE_PERIOD=909`` timed
by sign-off's timing groups at 909 ps (``build/signoff/aN_1g1``):

* a2, the tree held and BUFx4 at every level. Timing passed, but the worst
  slew at SS was 313.5 ps at ``scan_enable_buffer_527/A`` against the
  kit's 320 ps. The nets above the leaves join up to 32 buffers each,
  spread over the die.
* a3, BUFx12f above the leaves, still 32 to a net. The slew stayed at
  313.3 ps (``scan_enable_buffer_516/A``), so it is the wire of a 32-buffer
  net that sets it and not the driver.
* a4, BUFx12f above the leaves with at most 8 buffers to a net
  (``scan_enable_trunk_fanout`` in ``flow/settings.tcl``). The worst slew
  is 252.2 ps on a hold cell (``hold5603/Y``), as on trial a1 (250.5 ps on
  ``hold10808/Y``).

.. list-table:: Trials at 909 ps, sign-off's timing groups, all PASS
   :header-rows: 1

   * - figure
     - a1 (signoff-10)
     - a2
     - a3
     - a4 (signoff-11)
   * - tree above the leaves
     - taken apart by repair
     - held, BUFx4, fanout 32
     - held, BUFx12f, fanout 32
     - held, BUFx12f, fanout 8
   * - setup at SS
     - +48.3 ps
     - +44.2 ps
     - +37.4 ps
     - +37.9 ps
   * - hold at FF
     - +9.9 ps
     - +6.6 ps
     - +8.5 ps
     - +8.3 ps
   * - worst slew at SS (limit 320 ps)
     - 250.5 ps, hold cell
     - 313.5 ps, scan enable tree
     - 313.3 ps, scan enable tree
     - 252.2 ps, hold cell

On the layout of a4 the tree is four buffer levels deep throughout: one
BUFx12f at the root, 8 and then 64 BUFx12f, and 512 BUFx4 leaves (a count
on the final DEF). ``scan_en`` reaches its last SE pin 362 ps after the port at SS, the
flop's setup included, with a 20 ps input slew (one-off query, integration
notes), against 863 ps on a1 by the same measure.
The layout kept was a4, whose DEF (SHA-1 05c77486) commit 02f9820 built, with the
release views rebuilt from it and the LEF unchanged.

Holding the tree cost setup at 909 ps. The worst path moved from
``wgt_tvalid`` into ``u_wgt_load.row[6]`` (+48.3 ps on a1) to
``wgt_tdata[118]`` into ``u_wgt_load.wgt_wr_data[246]`` (+37.9 ps), still
on the weight port. Where the 10.4 ps went was not traced. Hold at FF
fell from +9.9 to +8.3 ps, which is still above release 1.2's +6.6 ps.

signoff-11
----------

signoff-11 is the release build. It ran ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 02f9820, with its
build folder outside the clone and an empty home directory: the flow from
synthesis, release 1.2 rebuilt from its commit for the frozen boundary,
both configurations and then ``make checks``. Its final DEF has the SHA-1
05c77486 of trial a4. The run took 2,421 s and passed::

   SIGNOFF PASS vocoder: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS vocoder_1g1: 30 passed; not applicable: antenna, levels, faults, record
   checks: PASS

.. list-table:: signoff-10 (trial a1) and signoff-11 (trial a4)
   :header-rows: 1

   * - figure
     - signoff-10, 1.0 GHz
     - signoff-11, 1.0 GHz
     - signoff-10, 1.1 GHz
     - signoff-11, 1.1 GHz
   * - setup at SS
     - +139.3 ps
     - +128.9 ps
     - +48.3 ps
     - +37.9 ps
   * - setup at TT
     - +217.2 ps
     - +210.5 ps
     - +126.2 ps
     - +119.5 ps
   * - hold at SS, FF
     - +26.6, +9.9 ps
     - +30.8, +8.3 ps
     - +26.6, +9.9 ps
     - +30.8, +8.3 ps
   * - scan shift, setup at SS
     - +807.0 ps
     - +783.1 ps
     - +807.0 ps
     - +783.1 ps
   * - global stall at SS, TT, FF (``make stall-slack``)
     - +234.8, +440.8, +555.5 ps
     - +193.6, +418.2, +542.8 ps
     - +143.8, +349.8, +464.5 ps
     - +102.6, +327.2, +451.8 ps
   * - power on the workload (estimate)
     - 72.4 mW
     - 72.5 mW
     - 79.4 mW
     - 79.5 mW
   * - static drop at the base offset (estimate)
     - 0.719%
     - 0.778%
     - 0.789%
     - 0.853%

.. list-table:: The two layouts of release 1.3
   :header-rows: 1

   * - figure
     - trial a1 (signoff-10)
     - trial a4 (signoff-11)
   * - placed cells, cell area, utilisation (sign-off)
     - 60,122, 9,130 um2, 58.3%
     - 61,119, 9,164 um2, 58.4%
   * - standard cells, SLVT (``make vt-check``)
     - 60,019, 874 (1.5%)
     - 61,016, 1,142 (1.9%)
   * - wire length (sign-off)
     - 461,011 um
     - 462,000 um
   * - clk insertion and skew at SS (``make clock-check``)
     - 270.6, 37.2 ps
     - 284.2, 39.1 ps
   * - clk insertion and skew at FF
     - 162.3, 21.9 ps
     - 173.5, 25.6 ps
   * - clk mean arrival, skew and port skew at SS (sign-off)
     - 227.9, 33.9, 22.1 ps
     - 242.3, 35.3, 19.7 ps
   * - spare and tie cells, clusters, farthest logic cell
     - 784, 56, 56, 65.3 um
     - 784, 56, 56, 64.6 um

Synthesis gave the same 48,460 cells, so the 997 more placed cells and
the 268 more SLVT cells come from the layout stages. The held tree has 585
buffers, 73 of them BUFx12f. The difference was not broken down by
stage or by unit. Every figure still meets its limit at both grades, and
runs/release-1.3.rst sets them beside release 1.2's.

What failed or was not checked
------------------------------

* base12_1g1 failed setup at SS, which is why the layout was redone.
* Both runs of trial a1, base12_1g1 and trials a2 to a4 cover sign-off's
  timing groups only. Bench, equivalence, DRC, LVS, power, IR drop and the
  frozen boundary came with signoff-10 on the layout of trial a1 and with
  signoff-11 on that of trial a4, which passed them at both grades.
* Trials a2 and a3 passed every timing group. They were set aside for the
  slew of the scan enable tree, which came within 6.5 ps of the kit's
  limit, not for a failure.
* The first start of signoff-11 stopped when the disk filled and was
  started again in the same clone at the same commit. Only the second
  start's results are used.
* Of the project's checks, only ``clock-check``, ``stall-slack`` and
  ``vt-check`` ran on trial a1. The spare count is from the flow log, and
  ``spare-check``, ``scan-shift``, ``reset-x`` and ``final-equivalence``
  did not run on the trial. All of them ran and passed in signoff-10 on
  the same layout.
* ``make paths`` read the constraints before the parasitics until commit
  0c4d56d, as the flow did before commit d56804e, so on trial a1 it counted
  the budgets from ``u_bcast.g_group[7].skid[0]`` (241.37 ps at SS). That
  put every input port path 15 ps below sign-off's (+33.3 against
  +48.3 ps). The fixed script gives +47.7 ps (runs/paths.rst). The figures
  of this record are sign-off's.
* The port skew rose from 8.0 ps on release 1.2 to 22.1 ps on trial a1 at
  ``u_wgt_load.phase[0]``, and is 19.7 ps on trial a4 at
  ``u_wgt_load.wgt_wr_data[240]`` (runs/release-1.3.rst). It is within the
  limit, and why the tree clocks these registers late was not traced.
* The scan enable tree was measured by one-off queries (its depth on the
  final DEF, its delay at SS). Neither mode of the constraints times it,
  and no check of the project holds it to a depth or delay.
* The 10.4 ps of setup at 909 ps, and the 0.06 points of static drop at
  the base offset, that trial a4 gave up against trial a1 were not traced.
* The accumulator's gain was read on its worst path only.
* Every figure through the SRAMs rests on their typical-only model and is
  an estimate.

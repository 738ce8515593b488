Verification
============

The engine is checked against a bit-exact reference model written from the
specification (model/vocoder_model.py). The model computes every layer
directly from its formula, and separately replays the planned passes against
its own copy of the history store, so a case is only written when both give
the same PCM and no pass reads an overwritten entry. The testbench
(tb/tb_vocoder.sv) streams the model's weights, mel frames and pass order
into the RTL and compares every PCM sample and ``pcm_tlast``, the STATUS bits
and counters, and the handshake outputs around every reset. Its runs and
cases are listed in tests/README.rst.

Release 1.1 adds the IDENT register by an ECO. Its testbenches, model and
cases are those of release 1.0 with the patch eco/ident_tests.patch, which
make applies to a copy beside the patched RTL. In release 1.1 every run reads
IDENT after power-up, for every case and at the end of each run, and checks
it against the value in the interface specification and against the model.
A write to IDENT must leave it and CONFIG unchanged. The lane-busy figure
takes its lane count from IDENT.

Release 1.3 changes no RTL, testbench, model or case. Its 1.1 GHz grade runs
the same top-level testbench with ``clk`` at 909 ps and ``pclk`` still at
100 MHz, and IDENT must still read 0x0102_1020. On the workload the lanes
are busy 87.6% of the cycles at 909 ps, against 87.7% at 1.0 GHz (lock,
design and bench of both sign-off configurations at commit fef46aa, and
again in run signoff-11). The simulator steps in picoseconds, so the runs
apply a period of 0.91 ns, which sign-off reports and accepts for the
grade. The testbench turns the workload's elapsed time into cycles with the
nominal 0.909 ns, so at the grade it counts about 266 cycles too many, and
the 0.1 point between the two lane figures comes from that and not from the
design. The testbench is that of release 1.2 and is not changed here
(design review, row E2).

Two further testbenches of the same top count for coverage and mutants
(``[[extra_bench]]`` in each release's sign-off configuration). Sign-off leaves them out
of its release figures.

* ``tb/tb_forced_stall.sv`` forces the registered stall flags of all twelve
  regional copies at random edges of channel-parallel passes that read a
  weight row every cycle, as single edges, runs of two to eight edges and
  combs of single edges one or two cycles apart. It checks every PCM sample
  of the workload, deep, tiny, dilations_a and shifts_a cases against the
  model, and at the SRAM and clock-gate pins that each forced edge read no
  weight row and clocked no lane group. It has to reach inside the design,
  which the top-level testbench must not, so the flag module is kept as
  written in the mutant runs (``[[mutants.keep]]``).
* ``tb/tb_descriptor_limits.sv`` writes descriptors outside their legal
  range in 29 classes, runs them under random traffic and stops them. It
  checks that every APB access completes, that BUSY is clear and both inputs
  discard by the time the STOP write completes, and that the next legal case
  gives every PCM sample exactly. The values with a defined effect in the
  interface specification run on a legal case and are checked sample by
  sample, and ROWS of 507 to 511 must end the first weight packet with
  ERR_HEADER.

Which stalls the ports reach
----------------------------

From the ports, the engine stalls on the PCM FIFO flag in a PCM pass when
the sink holds back, and on the prefetch-empty flag in a time-parallel pass
when a mel copy takes the SRAM that it reads. A missing mel frame or weight
bank holds the next pass at issue and raises no stall. A channel-parallel
pass can stall only for one cycle at its first history word, when a mel copy
collides with its first read, because each history word serves eight cycles
with two in flight. The weight-row skid of its lane groups (design review R1
and S5) is therefore reached only by forcing the flags. The top-level
testbench exercises the skid in time-parallel passes, where
``single_output`` loads a row every cycle, and the forced-stall testbench
in channel-parallel ones (22,406 forced edges over its three runs, each seen
to freeze the weight read and every lane group).

Where the checks run
--------------------

CI runs on every landing:

* lock, design and bench of both sign-off configurations, the grade's bench
  at 909 ps, and coverage and mutants once, on the 1.0 GHz configuration,
  because both grades share the RTL and the testbenches
  (``make ci-function``);
* the flow through global placement and scan stitching at 909 ps, its stage
  and floorplan checks, the equivalence of the stitched netlist with the RTL,
  and the early sign-off of both grades on that placement (``make ci-flow``);
* the model's own check (``make model-check``) and the ECO replay
  (``make ci-eco``).

``make signoff`` rebuilds the layout from a clean checkout and runs both
configurations, each into its own folder (build/signoff/vocoder and
build/signoff/vocoder_1g1). It then runs ``make checks`` on the one layout,
where ``make stall-slack`` reports the stall's slack at 1000 and at 909 ps.
The other checks do not depend on the period and run once.

What has been run
-----------------

The RTL, testbenches, model and cases of release 1.3 are those of release
1.2, so the rows on the RTL stand for both releases. The rows on netlists
and on the layout are given for each release.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - result
     - where
   * - the model's own tests and case check
     - pass
     - ``make model-check``
   * - twelve testbench runs in Verilator
     - pass, 87.7% lanes busy on the workload, IDENT (0x0102_1020) checked in
       every run
     - ``make function`` (sign-off bench, signoff-9 and signoff-11)
   * - the same twelve runs with ``clk`` at 909 ps
     - pass, 87.6% lanes busy on the workload, IDENT checked in every run
     - bench of the 1.1 GHz configuration, commit fef46aa and signoff-11
   * - the same runs on the synthesized and the final netlist, from three
       random starts and from all ones, release 1.2
     - pass
     - sign-off gatesim (signoff-9)
   * - the same on the netlists of release 1.3, at both grades
     - pass, all 24 runs of each configuration (twelve on the synthesized
       and twelve on the final netlist, each from three random starts and
       from all ones)
     - sign-off gatesim (signoff-11)
   * - forced-stall testbench, three runs
     - pass, 22,406 forced edges, each seen to freeze the weight read and
       every lane group
     - sign-off coverage and mutants (signoff-9)
   * - descriptor testbench, six seeds
     - pass, 29 classes of values outside their range
     - sign-off coverage and mutants (signoff-9)
   * - four-state simulation of both resets at the minimum length
     - every control output known from the third edge in reset
     - ``make reset-x`` (signoff-9 and signoff-11)
   * - scan shift through all 16 chains of the final netlist, the 104
       spare flops left out, release 1.2
     - 128 bits a chain, no error
     - ``make scan-shift`` (signoff-9)
   * - the same on the final netlist of release 1.3, the 112 spare flops
       left out
     - 128 bits a chain, no error
     - ``make scan-shift`` (signoff-11)
   * - coverage
     - 100% of lines and branches with all testbenches
     - sign-off coverage (signoff-9, and both configurations of signoff-11)
   * - mutants
     - 28 of 30 and 20 of 20 caught with all testbenches, 28 of 30 and 19
       of 20 with the top-level testbench alone
     - sign-off mutants (signoff-9, and both configurations of signoff-11)
   * - the same runs in the four-state simulator, and in Verilator from
       random initial values
     - pass
     - run by hand, not in CI
   * - equivalence of the stitched netlist with the RTL
     - proved
     - ``make ci-flow``
   * - equivalence of the routed netlist with the RTL
     - proved
     - ``make final-equivalence`` (release 1.0 in signoff-3 and signoff-4,
       the ECO layout of release 1.1 against its RTL in signoff-6, release
       1.2 with its spare and revision cells in signoff-9)
   * - equivalence of the routed netlist of release 1.3 with the RTL
     - proved, with its spare and revision cells and ``scan_en`` held low
     - ``make final-equivalence`` (signoff-11)
   * - the ECO stage, replaying the change of release 1.1 on release 1.0
     - 88 cells added, 81 removed, none moved or resized, the DEF of release
       1.1 bit for bit, and the patched netlist proved against the sources
       of release 1.1
     - ``make ci-eco``, in CI

Sign-off's own equivalence check of run signoff-3 proved all but 631 of
35,388 compare points, the lane products, which it took from 20,000 random
cycles (632 in both configurations of signoff-11). The routed netlist's
proof above covers them.

Known weaknesses
----------------

These are open and stay listed until a test covers them.

* The weight-row skid under a stall in mid-pass of a channel-parallel layer
  is tested only by forcing internal flags, as above. A scratch simulation
  that forced the flags before the forced-stall testbench existed found and
  fixed one lost-row bug.
* Two mutants survive in the draws of runs signoff-4, signoff-6, signoff-9
  and signoff-11.

  - Bit 6 of a time-parallel tap offset set (sched.sv, ``word_tap_rel``).
    Its only use is the sign, which a legal reach of at most 31 never
    changes. A descriptor with a reach above 64 shows it (the descriptor
    testbench runs a reach of 98, where a scratch copy with the mutant
    changed 8 of 40 samples), but the output of such a run is unspecified,
    so no test can fail on it.
  - The core reset's clear of the regional stall flag copy of lane group 3
    stuck off (vocoder.sv, ``group_stall``). The group's clock enable also
    needs ``front_active``, which the same reset clears at the same edge, and
    one cycle into the reset the flags' next value is zero, so the copy's
    value never reaches the clock gate. We know of no input that shows it. It entered the
    draw when the flag module was kept as written for the forced-stall
    testbench (its own mutant, which the draw held before, left it), and
    the sign-off proof cannot see through the kept module to replace it.
* WGT_IN_PACKET and MEL_IN_FRAME are checked only while no run is active.
  Two errors in one cycle, STOP together with an error, counter wrap,
  FRAME_SAMPLES of 8191 and unaligned ring bases are not targeted.
* The lane-busy figure takes the lane count from IDENT, but the cases and
  the weight source still assume 32-lane rows of 256 bits. A derivative with
  another lane count needs new cases, and its IDENT fails the exact check of
  0x0102_1020 on purpose.
* The ECO stage finds changed logic by simulating both netlists on 16,384
  random patterns per source, which is not a proof. The patched netlist is
  then proved equal to its new RTL (``make eco-equivalence`` and sign-off's
  equivalence), which would fail on a change that the patterns missed.
* The ECO stage does not map a patch onto the spare cells, so no test has
  taken a change through metal alone. The spare cells themselves are only
  checked for presence, ties and placement, not used in any simulation.
* For an APB access that meets a core reset, the testbench accepts a normal
  completion within 50 ns of the reset's assertion, because the response can
  already be in the crossing.

Project checks seen to fail
---------------------------

Each of the project's own checks was run once on a bad input and failed as
it should. The bad inputs were scratch copies and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - what it printed
   * - ``check_floorplan``
     - placed DEF with ``u_wgt_a0`` turned to N and ``wgt_tvalid`` moved west
     - ``FAIL macro u_wgt_a0 is N, planned FN``, ``FAIL pin wgt_tvalid is on
       the west edge, planned north``
   * - stage check (``ci-constraints``)
     - SDC with ``pcm_tlst``, overlapping history macros, a buffer off the
       supply
     - ``matches nothing: get_ports pcm_tlst``, ``pcm_tlast`` unconstrained,
       ``u_hist_2`` overlapping ``u_hist_3``, a VDD pin not on a power net
   * - ``stall-slack``
     - SDC with a 600 ps clock; SDC with a false path from the flags
     - ``stall: FAIL ss: negative slack on the stall``; ``stall: FAIL ss: no
       timed path from the stall flags``
   * - ``clock-check``
     - placed database with no tree; SDC with a 60 ps clock-path slew limit
     - ``clock: FAIL ss: no clock tree``; ``clock: FAIL ss: clock slew over
       the limit``
   * - ``vt-check``
     - DEF with every cell changed to SLVT
     - ``check_cells: FAIL SLVT takes 100.0% of cells, over 32%``
   * - ``reset-x``
     - the RTL before 5df193c
     - ``reset_x: pcm_tlast is x at 2.550 ns``
   * - ``scan-shift``
     - netlist with two scan inputs swapped; a scan enable tied low
     - ``chain 1 stops after 750 flops without reaching scan_out[1]``;
       ``chain 3 on clk, 749 flops, 128 bits compared, 128 wrong``
   * - testbench
     - a corrupted expected PCM file
     - ``BENCH FAIL: workload: sample 298: expected 0bad, seen 0444``
   * - case check (``make_cases.py --check``)
     - a stale case on disk
     - fails and names the case
   * - GDS merge, fill stage
     - the cell GDS missing; no filler cells
     - exit 1; ``rows have gaps``
   * - equivalence (``ci-flow``)
     - the stitched netlist with one NAND2 changed to an AND2
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, ``equivalence: exit 1, not
       proved``
   * - forced-stall testbench
     - the RTL with the skid term of lane group 4 removed
     - ``BENCH FAIL: workload: sample 0: expected e395, seen e393`` (every
       run of the top-level testbench passes on it)
   * - descriptor testbench
     - the RTL with the PCM FIFO count left by STOP
     - ``BENCH FAIL: trial 2 (OUTS 0): pcm_tvalid 1 after STOP``
   * - ``paths``
     - a missing Liberty file; a corner without one SRAM's view; SDC with a
       false path from the stall flags
     - ``paths: FAIL ff: no Liberty file``; ``paths: FAIL ff:
       fakeram_256x64 has no timing view``; ``paths: FAIL ss: no timed path
       in the group global stall``
   * - ``view-check``
     - fast model with 20 ps added to one hold table; LEF with one pin moved
       0.144 um and the M6 obstruction removed
     - a miss of +20.00 ps at that pin; two misses, the pin and M6
   * - ``timing-summary``
     - a truncated SPEF; a SPEF without 1,217 nets; a WNS over the tolerance
       against sign-off's
     - ``read_spef`` error; ``1216 loaded nets without parasitics``; the
       differing figure
   * - ``bump-check``
     - a committed source file with one point moved by 100 um
     - ``bump-check: signoff/bumps/shift_y.toml does not match the layout``
   * - check scripts' parasitics
     - no extraction of the routed DEF
     - ``parasitics: a routed database needs its extraction in
       CHECK_PARASITICS``
   * - testbench, release 1.2
     - a bench that still expects release 1.1's IDENT, on the RTL of release
       1.2
     - ``BENCH FAIL: after power-up: IDENT reads 01021020 (LANES 32, SLOTS
       16, MINOR 2, MAJOR 1), expected 01011020``
   * - testbench, release 1.1
     - the RTL of release 1.0; a case whose IDENT differs from the model's; an
       RTL in which a write to IDENT also writes CONFIG
     - ``BENCH FAIL: after power-up: IDENT reads 00000000 (LANES 0, SLOTS 0,
       MINOR 0, MAJOR 0), expected 01011020``; ``IDENT reads 01011020, the
       model gives 01011018``; ``CONFIG after a write to IDENT: register 004
       reads 1efe000f, expected 0a5a0005``
   * - ``release_build`` (the rebuild of a release, and the ECO's start)
     - release 1.0 held to a wrong SHA-1; a clone of depth one
     - ``the rebuilt DEF of release 1.0 has SHA-1 ea7cfcb3..., and the
       release gave 0000...``; ``release 1.0 builds from commit 232a82a...,
       which this clone does not hold``
   * - ``eco-replay``
     - 89 cells expected as added
     - ``eco-replay: expected cells_added 89, the patch gave cells_added 88``
   * - ``check_stage.tcl`` and ``check_floorplan``, spare flops
     - the stitched database with one spare flop's clock cut from its tie
       cell, one's scan input moved to ``scan_en`` and one's scan enable cut
     - three unclocked pins reported; ``3 scan flops in no chain``
   * - ``spare-check``
     - the routed DEF without one spare inverter; the RTL's revision set to
       1.3
     - ``1 spare cells lost since placement`` and the cluster's mix;
       ``the revision cells give 0x0102, the RTL's revision is 0x0103``
   * - floorplan, ports
     - a netlist with an added port ``debug_in``
     - ``port debug_in belongs to no interface's edge``
   * - ``scan_chains``, spare flops
     - the final netlist with one spare flop's scan input on ``scan_en``
     - ``1 of 11323 scan flops are in no chain``
   * - ``view-check``, release 1.2 range
     - models with 20 ps on a hold arc, 1 fF on a pin, a wrong
       max_capacitance and 10 ps on a shift arc; a missing shift model; an
       unreadable slew; a cut table
     - 11 misses, each with its size; ``vocoder_shift_slow.lib is missing``;
       the session stops; ``does not end with the complete line``
   * - ``eco_compare.py``
     - a new netlist with one register renamed
     - ``eco_compare: registers or macros differ``
   * - ``drc_windows.py``
     - a folder without window GDS files
     - ``drc_windows: no window GDS in build/flow/drc``

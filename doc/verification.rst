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

Release 1.4 refuses a START that meets a unit's error in the same ``clk``
cycle (design review, row F1) and reads IDENT 0x0104_1020. All three
testbenches expect the new IDENT. The top-level testbench keeps every check
of release 1.3 and adds a directed test for F1, a check of the weight port's
waits (F3), a bound on an APB access across a core reset taken from the
interface specification (F2), and cycle counts on ``clk`` edges (E2). These
are described in the next section.

Checks added in release 1.4
---------------------------

START against an error
~~~~~~~~~~~~~~~~~~~~~~

The test ``start_meets_error`` builds the case of the interface
specification's row for a START in the cycle of an error. On the workload,
each of its 40 steps starts a run with the first weight header two cycles
after START, sends one mel frame and waits for the first pass, so FRAMES,
PASSES and SAMPLES read 1, 1 and 0. It then sends a header beat with
``wgt_tlast`` at a ``clk`` edge T, which stops the run, and a one-beat mel
frame at T + 1, whose error arrives one cycle after the run stopped. A START
write goes with them, its request edge (the ``pclk`` edge that ends the setup
phase) placed at T plus an offset. The offsets run from three ``clk`` periods
before T to two after it, in eighths of a period. The testbench places the
edge by holding ``pclk`` low for up to two ``pclk`` cycles before it, and
checks that the beats and the edge landed where planned.

Each step must end in one of the two outcomes that the interface
specification allows. Either the START is refused, with STATUS 0x0000_00B0
(ERR_HEADER, ERR_MEL_LEN and START_REFUSED) and the counters of the stopped
run, or it begins a run, with STATUS 0x0000_0001 and the counters cleared,
which the test then stops. A step that is refused while the step one
``clk`` period later begins a run met the error in its own cycle. The test
counts these steps and fails if there are none. It also checks that they are
exactly the steps whose request edge lies in the ``clk`` period before T,
where cycle 0 of the write (Run control in the interface specification)
falls on the mel error. Eight of the 40 steps met the error at both clock
periods. Sign-off allows twelve bench runs and all twelve were taken, so the
test runs after ``errors`` in the run ``+test=errors+start_meets_error
+seed=1``. A run's ``+test`` names one test or several joined by ``+``.

The mutant that removes the new term (``&& !error`` in ``start_accept``) is
the register file of release 1.3. The test was checked to fail on it. The
file from ``git show 02f9820:rtl/core_regs.sv`` went into a scratch copy of
design.json in place of rtl/core_regs.sv, with the one run
``+test=start_meets_error +seed=1``, and ``signoff run --only bench`` ran the
bench of a scratch configuration that includes the locked limits and the
block's common configuration (signoff/vocoder_block.toml) with that design
file. It failed at the first step in the error's cycle, for the reason of F1::

    BENCH FAIL: step 16, START request at -0.938 ns from the header error's
    edge neither began a run nor was refused: STATUS 00000020, FRAMES 0,
    PASSES 0, SAMPLES 0 (run 1 left 1, 1, 0)

The same run passes on the tree's RTL, as part of the bench of both sign-off
configurations.
``make f1-mutant``, which CI runs, repeats this check: it removes the term from
a copy of rtl/core_regs.sv with sed and must see the F1 test fail on it.
Sign-off's own draw of mutants holds four in rtl/core_regs.sv (the reset of
CONFIG and three in the descriptor writes), and the benches catch all four
(``signoff run signoff/vocoder.toml --only mutants`` in CI on commit 88a9cba).

Waits of the weight port
~~~~~~~~~~~~~~~~~~~~~~~~

After every header beat that the weight source sends in a run, ``wgt_tready``
must be low in the next two cycles. For the first header of a run, the
testbench finds cycle 0 of the START write from its request edge and checks
that ``wgt_tready`` stays low through cycle ``max(h + 2, LAST + 8)`` and is
high in the next, as the interface specification's table of waits gives. Runs
that the tests start in the usual way send the first header after the START
write has completed, around cycle 35, so they check a wait of exactly two
cycles. The first plan's wait is checked by ``start_meets_error``, once on the
tiny case (LAST 2, 8 cycles from a header in cycle 2) and 40 times on the
workload (LAST 12, 18 cycles). The check is left out once a fault is injected
and from STOP or a core reset on, because the run may have ended. Each run
prints how many headers it checked.

APB access across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test ``reset_crossing`` no longer accepts a normal completion up to 50 ns
after ``rst_n`` falls. A normal completion must raise ``apb_pready`` by the
third ``pclk`` edge after the fall, any completion by the fourth, and the
outcome must be the one that the interface specification's rule gives. The
testbench takes the third ``clk`` edge after the fall and the ``pclk`` edge
two cycles before the one at which a plain write raises ``apb_pready``,
measured at the start of the test. Besides the earlier reset in each ``pclk``
cycle of the write, the test now steps a core reset across the write in 1 ns
steps. At seed 1 the write's ``apb_pready`` rises 35 ns after its setup edge,
52 resets gave a normal completion and 15 gave PSLVERR, and normal completions
began with a reset 13.5 ns after the setup edge, as the rule gives for that
clock phase.

Cycles of the workload
~~~~~~~~~~~~~~~~~~~~~~

The testbench counts the ``clk`` edges from the START write to the edge on
which the last sample transfers, rather than dividing the elapsed time by the
nominal period.

.. list-table:: Workload, two frames, release 1.4
   :header-rows: 1
   :widths: 22 18 14 14 32

   * - clock
     - period applied
     - lanes busy
     - cycles
     - command
   * - 1.0 GHz
     - 1.000 ns
     - 87.7%
     - 242,169
     - ``signoff run signoff/vocoder.toml --only design,bench``
   * - 1.1 GHz grade
     - 0.910 ns
     - 87.7%
     - 242,180
     - ``signoff run signoff/vocoder_1g1.toml --only design,bench``

Release 1.3 gave 242,168 cycles at 1.0 GHz, half a cycle earlier because it
timed the last sample from the falling edge before it, and 87.6% at the grade
from its count at the nominal 0.909 ns. The eleven cycles between the two
grades come from the two APB accesses between START and the sources' first
beats, which last about 10% more ``clk`` cycles at the faster clock.

Changes to the testbenches since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``git diff --stat 02f9820 -- tb/`` gives::

    tb/tb_descriptor_limits.sv |   4 +-
    tb/tb_forced_stall.sv      |   2 +-
    tb/tb_vocoder.sv           | 389 ++++++++++++++++++++++++++++++++++++++++++---
    tb/weight_source.sv        |   3 +
    4 files changed, 370 insertions(+), 28 deletions(-)

* ``IDENT_RELEASE`` is 0x0104_1020 in all three testbenches, with the comments
  that name the release.
* ``pclk`` can be held low to place its next rising edge, which only
  ``start_meets_error`` uses.
* One process counts ``clk`` edges and records the START request edge, the
  third ``clk`` edge after ``rst_n`` falls and the last transfers of each port.
* The same process checks ``wgt_tready`` after every header of a run, and
  ``weight_source`` flags its header beat for it.
* The lane figure and the cycles printed at the end of each case come from
  the edge counts.
* ``reset_across_transfer`` takes an optional delay and checks the new bound
  and the predicted outcome, and ``reset_crossing`` adds the 1 ns steps.
* The test ``start_meets_error`` is new, with a task that starts a run with
  its first header right after START.
* ``+test`` takes several tests joined by ``+``, and each run prints its count
  of checked headers.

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

Checks added in release 1.5
---------------------------

Release 1.5 gives every SRAM a clock gate enabled by its select (design
review, rows G1 to G6). The function, the register map and IDENT are those
of release 1.4, so the top-level testbench, its cases and the descriptor
testbench are unchanged, and the bench's runs give the same figures
(242,169 cycles and 87.7% of lanes busy at 1.0 GHz). The forced-stall
testbench gains the checks of the gates. ``git diff --stat 57bd00a --
tb/`` gives ``tb/tb_forced_stall.sv | 136 +++``, ``1 file changed, 136
insertions(+)``, so no line of it was removed or changed:

* A second probe on every clock gate cell tells lane-group gates from SRAM
  gates by instance (``g_group[`` in its path) and takes the SRAM gates'
  enables back out of the lane-group count, so the existing check of each
  forced edge again sees exactly the eight lane-group gates. The testbench
  fails unless it finds eight lane-group gates and one other gate for each
  SRAM.
* A probe on every SRAM macro checks at each ``clk`` edge after reset that
  the macro's clock pin rose once if its ``ce_in`` or ``scan_en`` was high
  before the edge, and not at all otherwise. So a selected SRAM never misses
  its edge, and an unselected one is never clocked outside scan shift.
* A forced stalled edge may clock no weight SRAM for a read. History reads
  at such an edge are residual reads and prefetch refills, which the
  specification lets run outside the stall, so they are only counted
  (``FIGURE forced_hist_reads``).
* After the last check of a run, ``scan_en`` is forced high for four edges,
  at each of which every SRAM must be clocked (``FIGURE
  scan_enable_macro_edges``, 32).
* Each run prints its core edges and the clock edges of the history and
  weight SRAMs.

``make forced-stall`` runs the testbench's three runs in the four-state
simulator in a few seconds. It is one of ``make checks`` and runs in CI.
Three faults under tests/faults are planted by sign-off's ``faults`` check
(``[[fault]]`` in signoff/vocoder.toml), and ``make forced-stall`` must fail
on each with its own message:

.. list-table::
   :header-rows: 1

   * - fault
     - what it changes
     - first failure
   * - macro_gate_always_on
     - the weight SRAMs' gate enable tied high, which changes no output
     - an unselected SRAM clocked (``1 macro clock edges at a clk edge with
       ce_in 0``)
   * - macro_gate_read_term
     - the history SRAMs' gate opens on writes only
     - a selected SRAM not clocked (``0 macro clock edges ... ce_in 1``); the
       top-level testbench also fails on the PCM samples
   * - macro_gate_test_enable
     - the history SRAMs' gate test enable tied low
     - no edge with ``scan_en`` high (``... ce_in 0, test_enable 1``)

The gate enable is the SRAM's select itself, so a mutant of a term of
``hist_ce`` or ``wgt_ce`` changes both the gate and ``ce_in``. Sign-off's
draw is by text. In run signoff-15 it held ``u_hist.wb_hit[0]`` stuck at 0
(rtl/hist.sv, the write-back term of history SRAM 0's select, and so of its
gate enable) and the ``we_in`` pins of ``u_wgt_a0`` and ``u_hist_3`` stuck
at 0 in the wrappers, and the testbenches caught all three. The two
survivors are those of earlier releases (Known weaknesses). A mutant that
holds a gate open changes no output, and sign-off replaces it as proved, so
the planted faults above are what shows that the assertions catch it.

Checks added in release 1.6
---------------------------

Release 1.6 is a new layout of release 1.5's RTL in a smaller outline, so
the RTL, the model, the cases and every testbench are release 1.5's, and
the testbenches are locked (``signoff lock`` holds every file of tb/ to the
locked copy). The layout adds two things to check:

* ``make check-floorplan`` now follows each tdata bit of the weight, mel
  and PCM streams from its pin through at most four cells to its nearest
  register, and fails if that register stands more than 25 um away
  (Manhattan) in the placed DEF. It prints the worst distance of each
  stream. On release 1.6 these are 20.3 um (weight), 16.3 um (mel) and
  11.8 um (PCM). It no longer holds the starting utilisation to 53%, which
  the smaller outline leaves, but prints it against the plan's figure, and
  it holds the core to the size that the layout settings fix.
* The floorplan cuts each edge's pin order into stretches and stops on a pin
  that comes out of order. Sign-off's ``frozen`` check holds the ports and
  the pin order of every edge to release 1.5's DEF.

Checks added in release 1.7
---------------------------

Release 1.7 adds STATUS.PCM_HELD (bit 10), which records that the PCM sink
held off a beat while a run was active, and IDENT reads 0x0107_1020. The
model's MINOR is 7. The cases carry the model's IDENT in config.hex, so
model/make_cases.py writes them again, which changes that one line of each.
All three testbenches expect the new IDENT.

The top-level testbench counts the ``clk`` edges at which ``pcm_tvalid`` is
high and ``pcm_tready`` low since the last START that a test wrote, and
every run holds the existing STATUS reads to that count:

* After every START that begins a run, PCM_HELD reads 0. A run that follows
  one with back-pressure therefore shows the clear by an accepted START.
* At the end of each utterance it reads 1 exactly when the sink held a beat.
* After STOP it reads the same, unless every held beat came after the STOP
  request (see below).
* On the workload the sink never holds a beat, and PCM_HELD reads 0 at the
  end of the run and again after STOP.
* In ``apb_reset``, the first read after each ``presetn`` that follows a
  held beat must show the bit still set (more than 30 of the 40 resets at
  seed 1).

The new test ``pcm_held`` runs on ``tiny``. Its runs place the START
request half a ``clk`` period before an edge and start the sources eight
edges later, so the first PCM beat comes at the same edge in each of them,
1,304 edges after the request. A first run with a sink that is always ready
finds that edge and must leave PCM_HELD clear. Each later run holds off that
beat alone, for one cycle, and the testbench checks that the beat came and
was held where planned. Requests are placed as in ``start_meets_error``, and
cycle 0 of an access is counted as in Run control of the interface
specification. With ``t`` the cycle in which the beat is held, the test
checks:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - step
     - PCM_HELD
   * - STATUS read with cycle 0 in ``t - 2``, ``t - 1`` and ``t``
     - 0, and 1 in the read after it
   * - STATUS read with cycle 0 in ``t + 1`` and ``t + 2``
     - 1
   * - STOP with cycle 0 in ``t``, ``t + 1``
     - 1 after the run
   * - STOP with cycle 0 in ``t - 1``
     - 0, with the beat still offered and held in ``t``
   * - STOP with cycle 0 in ``t - 4`` to ``t - 2``
     - 0, with no beat offered
   * - in a run with the sink ready 30% of cycles: a START during the run,
       a write of all ones to STATUS, then ``presetn`` alone
     - kept at 1 each time, with START_REFUSED set
   * - after that run's STOP: ``presetn`` alone, a write of zero to STATUS,
       a START refused mid-packet
     - kept at 1
   * - an accepted START, then a run that a header error stops after held
       beats
     - 0 after START, 1 before and after the error
   * - six core resets in traffic, after PCM_HELD was read set (two at the
       minimum length, four longer, the last with ``presetn``)
     - 0 in the first STATUS read without PSLVERR after ``rst_n`` rises, with
       BUSY and the error bits

After each core reset the test reads STATUS back to back from the first
``pclk`` cycle. In every run so far the first of these reads ended with
PSLVERR (6 to 9 such reads over the six resets at seeds 1 to 12), so the
read that is judged is the first one that returns data.

The STOP steps show something that the testbench had not met before. A
STOP ends the run at the end of its cycle 0, but ``pcm_tvalid`` falls only
one cycle later, so a beat that becomes valid at the end of cycle 0 is
offered for one cycle outside the run and the sink can hold it off there.
PCM_HELD does not count it, as the interface specification's rule gives,
because the bit counts only cycles in which a run is active. This is why
``stop_run`` leaves the bit unjudged when every held beat came after the
STOP request.

The four-state reset simulation now also reads STATUS right after both
resets and again after its idle traffic. Each read that completes without
PSLVERR must return known bits with PCM_HELD clear, and at least one must
(both do at seeds 1 and 2).

Sign-off takes at most twelve bench runs, and all twelve are used, so
``pcm_held`` runs after ``core_reset`` in the run ``+test=core_reset+pcm_held
+seed=2``. ``make pcm-held`` runs it in the four-state simulator at seeds 1
and 2, in under a second each. Three faults in rtl/core_regs.sv are planted
under that target by sign-off's ``faults`` check (``[[fault]]`` in
signoff/vocoder.toml), and each fails it with its own message:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - fault
     - what it changes
     - first failure
   * - pcm_held_set_dropped
     - the set term removed, so the bit never sets
     - ``the read after one placed on a held beat: register 008 reads
       00000101, expected 00000400``
   * - pcm_held_start_clear_dropped
     - an accepted START no longer clears the bit
     - ``after a placed START: register 008 reads 00000501, expected
       00000001``
   * - pcm_held_reset_clear_dropped
     - the core reset no longer clears the bit
     - ``read of 008 gave unknown bits 00000X00``, the power-up read, because
       the bit starts unknown in four states

In two states, with registers starting at zero, the third fault shows in
``pcm_held`` as ``the first STATUS read after a core reset gave 00000400``
and in ``core_reset`` as a STATUS of 0x0000_0400 after the reset. Of the
twelve bench runs in the four-state simulator, the first fault fails six
(both ``stalls`` runs, ``slow_weights``, ``apb_reset``, ``reach`` and
``rings``), the second three (both ``stalls`` runs and ``rings``) and the
third all twelve, so the existing runs catch each of them as well. ``make
reset-x`` also fails on the third (``reset_x: STATUS is 00000X00``).

``git diff --stat f9157de -- tb/`` gives::

    tb/reset_x_tb.sv           |  24 ++++
    tb/tb_descriptor_limits.sv |   4 +-
    tb/tb_forced_stall.sv      |   2 +-
    tb/tb_vocoder.sv           | 332 ++++++++++++++++++++++++++++++++++++++++++++-
    4 files changed, 354 insertions(+), 8 deletions(-)

Every other line is added. The eight changed lines are these:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - line
     - change
     - reason
   * - ``IDENT_RELEASE`` in all three testbenches
     - 0x0104_1020 to 0x0107_1020
     - MINOR is 7
   * - the comments above the IDENT checks of tb_vocoder.sv and
       tb_descriptor_limits.sv
     - release 1.4 to 1.7
     - they name the release whose IDENT is checked
   * - ``expect_status`` after START in ``start_run``
     - mask 0x0000_00F1 to 0x0000_04F1
     - an accepted START clears PCM_HELD
   * - ``expect_status`` at the end of the utterance in ``finish_run``
     - mask 0x0000_04F1, and PCM_HELD expected when a beat was held
     - the bit follows the sink's back-pressure in the run
   * - ``expect_status`` after STOP in ``stop_run``
     - mask 0x0000_0301 to 0x0000_0701, with PCM_HELD expected when a beat
       was held before the STOP request, and the old mask when the only held
       beats came after it
     - STOP keeps the bit, and a beat offered after the run's end does not
       set it

The metal-only patch of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched layout is held to the new RTL by sign-off's ``equiv`` and
``rtl`` (11,331 registers, the new flop among them) and by its gate-level
simulation of the twelve bench runs on the routed netlist, and the patch
itself is proved by the ECO stage before it is placed. Sign-off's gate-level
simulation is what caught the first patch of release 1.7, which was proved
on the synthesized netlist of release 1.6 but read a net that repair had
turned around in the layout (runs/release-1.7.rst). Six bench runs failed
on it at the end of an utterance with PCM_HELD clear, and ``equiv`` found the
new register's next state different. The stage now compares with the
layout's own netlist. ``make scan-shift`` traces the chains of the routed
netlist, so it shifts through the new flop at position 513 of chain 10.

Checks added in release 1.8
---------------------------

Release 1.8 is a new layout of release 1.7's function for the 1.2 GHz grade.
The model and the cases are release 1.7's, and the testbenches are locked as
release 1.7's (``signoff lock`` holds every file of tb/ to the locked copy),
so no line of them changed. They pass unchanged at all three grades. In run
signoff-20 the twelve bench runs of each sign-off configuration passed, with
``clk`` at 1.000, 0.910 and 0.834 ns, the simulator's rounding of 909 and
833 ps.

.. list-table:: Workload, two frames, release 1.8, run signoff-20
   :header-rows: 1

   * - grade
     - period applied
     - lanes busy
     - cycles
   * - 1.0 GHz
     - 1.000 ns
     - 87.7%
     - 242,169
   * - 1.1 GHz
     - 0.910 ns
     - 87.7%
     - 242,180
   * - 1.2 GHz
     - 0.834 ns
     - 87.7%
     - 242,192

The count at 1.0 GHz is release 1.7's, so the timing changes add no cycle.
The 23 cycles more at 1.2 GHz come, like the 11 at 1.1 GHz, from the two
APB accesses between START and the sources' first beats, which last more
``clk`` cycles at a faster clock.

Two RTL changes for timing stay behind the port registers (specification,
The 1.2 GHz grade, Fixes). The weight row register no longer takes an
enable from ``wgt_tvalid`` (commits f3f956b and ed70b97). Its lower half
loads in every cycle in which the port is open for its beat, valid or not,
and its upper half loads at every edge. In the PCM output ``pcm_tready``
only chooses between two words that are ready before it arrives (commit
f3f956b). No test was added for them, because the locked benches already
drive both paths where such a change would go wrong, and every run
compares each PCM sample with the model:

* A cycle without valid loads a half of the row, which the next valid beat
  must overwrite before the row is written. ``stalls`` leaves gaps in the
  weight stream, ``slow_weights`` sends one weight beat in four, and the
  ``tiny`` and ``deep`` runs of ``stalls`` stall every port at random. A
  stale half would reach the lanes as a wrong weight.
* The block holds ``wgt_tready`` low for two cycles after every header and
  until the first plan at LAST + 8, and while it waits for a free bank, and
  the upper half keeps loading all the while. Every run checks these waits, and a row written from a
  half that had moved on would show in the samples.
* The PCM output must keep its word while the sink holds it off and move to
  the next when the sink takes it. ``stalls`` holds the sink off for single
  cycles at random and for 20,000 cycles in mid-pass, ``slow_weights`` runs
  with a stalling sink, and ``pcm_held`` holds off one placed beat.

The mutants and the planted faults of release 1.7 still run and are caught.
Sign-off's draw on release 1.8's RTL has 28 of 30 mutants caught (93.3%)
and 20 of 20 in the control logic at each grade, with one more proved
equivalent. Four of the draw lie in rtl/wgt_load.sv and rtl/pcm_out.sv,
the files that the changes touch, and three of them are caught while the
fourth is the equivalent one. The two survivors are those of earlier
releases (Known weaknesses), so no new test was needed. The six planted
faults (three of the SRAM clock gates, three of PCM_HELD) run in the 1.0 GHz
configuration, and each fails its target with its own message (6 of 6).
Coverage stays at 100% of lines and branches, all 24 gate-level runs of
each grade pass, and sign-off proves all 11,331 registers of the routed
netlist equal to the RTL.

Release 1.8 adds four checks of the project's own, and each was seen to fail
on a bad input:

* ``make clock-check`` holds the mean arrival of ``clk`` and ``pclk`` at the
  block's registers to within 10 ps of release 1.7's at SS, TT and FF. It
  takes the mean from the procedure that the constraints source for their port
  budgets, midway between the early and the late arrival. On release 1.7's
  own layout it gives release 1.7's figures to 0.1 ps, and on release 1.2's
  layout, whose new tree moved the mean, it fails with 252.1 ps at SS
  against 238.8 ps. A first version took the late arrival instead, and
  failed on release 1.7's own layout with 258.1 ps.
* The global route stage stops when an edge is still over capacity at its
  end, so that detailed routing starts only from a route with none. It
  stopped trial run h2 (placement density 0.60) on one edge, at the edge of
  a history SRAM on M6.
* ``make vt-groups`` counts the SLVT cells by the path group of their worst
  setup path at SS, on the routed database with its extraction. It failed
  on a routed database without parasitics, on an empty SPEF and on a
  database that was not routed.
* ``make view-check`` times the typical models against flat timing at TT
  with sign-off's TT parasitics, as it does the slow and fast ones. It
  failed on a typical model written with the slow Liberty files, with 3,848
  misses, and on a missing TT.spef.

These were not run for release 1.8. The planted faults run in the 1.0 GHz
configuration only, since the two faster configurations list none. The
four-state simulator ran only the runs of ``make checks`` (``forced-stall``,
``pcm-held`` and ``reset-x``), and not the twelve bench runs and the
descriptor testbench that release 1.7 also ran in it by hand. No check
bounds the depth or the delay of the scan enable tree.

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

Quotients of the scheduler's divider
------------------------------------

The scheduler divides a transposed layer's outputs a pass P and its taps K by
the stride S in two stages, the upper one for quotient bits 5 to 3 and the
lower one for bits 2 to 0. Only a quotient of 8 or more reaches the upper
stage, so a case needs a transposed layer with K/S or P/S of at least 8. The
workload's transposed layers have quotients of 1 and 2, and the deep case holds two
such layers: layer 12 has 9 taps at stride 1 on 8 input channels (K/S = 9)
and layer 14 has 32 outputs at stride 4 (P/S = 8).

``make divider-mutants``, which CI runs, passes the upper stage's quotient
one bit low to the lower stage in a copy of rtl/sched.sv, once for P and once
for K, and must see sign-off's bench of ``+test=rings +seed=1`` fail on each.
The K mutant makes layer 12 read 5 of its 9 taps, and the P mutant makes
layer 14 advance 4 input steps a pass instead of 8. On the tree's cases both
failed in the deep case, the P mutant with the first line below and the K
mutant with the second::

    BENCH FAIL: wgt_tready 1, 2 cycles before the end of a header's wait
    BENCH FAIL: deep: sample 20: expected 110e, seen 110c

In scratch runs of the twelve bench runs in Verilator, both mutants also
failed ``stalls`` at seeds 1 and 2, in the deep case, and passed the other
nine runs.

Where the checks run
--------------------

CI runs on every landing:

* lock, design and bench of the three sign-off configurations, with the
  faster grades' benches at 909 and 833 ps, and coverage and mutants once,
  on the 1.0 GHz configuration, because the grades share the RTL and the
  testbenches, then the F1 mutant, the divider's two mutants, the
  forced-stall testbench and ``pcm-held`` in the four-state simulator
  (``make ci-function``);
* the flow through global placement and scan stitching at 833 ps, its stage
  and floorplan checks, the equivalence of the stitched netlist with the RTL,
  and the early sign-off of the three grades on that placement (``make
  ci-flow``);
* the tall layout's flow through scan stitching at 909 ps, at 4 threads,
  with its stage and floorplan checks, the equivalence of its stitched
  netlist with the RTL and the early sign-off of its two grades (``make
  tall-ci-flow``);
* the model's own check (``make model-check``) and the ECO replays of
  releases 1.1, 1.4 and 1.7 with the metal-only stage's three stops (the
  targets of ``make ci-eco``).

The function checks, the tall flow and the replays run beside the landscape
flow, each with its own log, because they share no files with it. CI took
13 min 19 s from a clean clone of 4764833 with an empty HOME (run ci-1.9-c),
and the function checks took 504 s of it beside the flow. With the replays
one after the other it had taken 22 min 9 s (run ci-1.9-a).

``make signoff`` rebuilds both layouts from a clean checkout and runs the
five configurations, each into its own folder (build/signoff/vocoder,
build/signoff/vocoder_1g1 and build/signoff/vocoder_1g2 for the landscape
layout, build/signoff/vocoder_tall and build/signoff/vocoder_tall_1g1 for
the tall one). It then runs ``make checks`` on the landscape layout, where
``make stall-slack`` reports the stall's slack at 1000, 909 and 833 ps and
``make vt-groups`` runs at 833 ps, and ends with ``make tall-checks``: the
stall at 1000 and 909 ps, the clock, Vt, spare, scan shift, equivalence and
floorplan checks of the tall layout. The RTL checks (reset-x, forced-stall,
pcm-held) run once, since both layouts share the RTL.

What has been run
-----------------

The RTL, testbenches, model and cases of release 1.3 are those of release
1.2, so the rows on the RTL stand for both releases. The rows on netlists
and on the layout are given for each release. Rows that name release 1.4 ran
on its RTL and testbenches.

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
   * - twelve testbench runs in Verilator, release 1.4, with
       ``start_meets_error`` after ``errors``
     - pass, 87.7% lanes busy in 242,169 cycles on the workload, IDENT
       (0x0104_1020) checked in every run
     - ``signoff run signoff/vocoder.toml --only design,bench``
   * - the same twelve runs with ``clk`` at 909 ps, release 1.4
     - pass, 87.7% lanes busy in 242,180 cycles
     - ``signoff run signoff/vocoder_1g1.toml --only design,bench``
   * - ``start_meets_error`` on the register file of release 1.3
     - fails at step 16, the first in the error's cycle
     - ``signoff run --only bench`` on a scratch configuration (see Checks
       added in release 1.4)
   * - forced-stall testbench (three runs) and descriptor testbench (six
       seeds), release 1.4
     - pass, IDENT 0x0104_1020
     - built and run in Verilator with sign-off's bench options, outside
       sign-off
   * - ``errors+start_meets_error``, ``reset_crossing`` and ``workload`` in
       the four-state simulator at both periods, release 1.4
     - pass with the same counts and figures, and ``start_meets_error``
       fails at the same step on the register file of release 1.3
     - run by hand, not in CI
   * - coverage, mutants and the netlist runs with the testbenches of release
       1.4
     - not run yet
     - ``make function``, ``make signoff``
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

   * - twelve testbench runs at each grade, release 1.5
     - pass, 87.7% lanes busy in 242,169 and 242,180 cycles, as release 1.4
     - sign-off bench (signoff-14 and signoff-15)
   * - coverage, mutants and the netlist runs, release 1.5
     - 100% of lines and branches; 28 of 30 and 20 of 20 mutants caught;
       all 24 gatesim runs of each grade pass
     - sign-off coverage, mutants and gatesim (signoff-14 and signoff-15)
   * - forced-stall testbench with the SRAM clock assertions, release 1.5
     - pass in the four-state simulator and in Verilator, 32 SRAM edges in
       each four-edge scan window
     - ``make forced-stall`` (in ``make checks`` of signoff-15 and in CI),
       sign-off coverage and mutants
   * - the three SRAM gate faults
     - each makes ``make forced-stall`` fail with its own message
     - sign-off ``faults`` (signoff-15, 3 of 3)
   * - scan shift, reset-x and the routed netlist's equivalence, release 1.5
     - pass, proved
     - ``make checks`` (signoff-15)
   * - twelve testbench runs at each grade, coverage, mutants and the
       netlist runs, release 1.6 (release 1.5's RTL and locked testbenches)
     - pass, 87.7% lanes busy in 242,169 and 242,180 cycles; 100% of lines
       and branches; 28 of 30 and 20 of 20 mutants caught; all 24 gatesim
       runs of each grade pass
     - sign-off bench, coverage, mutants and gatesim (signoff-16 to
       signoff-18)
   * - the three SRAM gate faults, release 1.6
     - each caught
     - sign-off ``faults`` (signoff-18, 3 of 3)
   * - scan shift, reset-x, forced-stall and the routed netlist's
       equivalence, release 1.6
     - pass, 108 spare flops left out of the chains, proved
     - ``make checks`` (signoff-18)
   * - port registers within 25 um of every stream data pin
     - 20.3, 16.3 and 11.8 um
     - ``make check-floorplan`` (in CI and on the layout of signoff-18)
   * - twelve testbench runs in Verilator, release 1.7, with ``pcm_held``
       after ``core_reset`` at seed 2, on cases written again with IDENT
       0x0107_1020
     - pass, 87.7% lanes busy in 242,169 cycles, 11.7 s of simulation for
       all twelve
     - ``signoff run --only bench`` on a copy of the tree
   * - the same twelve runs, the forced-stall testbench (three runs) and the
       descriptor testbench (six seeds) in the four-state simulator, release
       1.7
     - pass, the same figures
     - run by hand, not in CI
   * - ``pcm_held`` in the four-state simulator at seeds 1 to 12, and at
       seeds 1 to 3 with ``clk`` at 0.91 ns
     - pass, the first beat 1,304 edges after START in every run
     - run by hand
   * - the three PCM_HELD faults, each in a copy of the tree
     - each makes ``make pcm-held`` fail with its own message, and the
       unchanged copy passes
     - ``make pcm-held``, by hand, then sign-off's ``faults`` (signoff-19, 6
       of 6 with the three SRAM gate faults)
   * - four-state simulation of both resets, release 1.7
     - pass, two STATUS reads known with PCM_HELD clear at each seed
     - ``make reset-x``, by hand and in ``make checks`` (signoff-19)
   * - twelve testbench runs at each grade, coverage, mutants, equivalence
       and the netlist runs on the metal-only layout, release 1.7
     - pass, 87.7% lanes busy in 242,169 and 242,180 cycles; 100% of lines
       and branches; 28 of 30 and 20 of 20 mutants caught; 11,331
       registers proved; all 24 gatesim runs of each grade pass
     - sign-off bench, coverage, mutants, equiv, rtl and gatesim
       (signoff-19)
   * - scan shift through the new flop, reset-x, forced-stall, pcm-held and
       the routed netlist's equivalence, release 1.7
     - pass, chain 10 of 750 flops, 107 spare flops left out of the chains,
       proved
     - ``make checks`` (signoff-19)
   * - twelve testbench runs at each grade, coverage, mutants, equivalence
       and the netlist runs, release 1.8 (release 1.7's locked testbenches)
     - pass, 87.7% lanes busy in 242,169, 242,180 and 242,192 cycles; 100%
       of lines and branches; 28 of 30 and 20 of 20 mutants caught at each
       grade; 11,331 registers proved; all 24 gatesim runs of each grade
       pass
     - sign-off bench, coverage, mutants, equiv and gatesim (signoff-20)
   * - the six planted faults, release 1.8
     - each caught
     - sign-off ``faults`` in the 1.0 GHz configuration (signoff-20, 6 of 6)
   * - scan shift, reset-x, forced-stall, pcm-held and the routed netlist's
       equivalence, release 1.8
     - pass, 16 chains of 11,323 flops, 110 spare flops left out of the
       chains, proved
     - ``make checks`` (signoff-20)
   * - the testbench runs, coverage, mutants, equivalence and netlist runs
       on the tall layout, release 1.9, at 1000 and 909 ps
     - pass, 87.7% lanes busy in 242,169 and 242,180 cycles; 28 of 30
       mutants caught; all gatesim runs pass
     - sign-off of ``vocoder_tall`` and ``vocoder_tall_1g1`` (signoff-22)
   * - scan shift and the routed netlist's equivalence of the tall layout
     - pass, 16 chains of 11,323 flops, 108 spare flops left out of the
       chains, proved
     - ``make tall-checks`` (signoff-22)
   * - the deep case with transposed quotients of 8 and 9: the testbench
       runs at every grade of both layouts, coverage, mutants, the netlist
       runs and the six planted faults
     - pass, 87.7% lanes busy in 242,169, 242,180 and 242,192 cycles; 100%
       of lines and branches; 28 of 30 mutants caught; all 24 gatesim runs
       of each configuration pass; 6 of 6 faults caught
     - ``make signoff`` (signoff-23)
   * - the divider's two mutants
     - each fails ``+test=rings +seed=1`` in the deep case
     - ``make divider-mutants``, in CI (ci-1.9-c)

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
    value never reaches the clock gate. No input is known that shows it. It entered the
    draw when the flag module was kept as written for the forced-stall
    testbench (its own mutant, which the draw held before, left it), and
    the sign-off proof cannot see through the kept module to replace it.
* No case has a transposed layer with 16 or more output steps a phase
  (stride 1 with 16 to 32 outputs, or stride 2 with 32), so bits 4 and 5 of
  the scheduler's P/S are never set in a test. Bits 4 and 5 of K/S cannot be
  set by a legal descriptor, since K is at most 15.
* WGT_IN_PACKET and MEL_IN_FRAME are checked only while no run is active.
  Two errors in one cycle, STOP together with an error, counter wrap,
  FRAME_SAMPLES of 8191 and unaligned ring bases are not targeted.
* The lane-busy figure takes the lane count from IDENT, but the cases and
  the weight source still assume 32-lane rows of 256 bits. A derivative with
  another lane count needs new cases, and its IDENT fails the exact check of
  0x0104_1020 on purpose.
* The ECO stage finds changed logic by simulating both netlists on 16,384
  random patterns per source, which is not a proof. The patched netlist is
  then proved equal to its new RTL (``make eco-equivalence`` and sign-off's
  equivalence), which would fail on a change that the patterns missed.
* The ECO stage does not map a patch onto the spare cells, so no test has
  taken a change through metal alone. The spare cells themselves are only
  checked for presence, ties and placement, not used in any simulation.
* An APB write across a core reset is judged against the interface
  specification's rule at one ``pclk`` phase for each seed, and in 1 ns steps,
  so the edge of the window is seen only to within 1 ns. A reset that falls
  on a ``clk`` edge, or whose third ``clk`` edge falls on the ``pclk`` edge of
  the rule, is counted but not judged, because the simulator may order the
  two either way. None did at seed 1.
* ``start_meets_error`` tells the steps in the error's cycle by comparing
  steps one ``clk`` period apart, and checks them against the synchronizer
  count of Run control. Both rest on the write's cycle 0 moving by exactly one
  cycle when the write moves by one period, which holds in simulation but
  leaves out the synchronizer's setup window. To place its request edges the
  test holds ``pclk`` low for up to two cycles, so ``pclk`` is not periodic in
  that run.
* A refused START keeps FRAMES 1, PASSES 1 and SAMPLES 0 in that test, so a
  SAMPLES counter that was cleared would not be seen.
* The test shares its bench run with ``errors``, because sign-off allows
  twelve runs, so a failure in ``errors`` stops it before it starts.
* The first plan's wait is checked for LAST 2 and 12 only, and the exact wait
  of two cycles only for the first header of a run. Later headers are held to
  at least two cycles, because the testbench does not follow the bank and
  plan waits that may lengthen them.
* The SRAM clock assertions run on the RTL only. The gates' own timing in
  the layout is left to the static timing of their enables.
* At a forced stalled edge only the weight SRAMs are held to no read. The
  history SRAMs' reads at such edges (residual reads and prefetch refills,
  which run outside the stall) are counted, not judged against the model
  of which request made each one.
* The test enable is exercised only in a four-edge window after the last
  check of each run, with ``scan_en`` forced high. No run shifts scan data
  with the gates in place, apart from ``make scan-shift`` on the netlist,
  which does not look at the SRAMs.
* The interface specification's row for an accepted START in a cycle in
  which ``pcm_tvalid`` is high and ``pcm_tready`` low cannot be reached from
  the ports. ``pcm_tvalid`` is low whenever START can be accepted, because a
  START during a run is refused. No test covers it.
* No error is placed on the held cycle. ``pcm_held`` only checks that a bit
  set before a header error is kept after it.
* The placed steps of ``pcm_held`` rest on ``tiny`` repeating to the cycle
  after a STOP. Each run checks that the first beat came at the planned
  edge, so a change of timing fails the test instead of leaving the steps
  unchecked.
* After a core reset the first STATUS read has always ended with PSLVERR, so
  the read that is judged is the first one that returns data, not the first
  access.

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
   * - ``check_floorplan``, port registers
     - the placed DEF of floorplan A (run fp-a), which has no port register
       regions
     - 66 ports failed, such as ``FAIL port pcm_tdata[0] has its nearest
       register 193.8 um away, over 25.0``; the worst distances were 200.0
       (PCM), 46.7 (mel) and 53.4 um (weight)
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
   * - ``divider-mutants``
     - the cases of commit 3022256, whose transposed layers have quotients
       of 1 and 2
     - ``divider-mutants: FAIL, the testbench passed on the mutant of
       outs_half``, and the same for ``taps_half`` when run alone
   * - ``forced-stall`` (``make forced-stall``)
     - the three faults of tests/faults: an SRAM gate held open, the read
       term of a gate dropped, a test enable tied low
     - ``1 macro clock edges at a clk edge with ce_in 0, test_enable 0``,
       ``0 macro clock edges at a clk edge with ce_in 1, test_enable 0``,
       ``0 macro clock edges at a clk edge with ce_in 0, test_enable 1``
   * - ``stall-slack``, SRAM gates
     - a layout of the RTL with the weight SRAMs' gates held open, which
       synthesis then removes
     - ``stall: FAIL 4 of 8 SRAMs have no clock gate``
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
   * - testbench, release 1.4
     - the register file of release 1.3, without the term that refuses a
       START in the cycle of an error
     - ``BENCH FAIL: step 16, START request at -0.938 ns from the header
       error's edge neither began a run nor was refused: STATUS 00000020,
       FRAMES 0, PASSES 0, SAMPLES 0 (run 1 left 1, 1, 0)``
   * - testbench, waits of the weight port
     - scratch copies in which the first header's wait ends in cycle LAST + 7
       and in LAST + 9
     - ``wgt_tready 0 after the first header's wait``; ``wgt_tready 1, 1
       cycles before the end of a header's wait``
   * - testbench, APB write across a core reset
     - scratch copies in which the rule's ``pclk`` edge is one cycle before
       ``apb_pready`` instead of two, and in which a normal completion must
       come by the second ``pclk`` edge
     - ``core reset 13.500 ns into an APB write: PSLVERR 0, expected 1 (third
       clk edge 15.763 ns, acknowledge edge 25.000 ns)``; ``an APB write
       completed without PSLVERR at pclk edge 3 after rst_n fell``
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
   * - ``eco-stops`` (the metal-only stage), release 1.7
     - 60 added registers at one place; a register clocked by ``pclk``
       beside the PCM port; 24 XOR gates at one point, each on release 1.3
     - ``no free SDFHx1_ASAP7_75t_L within 80 um of the pins that
       eco_added58 meets``; ``no leaf net of the clock (port pclk) within 25
       um of spare_pcm_output_2_13``; ``no free XOR2x1_ASAP7_75t_L within 80
       um of every pin of eco_chain23``
   * - the metal-only stage's hold step, release 1.7
     - the patch of release 1.7 with the hold margin raised to 30 ps
     - ``hold at u_bcast.read_reg\[194\]$_DFFE_PP_/SI 19.4 ps, 50.1 ps behind
       a pair of spare inverters``, and the same at the new flop's scan
       input
   * - sign-off's ``gatesim`` and ``equiv`` on a metal-only patch, release
       1.7
     - the first patch, which read a net that repair had turned around
     - ``register 008 reads 00000101, expected 00000401 under mask
       000004f1`` in six runs; ``1 of 11331 registers' next states differ
       from the synthesised netlist: u_core_regs.pcm_held``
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
   * - ``pcm-held`` (``make pcm-held``)
     - the three faults of PCM_HELD in tests/faults; the cases of release 1.6
       with IDENT 0x0104_1020
     - the three messages of Checks added in release 1.7; ``case tiny: IDENT
       reads 01071020, the model gives 01041020``
   * - ``reset-x``, release 1.7
     - the RTL with the core reset's clear of PCM_HELD dropped
     - ``reset_x: STATUS is 00000X00 at 123.655 ns``
   * - ``clock-check``, mean arrival, release 1.8
     - a first version that took the late arrival
     - a mean of 258.1 ps at SS against release 1.7's 238.8 ps
   * - global route stage, release 1.8
     - trial run h2, one gcell edge over capacity
     - the stage stopped before detailed routing
   * - ``vt-groups``
     - a routed database without parasitics; an empty SPEF; a database that
       was not routed
     - a failure on each
   * - ``view-check``, typical corner
     - a typical model written with the slow Liberty files; a missing
       TT.spef
     - 3,848 misses; a failure that names the missing file

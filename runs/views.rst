Hand-off views
==============

Release 1.3: the final layout
-----------------------------

Release 1.3 is one layout signed off at 1.0 and 1.1 GHz, and it ships one
set of views. After the layout of signoff-10 was replaced by that of trial
a4 (runs/closure-1.3.rst), ``make release-views`` wrote the four Liberty
models again from the new layout at 909 ps (commit 02f9820) and left the
LEF as it was. The models in ``views/`` equal those that signoff-11 built
in its clean clone apart from the comment line.

``make view-check`` then compared them with flat timing of the signed-off
DEF (SHA-1 05c77486), with sign-off's extraction of signoff-11
(``parasitics/SS.spef`` and ``FF.spef`` of the 1.0 GHz configuration) and
the derived constraints at 909 ps. ``make view-period-check`` wrote the
functional models again at 1000 ps and found both equal to the built ones.
Slews, loads and tolerances are those of release 1.2 (below).

.. list-table:: Worst difference, model less flat, release 1.3 final layout (signoff-11), 21,144 figures
   :header-rows: 1

   * - figure
     - tolerance
     - functional, SS
     - functional, FF
     - shift, SS
     - shift, FF
     - misses
   * - setup
     - 5 ps
     - -0.50 ps (``scan_in[6]``)
     - -0.46 ps
     - -0.50 ps
     - -0.46 ps
     - 0
   * - hold
     - 2 ps
     - +0.07 ps (``scan_in[6]``)
     - +0.04 ps
     - +0.07 ps
     - +0.04 ps
     - 0
   * - clock-to-output, late
     - 5 ps
     - +0.89 ps (``scan_out[11]``)
     - +0.46 ps
     - +0.89 ps
     - +0.46 ps
     - 0
   * - clock-to-output, early
     - 2 ps
     - -0.79 ps (``pcm_tlast``)
     - -0.44 ps
     - -0.79 ps
     - -0.44 ps
     - 0
   * - output slew
     - 5 ps
     - -0.33 ps (``scan_out[9]``)
     - -0.27 ps
     - -0.33 ps
     - -0.27 ps
     - 0
   * - pin capacitance, 606 figures
     - 0.1 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0
   * - input slew limit, 298 ports
     - 1 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0
   * - output load limit, 70 ports
     - 0.1 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0

No figure misses. The largest difference is again a late clock-to-output,
0.89 ps at ``scan_out[11]`` at SS (0.83 ps on signoff-10's layout and
0.86 ps on release 1.2's), and the worst optimistic one is setup at
``scan_in[6]``, where the model asks for 0.50 ps less than the block needs.
The five APB inputs that no cell reads again carry the model's slew limit
alone. The LEF passed the abstract check with the same size and pins as
before (131 north on M5, 118 west on M4, 19 east on M4 and 35 south on M5).

.. code-block:: text

   check_views: 21144 figures compared, table in build/checks/views/timing.txt
   func_slow    clock_output_late       840       5 ps                +0.89 ps  scan_out[11] clock_output_late (fall, to clk, slew 140 ps, load 5 fF)  0
   check_views: models: PASS
   check_views: abstract: PASS
   view-period-check: slow model at 1000 ps equals build/flow/views/vocoder_slow.lib
   view-period-check: fast model at 1000 ps equals build/flow/views/vocoder_fast.lib
   view-period-check: PASS

The flat comparison ran at 909 ps only, and no model of the typical
corner exists.

Release 1.3 on the layout of signoff-10
---------------------------------------

This section keeps the check of the models of the layout that the final
one replaced.

Release 1.3 is one layout signed off at 1.0 and 1.1 GHz, and it ships one
set of views. ``make release-views`` wrote the four Liberty models from the
layout of signoff-10 at 909 ps (commit fb036e9) and left the LEF as it was.
Written at 1000 and at 909 ps the models agree line for line apart from the
writer's comment line, which was checked once, on the slow model, so the
same files serve both grades.

``make view-check`` then compared them with flat timing of the signed-off
DEF (SHA-1 a75ba8e8), with sign-off's extraction of signoff-10
(``parasitics/SS.spef`` and ``FF.spef`` of the 1.0 GHz configuration) and
the derived constraints at 909 ps. Slews, loads and tolerances are those of
release 1.2 (below).

.. list-table:: Worst difference, model less flat, release 1.3 (signoff-10), 21,144 figures
   :header-rows: 1

   * - figure
     - tolerance
     - functional, SS
     - functional, FF
     - shift, SS
     - shift, FF
     - misses
   * - setup
     - 5 ps
     - -0.38 ps (``scan_in[14]``)
     - -0.39 ps
     - -0.38 ps
     - -0.39 ps
     - 0
   * - hold
     - 2 ps
     - -0.05 ps (``mel_tdata[19]``)
     - +0.03 ps
     - -0.05 ps
     - +0.03 ps
     - 0
   * - clock-to-output, late
     - 5 ps
     - +0.83 ps (``scan_out[2]``)
     - +0.45 ps
     - +0.83 ps
     - +0.45 ps
     - 0
   * - clock-to-output, early
     - 2 ps
     - -0.73 ps (``scan_out[12]``)
     - -0.42 ps
     - -0.73 ps
     - -0.42 ps
     - 0
   * - output slew
     - 5 ps
     - -0.34 ps (``scan_out[9]``)
     - -0.25 ps
     - -0.34 ps
     - -0.25 ps
     - 0
   * - pin capacitance, 606 figures
     - 0.1 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0
   * - input slew limit, 298 ports
     - 1 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0
   * - output load limit, 70 ports
     - 0.1 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0

No figure misses. The largest difference is the late clock-to-output of
``scan_out[2]`` at SS, 0.83 ps against release 1.2's 0.86 ps, and the worst
optimistic one is setup at ``scan_in[14]``, where the model asks for
0.38 ps less than the block needs (0.64 ps at ``scan_in[4]`` on release
1.2). The five APB inputs that no cell reads (``apb_paddr[1:0]``,
``apb_pwdata[31:29]``) again carry the model's slew limit alone. The LEF
passed the abstract check: 241.434 x 172.53 um, 303 signal pins on the
edges of release 1.2 (131 north on M5, 118 west on M4, 19 east on M4 and
35 south on M5), and M1 to M7 covered by one obstruction each.

.. code-block:: text

   check_views: 21144 figures compared, table in build/checks/views/timing.txt
   func_slow    clock_output_late       840       5 ps                +0.83 ps  scan_out[2] clock_output_late (fall, to clk, slew 140 ps, load 5 fF)  0
   check_views: models: PASS
   check_views: signal pins on the north edge, on M5: 131
   check_views: abstract: PASS

The check ran at 909 ps only. The models written at 1000 ps were compared
with those at 909 ps as files, not against flat timing. The check was not
seen to fail again on copies of this release's models, and no model of the
typical corner exists.

Release 1.2: range of slews and loads, limits and shift mode
-------------------------------------------------------------

Until release 1.1 the models were compared with flat timing at one input
slew (0 ps) and one output load (5 fF), at SS and FF, in the functional mode
only. ``make view-check`` now compares them, on the layout of run signoff-9,
at input and clock slews of 20 and 140 ps at SS (10 and 65 ps at FF) and
output loads of 1, 5 and 20 fF. A BUFx2, sign-off's port driver, gives those
slews beside the pin (2.88 fF) and at the end of about 150 um of top wire
(23 fF), and 20 fF falls between the models' table points of 5.76 and 46 fF.
The models of the scan shift mode are new, written like the functional ones
from the shift constraints without ``set_driving_cell``, and compared the
same way. Besides setup, hold and clock-to-output, the check compares each
output's slew, each pin's capacitance with its net's extracted load, each
input's slew limit with what its first cells accept after the wire, and
each output's load limit with what its driver's limit leaves after the
block's wire.

Each kind of figure has its own tolerance. Setup and the late
clock-to-output get 5 ps, a sixth of the top's 30 ps setup uncertainty, and
hold and the early clock-to-output 2 ps, a quarter of the 8 ps hold
uncertainty. A BUFx2 at SS moves by about 2.7 ps per fF and 0.27 ps per ps
of slew, so a pin capacitance or load limit may be off by 0.1 fF, an output
slew by 5 ps and an input slew limit by 1 ps.

.. list-table:: Worst difference, model less flat, release 1.2 (signoff-9), 21,144 figures
   :header-rows: 1

   * - figure
     - tolerance
     - functional, SS
     - functional, FF
     - shift, SS
     - shift, FF
     - misses
   * - setup
     - 5 ps
     - -0.64 ps (``scan_in[4]``)
     - -0.65 ps
     - -0.64 ps
     - -0.65 ps
     - 0
   * - hold
     - 2 ps
     - -0.13 ps (``wgt_tdata[102]``)
     - -0.11 ps
     - -0.13 ps
     - -0.11 ps
     - 0
   * - clock-to-output, late
     - 5 ps
     - +0.86 ps (``scan_out[14]``)
     - +0.46 ps
     - +0.86 ps
     - +0.46 ps
     - 0
   * - clock-to-output, early
     - 2 ps
     - -0.78 ps (``scan_out[14]``)
     - -0.46 ps
     - -0.78 ps
     - -0.46 ps
     - 0
   * - output slew
     - 5 ps
     - -0.28 ps (``scan_out[11]``)
     - -0.26 ps
     - -0.28 ps
     - -0.26 ps
     - 0
   * - pin capacitance, 606 figures
     - 0.1 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0
   * - input slew limit, 298 ports
     - 1 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0
   * - output load limit, 70 ports
     - 0.1 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0.00 fF
     - 0

No figure misses. The only optimistic difference of note is setup at
``scan_in[4]``, where the model asks for 0.65 ps less than the block needs.
On the layout of the first spare rule (signoff-7) the worst was 0.85 ps.
The five APB inputs that no cell reads (``apb_paddr[1:0]``,
``apb_pwdata[31:29]``) have nothing behind them to limit their slew, and
carry the model's 320 ps. The LEF is the same file as that of releases 1.0
and 1.1, and the abstract check passed.

The check was seen to fail on copies of the release 1.1 models with 20 ps
added to one hold table, 1 fF added to one pin's capacitance, a wrong
max_capacitance on one output and 10 ps added to one late arc of the shift
model: 11 misses, each with its size, for example::

  func_fast: wgt_tvalid hold (rise, to clk, slew 10 ps): model 97.30 ps, flat 77.30 ps, off by +20.00 ps, 18.00 ps over the 2 ps allowed
  func_slow: mel_tdata[6] capacitance (max): model 2.93 fF, flat 1.93 fF, off by +1.00 fF, 0.90 fF over the 0.1 fF allowed

A missing shift model, an unreadable slew, a single load and a cut table
each stop the check. No model of the typical corner exists, so none was
compared.

Signoff-3
---------

The LEF, the two Liberty models and the SPEF of run signoff-3 were built
from its signed-off database (final DEF sha1 ea7cfcb3) before sign-off ran,
since ``make signoff`` now builds every view first. ``make view-check`` then
held them to that layout once and passed. All 2,352 model figures agree
with flat timing on sign-off's parasitics within 0.87 ps, and the LEF
matches the DEF. Sign-off's ``rebuilt`` check found the files under views/
and the built ones equal (3 of 3).

Each model is written in a session that loads its own corner alone, from
``build/flow/func_model.sdc``, which a make rule derives from
constraints/func.sdc by dropping the ``set_driving_cell`` line, and reads
the hand-off SPEF. The view script refuses a constraint file that still sets
a driving cell. The hand-off SPEF is OpenROAD's extraction of the DEF with
the platform's rules and via resistances. On signoff-3 it differs from
sign-off's own SS.spef only in its date line. ``make release-views`` copies
the LEF and the models to views/.

Cause and fix
~~~~~~~~~~~~~

The views of signoff-2 took two rounds to get right. At first
``make signoff`` did not build the views. The copies in build/flow/views
dated from a final database about an hour older than the one signoff-2
judged, and their models missed flat timing of the signed-off layout by up
to 78 ps, with 1,662 of 2,352 figures over 5 ps. The driving cells were
kept out of the models by redefining ``set_driving_cell`` inside the view
script. A model written with the driving cells left in came out identical
byte for byte, so the router's model writer already ignores them. The
derived constraint file makes this hold whatever the writer does.

Rebuilt from the signoff-2 database, the views still missed 22 figures, for
two causes.

The resets gave eight. The block bounds ``rst_n`` and ``presetn`` by
``set_max_delay 1000 -ignore_clock_latency``, and a Liberty check always
counts from the clock pin, so the model's setup arc took the clock latency
to the synchronizer off (194 ps for ``rst_n`` at SS, 42 ps for
``presetn``). The flat block kept the exception, so the two disagreed by
that much. The view check now lifts the exception on both sides (commit
b3cb0ca), and the model in its top and the flat block both time each reset
as a plain setup check to its synchronizer.

The other 14 were at SS, between 5.0 and 7.0 ps, on some mel and scan
inputs and the scan outputs. The models had been written with the router's
own extraction, which gave 77.66 pF of wire capacitance on the signoff-2
DEF where sign-off's extraction gives 71.49 pF. The hand-off SPEF now comes
from OpenROAD's extraction of the DEF, which reproduces sign-off's (commit
7876938), and the models read it. On signoff-3 the inputs agree within
0.01 ps, and what remains is in the clock-to-output figures.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2, stale views
     - signoff-2, views rebuilt
     - signoff-3
   * - views built by ``make signoff``
     - no
     - no, by ``make views`` after the run
     - yes
   * - parasitics of the models
     - the router's extraction of an older database
     - the router's extraction
     - OpenROAD's extraction, equal to sign-off's
   * - resets in the comparison
     - max delay on the flat side
     - max delay on the flat side
     - plain setup checks on both sides
   * - worst difference at SS, resets aside
     - 78.1 ps (``mel_tdata[4]`` setup)
     - 7.0 ps (``scan_out[12]`` clock-to-output)
     - 0.87 ps (``scan_out[11]`` clock-to-output)
   * - the same at FF
     - 37.9 ps (``wgt_tdata[76]`` setup)
     - 3.8 ps (``mel_tdata[6]`` setup)
     - 0.48 ps (``scan_out[14]`` clock-to-output)
   * - worst reset difference
     - among the 1,662
     - 193.7 ps (``rst_n`` at SS)
     - 0.00 ps
   * - figures over 5 ps, of 2,352
     - 1,662
     - 22
     - 0
   * - LEF against the DEF
     - pass
     - pass
     - pass

How the models are checked
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model is put into a top of one instance, whose ports are wired straight
to the model's pins, and timed with the same derived constraints as the
flat block. The top then applies the 5% derates to the model's delay arcs and
counts its output pin capacitance into the load, as a chip top would. The
flat block is read from the DEF that signoff-3 judged, with sign-off's
parasitics of that corner (parasitics/SS.spef, FF.spef) and propagated
clocks. No port has a driving cell, so every input and the clock ports switch
in 0 ps, and every output drives the constraints' 5 fF.

At each input the setup and hold figures count from the clock port's edge:
the path from the port plus the register's own check, less the clock latency
to that register. The input delay and the clock uncertainty are left out,
because the top adds its own. The resets' max-delay exception is lifted on
both sides, so ``rst_n`` and ``presetn`` are compared as setup checks in the
same way. At each output the figure is the arrival after the launching clock
edge, latest and earliest. Every timed port is compared, rising and falling,
2,352 figures in all. A model may differ from flat timing by 5 ps, which is
under half of the 8 ps hold uncertainty that the top adds.

Results
~~~~~~~

The worst difference for each interface on signoff-3, model less flat, in
ps. Inputs give setup and hold, outputs the late and early clock-to-output
times.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs at SS
     - outputs at SS
     - inputs at FF
     - outputs at FF
   * - weight stream
     - -0.01, 0.00
     - +0.30, -0.15
     - 0.00, 0.00
     - +0.26, -0.15
   * - mel input
     - +0.01, 0.00
     - +0.09, -0.35
     - 0.00, 0.00
     - +0.43, -0.13
   * - PCM output
     - 0.00, 0.00
     - +0.62, -0.39
     - 0.00, 0.00
     - +0.33, -0.15
   * - APB
     - +0.01, 0.00
     - +0.16, -0.16
     - +0.01, 0.00
     - +0.13, -0.04
   * - scan
     - 0.00, 0.00
     - +0.87, -0.38
     - 0.00, 0.00
     - +0.48, -0.22
   * - ``rst_n``, ``presetn``
     - 0.00 (setup)
     -
     - 0.00 (setup)
     -

A sample, rising edges:

.. list-table::
   :header-rows: 1

   * - pin
     - check
     - corner
     - Liberty
     - flat
     - difference
   * - ``wgt_tvalid``
     - setup, hold
     - FF
     - 43.72, 76.95 ps
     - 43.72, 76.95 ps
     - 0.00, 0.00 ps
   * - ``mel_tdata[6]``
     - setup, hold
     - SS
     - -39.41, 107.17 ps
     - -39.41, 107.17 ps
     - 0.00, 0.00 ps
   * - ``apb_psel``
     - setup, hold
     - SS
     - 249.52, -3.03 ps
     - 249.52, -3.03 ps
     - 0.00, 0.00 ps
   * - ``wgt_tready``
     - clock-to-output, late and early
     - SS
     - 416.76, 357.11 ps
     - 416.46, 357.26 ps
     - +0.30, -0.15 ps
   * - ``pcm_tvalid``
     - clock-to-output, late and early
     - SS
     - 501.16, 434.52 ps
     - 500.54, 434.62 ps
     - +0.62, -0.10 ps
   * - ``scan_out[11]``
     - clock-to-output, late and early
     - SS
     - 539.60, 466.04 ps
     - 539.09, 466.37 ps
     - +0.51, -0.33 ps
   * - ``rst_n``
     - setup
     - SS
     - -136.91 ps
     - -136.91 ps
     - 0.00 ps
   * - ``presetn``
     - setup
     - SS
     - -1.92 ps
     - -1.92 ps
     - 0.00 ps

For a chip top the resets need a note. The models give ``rst_n`` and
``presetn`` as plain setup arcs to their synchronizers, counted from the
clock pin like any other input. Inside the block the two are bounded only
by the max delay of 1000 ps that ignores clock latency, with no port budget
and no hold check, and both edges pass a synchronizer. An edge that misses
the first flop's setup window is taken one cycle later (see Vocoder engine
interface, section Resets). A top that treats the resets as asynchronous
inputs should bound their wires itself and not time them by the models'
arcs. From the pin to the first synchronizer flop, setup included, the
block takes 58.6 ps for ``rst_n`` and 39.3 ps for ``presetn`` at SS (30.3
and 22.2 ps at FF), on the slower rising edge. These were taken from one more flat session
of signoff-3 with the exception left in, and they do not come from the
models.

The LEF passed. It is 241.434 x 172.53 um, the die's size. Its 303 signal
pins lie where the DEF has them (weight stream on the north edge on M5, mel
input, APB, ``pclk`` and ``presetn`` on the west edge on M4, PCM on the east
edge on M4, ``clk``, ``rst_n`` and scan on the south edge on M5). VDD and
VSS are on M9 alone, and M1 to M7 are obstructed over the whole block.

.. code-block:: text

   check_views: 2352 figures compared against a tolerance of 5.0 ps, table in build/checks/views/timing.txt
   slow   resets         setup                    4          +0.00 ps  presetn fall
   slow   scan           clock_output_late       32          +0.87 ps  scan_out[11] fall
   check_views: models: PASS
   check_views: signal pins on the north edge, on M5: 131
   check_views: M7 wiring spans (4.160 0.080) (238.535 172.432), covered by 1 obstruction rectangles
   check_views: abstract: PASS

Seen to fail
~~~~~~~~~~~~

Both checks were seen to fail on bad inputs, on the views of signoff-2 and
again on those of signoff-3. A copy of the signoff-3 fast model with 20 ps
added to the hold table of ``wgt_tvalid`` gave ``fast: wgt_tvalid hold
rise: model 96.95 ps, flat 76.95 ps, off by +20.00 ps`` (+18.99 ps on
signoff-2). A copy of the LEF with ``wgt_tdata[5]`` moved by 0.144 um and
the M6 obstruction removed gave two misses, the pin's position and the
uncovered M6 wiring. The stale models of signoff-2 gave 1,662 misses and the
rebuilt ones the 22 above, and the view script stopped on
constraints/func.sdc, which still sets a driving cell.

What was not checked on signoff-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At signoff-3 the models held the functional mode only, at one operating
point (0 ps of slew at the inputs and clock ports, 5 fF on each output), and
the pins' capacitances and the models' limits were not compared. Release 1.2
closed these (above). There is still no model of the typical corner, and
the clock ports were timed at the data inputs' slews.

With the resets' max-delay exception lifted on both sides, the check does
not compare anything with that bound, and the block's figures for it come
from a single flat session. The netlist, GDS and written SDC views were not
compared here. Sign-off reads the same GDS and DEF, and the SPEF was
compared with sign-off's as a file only.

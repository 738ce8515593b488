DRC windows
===========

Sign-off runs the kit's KLayout deck on 90 of the die's 450 windows, and
``--seed`` draws other windows. Further draws ran on the layout of run
signoff-3, each as ``signoff run signoff/vocoder.toml --only drc --seed N``
with its own ``--out``, and ``scripts/drc_windows.py`` counted which
windows each draw covered::

  $PYTHON_EXE scripts/drc_windows.py build/signoff/vocoder build/signoff/drc_seed3 ... \
    --def build/flow/final.def --lef $FLOW_HOME/platforms/asap7/lef/fakeram*.lef

The script places each window's clipped GDS on a grid of 25 x 18 windows over the die by the shapes that stay within it, and
fails if two windows of one draw land on the same place.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - new windows
     - covered so far
     - markers judged
   * - default seed (signoff-3)
     - 90
     - 90
     - 90
     - 0
   * - seed 3
     - 90
     - 57
     - 147
     - 0
   * - seed 4
     - 90
     - 25
     - 172
     - 0
   * - seed 5
     - 90
     - 20
     - 192
     - 0
   * - seed 6
     - 90
     - 9
     - 201
     - 0
   * - seed 7
     - 90
     - 8
     - 209
     - 0
   * - seed 8
     - 90
     - 1
     - 210
     - 0

No draw found a marker in a rule that sign-off judges. Each reported
between 133,000 and 138,000 markers in the 13 or 14 rules that stock blocks
break too, which sign-off lists and does not judge. Most of them are the
deck's auxiliary via rules (V7.M8.AUX.2 alone is 79,000 in the default
draw). Their count rose from about 83,000 on signoff-2 with the wider and
denser M8 straps, which carry more V7 cuts.

The draws are not uniform over the die. They favour windows with standard
cells, and each new seed adds fewer new windows (one with seed 8), so more
draws would not reach the rest. Seven draws covered 210 of the 450
windows. Of the 240 left, 148 lie mostly over the SRAMs, so the unchecked
area is mostly the SRAMs' own, where the layout holds only the M5 macro grid
and the straps above it over the macros' LEF pins. The other 92 hold
standard cells. The map shows the first
draw that covered each window (1 for the default seed, 2 to 5 for seeds 3
to 6, 6 and 7 for seeds 7 and 8), north up, and a dot for a window that no
draw covered::

  ..........311......5...1.
  ...3...1..114............
  4.............1..........
  ...1.1....24225...12.....
  ......7...12236...44.....
  ..........22111...416....
  ......1...33622..1421..4.
  ....221...24113....23....
  .....2....11211...162....
  .5113.4.21211212312331...
  6211155211213311111211...
  4111223162412311121212...
  .1442122124211111213124..
  .211233.3231111.4..1221..
  ..3111..242.5..11..61231.
  ..212...125.3..11.....21.
  ..615...42.313512........
  ............2..24........

Release 1.3, final layout
-------------------------

The layout of signoff-10 was replaced by that of trial a4 (DEF SHA-1
05c77486), which signoff-11 signed off. On it the same two seeds ran as
``signoff run signoff/vocoder.toml --only drc --seed N``, each with its
own ``--out`` (runs drc-1.3b-seed2 and drc-1.3b-seed3), and the windows
were counted with ``scripts/drc_windows.py`` together with sign-off's own draws
of signoff-11 in both configurations::

  $PYTHON_EXE scripts/drc_windows.py build/signoff/vocoder build/signoff/vocoder_1g1 \
    build/signoff/drc13b_seed2 build/signoff/drc13b_seed3 \
    --def build/flow/final.def --lef $FLOW_HOME/platforms/asap7/lef/fakeram*.lef

Both draws passed::

  PASS  drc          3 of 3 items passed, 749 s
  PASS  drc          3 of 3 items passed, 792 s

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - new windows
     - covered so far
     - markers judged
   * - default seed (signoff-11, 1.0 GHz)
     - 90
     - 90
     - 90
     - 0
   * - default seed (signoff-11, 1.1 GHz)
     - 90
     - 0
     - 90
     - 0
   * - seed 2 (drc-1.3b-seed2)
     - 90
     - 53
     - 143
     - 0
   * - seed 3 (drc-1.3b-seed3)
     - 90
     - 29
     - 172
     - 0

The draws covered 172 of the 450 windows, one more than the same seeds on
the layout of signoff-10. Of the 278 left, 159 lie mostly over the SRAMs
and 119 hold standard cells. The script reports one window of seed 2 as
placed by a weak vote. The draws reported 134,494 (each of signoff-11's
two), 131,901 and 133,310 markers in the 14 rules that stock blocks break
too, which sign-off lists and does not judge. The map shows the first draw
that covered each window (1 for signoff-11's own draw, 3 for seed 2 and 4
for seed 3), north up, and a dot for a window that no draw covered::

  ...........11.3..........
  ..........11..3..........
  ...........3..1..........
  ...1.1.....3.4....14.....
  ..........144.3...3.3....
  ...........3111....113...
  ......1...34.43..1341....
  ....431...31113...333....
  .....43...11311...134....
  .111.3...14113144143314..
  131113.31131.3.11114113..
  .111443134.13.111313131..
  .13..13313.4111..41.13...
  131.4....3..11..3..1431..
  ..4111..4.4....11...1331.
  ..414...13..3..11......1.
  ...1....13..1..11........
  ............4..33........

Release 1.3 on the layout of signoff-10
---------------------------------------

This section keeps the draws on the layout of trial a1, which the final
layout replaced.

On the layout of release 1.3 (signoff-10, DEF SHA-1 a75ba8e8) the
two seeds that release 1.2 had ran as ``signoff run signoff/vocoder.toml
--only drc --seed N`` with its own ``--out`` (runs drc-1.3-seed2 and
drc-1.3-seed3), and the windows were counted with ``scripts/drc_windows.py`` as
above, together with sign-off's own draws of signoff-10 in both
configurations.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - new windows
     - covered so far
     - markers judged
   * - default seed (signoff-10, 1.0 GHz)
     - 90
     - 90
     - 90
     - 0
   * - default seed (signoff-10, 1.1 GHz)
     - 90
     - 0
     - 90
     - 0
   * - seed 2 (drc-1.3-seed2)
     - 90
     - 53
     - 143
     - 0
   * - seed 3 (drc-1.3-seed3)
     - 90
     - 28
     - 171
     - 0

Both configurations of signoff-10 drew the same 90 windows. The script
reports two windows of seed 2 as placed by a weak vote. The draws reported
134,512 (each of signoff-10's two), 132,026 and 133,588 markers in the 14
rules that stock blocks break too, which sign-off lists and does not
judge. On release 1.2's layout the same seeds covered 167 windows.

The draws covered 171 of the 450 windows. Of the 279 left, 158 lie mostly
over the SRAMs and 121 hold standard cells. The map shows the first draw
that covered each window (1 for signoff-10's own draw, 3 for seed 2 and 4
for seed 3, with no 2 because the 1.1 GHz draw added none), north up, and
a dot for a window that no draw covered::

  ...........11.3..........
  ..........11..3..........
  ...........3..1..........
  ...1.1.....3.4....14.....
  ..........144.3...3.3....
  ...........3111....113...
  ......1...34.43..134.....
  ....431...31113....33....
  .....43...11311...134....
  .111.3...14113144143314..
  131113.31131.3.11114113..
  .111443134.13.111313131..
  .13..13313.41111.41.13...
  131.4....3..11..3..1431..
  ..4111..4.4....11...1331.
  ..414...13..3.311......1.
  ...1....13..1..11........
  ...............33........

What was not checked
--------------------

The windows left as dots were not checked by any draw, 240 on signoff-3,
279 on the layout of signoff-10 and 278 on the final layout of release
1.3. The deck was run on no window of other layouts
beyond their own sign-off draws and the draws that their release records
name, and the SRAMs are black boxes with no layout, taken as their LEF
pins.

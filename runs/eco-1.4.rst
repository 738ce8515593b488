Metal-only ECO of release 1.4
=============================

Release 1.4 refuses a START that meets a unit's error in the same ``clk``
cycle (design review, row F1) and reads IDENT 0x0104_1020. It is the first
change made by the metal-only mode of the ECO stage, on the routed database
of release 1.3 rebuilt from commit 02f9820 (DEF SHA-1 05c77486), repaired at
909 ps. ``make eco`` wrote the DEF with SHA-1 0eb98d68, and ``make
eco-replay-metal`` (the same change from the sources of commit b2748d1, in a
folder of its own) wrote the same DEF bit for bit, here and in CI.

.. image:: eco-1.4.png
   :width: 480
   :alt: The patch's nets in cyan between the start accept gate, the used spare and the revision cells, over the register file's corner of the core

Finding the patch
-----------------

The first try used the compare of release 1.1, which simulates both
netlists on 16,384 random patterns. It found only the two IDENT bits: the
new term of ``start_accept`` changes an endpoint only when a START write,
an idle engine, both ports between packets and an error meet in one
pattern, and none of the patterns held all of that. Resynthesis had also
moved 7,872 of the 24,106 endpoints to another structure (other sizes,
pin orders and choices between equal registers), so neither names nor
structure could tell the change apart.

``flow/eco_metal.py`` therefore proves what it matches. Nets of equal
structure, by cell function and with interchangeable pins sorted, are
equal; every other new net is checked by an SMT solver against the old
nets with the same random values, within six levels of logic, and each
endpoint that is still unmatched is proved over its whole cone or gives a
counterexample::

  eco_metal: 48699 of 51751 new nets are old nets, 20919 of them by proof
  eco_metal: 24106 endpoints, 68 changed
  eco_metal: 32 old nets lie in the fan-in of every changed endpoint
  eco_metal: 1 of them mend every endpoint: _016316_
  eco_metal: point _016316_ (AND4x1_ASAP7_75t_L _055741_), andnot of _050297_ inverted: 1 gates, 70 endpoints behind the point proved equal

The 68 changed endpoints are the three error bits, START_REFUSED and the 64
counter bits, which all clear on an accepted START. The IDENT bits no longer
differ, because the revision nets are sources of both netlists and move in
metal. The one old net whose flip mends all 68 is the output of the AND4 that
forms ``start_accept``, and the flip is the AND of that net with the old net
``_050297_``, an AND4 of the inverted error flags. The first six divisors
that the random patterns offered held only where few patterns set
``start_accept``, and each failed its proof at ``err_header_bit`` with a
counterexample, which joined the patterns. The whole compare took 80 s.

The patch is one AO22 with its A inputs left on the tie net, on the free
spare ``spare_grid_3_11``, 16.8 um from its farthest pin. The AND4 keeps its
inputs and feeds the new net ``eco_kept_016316_``, so no gate is cut. MINOR's
bit 1 moved from its tie-high to its tie-low cell and bit 2 the other way.
Compared with the 1.4 netlist, the base's netlist with this patch applied
(build/eco/netlist.v) has no changed endpoint of 24,106, and the routed
netlist was proved equal to the 1.4 RTL by ``make eco-equivalence`` and by
sign-off's ``equiv``.

Routing
-------

Eight nets were touched. In the routing session the other 64,015 routed nets
were held as special nets with their 1,194,758 shapes, and the eight were
routed in eight seconds with no violation left and no antenna fault. Only
their wiring was copied into the patched DEF.

.. list-table:: Patch report (build/eco/patch_report.txt)
   :header-rows: 1

   * - figure
     - release 1.4
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - fill added, removed, changed
     - 0, 0, 0
   * - spares used, gates cut, revision bits moved
     - 1, 0, 2
   * - nets added, rewired, rerouted
     - 1, 7, 5 (sign-off's ``frozen`` counts 6)
   * - wire added
     - 40.5 um
   * - cells with spares, without spares
     - 61,119 and 60,280 (release 1.3: 61,119 and 60,279)

.. list-table:: Nets routed again
   :header-rows: 1

   * - net
     - wire before (um)
     - wire after (um)
   * - ``_016316_`` (start accept, now driven by the spare)
     - 5.65
     - 17.55
   * - ``_050297_`` (no error, now also read by the spare)
     - 1.67
     - 17.10
   * - ``eco_kept_016316_`` (the AND4's output)
     - 0
     - 11.92
   * - ``spare_grid_3_tied``
     - 7.98
     - 8.09
   * - ``u_core_regs.u_revision.value[1]``
     - 0.27
     - 0.43
   * - ``u_core_regs.u_revision.value[2]``
     - 0.05
     - 1.04

The two open nets of the revision pairs changed cells and carry no wire.
The cell count without spares rises by one because the used AO22 is now
logic.

Slack of the patched paths
--------------------------

``make eco-timing`` times every endpoint of the start and of the patched
layout, each with its own extraction, one mode and corner a session, at
909 ps and with ``CHECK_PERIOD=1000`` at 1.0 GHz. The endpoints that
moved by more than 1 ps, functional mode (runs/eco-1.4-timing-909.csv and
runs/eco-1.4-timing-1000.csv hold every one, shift mode too):

.. list-table::
   :header-rows: 1

   * - corner, check
     - cause
     - endpoints
     - change (ps)
     - worst after, 909 ps
     - worst after, 1000 ps
   * - SS setup
     - path through the patch (the counters and error bits)
     - 38
     - -60.6 to -56.6
     - +118.6
     - +209.6
   * - SS hold
     - path through the patch (``run_active``, ``run_clear``)
     - 2
     - +10.4 to +19.3
     - +118.5
     - +118.5
   * - FF setup
     - path through the patch
     - 38
     - -29.8 to -26.9
     - +477.4
     - +568.4
   * - FF hold
     - path through the patch
     - 2
     - +5.6 to +9.2
     - +54.8
     - +54.8
   * - SS setup
     - no cell, net or clock arrival changed (coupling)
     - 4
     - -2.0 to -1.1
     - +121.9
     - +212.9
   * - FF hold
     - no cell, net or clock arrival changed (coupling)
     - 13
     - -9.9 to +6.8
     - +47.0
     - +47.0

The worst patched path at SS runs from the APB crossing's registers through
the start accept gate, its new 17.6 um net, the AO22 and the counters'
clear to ``passes[11]``, 176.7 ps before and 118.6 ps after at 909 ps. The
block's worst setup and hold paths lie elsewhere and did not move: sign-off
gives +37.9 ps and +8.3 ps at 909 ps and +128.9 ps at 1.0 GHz, as for
release 1.3.

Stops
-----

``make eco-stops`` runs the stage on two inputs of tests/cases/eco_stops,
and both stop it before anything is written::

  eco_metal: registers or macros differ (added ['u_core_regs.start_seen$_SDFFE_PP0P_'], removed []): a metal-only change adds no register
  eco_metal_patch: no free XOR2x1_ASAP7_75t_L within 80 um of every pin of eco_chain23 (centre 72.4, 65.3); a metal-only change never adds a cell

The first adds a register to the register file. The second is a chain of 24
XOR2 gates at the start accept gate: 23 found a spare within reach, the
24th none. An earlier form of that test passed where it should have failed,
because the stage then measured the reach from the centre of a gate's pins,
which moved along with the chain; the 24th gate went 146 um from one of its
pins. The reach is now held to every pin.

Failures on the way
-------------------

* The first abstract written from the patched layout listed the supply pins
  before the signal pins, because the database read back from the spliced
  DEF creates its nets in the DEF's order. The LEF is now written from the
  patched database, which keeps the base's order, and equals the released
  one byte for byte.
* A run of ``make eco-timing`` with ``CORE_PERIOD=1000`` on the command line
  changed the flow's period stamp, which resynthesized the new netlist at
  1000 ps and started the patch again while a sign-off was reading the
  layout. It was stopped, the netlist was rebuilt at 909 ps (the same file
  as before) and the sign-off run was repeated from a clean clone (run
  release-1.4). The 1.0 GHz timing is now asked for with ``CHECK_PERIOD``,
  which only the timing sessions read.

Not checked
-----------

Sign-off's DRC runs the deck on 90 of the 450 windows. Of the four windows
that the patch's wires cross, the draw of runs signoff-12 and signoff-13 (the same windows at both grades) covered two, the
windows at the spare and at revision bit 2, and not the two at the start
accept gate. The router's own check of the routed nets against every held
shape found no violation there.

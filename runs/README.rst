Runs
====

Each row is one run of the flow or of sign-off that decided something. The
commit is the one whose RTL and scripts the run used. Slack is setup at SS
and hold at the worse of SS and FF, in ps. Placement figures use estimated
wires and ideal clocks. A record of each run is beside this file.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 8 6 8 8 8 14

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - synth-1
     - e5a3136
     - synthesis
     - +1 (est.)
     - 0
     -
     -
     -
     - 46,876 cells, 20,771 um2 with macros
   * - place-1
     - e5a3136
     - scan stitching
     - +18
     - 0
     - +22
     -
     -
     - 50,724 cells, 56.3%
   * - place-2
     - 1de09cf
     - detailed placement
     - +51
     - 0
     - +26
     -
     -
     - 50,081 cells, 56%
   * - signoff-1
     - 5df193c
     - routed, GDS, sign-off FAIL
     - +64
     - 0
     - +1.6
     - 0
     - 0 router, 1,295 deck
     - 57,464 cells, 57.6%
   * - signoff-2
     - f06c1af
     - routed, GDS, SIGNOFF PASS
     - +67
     - 0
     - +10.5
     - 0 short, 10 over derated
     - 0
     - 56,613 cells, 57.4%
   * - ir-1, ir-2, ir-3
     - f06c1af, then trials of 1ad8b30
     - static drop of routed layouts at four bump offsets
     - 
     - 
     - 
     - 
     - 
     - drop at worst 2.32%, 2.31%, 0.86%
   * - signoff-3
     - a4d0692
     - routed, GDS, SIGNOFF PASS
     - +75
     - 0
     - +7.9
     - 0 short, 15 over derated
     - 0
     - 56,959 cells, 57.6%
   * - signoff-4
     - 1cca0c6
     - clean clone, routed, GDS, SIGNOFF PASS
     - +75
     - 0
     - +7.9
     - 0 short, 15 over derated
     - 0
     - 56,959 cells, 57.6%
   * - signoff-5
     - 232a82a
     - clean clone, routed, GDS, SIGNOFF PASS
     - +75
     - 0
     - +7.9
     - 0 short, 15 over derated
     - 0
     - 56,959 cells, 57.6%
   * - release-1.0
     - 232a82a
     - the build of signoff-5, release bars, SIGNOFF PASS
     - +75
     - 0
     - +7.9
     - 0 short, 15 over derated
     - 0
     - 56,959 cells, 57.6%
   * - eco-1
     - 7707182 and the ECO stage before 328e53c
     - ECO on the release 1.0 database, sign-off FAIL (frozen)
     - +73.5
     - 0
     - +7.9
     - none new
     - 0
     - 56,966 cells, 57.6%, 88 added, 81 removed
   * - signoff-6
     - b6707c4
     - clean clone, release 1.0 rebuilt, ECO, GDS, SIGNOFF PASS
     - +73.5
     - 0
     - +7.9
     - none new
     - 0
     - 56,966 cells, 57.6%, 88 added, 81 removed
   * - release-1.1
     - b6707c4
     - the build of signoff-6, release bars, SIGNOFF PASS
     - +73.5
     - 0
     - +7.9
     - none new
     - 0
     - 56,966 cells, 57.6%
   * - drc-eco-6
     - 982fa01
     - DRC draw (seed 6) on the layout of signoff-6, PASS
     -
     -
     -
     -
     - 0 judged
     -
   * - signoff-7
     - 0a88ede (layout), tree before it
     - release 1.2 with the first spare rule, working tree, routed, GDS,
       SIGNOFF PASS; checks failed scan-shift, fixed in b0ba2a2
     - +75.2
     - 0
     - +10.5
     - 0
     - 0
     - 57,628 cells (810 spare and tie), 57.8%
   * - drc-2, drc-3 (first rule)
     - 0a88ede
     - DRC draws (seeds 2 and 3) on the layout of signoff-7, PASS
     -
     -
     -
     -
     - 0 judged
     -
   * - signoff-8
     - 0a88ede
     - clean clone, the DEF of signoff-7, SIGNOFF PASS; superseded by the
       revised spare rule before the release bars
     - +75.2
     - 0
     - +10.5
     - 0
     - 0
     - 57,628 cells, 57.8%
   * - signoff-9
     - c2d0669
     - clean clone, release 1.1 rebuilt, release 1.2 from the RTL with the
       revised spare rule, GDS, SIGNOFF PASS, checks PASS
     - +63.2
     - 0
     - +6.6
     - 0
     - 0
     - 58,514 cells (780 spare and tie), 57.8%
   * - drc-2, drc-3
     - c2d0669
     - DRC draws (seeds 2 and 3) on the layout of signoff-9, PASS
     -
     -
     -
     -
     - 0 judged
     -
   * - release-1.2
     - c2d0669
     - the build of signoff-9, release bars, SIGNOFF PASS
     - +63.2
     - 0
     - +6.6
     - 0
     - 0
     - 58,514 cells, 57.8%
   * - base12_1g1
     - c2d0669
     - the layout of release-1.2 timed at 909 ps, sign-off's timing groups
       only, FAIL on setup (204 endpoints)
     - -27.8
     - -1,663
     - +6.6
     -
     -
     - 58,514 cells, 57.8%
   * - trial a1
     - d56804e
     - flow closed at 909 ps, routed, sign-off's timing groups at 909 ps
       and at 1000 ps (setup +139.3), PASS at both
     - +48.3
     - 0
     - +9.9
     -
     -
     - 60,019 cells (``make vt-check``), 57.9%
   * - signoff-10 (1.0 GHz)
     - fb036e9
     - release 1.3, working tree, the layout of trial a1, routed, GDS,
       SIGNOFF PASS with signoff/vocoder.toml, checks PASS; layout
       replaced by trial a4 for the scan enable tree
     - +139.3
     - 0
     - +9.9
     - 0
     - 0
     - 60,122 cells (840 spare and tie), 58.3%
   * - signoff-10 (1.1 GHz)
     - fb036e9
     - the same build, SIGNOFF PASS with signoff/vocoder_1g1.toml
     - +48.3
     - 0
     - +9.9
     - 0
     - 0
     - 60,122 cells (840 spare and tie), 58.3%
   * - drc-1.3-seed2, drc-1.3-seed3
     - fb036e9
     - DRC draws (seeds 2 and 3) on the layout of signoff-10, PASS
     -
     -
     -
     -
     - 0 judged
     -
   * - ir-1.3
     - fb036e9
     - static drop of the signoff-10 layout at seven shifted bump offsets,
       at both grades, the 1.1 GHz runs invalid because their logic ran
       at 1.0 GHz
     -
     -
     -
     -
     -
     - drop at worst 0.906% (1.0 GHz), 0.930% (1.1 GHz, invalid), estimates
   * - ir-1.3-1g1
     - 8aade33
     - static drop of the signoff-10 layout at all eight bump offsets at
       1.1 GHz, with the grade's design file and period
     -
     -
     -
     -
     -
     - drop at worst 0.994% (estimate), base offset 0.789% as in signoff-10
   * - trials a2, a3, a4
     - 9527f0b for a4, a2 and a3 with earlier settings of its tree
     - scan enable tree held during timing repair, routed, sign-off's
       timing groups at 909 ps, PASS; a2 and a3 set aside for a slew of
       313 ps on the tree
     - +44.2, +37.4, +37.9
     - 0
     - +6.6, +8.5, +8.3
     -
     -
     - a4: 61,119 cells, 58.4%
   * - signoff-11 (1.0 GHz)
     - 02f9820
     - release 1.3, clean clone, the layout of trial a4, routed, GDS,
       SIGNOFF PASS with signoff/vocoder.toml, checks PASS
     - +128.9
     - 0
     - +8.3
     - 0
     - 0
     - 61,119 cells (840 spare and tie), 58.4%
   * - signoff-11 (1.1 GHz)
     - 02f9820
     - the same build, SIGNOFF PASS with signoff/vocoder_1g1.toml
     - +37.9
     - 0
     - +8.3
     - 0
     - 0
     - 61,119 cells (840 spare and tie), 58.4%
   * - release-1.3
     - 02f9820
     - the build of signoff-11, release bars of both grades, SIGNOFF PASS
       for each, checks PASS
     - +128.9 and +37.9
     - 0
     - +8.3
     - 0
     - 0
     - 61,119 cells, 58.4%
   * - drc-1.3b-seed2, drc-1.3b-seed3
     - 02f9820
     - DRC draws (seeds 2 and 3) on the layout of signoff-11, PASS
     -
     -
     -
     -
     - 0 judged
     -
   * - ir-1.3b
     - 02f9820
     - static drop of the signoff-11 layout at seven shifted bump offsets
       at 1.0 GHz
     -
     -
     -
     -
     -
     - drop at worst 0.912% (estimate), base offset 0.778% in signoff-11
   * - ir-1.3b-1g1
     - 02f9820
     - static drop of the signoff-11 layout at seven shifted bump offsets
       at 1.1 GHz, with the grade's design file and period
     -
     -
     -
     -
     -
     - drop at worst 1.001% (estimate), base offset 0.853% in signoff-11
   * - t14-1g1
     - a47dd2d
     - timing trial of the metal-only ECO layout at 909 ps (logic and
       timing groups), PASS
     - +37.9
     - 0
     - +8.3
     -
     -
     - 61,119 cells, 58.4%
   * - signoff-12
     - a47dd2d
     - make signoff in the working tree (with edits of documents and CI not
       yet committed), both grades SIGNOFF PASS, make checks PASS; replaced as run of record by signoff-13 (an accidental
       rebuild of the netlist at 1000 ps during the run)
     - +128.9, +37.9
     - 0
     - +8.3
     - 0
     - 0 judged
     - 61,119 cells, 58.4%
   * - signoff-13
     - 57bd00a
     - make signoff --record in a clean clone, release 1.4 (metal-only ECO
       on release 1.3, DEF 0eb98d68), both grades SIGNOFF PASS
     - +128.9, +37.9
     - 0
     - +8.3
     - 0
     - 0 judged
     - 61,119 cells, 58.4%
   * - release-1.4
     - 57bd00a
     - make signoff-release after signoff-13, both grades SIGNOFF PASS with
       nothing open, then make checks PASS
     - +128.9, +37.9
     - 0
     - +8.3
     - 0
     - 0 judged
     - 61,119 cells, 58.4%
   * - ir-1.4
     - 57bd00a
     - static drop of the release 1.4 layout at seven shifted bump offsets
       at both grades
     -
     -
     -
     -
     -
     - drop at worst 0.912% and 1.001% (estimate)
   * - power-1.4
     - 57bd00a
     - sign-off's power check again on release 1.4's layout (rebuilt by make
       release-1.4) at both grades, for its power classes
     -
     -
     -
     -
     -
     - 72.5 and 79.5 mW on the workload (estimate), as signoff-13
   * - power-1
     - 0929130
     - flow to GDS with the history SRAMs gated, sign-off's power check at
       1.0 GHz only
     -
     -
     -
     -
     -
     - 62.3 mW on the workload (estimate)
   * - power-2
     - 878f119
     - flow to GDS with all eight SRAMs gated, gates hung at the leaf level;
       power check at 1.0 GHz, make clock-check (SRAM pins latest, skew
       55 ps at SS)
     - +40.4 (flow, 909 ps)
     - 0
     - +8.4 (flow)
     -
     -
     - 54.6 mW on the workload (estimate)
   * - signoff-14
     - 6ffe999
     - make signoff in the working tree with the sources of 6ffe999, both
       grades failing only on the committed views and the record, which
       the release then renewed; make checks PASS
     - +123.9, +32.9
     - 0
     - +5.0
     - 0
     - 0 judged
     - 59,580 cells, 58.2%; 54.5 and 59.7 mW
   * - signoff-15
     - 6ffe999
     - make signoff --record in a clean clone, release 1.5 (DEF 1abeeaad),
       both grades SIGNOFF PASS with the power goals met
     - +123.9, +32.9
     - 0
     - +5.0
     - 0
     - 0 judged
     - 59,580 cells, 58.2%; 54.5 and 59.7 mW
   * - release-1.5
     - 6ffe999
     - make signoff-release after signoff-15, both grades SIGNOFF PASS with
       nothing open, then make checks PASS
     - +123.9, +32.9
     - 0
     - +5.0
     - 0
     - 0 judged
     - 59,580 cells, 58.2%
   * - ir-1.5
     - 6ffe999
     - static drop of the release 1.5 layout at seven shifted bump offsets
       at both grades
     -
     -
     -
     -
     -
     - drop at worst 0.753% and 0.826% (estimate), shift_xy
   * - fp-a
     - a6c3f8e, outline of be9a8b7
     - floorplan A of release 1.6 (the plan's bands in the smaller outline) to GDS
     - +28.5 (global route), +31.2 (routed)
     - 0
     - +11.9 (flow)
     - 1
     - 0
     - die 33,184 um2; PCM registers 194 um from their pins
   * - fp-b
     - a6c3f8e, outline of be9a8b7
     - floorplan B (history pairs under the weight channels) to GDS
     - +36.8, +43.2
     - 0
     - +12.7 (flow)
     - 4
     - 0
     - 603,625 um of global route
   * - fp-c1
     - a6c3f8e, outline of be9a8b7
     - floorplan C1 (mel and PCM FIFOs fenced) to global route
     - +19.6
     - 0
     -
     - 121
     -
     - 636,485 um of global route
   * - fp-c2
     - a6c3f8e, outline of be9a8b7
     - floorplan C2 (larger FIFO fences) to global route
     - +18.1
     - 0
     -
     - 56
     -
     - 622,845 um of global route
   * - fp-c3
     - a6c3f8e, outline of be9a8b7
     - floorplan C3 (PCM FIFO fenced) to GDS
     - +19.7, +24.1
     - 0
     - +12.3 (flow)
     - 3
     - 0
     - mel registers 85 um from their pins
   * - fp-c4
     - a6c3f8e, outline of be9a8b7
     - floorplan C4 (mel FIFO fenced in the south-west corner) to global route
     - +33.1
     - 0
     -
     - 287
     -
     - 644,366 um of global route
   * - fp-d
     - a6c3f8e, outline of be9a8b7
     - floorplan D (port registers fenced, weight region 18 x 24 um) to GDS
     - +36.5, +37.0
     - 0
     - +12.0 (flow)
     - 8
     - 0
     - weight registers 28 um from their pins
   * - fp-d2
     - be9a8b7
     - floorplan D2 (weight region 18 x 16 um), the floorplan of release 1.6, to GDS
     - +37.5, +39.2
     - 0
     - +12.7 (flow)
     - 17
     - 0
     - 601,382 um of global route; every data bit within 21 um of a register
   * - trial-1g1-a, trial-1g1-b, trial-1g1-d2
     - as fp-a, fp-b, fp-d2
     - sign-off's slack, clocks, electrical, power, IR drop and placement checks at 909 ps on layouts A, B and D2
     - +32.0, +50.0, +43.4
     - 0
     - +10.9, +8.8, +12.5
     -
     -
     - 59.51, 59.77 and 59.65 mW (estimates)
   * - signoff-16
     - 7646b9b
     - make signoff --record in the working tree, both grades SIGNOFF PASS with the area and power goals met; make checks PASS
     - +134.4, +43.4
     - 0
     - +12.5
     - 17
     - 0 judged
     - 60,183 cells, 73.5%; 54.4 and 59.6 mW
   * - signoff-17
     - 7fcff78
     - make signoff --record in a clean clone (DEF 6c0a3a44), both grades
       SIGNOFF PASS; make eco on it gave the DEF with its group members in
       another order, so the flow changed (f9157de)
     - +134.4, +43.4
     - 0
     - +12.5
     - 17
     - 0 judged
     - 60,183 cells, 73.5%; 54.4 and 59.6 mW
   * - signoff-18
     - f9157de
     - make signoff --record in a clean clone, release 1.6 (DEF 7fe83796),
       both grades SIGNOFF PASS with the area and power goals met; make
       checks PASS
     - +132.4, +41.4
     - 0
     - +12.3
     - 18
     - 0 judged
     - 60,748 cells, 73.6%; 54.4 and 59.6 mW
   * - release-1.6
     - f9157de
     - make signoff-release after signoff-18, both grades SIGNOFF PASS with
       nothing open, then make checks PASS
     - +132.4, +41.4
     - 0
     - +12.3
     - 18
     - 0 judged
     - 60,748 cells, 73.6%
   * - ir-1.6
     - f9157de
     - static drop of the release 1.6 layout at seven shifted bump offsets at both grades
     -
     -
     -
     -
     -
     - drop at worst 1.164% and 1.277% (estimate), shift_y
   * - eco-1.7-a
     - ee9e07e
     - make eco on release 1.6 compared with its synthesized netlist, then
       make signoff in the working tree: SIGNOFF FAIL at 1.0 GHz (gatesim,
       equiv, rtl): the patch read a net whose name repair had left on the
       inverted signal, and the flop kept its spare's name
     - +131.0 (1.0 GHz)
     -
     - +12.3
     -
     -
     - 15 spares used
   * - eco-1.7-b
     - working tree between 60ab24c and 3b960bd
     - make eco compared with the layout's netlist, sign-off's equiv, frozen
       and timing at 1.1 GHz: equiv PASS, setup -75.3 ps on ``pcm_tready`` to
       the new flop through nine D gates and four repeater pairs
     - -75.3 (909 ps)
     -
     -
     -
     -
     - 20 spares used
   * - signoff-19
     - 578e69d
     - make signoff --record in a clean clone, release 1.7 (DEF 81d8ea8d),
       both grades SIGNOFF PASS with the goals met, six faults caught; make
       checks PASS
     - +122.2, +31.2
     - 0
     - +12.3
     -
     - 0 judged
     - 60,748 cells, 15 spares used; 54.4 and 59.6 mW
   * - release-1.7
     - 578e69d
     - make signoff-release after signoff-19, both grades SIGNOFF PASS with
       nothing open, then make checks PASS
     - +122.2, +31.2
     - 0
     - +12.3
     -
     - 0 judged
     - 60,748 cells
   * - eco-1.7-hold30
     - f2b5885
     - make eco with the hold margin raised to 30 ps in a folder of its own,
       to see the hold step repair: two pairs of spare inverters ahead of the
       new scan links, routed with no violation, then make eco-timing
     -
     -
     - +50.5 on the repaired link at FF
     -
     -
     - 19 spares used
   * - ir-1.7
     - 578e69d
     - static drop of the release 1.7 layout at shift_y, release 1.6's worst
       offset, at both grades
     -
     -
     -
     -
     -
     - drop 1.164% and 1.277% (estimate), as on release 1.6
   * - diag-833
     - 578e69d (layout), c17cd6c (scripts)
     - release 1.7's routed layout timed at 833 ps at SS, TT and FF with
       signoff-19's parasitics, 464 setup endpoints failing at SS
     - -44.7
     -
     - +12.3
     -
     -
     - 60,748 cells
   * - a1
     - c17cd6c
     - trial layout at 833 ps, new synthesis with release 1.7's layout
       settings, routed
     - -34.5 (global route), -19.2 (routed)
     -
     - +12.4 (flow)
     - 6
     - 0 router
     - RTL needed on the weight port and ``pcm_tdata``
   * - a2
     - f3f956b
     - trial layout at 833 ps, a1 with the weight row and PCM output RTL
       changes, routed
     - +11.9, +8.1
     - 0
     - +12.4 (flow)
     - 4
     - 0 router
     - kept
   * - a3
     - f3f956b
     - trial layout at 833 ps, a2 synthesized at high effort, routed
     - +16.9, +25.2
     - 0
     - +8.7 (flow)
     - 21
     - 0 router
     - 48,430 cells synthesized
   * - a5
     - f94bd39, high-effort netlist
     - trial layout at 833 ps, weight region 26 x 11 um, routed
     - +18.4, +20.0
     - 0
     - +12.6 (flow)
     - 26
     - 0 router
     -
   * - b1
     - f94bd39, medium-effort netlist
     - trial layout at 833 ps, weight region 26 x 16 um, routed
     - +16.4, +20.1
     - 0
     - +9.0 (flow)
     - 5
     - 0 router
     -
   * - b3
     - f94bd39, high-effort netlist
     - trial layout at 833 ps, weight region 26 x 16 um, routed
     - +22.5, +25.5
     - 0
     - +13.3 (flow)
     - 25
     - 0 router
     -
   * - trial-band
     - f94bd39
     - trial layout at 833 ps, soft blockage at 50% density under the weight
       region, routed
     - +12.4, +14.5
     - 0
     - +12.7 (flow)
     - 14
     - 0 router
     -
   * - trial-density-055
     - f94bd39
     - trial layout at 833 ps, placement density 0.55, routed
     - +19.4, +23.9
     - 0
     - +11.8 (flow)
     - 10
     - 0 router
     -
   * - c1
     - working tree before ed70b97
     - trial layout at 833 ps, upper half of the weight row without enable,
       gates ahead of the port registers in the weight region, routed
     - +9.8, +8.6
     - 0
     - +13.4 (flow)
     - 18
     - 0 router
     - port buffers found below the region
   * - c2
     - working tree before ed70b97
     - trial layout at 833 ps, c1 with the port buffers in the region, routed
     - +17.5, +16.2
     - 0
     - +11.7 (flow)
     - 5
     - 0 router
     - kept
   * - g1
     - working tree of c2
     - global route at 833 ps of c2's clock tree with a macro extension
     - +21.3 (global route)
     - 0
     -
     - 4
     -
     -
   * - g2
     - working tree of c2
     - global route at 833 ps of c2's clock tree, the repaired netlist routed
       again in full after the incremental route
     - +14.5 (global route)
     - 0
     -
     - 1
     -
     - kept
   * - g3
     - working tree of c2
     - global route at 833 ps of c2's clock tree, g1 and g2 together
     - +21.5 (global route)
     - 0
     -
     - 12
     -
     -
   * - g4
     - working tree of c2
     - global route at 833 ps of c2's clock tree, g2 with 300 congestion
       iterations
     - +14.5 (global route)
     - 0
     -
     - 1
     -
     - no gain over g2
   * - h2
     - working tree before 6faa15e
     - trial layout at 833 ps, c2 and g2 at placement density 0.60, stopped at
       global route by the stop on overflow
     -
     -
     -
     - 1
     -
     -
   * - h4
     - working tree before 6faa15e
     - trial layout at 833 ps, h2 with M6 and M7 giving up 10% of their
       tracks, routed
     - +6.9, -1.4
     -
     - +9.7 (flow)
     - 0
     - 0 router
     -
   * - h6
     - 6faa15e
     - trial layout at 833 ps, h4 at placement density 0.62, routed
     - +23.0, +24.0
     - 0
     - +12.1 (flow)
     - 0
     - 0 router
     - kept
   * - h8
     - working tree after 6faa15e
     - trial layout at 833 ps, h6 with the input port paths repaired for hold
       last, routed
     - +22.6, +19.9
     - 0
     - +9.8 (flow)
     - 0
     - 0 router
     - 7,409 hold cells against 6,786
   * - p1
     - f5797fe
     - trial layout at 833 ps, every signal pin at release 1.7's place, layer
       and shape, routed, the layout of signoff-20
     - +23.9, +27.2
     - 0
     - +12.4 (flow)
     - 0
     - 0 router
     -
   * - power-a1
     - c17cd6c
     - sign-off's power check at 1.0 GHz on the layout of a1
     -
     -
     -
     -
     -
     - 54.44 mW on the workload (estimate)
   * - power-a2
     - f3f956b
     - sign-off's power check at 1.0 GHz on the layout of a2
     -
     -
     -
     -
     -
     - 54.64 mW on the workload (estimate)
   * - signoff-20
     - 187001a, checks at ca7327b
     - make signoff in the working tree at 1.0, 1.1 and 1.2 GHz, every check
       passed but the record, which compares with release 1.7's figures and
       passes once --record writes the new ones, make checks PASS
     - +198.0, +107.0, +31.0
     - 0
     - +12.0
     - 0
     - 0 judged
     - 60,568 cells, 73.6%; 54.6, 59.8 and 65.1 mW
   * - signoff-21
     - df8aec7
     - make signoff --record in a clean clone, release 1.8 (DEF 65026e38),
       the three grades SIGNOFF PASS with the goals met, six faults caught;
       make checks PASS
     - +198.0, +107.0, +31.0
     - 0
     - +12.0
     - none over capacity
     - 0 judged
     - 60,568 cells; 54.6, 59.8 and 65.1 mW
   * - release-1.8
     - df8aec7
     - make signoff-release after signoff-21, the three grades SIGNOFF PASS
       with nothing open, then make checks PASS
     - +198.0, +107.0, +31.0
     - 0
     - +12.0
     - none over capacity
     - 0 judged
     - 60,568 cells
   * - ir-1.8
     - 187001a
     - static drop of the signoff-20 layout at seven shifted bump offsets at
       each grade
     -
     -
     -
     -
     -
     - worst 1.140%, 1.249% and 1.359% at shift_y (estimates)
   * - tall-a
     - 8fbf948
     - floorplan T-A of the tall layout at 909 ps (history column at the
       west edge, lanes between it and the weight stack), routed, the layout
       of release 1.9 (DEF f975a426)
     - -0.1 placed, +41.2 (flow)
     - 0
     - +12.6 (flow)
     - 0
     - 0 router
     - 58,667 cells, 73.1%
   * - tall-b
     - 8fbf948
     - floorplan T-B (history column against the weight stack, lanes at
       the west edge), 4 threads, stopped at global route
     - -8.0 placed
     -
     - +11.5 (flow, tree)
     - 1 edge
     -
     -
   * - tall-w
     - 8fbf948
     - T-A with a weight port region 12 x 24 um, routed
     - +17.3 placed, +46.0 (flow)
     - 0
     - +5.9 (flow)
     - 0
     - 0 router
     - weight bits within 22.7 um
   * - trial-tall
     - 8fbf948
     - sign-off of the tall 1.1 GHz grade on tall-a in the working tree,
       every check passed but the record, which had no row yet
     - +46.2
     - 0
     - +12.7
     - none over capacity
     - 0 judged
     - 59.9 mW
   * - ir-1.9
     - b19b0ff
     - static drop of the tall layout at seven shifted bump offsets at
       both grades
     -
     -
     -
     -
     -
     - worst 1.114% and 1.220% at swap_xy (estimates)
   * - signoff-22
     - 9a395ae
     - make signoff --record in a clean clone: the landscape layout (DEF
       65026e38, release 1.8) at three grades and the tall layout (DEF
       f975a426, release 1.9) at two, side by side, all five SIGNOFF PASS
       with the goals met; make checks PASS
     - +137.2, +46.2 (tall)
     - 0
     - +12.7 (tall)
     - none over capacity
     - 0 judged
     - 58,667 cells; 54.7 and 59.9 mW (tall)
   * - release-1.9
     - 9a395ae
     - make signoff-release after signoff-22, all five configurations
       SIGNOFF PASS with nothing open, then make checks PASS
     - +137.2, +46.2 (tall)
     - 0
     - +12.7 (tall)
     - none over capacity
     - 0 judged
     - 58,667 cells (tall)
   * - ci-1.9-a
     - 59283a6
     - bash .ci/run in a clean clone with an empty HOME, the tall flow beside
       the landscape flow, the replays one after the other: every step
       passed in 22 min 9 s, over the 20 minutes that CI aims at
     -
     -
     -
     -
     -
     - flow 401 s, ECO stage 876 s
   * - ci-1.9-b
     - fd31c5a
     - bash .ci/run as ci-1.9-a with the replays beside the flow: 9 of 9
       steps passed in 14 min 5 s, the replays' DEFs bit for bit
     -
     -
     -
     -
     -
     - flow 423 s, replays 213, 379 and 288 s
   * - signoff-23
     - 4764833
     - make signoff in a clean clone with an empty HOME, with the new deep
       case: DEFs 65026e38 (release 1.8) and f975a426 (release 1.9) again,
       all five configurations SIGNOFF PASS with the goals met, the bench,
       gatesim, coverage, mutants (28 of 30) and the six faults on the new
       case; make checks PASS, in 1 h 14 min
     - +137.2, +46.2 (tall)
     - 0
     - +12.7 (tall)
     - none over capacity
     - 0 judged
     - 58,667 cells; 54.7 and 59.9 mW (tall)
   * - ci-1.9-c
     - 4764833
     - bash .ci/run in a clean clone beside the locked limits with an empty
       HOME, with ``make divider-mutants`` in the function checks: 9 of 9
       steps passed in 13 min 19 s, lock 3 of 3 in each sign-off call,
       both divider mutants failed the rings test
     -
     -
     -
     -
     -
     - function 504 s, flow 433 s, replays 238, 313 and 228 s
   * - eco-1.9-null
     - 0d21b11
     - make eco ECO_BASE=1.9 on the tree's RTL: 0 of 24,116 endpoints
       changed, DEF f975a426 again
     -
     -
     -
     -
     -
     -

Records: trial-netlist.rst (synth-1, place-1, place-2), signoff-1.rst,
signoff-2.rst, ir-offsets.rst (ir-1 on the signoff-2 layout, ir-2 and ir-3
on trial layouts of the new grid, ir-1.3 and ir-1.3-1g1 on the layout of
signoff-10, and ir-1.3b and ir-1.3b-1g1 on that of signoff-11),
signoff-4.rst (signoff-3 and signoff-4), drc-windows.rst (further DRC draws
on the signoff-3 layout, drc-1.3-seed2 and drc-1.3-seed3 on the layout of
signoff-10, and drc-1.3b-seed2 and drc-1.3b-seed3 on that of signoff-11),
views.rst (the hand-off views, with the model checks of releases 1.2 and
1.3), paths.rst (the worst paths of signoff-3, and of release 1.2 and the
final layout of release 1.3 at 909 ps), release-1.0.rst (signoff-5 and
release-1.0), eco-1.1.rst (the ECO of release 1.1, eco-1, and the slack of
every endpoint against release 1.0, listed in eco-timing.csv),
release-1.1.rst (signoff-6, release-1.1 and drc-eco-6), release-1.2.rst
(signoff-7 to signoff-9, their DRC draws and release-1.2), closure-1.3.rst
(base12_1g1, trial a1 and signoff-10, the scan enable tree with trials a2 to
a4, and signoff-11, how the layout was closed at 909 ps) and release-1.3.rst
(signoff-11 at both grades, with ir-1.3b, ir-1.3b-1g1 and the DRC draws,
against release 1.2), eco-1.4.rst (the metal-only ECO of release 1.4,
t14-1g1, and the slack of every endpoint against release 1.3 at both grades,
listed in eco-1.4-timing-909.csv and eco-1.4-timing-1000.csv) and
release-1.4.rst (signoff-12, signoff-13, release-1.4 and ir-1.4, against
release 1.3) and release-1.5.rst (power-1, power-2, signoff-14, signoff-15,
release-1.5, ir-1.5 and power-1.4, against release 1.4, with every power class)
and release-1.6.rst (the floorplans fp-a to fp-d2, trial-1g1-a, -b and -d2,
signoff-16 to signoff-18, release-1.6 and ir-1.6, against release 1.5) and
release-1.7.rst (the metal-only ECO with its added register, eco-1.7-a and
-b, signoff-19 and release-1.7, against release 1.6) and release-1.8.rst
(diag-833, the trial layouts a1 to p1, power-a1 and power-a2, signoff-20,
ir-1.8, signoff-21 and release-1.8, against release 1.7) and release-1.9.rst
(the floorplans tall-a, tall-b and tall-w, trial-tall, ir-1.9, signoff-22,
release-1.9 and eco-1.9-null, against the landscape layout). signoff.csv
holds signoff-22's figures for the five configurations (rows ``vocoder``,
``vocoder_1g1``, ``vocoder_1g2``, ``vocoder_tall`` and ``vocoder_tall_1g1``),
written by sign-off's ``--record``.

layout.png is the routed block of signoff-21 (release 1.8) with its spare
cells in red, drawn by ``make runs-picture``, layout-tall.png the tall layout
of signoff-22 (release 1.9) at the same scale, drawn by ``make
tall-runs-picture``, and layouts.png both side by side (``make
layouts-picture``). units-tall.png shows the tall layout's placed cells by
unit (``make tall-unit-picture``), and release-1.9-floorplans.png the
placement of tall-a, tall-b and tall-w. and units.png the placed cells
of release 1.6's layout coloured by unit, drawn by ``make unit-picture``. eco-patch.png
shows the 88 cells that the ECO of release 1.1 added and eco-1.4.png the
used spare and rerouted nets of release 1.4 and eco-1.7.png those of release
1.7, all drawn by ``make eco-picture``.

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

What has been run
-----------------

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
     - pass, 87.7% lanes busy on the workload
     - ``make function`` (signoff bench)
   * - the same runs on the synthesized and the final netlist, from three
       random starts and from all ones
     - pass
     - signoff gatesim (signoff-2)
   * - four-state simulation of both resets at the minimum length
     - every control output known from the third edge in reset
     - ``make reset-x``
   * - scan shift through all 16 chains of the final netlist
     - 128 bits a chain, no error
     - ``make scan-shift``
   * - coverage
     - 100% of lines, 99.8% of branches
     - signoff coverage
   * - mutants
     - 29 of 30 and 19 of 20 caught
     - signoff mutants
   * - the same runs in the four-state simulator, and in Verilator from
       random initial values
     - pass
     - run by hand, not in CI
   * - equivalence of the stitched netlist with the RTL
     - proved
     - ``make ci-flow``

Known weaknesses
----------------

These are open and stay listed until a test covers them.

* Nothing at the ports can stall a channel-parallel pass in mid-pass. Each
  history word serves eight cycles with two in flight, so a read has eight
  cycles to win its SRAM, and the PCM flag acts only in PCM passes. Such a
  pass can stall for one cycle at its first history word, when a mel copy
  collides with its first read, and the shift-ladder cases reach that. The
  weight-row skid (design review R1 and S5) is exercised in time-parallel
  passes, where ``single_output`` loads a row every cycle. Under a stall in
  mid-pass of a channel-parallel layer it was checked only by forcing the
  stall flags in a scratch simulation, which found and fixed one lost-row
  bug.
* Two mutants survive, and no legal stimulus can show them. One drops the
  skid term of lane group 4, which matters only when a row is read every
  cycle under a stall, and such a pass uses lane 0 alone. The other sets bit
  6 of a time-parallel tap offset, whose sign is its only use, and a legal
  reach of at most 31 never changes the sign.
* The last uncovered branch needs a weight header with zero rows, which no
  legal descriptor gives.
* WGT_IN_PACKET and MEL_IN_FRAME are checked only while no run is active.
  Two errors in one cycle, STOP together with an error, counter wrap,
  FRAME_SAMPLES of 8191 and unaligned ring bases are not targeted.
* The lane-busy figure assumes 32 lanes, because the testbench cannot read
  the parameter.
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

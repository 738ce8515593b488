signoff-1: first routed layout and whole sign-off
=================================================

The flow ran from the RTL of 5df193c through the clock tree, global and
detailed routing, fill and the GDS merge, and ``signoff run`` judged the
result in both modes at SS, TT and FF. The run failed on five checks and
passed the rest, including every timing check.

.. code-block:: text

   setup_slack_func_SS_ns 0.064     hold_slack_func_FF_ns 0.0016
   clock_latency_ns 0.227           clock_skew_ns 0.026
   router_violations 0              utilisation_pct 57.6
   ir drop/VDD 3.1263 % (at most 2), 21.9 mV at clkbuf_0_clk (117.45, 2.43)
   ir drop/VSS 4.6871 % (at most 2), 32.8 mV at _064644_ (142.425, 84.78)
   drc rule/M7.W.2 104 of 'Max. horizontal width of M7 : 640nm'
   drc rule/V6.S.1-2-3 1191 of 'Min. spacing between V6 : 45nm'

The function checks passed: 87.7% lanes busy, 100% of lines covered,
mutants 29 of 30. Power on the workload is 72 mW, of which the SRAM figures
(4 mW and 1.5 mW a macro) are 44.7 mW and rest on a typical-only model, so
they are estimates.

Causes and fixes
----------------

* ``structure`` listed five unread APB inputs. The registers are word
  aligned and no field uses write data bits 31 to 29, so they are listed
  under ``[[allow]]`` with that reason.
* ``crossings`` had no entries. The two resets, the request and acknowledge
  of the APB handshake, the core reset state seen from ``pclk`` and the held
  words are now listed by scheme, and the check passes on this netlist.
* ``drc`` found every marker in the power grid's via stacks from M6 up,
  where pdngen packs V6 cuts 32 nm apart and leaves M7 landing pads wider
  than M7's 640 nm limit. The M6 to M9 connection needs its own cut pitch
  for V6 and V7, or straps on M7.
* ``ir`` read 4.7% on VSS with bumps on a 50 um chessboard, VDD and VSS
  alternating, so each net's feed points stand about 70 um apart. The VSS drop peaks in
  the middle band between the SRAM rows and the VDD drop at the clock root
  by the south edge, both far from a bump.
* ``record`` has no row yet. It is written with ``--record`` once a run
  passes the other checks.

Trial netlist
=============

synth-1: first synthesis at 32 lanes
-------------------------------------

The first synthesis of the full RTL, at the SS LVT and SLVT libraries and a
1000 ps clock, gave 46,876 cells with 10,816 registers and 20,771 um2
including the 13,981 um2 of the eight macros. Synthesis estimated the clock
met with 1 ps to spare, the latest path running from the requantizer's
accumulator copy into its product register.

The plan expected about 50,000 placed cells at 32 lanes, and placement adds
the port buffers, taps and repair, so ``LANES`` was kept at 32. Fewer lanes
would cut the workload's lane use (design review R9), and more do not fit a
256-bit weight row. The cell area of 7,148 um2 at the floorplan sets a core
of 237.1 x 168.2 um at 53% starting utilisation.

place-1: placement and the scan chain limit
-------------------------------------------

The flow through scan stitching on that netlist placed 50,724 cells at
56.3% after detailed placement, with +18 ps of setup and +22 ps of hold
slack at SS by the placement estimate. Stitching then stopped:

.. code-block:: text

   clk chain 0 has 747 flops, over 700

The RTL has 11,290 ``clk`` flops (the mel FIFO and the descriptor file take
about 2,200), so 15 chains need 753 each. The chains are fixed at 16 by the
scan ports, so the chain limit was raised to 780 and the specification
records it. Scan test time grows by the same 7%.

place-2: placement after the lane and requantizer changes
---------------------------------------------------------

With the lane accumulator split into two halves and the weight-row skid fix,
synthesis gave 46,319 cells and the whole continuous-integration flow
passed: stage checks in both modes, the floorplan check (3.3% SLVT, every
macro and pin where planned, chains of 749 and 750 flops), equivalence of
the stitched netlist with the RTL, and the early sign-off.

.. code-block:: text

   worst slack max 51.37
   tns max 0.00
   worst slack min 26.33
   Design area 22421 um^2 56% utilization.

Nothing was routed in these runs.

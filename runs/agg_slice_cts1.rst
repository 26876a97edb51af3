agg_slice clock tree and global route
=====================================

The first clock tree and global route of the slice ran on the RTL with 10,058
flip-flops (10,064 clock sinks with the macros and clock gates). The tree was
built with BUFx12, BUFx8 and BUFx4, a skew limit of 40 ps and clock wires
priced on M5. The SDC was then read again with the tree built, so the port
budgets count from the mean clock arrival, and setup and hold were repaired at
SS and FF.

.. code-block:: text

   [INFO CTS-0901]  Latency 326.8 - 336.6 ps, skew 9.8 ps, largest slew at a register 49.3 ps, wire 16077 um
   [WARNING CTS-0928] By the timer the registers of clk lie 57.4 ps apart, over all ways and edges, derates included.
   [INFO RSZ-0046] Found 2614 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5272 hold buffers.

The tree lies within the plan's budget inside the slice (about 300 ps of
insertion, at most 50 ps of skew). The 57.4 ps that the timer reports is the
spread between early and late derated arrivals, without CRPR, and includes the
macros' clock pins. Most hold buffers sit on the scan chains, where each QN
feeds the next SI over a few microns and the fast corner asks for 10 ps of
margin.

Global routing on M2 to M6 left no edge without free tracks, and the
repair that follows it added 711 buffers for setup and 1,477 for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Clock tree
     - Global route
   * - WNS at SS
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps (worst path +3.0 ps)
   * - Worst hold at SS
     - -9.9 ps (ideal clocks)
     - +22.6 ps
     - +30.8 ps
   * - Utilization
     - 61.0%
     - 63.2%
     - 63.7%
   * - Overflow
     -
     -
     - 7 edges over the adjusted capacity, all with free tracks

The worst path after global routing runs from ``u_mac_array.word_sub2[0]`` to
``u_mac_array.product[0][12][14]`` (+3.0 ps). Not yet checked: hold at FF in a
report of our own (the stage report reads SS only), the clock-gate setup
skew of 218 ps from ``u_io.virus_q`` to the operand buffer's gate, and skew
across the hierarchy with the top's tree.

risnjak_agg clock tree and global route
=======================================

The first tree of the top was built on the placement of the first placement
run (risnjak_agg first placement). The slices' timing views carry their own
insertion delay (max_clock_tree_path of about 290 to 320 ps at SS), and the
tree builder balances the top's registers against the slice clock pin plus
that delay. So the slice pins come out early and the top's registers late,
inside the window of the slices' registers, without a hand-built trunk.
s_axil_aclk drives only the front's registers and its tree came out at about
60 ps, so flow/risnjak_agg/balance_lite_clock.tcl adds buffers at its pin until
its mean register arrival comes within 10 ps of clk's. The SDC is then read
again with the tree built, so the port budgets count from the mean clock
arrival, and setup and hold are repaired at SS and FF.

.. code-block:: text

   lite clock: 20 delay buffers, s_axil_aclk 2.3 ps behind clk
   clock tree: slice clock pins from 271.5 to 292.5
   clock tree: clk registers at 541.1 on average
   clock tree: s_axil_aclk registers at 546.2 on average

The tree builder reports clk's sinks from 277 to 569 ps, and calls the
292 ps between them skew, but that is the planned gap between the slice pins
and the top's registers. The slices' registers sit about 290 to 320 ps
behind their pins (the view's max_clock_tree_path), near 580 to 610 ps, so the
top's own registers at 541 ps on average lie at the early edge of their window.
The deepest slice register is then about 610 ps from the clk pin, under the
640 ps insertion limit, which only flat timing can confirm.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Plan
     - Built
   * - Slice clock pins
     - about 300 ps, within 20 ps
     - 271.5 to 292.5 ps (21.0 ps)
   * - Top registers, clk
     - 550 to 600 ps
     - 541.1 ps on average
   * - Top registers, s_axil_aclk
     - balanced to clk
     - 546.2 ps on average

Global routing on M2 to M7 converged to 6 tracks of overflow on 6 gcell
edges, 5 of them short of tracks, with M6 the fullest layer. The tightest
gcell lies in the spine at column 3, near (582, 174) um, and no part of the
die is over capacity.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage over the whole die
     - Edges over capacity
   * - M2
     - 28.5%
     - 1
   * - M4
     - 40.6%
     - 0
   * - M6
     - 46.4%
     - 5
   * - M7
     - 12.0%
     - 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Top cells
     - WNS at SS
     - TNS
     - Worst hold at SS
   * - Placed (planned arrivals)
     - 64,978
     - -245.1 ps
     - -141.9 ns
     - (ideal clocks)
   * - Clock tree, repaired
     - 70,570
     - -313.3 ps
     - -316.7 ns
     - +26.6 ps
   * - Global route, repaired
     - 93,807
     - -314.9 ps
     - -345.7 ns
     - +14.7 ps

After the tree, 2,823 of the 3,252 hold misses (over both corners, before
repair) were on scan inputs, between neighbours in a chain that sat on
different clock-gate branches. A gated branch ran more than 100 ps behind the
free one next to it. The stitch now orders each chain's flip-flops by clock
net before location. On the same netlist, views and floorplan this halved the
repair after the tree:

.. list-table::
   :header-rows: 1

   * - Chain order
     - Hold misses after the tree
     - Hold buffers
   * - By location
     - 9,150
     - 13,842
   * - By clock net, then location
     - 4,572
     - 6,500

The repair after global routing still added 13,740 hold buffers and 9,499
buffers for nets that run over the slices, so the top's cell count nearly
doubles from synthesis. The fast corner was only seen through the repair's own
counts, and nothing was detail routed.

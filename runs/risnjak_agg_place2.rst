risnjak_agg placement from a clean build
========================================

This is the top's placement as CI makes it, from an empty build folder on a
clean clone of commit 55225ae, with eight threads. Two changes came before
it. The Makefile now makes the top's synthesis wait for the routed slice's
timing view (an earlier clean build had synthesized the top with the slice
as a black box and placed it at -63.1 ps), and ``desc_ingest`` takes the
descriptor port straight into flip-flops, since those pins sit on the south
edge and their wires cross a lower slice before they reach the spine.

.. code-block:: text

   Note: [FLOW-040] 50262 cells, 17041 of them registers, area 131537.0; the clock of 709 ps is missed by 25 ps, by an estimate of the layout
   top cells: 65697, of them registers: 17041
   worst slack max -54.35
   tns max -595.10
   risnjak_agg 3_place: wns -54.35 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Record risnjak_agg clock tree, second run (commit 26a0fb5)
     - This run (commit 55225ae)
   * - Synthesized cells of the top
     - 50,350
     - 50,262
   * - Placed cells
     - 64,731
     - 65,697
   * - Placed WNS, TNS at SS
     - -42.2 ps, -0.74 ns
     - -54.35 ps, -0.60 ns

The whole CI run took 17 minutes 48 seconds and passed. It did not build the
clock tree or route the top, so the effect of the descriptor port registers
on the post-tree paths (-112.4 ps at global route in the earlier run) has not
been measured yet. The placed worst path was not read in this run.

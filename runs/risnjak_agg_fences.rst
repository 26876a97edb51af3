risnjak_agg spine stages with and without fences
================================================

The spine stages of the broadcast and the all-gather (the registers that drive
a slice pin or take a slice output, and the registers one stage further up
that serve only one column) were first held next to their column by a fence.
Each column had one region over the middle 60% of its width, the full height
of the spine. The placer keeps every other cell out of a region, so the
control logic (descriptor ingest, tracker, scheduler, register file) was split
over the five gaps between the regions and spread along the whole spine.

Both runs below placed the same netlist (55,914 cells, 16,397 registers) with
the same slice views and floorplan, and differ only in the fences. Timing is at
SS with the planned clock arrivals (slice clock pins at 300 ps, the top's
registers at 575 ps) and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Top cells after repair
   * - Fences, 1,257 registers a column
     - -398 ps
     - -420 ns
     - 82,268
   * - No fences
     - -240 ps
     - -184 ns
     - 72,007

Without fences the placer still keeps the column stages by their columns,
because every one of them has its loads or its driver there:

.. code-block:: text

   spine columns: column 0 has 1913 stage registers, 343 of them outside it
   spine columns: column 1 has 1793 stage registers, 24 of them outside it
   spine columns: column 2 has 1749 stage registers, 9 of them outside it
   spine columns: column 3 has 1707 stage registers, 437 of them outside it

The registers counted outside sit toward the middle of the die, next to the
channel beside the outer columns. We dropped the fences and keep the count as
a check in the placement step (flow/risnjak_agg/spine_columns.tcl). Routing
congestion was not compared.

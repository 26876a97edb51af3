agg_slice first synthesis
=========================

The first synthesis of the slice RTL, at 0.709 ns with the SS libraries in RVT
and LVT, gave 92,913 cells against the plan's estimate of about 38,000. Every
flip-flop is a DFFHQN, which has only QN, and every register with an enable
holds its value through a mux, so each register bit costs about three cells
(flip-flop, inverter and AO32). 12,413 register bits made about 37,000 cells
before any logic.

The largest register groups were in the two requantizers, which keep wide
partial products between their pipeline stages.

.. code-block:: text

   Note: [FLOW-040] 92913 cells, 12413 of them registers, area 20636.8; the clock
   of 709 ps is missed by 3 ps, by an estimate of the layout

We reported the count. The RTL was then revised, and the same run of synthesis
on the revised RTL gave the figures in the second column.

.. list-table::
   :header-rows: 1

   * - Figure
     - First RTL
     - Revised RTL
   * - Cells
     - 92,913
     - 56,363
   * - Register bits
     - 12,413
     - 9,634
   * - ``u_dense_requant`` registers
     - 3,488
     - 1,356
   * - ``u_agg_requant`` registers
     - 1,959
     - 1,318
   * - Cell area (without macros)
     - 11,907 um2
     - 7,700 um2
   * - Estimated miss of the clock
     - 3 ps
     - 42 ps

The revised count is still 1.5 times the estimate, and the slice outline grows
with it (see the floorplan record). The SLVT share was not needed and is 0%.
The netlist of the revised RTL was proved equal to the RTL by the equivalence
check, with ``scan_en`` held at 0.

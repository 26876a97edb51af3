risnjak_agg_grid2: top power grid, edge strips and the routed ECO
==================================================================

The first whole sign-off of the top read an IR drop of 9.4% on VDD and 10.6%
on VSS against 1.4%, a setup miss of 2.1 ps, 13 scan outputs without a port
buffer and with 7.5 ps of shift-mode output hold missing at FF, and 8 slews
over 0.32 ns. This record covers the grid redesign and the ECO changes that
answer them, all on commits 77f7416 and f681aeb, whose layout the second whole
sign-off judges (``risnjak_agg_signoff2``).

Grid
----

We judged grid ideas with a short drop analysis of our own
(``flow/risnjak_agg/ir_probe.tcl``), which draws the grid again over the routed
cells, feeds it at the sign-off configuration's bump points and loads the top's
cells with the powers of a sign-off power run. On the first grid it read 3.00%
and 3.08% with the top's cells alone, against 2.75% and 3.17% from the sign-off
command's own run of the same layout (that run had no slice power, because the
slice's sign-off report was not yet rebuilt on the new machine). Its model of a
slice's current differs from the command's, so it served only for the top's
own cells.

The drop of the top's own cells sat in the spine, at clock buffers near the
middle. Most of it came from the thin M1 and M2 rails between M5 straps one M7
pitch (11.5 um) apart: halving the M5 pitch took the probe from 1.76% to 1.15%,
quartering it to 0.96%, while doubling the M6 pairs or the M7 straps moved it by
0.1 to 0.3 points.

.. list-table::
   :header-rows: 1

   * - Grid
     - Probe, top cells only (VDD, VSS)
   * - first grid: M9 one 1.6 um strap a net a column, M8 1.6 um at 11.5 um, M5 at 11.5 um, 3 M6 pairs
     - 3.00%, 3.08%
   * - M9 bundles and 5 um M8 mesh, M5 0.312 um at 11.5 um, 6 M6 pairs
     - 1.76%, 1.53%
   * - the same with M5 0.12 um at 2.9 um
     - 0.94%, 0.96%

With the slices' power, the command takes each slice's current in along a
line through the slice's centre, on each of its M6 supply pins. Its current
file showed 2.3 to 2.6 mA on each 0.288 um pin segment between that line and
the nearest M7 strap, 3.1 um away in the layout judged, which alone is about
10 mV. Doubling the M7 pairs (5.75 um) brought VDD from 5.18% to 4.09% in two
``--only ir`` runs. Those runs also showed that the grid generator had drawn
only every other M9 finger when each finger came from its own call; each bundle
is now one call, and all 262 fingers are drawn.

The doubled M7 pairs cost the spine vertical tracks: global route went from 2
gcell edges over capacity to 1,117 tracks over on 1,089 edges (tightest
(363.7, 190.4) um at 102%), and detailed routing still ended with 0
violations.

Edge strips
-----------

The new grid changed the placement, and detailed routing then left 225
violations, all on ``m_axis_emb_tdata`` nets at the south pins. The router
brought each wire down a track next to its pin and stepped across on M6, which
the slice's abstract blocks to its edge. Clearing M8 from over the pins did not
change that (229), and 0.16 um pins had no access points. A strip of six rows
(1.62 um) between each row of slices and the die edge gives the step its M6,
and routing ended with 0 violations. The die became 727.38 x 363.69 um and the
spine 60.21 um, still above the 58.8 um its buses need.

ECO
---

.. list-table::
   :header-rows: 1

   * - ECO variant
     - Setup after the ECO's route (ps)
   * - ``repair_design`` with a design-wide 0.27 ns limit
     - -51.26 (it buffered 250 spine nets into the slices)
   * - ``repair_design -slew_margin 15``
     - -20.52 (the same 240 nets)
   * - no ``repair_design``, setup margin 20 ps
     - +0.88
   * - no ``repair_design``, margin 35 ps, drivers over 0.27 ns sized up
     - +14.49, then +11.91 on the final grid

The kept ECO buffers every scan output with a delay cell, sizes up the drivers
of pins over 0.27 ns (10 in the first round and 1 in the second on the final
grid, where the timing repair had used weak delay cells as buffers), and aims
35 ps past zero. The final top reads +11.91 ps setup,
+34.58 ps hold and 0 router violations after the ECO.

Not finished
------------

The stitch's clean-up removes old port buffers only when they are BUF or INV
cells, and left one delay cell (``rebuffer3194``) with no output in this
layout. The project's scan shift check stops on it, so the scan shift of the
top fails on this layout (``risnjak_agg_scan_shift`` in ``signoff/pending``).

risnjak_agg_grid3: bump pads, an M8 mesh over the slice pins, and the scan and port fixes
==========================================================================================

The second whole sign-off of the top read 3.76% of drop on VDD and 3.95% on VSS
against the top's share of 1.6%, -3.1 ps of setup at one descriptor port, a scan
shift check that stopped at a dead delay cell, and 16 slice scan pins that left
their RTL nets. This record covers the grid steps that answer the drop and the
flow changes for the rest. The layout they give is that of the commit after
this record's first, judged whole in ``risnjak_agg_signoff3``.

How the grid ideas were judged
------------------------------

Each grid was drawn again over the routed top of 77f7416, with its signal
wiring untouched, and judged by the sign-off command's own IR run
(``signoff run ... --only ir``) on a copy of the sign-off configuration that
named the redrawn DEF and the grid's feed points. The copy gave each slice the
66.16 mW of the slice's whole sign-off as its power (``macro_mw``), since a
slice run in progress empties the report that the command reads it from. The
first such run, of the unchanged grid, read 23.7 mV and 24.9 mV, as the whole
sign-off had.

.. list-table:: Worst drop at the virus power, SS (0.63 V); the limit is 10.1 mV
   :header-rows: 1
   :widths: 46 12 12 30

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Worst place
   * - second grid (77f7416): bundles of 1.5 um M9 fingers beside each
       bump column, one feed point a bump, M8 1.5 um pairs at 5 um
     - 23.7
     - 24.9
     - slices 0 and 3 at their centre lines
   * - bumps by column, a bundle of the column's net under each pad and
       alternating fingers between, an M7 pair beside each slice's centre
       line, 28 V6 cuts to a crossing
     - 16.1
     - 10.6
     - slices 1 and 2, whose lines lie under pads of the other net
   * - checkerboard, 1.5 um M9 fingers of both nets in turn, 22.3 um pads
       fed on every finger of their net, M8 0.48 um straps at 1.35 um
       pairs over the slice pins
     - 10.3
     - 10.2
     - slices 0 and 3
   * - as above, 0.99 um M9 fingers 0.52 um apart, M8 0.49 um straps 0.05 um
       apart, 25 um pads
     - 8.5
     - 8.6
     - slices 0 and 3
   * - M9 1.98 um fingers 1.02 um apart, M8 1.68 um at 5.4 um pairs with VDD
       over the VDD pins, 25 um pads, grid centred
     - 10.7
     - 11.7
     - slices 3 and 7
   * - the same with the bump grid 8 um east (14 columns)
     - 9.7
     - 11.5
     - slice 2 (VDD), slice 3 (VSS)
   * - the same with the fifteenth column, whose pads reach past the east edge
       (the grid kept)
     - 9.7
     - 11.4
     - slice 2 (VDD), slice 3 (VSS)

The two densest grids break the kit's deck, which keeps any two M8 or M9
edges of 1 um or more at least 1 um apart (M8.S.8 and M9.S.8) and allows 2 um
at most. We read that rule in the deck after those runs, so M8 and M9 now
cover at most two thirds of the die, and the kept grid is the densest that the
deck allows.

Where the drop is
-----------------

The command takes each slice's whole current, 105 mA at 0.63 V, in along the
line through the slice's centre, 3.75 mA on each of the 28 M6 pins of each
net. With the M7 pair 0.3 um from that line and 28 V6 cuts at every crossing,
the entry itself costs little for the net whose M8 strap lies over the pins.
The other net's strap lies 1.5 um away along M7, because the upper row of
slices is mirrored and its VSS pins lie on the other side of its VDD pins, and
the deck's 1 um spacing leaves no room for a strap of each net over both rows'
pins. Most of the rest lies in M8, the only horizontal supply layer above the
slices, which carries each slice's current 15 to 18 um sideways from the
nearest bump column at the ends of the die. In a checkerboard a slice's span
holds three bump rows, so in its nearest column one net has two bumps and the
other one. At slice 3 that is VSS, which makes it the worst place of the kept
grid.

Other changes in this layout
----------------------------

- The stitch now leaves each slice's scan inputs on their ports, as the RTL has
  them, and runs each chain from the slice's scan output through the top's
  flip-flops to two of the westmost ones. Its clean-up removes every cell that
  drives nothing after a port moves, whatever the cell (it had left
  ``rebuffer3194``). The functional mode bounds ``scan_in`` only loosely (5
  ns from the pin, as an asynchronous input with a static crossing), since it
  reaches only scan inputs, and the testbench now toggles ``scan_in`` through
  every functional test.
- Port buffers are ``BUFx2`` cells. Left to choose, the placer took the
  weakest delay cell for all 666 inputs. The ECO swaps any delay cell that the
  repairs put on a port path for a buffer (739 in this layout), puts back a
  port buffer where the repair after the clock tree had left flip-flops on the
  ``scan_en`` port's own net (5 loads), and reads the routed top's parasitics
  from the open extractor that the sign-off command runs.
- The flow's timing of the routed stages reads the same extraction. The
  router's own extraction of the old layout found 2.4 fF of coupling on the
  descriptor port's wire where the command found 5.5 fF, and read that path
  +13.3 ps where the command read -3.1 ps. The sign-off command runs an older
  build of the open tools, whose database the router's cannot read, so the
  extraction runs there from the stage's DEF.
- M5 straps in the spine stand one pair to each M7 pair (5.75 um) instead of
  two.

Flow results of the kept layout
-------------------------------

The functional SDC first took scan_in out with a full false path, which the
sign-off's crossing check rejects for an input. With the 5 ns bound that
replaced it, synthesis gave 50,260 cells instead of 50,474, and the layout
that followed came out worse at every stage. Both are listed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - false path on scan_in (471be28)
     - 5 ns bound on scan_in (6b7f94f and the ECO of this record)
   * - placed, after the tree, global route (setup, ps)
     - +30.94, +1.46, -27.27
     - +1.74, -31.56, -56.85
   * - global route overflow
     - 579 tracks on 573 edges
     - 8,845 tracks on 8,758 edges (M4 3,664, M6 2,932, M2 2,239)
   * - routed, then after the ECO (setup, ps)
     - -17.22, +2.74
     - -20.90, -2.99
   * - hold after the ECO, SS (ps)
     - +32.59
     - +34.89
   * - router violations after routing and after the ECO
     - 0, 0
     - 4, 0
   * - sign-off setup (func, SS)
     - +1.0 ps (a run stopped after its timing)
     - see ``risnjak_agg_signoff3``

The ECO now swaps the delay cells on port paths twice, before the repairs and
after them (778 and 149 cells), and then repairs hold again. Its last hold
repair still put two HB2xp67 slew buffers (112 and 57 ps) on
``s_axis_desc_tdata[18]``, which is the one path under zero. The flow's timing
of the routed top read +2.74 ps where the sign-off command read +1.0 ps, so the
two now agree within 2 ps. Global routing overflows in the spine's east-west
buses on both layouts, at most 2 tracks over a capacity of 15 to 23 on any
edge, and detailed routing closes with no violation.

Not done
--------

- VSS misses the top's share (11.4 mV against 10.1 mV in the last trial).
  The sign-off run gives the kept layout's own figures.
- The row offset of the bump grid was not tried. It decides which net has two
  bumps in a slice's nearest column.
- Global routing still overflows, 15 times as much on the kept layout as on
  the one before, with no change to the spine. No run tried a narrower spine
  bus plan, and the ECO's last hold repair was not kept off the port paths.

plan_figures: the slice at 16 lanes and the size of both levels
===============================================================

L = 32 was kept as the lane count nearest the slice estimate of about 38,000
cells (5,500 um2) after the synthesis of the RTL of commit 7a1134e. To see
whether that still holds for the frozen RTL, we synthesized the slice again at
L = 16 and counted the cells of both levels by unit.

Slice at L = 16
---------------

The run used the project's synthesis script with the slice's libraries (SS,
RVT and LVT), excluded cells and functional constraints, four threads, on a
copy of the frozen RTL in which only ``LANES`` in ``agg_pkg`` was changed from
32 to 16. As a control, the same call on an unchanged copy gave a netlist
identical byte for byte to the build's synthesis of the slice, so the two
columns below come from the same flow. Each run took about 6 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - L = 32 (build)
     - L = 16
   * - standard cells
     - 40,449
     - 35,912
   * - registers
     - 8,958
     - 8,666
   * - cell area, macros left out (um2)
     - 5,935
     - 5,381
   * - area with the six macros (um2)
     - 14,473.3
     - 13,919.2
   * - clock by the synthesis estimate of the layout
     - met, 4 ps to spare
     - met, 1 ps to spare
   * - cells of ``mac_array``
     - 12,994
     - 8,483
   * - cells of ``operand_buf``
     - 7,217
     - 7,147

Against the estimate, L = 32 is 2,449 cells (6.4%) and 435 um2 (7.9%) above
and L = 16 is 2,088 cells (5.5%) and 119 um2 (2.2%) below. On the frozen RTL,
L = 16 is therefore the nearer of the two. The revision of commit 7a1134e had
given 38,770 cells at L = 32 and 33,361 at L = 16, when L = 32 was nearer.
Of the 4,537 cells between the two lane counts, 4,511 are in ``mac_array``.
The rest of the slice barely moves.

Cells by unit
-------------

The netlists are flat. Flip-flops and clock gates keep their hierarchy path in
their names and are counted by it. Each combinational cell, whose name is
generated, goes to the unit whose registers it reaches through the fewest
cells, and the inverters behind flip-flops that drive slice pins or output
ports go to the unit of their flip-flop. Areas come from the SS libraries.
The counts of the top's synthesized netlist, as the plan gives them:

.. code-block:: text

   unit                                  cells      registers    clock gates  combinational    area um2
   u_all_gather                          13393           6164             13           7216      2194.2
   u_dep_tracker                         11560           3286              0           8274      1795.0
   u_result_packer                        9513           2614             20           6879      1373.8
   u_desc_ingest                          7205           2270              0           4935      1112.4
   standard cells                        50474          17044             37          33393      7800.6

The top's register count is 17,044. The placement record of commit 55225ae
read 17,041 from an earlier synthesis.

Not checked
-----------

The L = 16 netlist was not placed and was not checked against its RTL beyond
the synthesis' own step-by-step proof. The top was not synthesized at L = 16,
and the bench was not run at L = 16. L = 8 was not run on the frozen RTL. The
split of combinational cells between units follows the netlist's connections,
not the RTL, so a cell shared by two units counts once, with the nearer.

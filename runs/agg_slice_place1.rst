agg_slice endcaps in the macro keep-outs
========================================

The first placement stopped in detailed placement. The macro script had put a
hard placement blockage over each macro's 6 um pin-side halo, while the tapcell
step cut rows only 1.5 um round the macros. The endcaps at the ends of those
rows then sat under the blockages.

.. code-block:: text

   [WARNING DPL-9532] 1638 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_316_3_Left_0.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Every macro's side without pins faces the core edge or another macro, so we set
the row halo in x to the pin halo (6 um) and dropped the blockages. No row
exists within the halos now, and the floorplan check holds every cell out of
them.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells in keep-outs
     - Detailed placement
   * - Blockages of 6 um, row halo 1.5 um
     - 1,638 endcaps
     - DPL-0033
   * - No blockages, row halo 6 um in x and 1.5 um in y
     - 0
     - legal

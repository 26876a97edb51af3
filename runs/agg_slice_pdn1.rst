agg_slice power grid on the SRAMs
=================================

The first floorplan run stopped in the power grid step. We had given the SRAM
grid its own M5 straps at a 2.7 um pitch, beside the slice's M5 straps, and
pdngen could then not join the M2 rails to M5 anywhere in the core.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (204.8760, 178.4790) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

In a scratch session on the same tapcell database, the grid without the SRAM
grid's own straps built cleanly. The slice's M5 straps (0.12 um, 5.4 um pitch)
run on over the macros, and the SRAM grid only adds the M4 to M5 vias onto the
macros' rails. The stock flow also calls pdngen itself after the grid script,
so the script no longer calls it.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - Slice M5 and SRAM M5 straps
     - PDN-0179, stopped
   * - Slice M5 straps over the SRAMs, M4 to M5 vias
     - built, 122 PDN-0110 notes where a strap only touches a macro edge

Still unchecked: static IR drop with this grid, which the sign-off run
measures, and whether the weight macros (3.5 mW each) need denser straps.

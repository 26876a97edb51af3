agg_slice placed timing
=======================

The first complete placement met nothing: WNS was -251.5 ps and TNS -362 ns
at SS with the 5% derates, 10% on the SRAMs and 25 ps of uncertainty. The stock
flow repairs only slew, capacitance and fan-out after placement and leaves
setup repair to the clock tree step, so these figures were before any timing
repair. Two kinds of path stood out.

.. code-block:: text

   Startpoint: u_agg.sum_layer$_DFFE_PP_
   Endpoint: u_agg_requant.part_low[11][21]$_DFFE_PP_
     17   32.7   91.6   54.9  301.4 ^ rebuffer13050/Y (BUFx5_ASAP7_75t_L)
      2   12.9  166.2  139.7  441.0 ^ _142204_/Y (AO32x1_ASAP7_75t_L)
                            -251.5   slack (VIOLATED)

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_dense_requant.rounded[14][31]$_DFFE_PP_
               145.7   47.4  729.9 v u_dense_requant.rounded[14][31]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
                            -144.3   slack (VIOLATED)

The layer select of the aggregation requantizer (``u_agg.sum_layer``) takes
230 ps of buffers to reach the scale mux of all sixteen lanes, and a weak AO32
then drives two multiplier rows. The scan enable had half the period as its
port budget and a tree of 12,000 SE pins behind it.

We added setup repair after detailed placement (``place_repair.tcl``). The
scan enable changes only between shift and capture, with a whole 10 ns shift
cycle before the launch edge, so its paths got a multicycle of four core cycles
with that reason in the SDC. The RTL was revised between the two runs (see the
synthesis record), so the second column holds both changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - With repair and the scan_en multicycle
   * - RTL
     - 92,913 cells
     - 56,363 cells
   * - WNS (SS, ideal clocks)
     - -251.5 ps
     - +14.4 ps
   * - TNS
     - -362 ns
     - 0
   * - Worst hold before the tree
     - -3.1 ps
     - -7.4 ps
   * - Utilization
     - 62.1%
     - 61.7%

The worst paths left are the layer selects into the requantizer multipliers
(``u_mac_array.acc_layer`` to ``u_dense_requant.part_low``, +14.4 ps, and
``u_agg.sum_layer`` to ``u_agg_requant.part_low``, +17.5 ps) and
``u_mac_array.sub2`` into the lane products (+20.9 ps). Hold is repaired after
the clock tree.

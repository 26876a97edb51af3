risnjak_agg clock arrivals and hold cells
=========================================

The first tree of the top left 5,342 hold buffers after the tree and 13,740
after global routing. We expected them on paths from the top's registers into
the slices, because the top's registers (541 ps on average) were clocked ahead
of the middle of the slices' register window. The hold misses before repair
said otherwise. Not one of them ended at a slice input.

.. code-block:: text

   hold before repair: 4329 ends under 15 ps
   hold before repair:  1257 register data
   hold before repair:    29 register data from a port
   hold before repair:  3030 scan input
   hold before repair:    13 scan input from a port

The scan inputs were steps between neighbours of a chain on different leaves
of the tree, and the register data were short paths between the top's own
registers. A third cause showed only at the fast corner: s_axil_aclk was
balanced to clk at the slow corner with a chain of BUFx2 at its pin, and that
chain speeds up far more from SS to FF than clk's tree with its long wires.
At FF the lite registers came 58 ps ahead of clk's (277 against 335 ps), so
every lite to core transfer needed padding.

The slices' register window
---------------------------

The slice view gives a min and a max clock tree path of about 250 and 300 ps
at the slow corner for the slew at the slice pins (20 to 40 ps). The middle of
the window therefore lies 275 ps behind the slice clock pins, which puts it
near 555 ps for pins at 279 ps. The top's registers at 541 ps were inside the
window already, 14 ps early, and not 40 ps early as we had thought.

The netlist of the new top RTL then changed the picture. The tree builder
chose RVT buffers for it, and the whole tree came out about 100 ps later.

.. code-block:: text

   clock tree: slice clock pins from 361.3 to 372.2
   clock tree: clk registers at 641.2 on average

The slice registers then sit at up to about 670 ps, beyond the 640 ps
insertion limit, and the top's own registers miss it as well.

Changes
-------

* The tree is built from LVT buffers (``CTS_ARGS`` with ``-buf_list`` and
  ``-root_buf``), which brought the slice pins back to about 300 ps.
* ``slice_clock_pins.tcl`` puts a delay buffer in front of every slice clock
  pin more than 15 ps ahead of the latest one.
* ``balance_lite_clock.tcl`` grows the s_axil_aclk chain until the lag at the
  two corners is about equal and opposite. A single chain cannot match clk's
  tree at both corners.
* ``scan_leaf_order.tcl`` orders every chain again after the tree, by clock
  gate, then by the centre of each flip-flop's leaf net, keeping the chain's
  members, its ends by the scan pins and its slice. Repeaters that the placement repair put on scan
  nets and that no longer drive anything are removed.
* The layout may use the kit's delay cells (HB1xp67 to HB4xp67) for hold, as the
  slice does.
* ``hold_report.tcl`` prints the hold misses before repair by the kind of pin
  that ends them.
* The paths from the core reset synchronizer through the gate in front of each
  slice's rst_n pin are false, for the same reason as the stream handshakes.

We also moved the top's registers later, into the middle of the window, by
buffering the branches of shared clock nets that reach only top registers.
That cost hold cells on the paths out of the slices, which the tree report
barely shows and global routing does. A scratch session that routed the tree
stage globally, with no repair, found 2,174 of its 3,313 hold misses on paths
from slice outputs into top registers when the registers sat 275 ps behind the
slice pins. We dropped the step. These three runs share netlist, views and
placement.

.. list-table::
   :header-rows: 1

   * - Top registers behind the slice pins' mean
     - 275 ps
     - 250 ps
     - not moved
   * - clk registers, mean
     - 585.6 ps
     - 569.9 ps
     - 538.5 ps
   * - Hold buffers after the tree
     - 3,019
     - 2,561
     - 2,570
   * - Hold buffers after global routing
     - 10,781
     - 8,906
     - 4,715
   * - WNS after the tree, after global routing
     - -113.7 ps, -122.5 ps
     - -112.3 ps, -116.8 ps
     - -107.7 ps, -113.8 ps
   * - TNS after global routing
     - -44.0 ns
     - -40.0 ns
     - -23.3 ns
   * - Top cells after global routing
     - 89,239
     - 87,454
     - 82,714

Both runs below use the same netlist (an early state of the new top RTL,
51,034 synthesized cells with 17,479 registers) and the earlier slice views.

.. list-table::
   :header-rows: 1

   * - After the tree, at SS
     - Before
     - After
   * - Slice clock pins
     - 361.3 to 372.2 ps
     - 285.1 to 308.7 ps
   * - clk registers, mean
     - 641.2 ps
     - 573.2 ps
   * - Hold ends under the 15 ps margin, before repair
     - 4,143 (3,050 scan, 995 register data)
     - 3,334 (2,456 scan, 760 register data)
   * - Hold buffers inserted
     - 5,942
     - 3,704
   * - WNS after repair
     - -174.3 ps
     - -146.9 ps
   * - Top cells
     - 71,887
     - 69,204

The second run had neither the slice pin step nor the final rule of the lite
chain, and its chains were ordered by leaf alone. Reordering cut the leaf
changes along the chains by about two thirds (8,492 to 3,039), but the scan
misses fell only by a fifth. On the current netlist the split of the hold
report found no scan miss between two flip-flops of one leaf, and the worst
ones crossed from one clock gate's branch to another's (-31.9 ps from a leaf
of gate ``_019070_`` to one of ``_019072_``). Grouping by clock gate before the
leaf then took the scan misses from 2,093 to 1,382 and the hold buffers after
the tree from 3,782 to 3,019, with the same 2,690 leaf changes.

Run on the current RTL
----------------------

The last run used the top RTL that passes the bench (all 12 tests), 50,350
synthesized cells with 16,943 registers, the slice views rebuilt since, and
the false path into the slice rst_n pins.

.. code-block:: text

   lite clock: 21 delay buffers, s_axil_aclk -34.5 ps behind clk at slow
   lite clock: 21 delay buffers, s_axil_aclk 54.8 ps behind clk at fast
   scan leaf order: 7623 leaf changes along the chains before, 3144 after, 682 leaf nets, 237 repeaters removed
   slice clock pins: 12 delay buffers, pins from 346.0 to 363.6
   clock tree: clk registers at 549.6 on average
   hold before repair:   796 register data
   hold before repair:  1377 scan input
   hold before repair: 2253 ends under 15 ps
   [INFO RSZ-0032] Inserted 2496 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top cells
     - WNS at SS
     - TNS
     - Worst hold at SS
     - Hold buffers
     - Overflow
   * - Placed (planned arrivals)
     - 64,731
     - -42.2 ps
     - -0.74 ns
     - (planned clocks)
     -
     -
   * - Clock tree, repaired
     - 67,981
     - -87.7 ps
     - -10.0 ns
     - +31.8 ps
     - 2,496
     -
   * - Global route, repaired
     - 79,857
     - -112.4 ps
     - -48.8 ns
     - +18.2 ps
     - 5,030
     - 5 tracks on 5 gcell edges

Against the first tree of the top (5,342 and 13,740 hold buffers on the older
RTL) that is 2,496 after the tree and 5,030 after global routing.

The placement and the tree now differ from the runs above. The tree builder
left the slice pins about 60 ps apart (its own report starts at 304 ps, and
the latest pin came at 364 ps), and the delay buffers closed them up to 346 to
364 ps. With the
view's max clock tree path of 300 ps, the deepest slice register then lies
near 660 ps, over the 640 ps insertion limit. In the runs above the pins sat at
306 to 315 ps (about 615 ps at the deepest register). The tree builder has no
bound on this yet.

What limits timing
------------------

Before the new false path, the worst paths at placement ran from the core
reset synchronizer through the gate to the slice rst_n pins (-191.5 ps). Now
the placement is limited by ``load_valid`` into the slice load pins (-42.2 ps).
From the tree on, the worst paths are descriptor port inputs (-112.4 ps at
``s_axis_desc_tdata[73]`` after global routing). The path below, from the run
before, shows where their time goes.

.. code-block:: text

                      625.0  625.0   clock network delay (propagated)
                      355.0  980.0 v input external delay
     1   26.8   73.9   28.8 1008.7 v s_axis_desc_tvalid (in)
     1    1.2   17.9  106.8 1115.5 v rebuffer1939/Y (BUFx3_ASAP7_75t_L)
     ...
   u_desc_ingest.slot_full[0]$_DFFE_PP_/D                        -122.5   slack (VIOLATED)

The descriptor and result handshake pins sit in the middle of the south edge,
as the plan asks, and their wires cross a lower slice on M7 with no repeater,
since the channel rows hold no cells. That costs about 107 ps before the first
buffer in the spine. The clock costs another 82 ps, because the input delay
counts from the late arrival of the reference register while the capturing
register is timed early, with 5% derates on about 585 ps of tree. The 355 ps
input budget leaves the path 221 ps for a route of 343 ps. In the first run on
the new RTL, m_axis_emb_tready, which fans out to all four output columns,
failed in the same way (-146 ps at global route). In the last run the ten worst
ends of clk all start at s_axis_desc_tvalid, and we did not list further. A register
stage right behind these ports (a skid buffer for the ready signals) would
take the spine wires off the port paths.

Not done and not checked
------------------------

* Hold at global routing in the last run: 1,550 ends missed and 5,030 buffers
  went in. Only the scratch session above classified such misses, and only on
  a run with the registers moved. Port inputs of the load stream were among
  the first that the repair reported (``u_load_dist.in_data[366]``, -41 ps),
  since their budget has a minimum delay of 0.
* The repair after global routing also added 10,096 buffers for nets into or
  over the slices that it wants to have sharper edges. A scratch run with the
  aim of sign-off by tables alone changed nothing there, and we found no
  setting that turns it off.
* The lite clock stays 35 to 55 ps off clk at each corner, late at SS and
  early at FF. In the run before the gate grouping, one core to lite path
  (scan_in[0] to ``u_axil_front.irq_q``) missed hold by 4.7 ps at SS after
  global routing. A false path from scan_in in functional mode cleared it but
  failed early sign-off's crossing check (no bound on clk to s_axil_aclk paths
  into the front's SI pins), so it was taken out again.
* Insertion delay and skew across the hierarchy rest on the views' clock tree
  paths, not on flat timing. The fast corner was seen only through the
  repair's counts and the clock arrivals.
* No detailed routing, since setup misses by far more than 35 ps and the
  global route overflows.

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

Clock tree and global route on the same placement
-------------------------------------------------

We then built the clock tree and routed globally from this placement (make
top-grt, eight threads, three minutes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Top cells
     - WNS
     - TNS
     - Worst hold
     - Overflow
   * - Clock tree
     - 68,741
     - -119.2 ps
     - -3.45 ns
     - +33.9 ps
     -
   * - Global route
     - 82,488
     - -97.8 ps
     - -14.70 ns
     - +5.9 ps
     - 2 gcell edges

The descriptor ports no longer lead. The worst path is now the load stream's
``s_axis_load_tvalid`` into ``u_load_dist.in_valid`` (and into
``u_ctrl_regs.bist_start``), and ``m_axis_emb_tready`` into the packer's
valid flags comes next.

.. code-block:: text

   Startpoint: s_axis_load_tvalid (input port clocked by clk)
   Endpoint: u_load_dist.in_valid$_DFF_P_
                         595.4  595.4   clock network delay (propagated)
                         285.0  880.4 v input external delay
        1   27.0   74.1   28.9  909.2 v s_axis_load_tvalid (in)
        1    1.3   18.3  108.0 1017.2 v rebuffer2099/Y (BUFx3_ASAP7_75t_L)
        1   15.1   39.3   67.4 1244.2 v remap21604/Y (AND2x4_ASAP7_75t_L)
                         502.9 1211.9   clock network delay (propagated)
                                -97.8   slack (VIOLATED)

Two causes add up. The port's input delay counts from the mean clock
arrival of the top's registers (595 ps), while the register that takes the
beat is clocked at 503 ps, 92 ps early, so the tree does not yet hold the
port registers to the mean. The wire from the south pin crosses a lower slice
before its first buffer (108 ps), and one gate then sits in front of the
register. The next changes are a tree that clocks the port registers at the
mean arrival and a plain register behind the load stream's inputs, as the
descriptor port now has.

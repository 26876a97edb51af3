risnjak_agg third whole sign-off
================================

The top was laid out by commit b3d301c (record ``risnjak_agg_grid3``) and
signed off whole on that commit with twelve jobs and ``--record``, right after
the slice's whole sign-off had passed again on the same testbench and limits
(SIGNOFF PASS, 28 checks, setup +23.5 ps, hold +7.3 ps, IR 0.68%).

Sign-off excerpt
----------------

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  electrical   13 of 13 items passed, 255 s
   OPEN  slack        41 of 42 items passed, 275 s
           fail setup/func/SS: -0.006053 ns (at least 0), s_axis_desc_tdata[18] to
           u_desc_ingest.port_data[18]$_DFF_P_/D; 3 of 44170 endpoints miss, by 0.01189 ns in all [open]
   PASS  power        4 of 4 items passed, 536 s
   PASS  rtl          6 of 6 items passed, 559 s
   PASS  mutants      2 of 2 items passed, 846 s
   OPEN  ir           1 of 2 items passed, 920 s
           fail drop/VSS: 1.8094 % (at most 1.6), 11.4 mV at g_slice[3].u_slice (639.414, 76.113) [open]
   PASS  routing      6 of 6 items passed, 960 s
   FAIL  clocks       15 of 16 items passed, 1213 s
           fail port_skew/func/SS/clk: 0.036816 ns (at most 0.03545), u_result_packer.g_out_column[3].data[74]
           $_DFF_P_/CLK at 0.5423, mean 0.5792; 28 of 1136 port registers over
   PASS  constrained  19 of 19 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 2870 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL risnjak_agg (not signed off): 26 passed; failed: clocks; open: ir, slack

The port skew row of ``signoff/pending`` was written while the run went on, so
the run counted ``clocks`` as a failure. With the row, the same figures would
leave the run open. The run took 50 minutes, 48 of them in ``drc``, which
passed on the new M8 and M9 grid and its V6, V7 and V8 arrays. Worst hold is
+10.9 ps, and ``runs/signoff.csv`` now holds this run's figures.

What changed against the second run
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Second run (layout 77f7416)
     - Third run (layout b3d301c)
   * - ``equiv`` and ``rtl``
     - open on 16 slice scan_in pins, 4 register next states undecided
     - both pass, every register decided
   * - scan shift of the top (own check)
     - stopped at a delay cell with no output
     - 16 chains, 0 mismatches
   * - IR drop, VDD and VSS
     - 3.76% and 3.95% (limit 1.4%)
     - 1.54% and 1.81% (limit 1.6%)
   * - setup, func, SS
     - -3.1 ps at one descriptor port
     - -6.1 ps at one descriptor port, 3 endpoints
   * - port register skew
     - passed
     - 28 of 1,136 registers over 35.45 ps
   * - global route overflow (flow)
     - 1,117 tracks
     - 8,845 tracks

Misses
------

VSS drop reads 11.4 mV (1.81%) at slice 3's entry line and VDD 9.7 mV (1.54%)
at slice 2's. With each slice's own drop added the worst points are 15.45 mV
(2.45%) on VSS and 13.97 mV (2.22%) on VDD against 2.4% for both levels, and
the top's own cells reach 6.6 and 5.6 mV (``make ir-maps``). The record
``risnjak_agg_grid3`` gives the cause: M8 carries each slice's current 15 to 18
um sideways from the bump columns at the deck's densest, and VSS reaches M8
through 1.5 um more of M7 than VDD.

Setup misses by 6.1 ps at ``s_axis_desc_tdata[18]``, where the flow's last
timing, on the same extraction, read -2.99 ps. The ECO's last hold repair put
two HB2xp67 slew buffers back on that port path. On the layout before,
the flow read +2.74 ps and the command +1.0 ps.

The port register skew misses at 28 result packer and stream registers, which
the tree of this layout clocked up to 36.8 ps ahead of the mean. Its tree
scripts did not change from the layout where the check passed. The netlist
did, since synthesis gave 50,260 cells with the new bound on ``scan_in``.

Own checks on the same layout
-----------------------------

.. code-block:: text

   scan_shift: PASS (16 chains of 5,543 or 5,544 flip-flops, 0 mismatches)
   eqcheck: EQUIVALENT (routed top against the RTL, slices at their pins)
   FLAT corner=slow insertion_ps=595.1 skew_ps=71.3 setup_ps=-6.0 hold_ps=16.4 result=PASS
   FLAT corner=fast insertion_ps=383.1 skew_ps=64.3 setup_ps=154.4 hold_ps=-13.0 result=PASS
   bist_gates: PASS (9 runs, 8 with a fault injected, 0 unknown values)
   slvt_share_pct 0.00 (458,880 cells)
   power_ratio 1.287 (virus 398.4 mW, sustained 309.5 mW, standard cells of the top and eight slices)

The flat check judges insertion and skew alone. Its worst hold at FF, -13.0
ps, is at stream input ports, whose input delays count in the flat run from a
reference clocked earlier than the top's own flip-flops.

Not run
-------

``make signoff`` from a clean checkout was not run. The two whole runs judged
the build in which the layouts were made.

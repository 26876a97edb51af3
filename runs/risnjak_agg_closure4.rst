risnjak_agg_closure4: port clocks, a two-pass ECO and the last grid steps
=========================================================================

The third whole sign-off of the top (``risnjak_agg_signoff3``, layout of
commit b3d301c) left three misses: setup -6.1 ps at three descriptor input
paths, the skew of 28 port registers (36.8 ps against 35.45 ps) and the VSS
drop (1.81% against 1.6%). This record covers the flow and grid changes of
commits 4fbcef2 and 3a6d02d and the partial sign-off run on the layout they
give, all with eight threads for the flow and ten jobs for the sign-off run.

Causes found
------------

- Port register skew. The tree builder balanced the top's registers on the
  estimated clock wires, which had every port register within 7 ps of the
  mean arrival. On the extracted top the result packer's output registers
  under one branch of the tree came 34.7 to 36.7 ps early at SS. The
  balancing must therefore run on extracted parasitics, in the ECO.
- Descriptor port setup. Each descriptor input runs 150 um on M7 from its
  pin on the south edge to the spine, with no rows in the channels between
  slices for a repeater, so the wire alone takes about 100 ps at SS and 50 ps
  at FF. The input budget (355 ps from the reference register, which the 5%
  derates clock 40 ps late, against a capture register clocked 36 ps early)
  leaves about 216 ps for the path at SS, and hold at FF needs about 64 ps.
  The repairs filled that window with the kit's delay cells, which behind the
  wire slow down 2.8 times from FF to SS, and with chains of slew buffers
  that each drive 1 to 2 fF. On one path (``s_axis_desc_tdata[67]``) two such
  buffers cost 70 ps at SS where hold at FF had 57 ps to spare.
- Flow against sign-off. The sign-off extraction gives each via layer the
  kit's cut resistance (the platform's RC settings, 17.2 ohm for V1 to V3
  down to 6.3 ohm for V8). Our extraction had none, and read a spine path
  (``u_node_sched.next_released``) 11.5 ps better than sign-off did. The
  final stage also copied the router's own extraction over ours, so the flat
  timing check read the router's.
- VSS drop. The slices' supply pins lie in pairs 0.38 um apart, one pair to
  each 5.4 um, and the M8 strap over a pair was always VDD, so every VSS pin
  climbed to M8 through 2.7 um of M7. The M8 to M9 cuts at a 0.3 um pitch
  and four feed points a finger under each pad also cost a few tenths of a mV
  each.

Changes
-------

- ``flow/risnjak_agg/port_clock_balance.tcl``, run by the ECO on the
  extracted top: the clock buffer over each group of port registers more
  than 20 ps ahead of the mean is made weaker, then the buffer one level up
  where a group still is, while no port register comes out more than 20 ps
  late and no clock pin's slew at SS passes 70 ps (sign-off holds 60 ps at
  TT). Twelve leaf buffers and one buffer above five leaves changed.
- ``flow/risnjak_agg/eco.tcl`` in two passes, with an extraction between. The
  first (``eco_repair.tcl``) adds the port buffers and repairs setup and hold
  as before, with the kit's delay cells barred (plain buffers only) and area
  priced lower (``-area_per_period 20``, which the repair's own message
  advised with room to spare). The second (``eco_trim.tcl``) reads the first
  one's extraction, swaps delay cells for buffers and takes out chain
  buffers on paths under 12 ps of setup where hold at every corner stays at
  3 ps or more and no path through the buffer's input net gets worse, and
  then repairs setup at high effort. Nets of removed cells are routed again.
- ``flow/risnjak_agg/extract.tcl`` gives each via layer the platform's cut
  resistance. ``6_final.spef`` is now our extraction.
- Grid (``pdn.tcl``, ``floorplan.py``): M8 takes ``VDD VSS VSS VDD`` in turn,
  so each net's strap lies over half the pin pairs; V8 cuts at a 0.2 um
  pitch; eight feed points a finger under each pad (3,540 in all).

Grid trials
-----------

Each trial redrew the grid over the routed top of commit b3d301c (its DEF,
with the signal wiring untouched; the DEF route gives the same special nets
as the database route did) and ran the sign-off command's IR check alone, as
in ``risnjak_agg_grid3``. The limit is 10.1 mV (1.6%).

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Worst place
   * - kept grid of ``risnjak_agg_grid3`` (VDD over every pin pair)
     - 9.68
     - 11.4
     - slice 3 (VSS)
   * - bump rows 25 um north, seven rows with their pads inside the die
     - 10.5
     - 12.3
     - slices 2 and 3
   * - eight feed points a finger under each pad
     - 9.24
     - 10.9
     - slice 3 (VSS)
   * - twelve feed points a finger
     - 9.18
     - 10.9
     - slice 3 (VSS)
   * - eight points, M8 nets in turn over the pin pairs
     - 10.1
     - 10.1
     - slices 2 and 3
   * - the same with M8 1.694 um and M9 1.994 um wide
     - 10.0
     - 10.1
     - slices 2 and 3
   * - eight points, M8 nets in turn, V8 cuts at 0.2 um (kept)
     - 9.33
     - 9.70
     - 

The seven-row grid has 105 bumps against 120, and each pad of the top and
bottom rows lies 77% inside the die, so the fewer bumps cost more than the
whole pads gained. Twelve points gave nothing over eight. The wider straps
gained 0.1 mV, within the deck's 1 um spacing but with no margin, and were
left out.

Flow results of the layout
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - setup (ps)
     - hold, SS (ps)
     - other
   * - placed
     - +3.51
     - +31.98
     -
   * - after the tree
     - -30.73
     - +17.35
     -
   * - global route
     - -77.64
     - +27.44
     - 5,392 tracks over the adjusted capacity on 5,147 edges, none short of tracks
   * - routed
     - -1.37
     - +18.74
     - 0 router violations
   * - first ECO pass
     - -3.30
     - +27.74
     - port registers -24.3 to +13.3 ps of the mean (ECO's view, both corners)
   * - second ECO pass, final
     - +11.90
     - +27.74
     - 0 router violations; 9 delay cells swapped, 4 chain buffers taken out

The global route reports overflow against the capacity it keeps after its
layer adjustment (a quarter of the tracks kept back for the detailed
router); its message says that every such edge still has free tracks, and
the detailed router closed with no violation.

Sign-off, partial
-----------------

``signoff run signoff/risnjak_agg.toml --only slack,clocks,ir,electrical -j 10``
on the final DEF of this layout, with the pending rows of the third run still
in place:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 244 s
   FAIL  slack        42 of 43 items passed, 245 s
           fail pending/setup/func/SS: nothing fails under the pending row risnjak_agg:slack:setup/func/SS: remove the row
   FAIL  ir           2 of 3 items passed, 803 s
           fail pending/drop/*: nothing fails under the pending row risnjak_agg:ir:drop/*: remove the row

Setup at SS +9.9 ps (functional mode), hold +10.4 ps at FF (functional) and
+3.9 ps at FF (shift); VDD 9.33 mV (1.48%), VSS 9.70 mV (1.54%). Both
failures say that the pending rows have nothing left to cover, and the rows
were taken out, which leaves ``signoff/pending`` empty.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1115 s
   figures: period_ns=0.709 setup_slack_ns=0.009897 hold_slack_ns=0.003892

The port registers now lie within 19.9 ps of the mean clock arrival (limit
35.45 ps); clock skew is 48.0 ps, insertion 588 ps, and the worst clock-pin
slew at TT 35.9 ps. The whole sign-off of this layout comes from ``make
signoff`` on a clean checkout (record ``risnjak_agg_signoff4``).

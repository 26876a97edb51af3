Runs
====

Every run that decided something has a record in this folder. The table
gives its main figures, all at SS with 5% OCV derates (10% on the SRAMs) and
25 ps of setup uncertainty unless the record says otherwise. WNS and TNS are
setup, hold is the worst hold slack, overflow is global-route overflow in
tracks, DRC is the router's violation count, and area is the standard-cell
area without macros, fill, taps or decap.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 10 8 18

   * - Record
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area and cells
   * - ``agg_slice_synth1``
     - synthesis
     - -3 (estimate)
     -
     -
     -
     -
     - 20,637 um2 with macros, 92,913 cells
   * - ``agg_slice_pdn1``
     - floorplan (stopped in the grid)
     -
     -
     -
     -
     -
     -
   * - ``agg_slice_place1``
     - placement (stopped in legalization)
     -
     -
     -
     -
     -
     -
   * - ``agg_slice_place2``
     - placement
     - -251.5, then +14.4 after repair
     - -362, then 0
     -
     -
     -
     - 52,506 synthesized cells
   * - ``agg_slice_cts1``
     - global route
     - 0.0 (+3.0 on the worst path)
     - 0
     - +30.8
     - 0 (7 edges over adjusted capacity)
     -
     - 63.7% utilization
   * - ``agg_slice_route1``
     - detailed route, sign-off timing
     - +20.0 (extracted)
     - 0
     - +7.4
     -
     - 0
     -
   * - ``agg_slice_hold1``
     - detailed route
     -
     -
     -
     -
     - 0
     - 6,743 hold buffers before, see record
   * - ``agg_slice_signoff1``
     - whole sign-off
     - +20.0
     - 0
     - +6.3
     -
     - 0
     - 62.6% utilization, 39,886 synthesized cells
   * - ``risnjak_agg_place1``
     - placement
     - -245.1
     - -141.9
     -
     -
     -
     - 64,978 cells (49,984 synthesized)
   * - ``risnjak_agg_fences``
     - placement, with and without fences
     - -398 against -240
     - -420 against -184
     -
     -
     -
     - 55,914 synthesized cells
   * - ``risnjak_agg_cts1``
     - global route
     - -314.9
     - -345.7
     - +14.7
     - 6
     -
     - 93,807 cells
   * - ``agg_slice_signoff2``
     - whole sign-off, SIGNOFF PASS
     - +23.5
     - 0
     - +7.3
     -
     - 0
     - 6,930 um2, 47,166 placed cells, IR 0.68%
   * - ``risnjak_agg_cts2``
     - global route
     - -42.2 placed, -87.7 tree, -112.4 global route
     - -0.74, -10.0, -48.8
     - +18.2
     - 5
     -
     - 79,857 cells (50,350 synthesized)
   * - ``risnjak_agg_place2``
     - placement (clean build in CI), then global route
     - -54.35 placed, -119.2 tree, -97.8 global route
     - -0.60, -3.45, -14.70
     - +5.9
     - 2 gcell edges
     -
     - 65,697 cells (50,262 synthesized)
   * - ``risnjak_agg_signoff1``
     - detailed route, ECO, whole sign-off
     - -36.67 routed, +7.58 after the ECO; -2.1 sign-off
     - -1.03 routed, 0 after the ECO
     - +33.99
     - 2 gcell edges
     - 0
     - 84,578 cells, IR 9.4% and 10.6%
   * - ``risnjak_agg_grid2``
     - detailed route, ECO (final grid)
     - -35.86 global route, -52.36 routed, +11.91 after the ECO
     - -0.23 routed, 0 after the ECO
     - +34.58
     - 1,117 tracks on 1,089 edges
     - 0
     - die 727.38 x 363.69 um
   * - ``risnjak_agg_signoff2``
     - whole sign-off of the routed top
     - -3.1 (one input port path)
     - -0.003
     - met
     - 
     - 0
     - 23 checks pass (DRC, LVS); IR 3.76% and 3.95%
   * - ``risnjak_agg_grid3``
     - IR trials on a redrawn grid, detailed route, ECO
     - -56.85 global route, -20.90 routed, -2.99 after the ECO
     - -0.003 after the ECO
     - +34.89
     - 8,845 tracks on 8,758 edges
     - 0
     - IR trials 23.7/24.9 mV to 9.7/11.4 mV
   * - ``risnjak_agg_signoff3``
     - whole sign-off of the routed top
     - -6.1 (three descriptor input paths)
     - -0.012
     - met
     -
     - 0
     - SIGNOFF FAIL, 26 checks pass (DRC, LVS, levels); IR 1.54% and 1.81%
   * - ``risnjak_agg_closure4``
     - grid trials, two-pass ECO, partial sign-off of the routed top
     - -77.64 global route, -1.37 routed, +11.90 after the ECO; +9.9 at
       sign-off
     - 0 after the ECO
     - +27.74 (SS), +3.9 at FF in sign-off
     - 5,392 tracks on 5,147 edges, none short of tracks
     - 0
     - IR 1.48% and 1.54%, port register skew 19.9 ps (all passing)
   * - ``risnjak_agg_signoff4``
     - ``make signoff`` from a clean checkout, both levels
     - +9.9 (top), +23.5 (slice)
     - 0
     - +3.9 (top, FF), +7.3 (slice, FF)
     -
     - 0
     - SIGNOFF PASS at both levels, 28 checks each; IR 1.48% and 1.54%
   * - ``release1``
     - ``signoff run --release`` at both levels on that build
     - +9.9 (top), +23.5 (slice)
     - 0
     - +3.9 (top, FF), +7.3 (slice, FF)
     -
     - 0
     - SIGNOFF PASS: slice 29 checks, top 30 checks (lock and record judged)
   * - ``risnjak_agg_grt_b1``
     - global route of the 1.0 top, replayed
     -
     -
     -
     - 5,392
     -
     - where the overflow lies, per layer and region
   * - ``release1_1``
     - ECO of release 1.1 on both levels, sign-off and own checks
     - +10.7 (top), +23.5 (slice)
     - 0
     - +5.0 (top, FF), +7.0 (slice, FF)
     -
     - 0
     - SIGNOFF PASS: slice 30 checks, top 31; release runs 31 and 32
   * - ``release1_1_clean``
     - ``make signoff`` of release 1.1 from an empty build folder, both
       releases and levels
     - +10.7 (top), +23.5 (slice)
     - 0
     - +5.0 (top, FF), +7.0 (slice, FF)
     -
     - 0
     - SIGNOFF PASS at all four: slice 1.0 29 checks, top 1.0 30, slice 1.1
       31, top 1.1 32; all four final DEF digests reproduced
   * - ``release1_2``
     - release 1.2, the top's metal-only ECO on its 1.1 layout
     - +12.4 (top)
     - 0
     - +5.0 (top, FF)
     -
     - 0
     - SIGNOFF OPEN: two 'tool:' goal items (cells_added, cells_removed), every
       other check passed; 0 cells changed, 6 nets rerouted
   * - ``release1_3``
     - release 1.3, a new layout of the top on the 1.1 slice: the AXI4-Lite
       repairs, ``scan_en`` as a tree and timed
     - +2.2 (top)
     - 0
     - +10.2 (top, FF, both modes)
     -
     - 0
     - SIGNOFF PASS at both levels (30 and 31 checks); 81,370 cells in the
       top, 1,171 in the ``scan_en`` tree
   * - ``release1_2_clean``
     - ``make signoff`` of release 1.2 from an empty build folder
     - +12.4 (top), +23.5 (slice)
     - 0
     - +5.0 (top, FF), +7.0 (slice, FF)
     -
     - 0
     - ``agg_slice_r1_1`` SIGNOFF PASS, 31 checks; ``risnjak_agg_r1_2``
       SIGNOFF OPEN on the two 'tool:' goal items alone; all five final DEF
       digests reproduced; every own check of 1.2 passed; 99 minutes
   * - ``release2_0_trial``
     - release 2.0 trial at 0.666 ns on the 1.x databases, timing part
     - -26.3 (slice), -32.0 (top); after SLVT swaps +0.4 (slice), -17.3
       (top)
     - -1.86 (slice), -3.32 (top); after swaps 0 and -0.05
     - +6.8 (slice, FF), +10.4 (top, FF)
     -
     -
     - swaps: 1,727 cells of the slice (3.63%), 1,150 of the top (1.41%)
   * - ``plan_figures``
     - synthesis of the slice at L = 16
     -
     -
     -
     -
     -
     - 35,912 cells (40,449 at L = 32)
   * - ``own_checks``
     - own checks on the routed slice
     -
     -
     -
     -
     -
     - SLVT 0.00%, power ratio 1.234

The figures of the sign-off command's last whole run of each level are kept in
``runs/signoff.csv``, which the sign-off command itself writes when a whole run
is given ``--record``. Its ``record`` check holds every later run to them. Our
own script that wrote the file before took figures that the command does not
record as well, and the command's ``record`` check then failed on 108 of them,
so the script is gone.

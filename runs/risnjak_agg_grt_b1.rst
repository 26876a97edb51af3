risnjak_agg_grt_b1: where the 1.0 top's global route overflows
==============================================================

The release 1.0 top ends its global route stage 5,392 tracks over the router's
adjusted capacity, on 5,147 edges of single layers (4,474 gcell edges in the
congestion report). The router also says that every one of these edges still
has free tracks, and detailed routing and the ECO's routing end with no
violation. The base placement is frozen for the next release, so this record
explains the figure and leaves design-review row B1 open. The database read is
that of the 1.0 top, the layout of record ``risnjak_agg_signoff4`` (final DEF
MD5 83e838bf06815f2fb2f6341646ac861f), in ``build/risnjak_agg``.

How the figures were read
-------------------------

The stage's log prints the table by layer only for its first route, which ends
8,213 tracks over. The 5,392 figure is that of the last incremental route,
after ``repair_design`` and ``repair_timing``, and incremental routes print no
table. We therefore replayed the whole stage in memory from ``4_cts.odb`` with
``flow/risnjak_agg/grt_report.tcl``. It sets the flow's layers (M2 to M7 for
signals, M6 and M7 for clock trunks, a quarter of every layer's tracks held
back), runs the flow's global route and repairs, and adds ``-verbose`` to the
incremental routes. Nothing under ``build/`` was written. All three congestion
reports and the route guides came out with the flow's SHA-256 digests
(``618cced1...`` for the last report, ``5537e9af...`` for the guides), so the
tables below are those of the flow's own routes. The replay took about 20 s
at 4 threads.

.. code-block:: sh

   R=build/risnjak_agg/orfs/results/asap7/risnjak_agg/base
   OUT=/var/cache/risnjak-agg/grt_b1/run
   SLOW_LIB_FILES="..." FAST_LIB_FILES="..." \
   GRT_ODB=$R/4_cts.odb GRT_SDC=$R/4_cts.sdc GRT_OUT=$OUT GRT_REPAIRS=1 \
   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
   MIN_CLK_ROUTING_LAYER=M6 HOLD_SLACK_MARGIN=8 DONT_USE_CELLS="$LAYOUT_DONT_USE" \
   $ROUTER_TOOL -exit -no_init -no_splash -threads 4 flow/risnjak_agg/grt_report.tcl

   python3 scripts/grt_congestion.py \
       --report build/risnjak_agg/orfs/reports/asap7/risnjak_agg/base/congestion_post_repair_timing.rpt \
       --segments $OUT/segments.txt --nets $OUT/nets.txt \
       --floorplan build/risnjak_agg/floorplan.tcl --def build/risnjak_agg/final.def \
       --png doc/images/risnjak_agg_grt_congestion.png

``$ROUTER_TOOL`` is the router that ``tools/tools.mk`` names. The Liberty
lists are the 22 files that the stage's log reads, and ``LAYOUT_DONT_USE`` is
the list in ``flow/common/platform.mk``. The script
reads the flow's own last congestion report, the replay's route segments and
net kinds, the floorplan data and the final DEF.

.. list-table:: Global route by layer (tracks times gcells; over is against the adjusted capacity)
   :header-rows: 1
   :widths: 8 8 14 12 8 12 12 12 14

   * - Layer
     - Dir.
     - Resource
     - Demand
     - Usage
     - Over, first route
     - Over, after repair_design
     - Over, final
     - Most on one edge, final
   * - M2
     - H
     - 1,537,461
     - 494,519
     - 32.2%
     - 2,027
     - 1,844
     - 1,906
     - 2
   * - M3
     - V
     - 1,995,697
     - 578,689
     - 29.0%
     - 15
     - 18
     - 33
     - 1
   * - M4
     - H
     - 1,501,541
     - 637,743
     - 42.5%
     - 3,449
     - 3,284
     - 2,529
     - 3
   * - M5
     - V
     - 1,413,448
     - 314,662
     - 22.3%
     - 0
     - 0
     - 0
     - 0
   * - M6
     - H
     - 976,596
     - 435,459
     - 44.6%
     - 2,722
     - 2,782
     - 924
     - 2
   * - M7
     - V
     - 3,662,406
     - 467,878
     - 12.8%
     - 0
     - 0
     - 0
     - 0
   * - Total
     -
     - 11,087,149
     - 2,928,950
     - 26.4%
     - 8,213
     - 7,928
     - 5,392
     -

The router ends its rounds against congestion as soon as no edge lacks real
tracks, which here is in the third of the 30 rounds allowed. The total is
therefore where it stopped, not the least it could reach, and it depends on the
route's history. A full route of the final netlist (``5_1_grt.odb``, same
script with ``GRT_REPAIRS=0``) ends 9,664 tracks over (M2 2,676, M3 23, M4
3,983, M6 2,982), against the flow's 5,392 after its incremental routes.
Layouts are better compared by the table's shares and by the wires across the
spine than by the total.

Lines from the flow's last congestion report and from detailed routing:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:19 usage:23 congestion:4
           bbox = (525.5400, 175.5600) - (526.1100, 176.1300) on Layer -
   [INFO DRT-0199]   Number of violations = 8310.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Where the overflow lies
-----------------------

All of it lies in the spine, and 99.4% on horizontal edges (5,359 tracks,
against 33 on vertical ones). The top's cells stand between the slices' soft
placement blockages, which reach 10 um into the spine from each row of slices
(the platform's ``MACRO_PLACE_HALO``), so they fill a band 40.21 um high in the
middle of the 60.21 um spine. That band holds 94% of the overflow. The rest
lies in the halo strips just outside it, and none lies below y = 158.5 um or
above y = 206.3 um, that is within 6.7 um of the lower slices or 5.6 um of the
upper ones. Along the spine, 79% lies over columns 1 and 2. Most edges
are only just over: 3,676 of the 4,474 by one track, 10 by four, on edges
whose adjusted capacity (all horizontal layers together) is 9 to 24 tracks,
median 20.

.. list-table:: Overflow by region (tracks over the adjusted capacity)
   :header-rows: 1
   :widths: 50 16 16 18

   * - Region
     - Edges
     - Tracks over
     - Share
   * - spine, cell band (y 161.74 to 201.95 um)
     - 4,201
     - 5,056
     - 93.8%
   * - spine, halo strips next to the slices
     - 273
     - 336
     - 6.2%
   * - spine, within 10 um of the west pins
     - 0
     - 0
     - 0
   * - channels between columns, over the slices, edge strips with the
       stream pins
     - 0
     - 0
     - 0
   * - spine over column 1, column 2
     - 1,786, 1,745
     - 2,122, 2,137
     - 39.4%, 39.6%
   * - spine over column 0, column 3, the channels
     - 380, 243, 320
     - 421, 292, 420
     - 7.8%, 5.4%, 7.8%

The report lists the nets through each overflowing edge, 91,102 net
crossings in all, and the replay's segments give their layers: M4 37.8%, M2
35.1%, M6 26.6%, the vertical layers 0.4%. Each net was given a kind by
walking through the repair buffers to its ends. The all-gather (the nets
driven by ``u_all_gather`` and those at the slices' gather pins) makes 59.7%
of the crossings. The rest of the spine's logic makes 31.4%, mostly
``u_dep_tracker``, ``u_desc_ingest``, ``u_node_sched`` and ``u_ctrl_regs``.
Nets between the spine and other slice pins make 4.4% (``result_data`` the
most), port nets 2.7% and clock nets 1.9%.

Cause
-----

The all-gather takes each slice's 128 bits into a register at its own column,
passes all 1,024 bits through one spine stage and copies them to a register at
each column, so about 1,050 to 1,150 of its wires run along the spine between
columns 0 and 3. Other nets add 460 to 540 wires across the spine at the
centres of columns 1 and 2, and 920 at the busiest cut. Nearly all of them run
in the cell band, where their registers stand.
The floorplan sized the spine for 1,287 east-west bus wires on 60% of the M4
and M6 tracks across its whole height. At the busiest cut that budget is about
met, since M4 and M6 carry 1,326 wires there, 62% of their free tracks across
the whole spine. Across the cell band where the wires actually run, though, the same
1,326 wires take 93% of the M4 and M6 tracks.

.. list-table:: Global-route wires across the spine's horizontal layers
   :header-rows: 1
   :widths: 28 10 10 12 10 10 10 10

   * - Cut
     - x (um)
     - Wires
     - All-gather
     - M2
     - M4
     - M6
     - Share of free tracks in the cell band
   * - busiest
     - 530.7
     - 1,981
     - 1,060
     - 655
     - 816
     - 510
     - 85%
   * - column 1 centre
     - 271.3
     - 1,685
     - 1,147
     - 530
     - 707
     - 448
     - 73%
   * - column 2 centre
     - 454.9
     - 1,530
     - 1,071
     - 466
     - 652
     - 412
     - 66%
   * - column 0 centre
     - 87.2
     - 1,030
     - 712
     - 287
     - 451
     - 292
     - 44%
   * - column 3 centre
     - 639.0
     - 782
     - 693
     - 221
     - 333
     - 228
     - 34%
   * - free tracks across the cell band
     -
     - 2,319
     -
     - 893
     - 838
     - 588
     -

Free tracks leave out the M2 track on each supply rail (one in seven) and the
M6 tracks under the spine's supply straps (6.4%). The overflow follows the
count closely. Where fewer than 1,250 wires cross (54% of the band's free
tracks), 199 tracks are over on 399 gcell columns. Where 1,500 or more cross,
4,716 tracks are over on 588 columns, 87% of the total. The router's own
tightest place, (521.0, 184.7) um, lies 8 um west of the busiest cut, where
the slices' ``result_data`` (204 wires), the ports (125) and the slices' gather
inputs (126) join the all-gather.

The overflow is harmless in 1.0 because it is counted against 75% of the
tracks and no edge is over its real tracks. Detailed routing started from
8,310 violations and had none from its iteration 5 on, and the ECO's routing
also ended with none.

Detailed routing's use of the tracks
------------------------------------

Wire length per layer from ``final.def``, set against the track length of the
region with the supply straps taken off:

.. list-table:: Routed wire in the spine
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Region
     - M2
     - M4
     - M6
     - M3
     - M5
   * - cell band, whole length
     - 35.6%
     - 50.9%
     - 58.4%
     - 25.0%
     - 28.1%
   * - cell band over columns 1 and 2
     - 42 to 44%
     - 63 to 65%
     - 77 to 78%
     -
     -
   * - cell band over columns 0 and 3
     - 25 to 28%
     - 34 to 41%
     - 34 to 41%
     -
     -
   * - halo strips
     - 8.0%
     - 12.4%
     - 20.3%
     - 14.0%
     - 21.4%

Over columns 1 and 2 detailed routing fills 78% of the free M6 tracks, more
than the 75% that the global router counts on, so the overflow is real demand
and not a pessimistic setting. The halo strips stay nearly empty. Outside the
spine the top routes M7 over the slices (168,706 um) and short pieces of M5, M6
and M7 in the channels and edge strips.

What a new base would change
----------------------------

- Halo on the spine side. The 10 um halo leaves the top's cells, and with
  them its buses, 40 of the spine's 60 um. With a halo of about 2 um the cell
  band grows to 56 um. If the wires spread over it, the busiest cut would take
  61% of its free tracks instead of 85%, and column 1 52% instead of 73%. M3
  and M5, which carry the slices' pin escapes, use 14% and 21% of their tracks
  in the strips today.
- Spine width. The floorplan script counts 1,287 bus wires on M4 and M6. It
  should count the measured cut, 1,981 wires on three layers with the spine's
  own logic, and size the band where the cells stand. Keeping the busiest cut
  at the 54% under which the 1.0 top shows almost no overflow needs 3,675 free
  tracks, a cell band of about 64 um, so a spine of about 68 um with 2 um
  halos (84 um with the present ones).
- Pin plan. No change is needed for routing. Nothing overflows at the west
  pins, at the stream pins along the south edge or in the channels, and port
  nets make 2.7% of the crossings.
- Layer adjustments. Keep a quarter on every layer. A smaller one would only
  lower the reported figure, where M6 already runs at 78% in detailed routing.
  M2 looks emptier (42 to 44%), but its tracks also serve the cells' pin
  access, so we would not count on that room.

The picture
-----------

``doc/images/risnjak_agg_grt_congestion.png`` was drawn by
``scripts/grt_congestion.py`` with KLayout's Python module from the flow's
last congestion report. It shows the outline, the slices, the cell band and
the halo strips from the floorplan data, and the overflow summed over squares
of 4 x 4 gcells (2.28 um). A heat map in OpenROAD's viewer was not tried,
because OpenROAD cannot read the router's database and would show its own
global route rather than the flow's.

.. image:: ../doc/images/risnjak_agg_grt_congestion.png
   :width: 100%

Not checked
-----------

- Nothing was laid out again. The halo, spine and band figures above are
  estimates from this layout's wire counts, and no layout with a smaller halo
  or a taller spine was tried.
- The congestion report gives each edge's capacity summed over its layers, so
  the split by layer rests on the router's totals and on the layers of the
  wires crossing the edges. No map per layer was made.
- Each report entry names a gcell, and we took the edge east or north of it,
  which all 91,102 listed crossings use (82,157 use the other one).
- Why 204 ``result_data`` and 125 port wires cross the spine at x = 530.7 um
  was not looked into.
- The ECO's incremental routes report 2 tracks over on 2 edges. They route
  only the nets that the ECO touched, and were not analysed.
- ``runs/README.rst`` does not list this record yet.

risnjak_agg first placement
===========================

This is the first placement of the top from its own RTL, with the eight
slices as the routed slice's abstract and timing views. The top was
synthesized with the slice as a Liberty cell (49,984 cells, 16,743 registers),
then floorplanned, placed and repaired by the flow in flow/risnjak_agg. The
slice's views were copied into the run's own folder first, because the slice
was being rebuilt at the same time and an earlier run had read two versions of
them. All
timing below is at SS with 5% OCV, 25 ps setup uncertainty and placement
parasitics. Before the tree we time against the planned clock arrivals (slice
clock pins at 300 ps, the top's own registers at 575 ps), because ideal clocks
at zero misjudge every path between top and slice by the difference.

Floorplan
---------

The die follows from the slice's outline and the spine's bus count.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Slice
     - 172.044 x 150.120 um
     - the slice's abstract
   * - Column pitch, channel
     - 184.032 um, 11.988 um
     - slice width plus at most 12 um, on a 0.432 um grid that keeps the slice pins on the top's M3 and M5 tracks
   * - Spine wires at the busiest cut
     - 1,287
     - gathered vector (1,024) + configuration (59) + 3 columns x (command bundle 28, load control 12, two slices' BIST, scan and valid pins 28)
   * - Spine height needed
     - 58.8 um
     - 1,287 wires over 36.5 tracks/um on M4 and M6, of which we count on 60%
   * - Die
     - 724.140 x 362.070 um
     - four columns wide, and 2:1, which leaves a spine of 61.83 um
   * - Bumps
     - 105 (15 x 7, 50 um pitch)
     - checkerboard over the whole die, one feed point a bump on its own net's M9 strap

The lower row of slices stands at R0 with its pin edge on the spine, the upper
row at MX. The stream pins sit on M7 on the south edge, one pin per four
tracks and clear of the M7 straps, each column's 128 load and 128 result bits
centred under the slice pins that they feed or leave. The channel rows are
removed after tap insertion, since they are too short for taps, so every top
cell stands in the spine.

Results
-------

.. code-block:: text

   top cells: 64978, of them registers: 16743
   worst slack max -245.12
   worst slack min -125.25
   tns max -141920.58

The hold figure is with ideal clocks and means nothing before the tree. Early
sign-off on the placed DEF passed lock, placement (taps), constrained,
exceptions and sdc (SIGNOFF PARTIAL).

The paths that limit the top are set by the RTL's structure, not by the
floorplan:

.. list-table::
   :header-rows: 1

   * - Start, end
     - Failing ends
     - Worst
     - Cause
   * - spine_* configuration registers and slice_rst_n, slice cfg_* and rst_n pins
     - 339
     - -245 ps
     - one register for each bit drives all eight slices, 500 um of wire and 270 ps of buffers
   * - m_axis_emb_tready, result_packer
     - 546
     - -240 ps
     - the port drives the enables and clock gates of all four output columns within its 285 ps input budget
   * - load_dist load_valid and column_address, slice load pins
     - 11
     - -119 ps
     - load_valid is one register for every slice

Two fixes came from the runs before this one. The reset pins first had input
delays counted from the mean clock arrival, which put their set_max_delay paths
300 ps over after the tree. They now have no input delay and are bounded by
set_max_delay alone, which early sign-off reads as asynchronous inputs. The
scan chains first began and ended deep in their column, so the scan ports had
520 um of wire in their half-period budget. Every chain now starts and ends on
a flip-flop next to the scan pins. The RTL also changed between those runs, so
the before column is only indicative.

.. list-table::
   :header-rows: 1

   * - Worst scan port path after the tree
     - Before
     - This run
   * - scan_in to the first flip-flop
     - -218 ps
     - met
   * - last flip-flop to scan_out
     - -248 ps
     - met

Not checked here: the fast corner, routing, and the slice's own paths, which
the views leave out.

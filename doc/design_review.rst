Risnjak-AGG design review
=========================

Before design work started, the plan was reviewed by reviewers who had no part
in it and read only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. Findings O1 to O6
concern ordinary operation, E1 to E5 limits, errors and mode changes, and B1 to
B5 the budgets. R1 to R6 come from a second review. Every fix is now part of
the plan or the interface specification.

The bench results below are from the twelve runs of the top-level
testbench on the RTL of this commit, all passing. A row that rests on a layout
run names its record in runs/, and a row whose run is missing or misses its
target says open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - O1
     - At a mean degree of 64 the aggregator exactly fills the 64-cycle dense
       period. With a four-node queue, a uniform spread from 32 to 96 ran at
       64.7 cycles per node, an exponential one at 70.3, and one lost cycle per
       node gave 65.
     - serious
     - The first beat loads the sums, and a write-back takes a macro only when
       it is not read. The plan derives the excess that the queue absorbs
       (``VQ_DEPTH`` P - 9 cycles). The sustained workload keeps within it, and
       the loss under an unbounded spread is measured and stated.
     - ``+test=sustained``: 64.00 cycles per node at 32 lanes, 2,048 as
       required. ``+test=spread`` (exponential, mean 64): 68.96 cycles per node,
       the stated loss
   * - O2
     - An operand-buffer credit taken at issue allowed only two nodes in
       flight, and the dense array idled 13 cycles per node.
     - serious
     - Issue takes only a vector-queue credit. A gather starts when an
       operand half is free and the packer has room.
     - ``+test=sustained``: 64.00 cycles per node
   * - O3
     - A layer-2 item placed right after its last input waits for that input's
       write, and the dense array idles as long. With every layer-2 item placed
       so, a tile ran at about 80 cycles per node.
     - serious
     - The interface specification states the least spacing ``S_MIN`` (4 at
       L = 32, derived in the plan). A closer item is legal and only slower.
     - ``+test=spacing``: 64.00 cycles per node at ``S_MIN``, 74.29 closer,
       results checked in both
   * - O4
     - Counted with the read-data register, the address path had seven
       registers and the gather path five, so the two fixed latencies were
       counted two ways.
     - minor
     - Both count edges after the source register, with every stage listed
       (``ADDR_LATENCY`` = 6, ``GATHER_LATENCY`` = 5).
     - RTL assertions ``address_on_time`` (top) and ``gather_out_on_time``
       (``all_gather``) in every slice, holding in every bench run
   * - O5
     - 128 tile nodes and 384 halo nodes fill all 512 rows and leave none for
       two-hop nodes.
     - minor
     - Tile, halo and two-hop nodes together are at most 512.
     - ``+test=sustained`` on a tile of 128 tile nodes within that bound, passes
   * - O6
     - The stuck check could fire while the decrements of a written node were
       still pending.
     - minor
     - A layer-1 node stays in flight until its last decrement is applied.
     - ``+test=tracker`` with a node of 128 consumers, passes. Murphi models
       (``make model``) pass
   * - E1
     - A node of degree 0 sent nothing to the slices, so every later result
       moved up one node. A list over 4,096 entries wrapped the 20-bit sums
       without an error.
     - serious
     - A degree-0 node takes one beat marked last, with no read, and gives a
       zero sum. A degree over 4,096 is a descriptor error.
     - ``+test=degrees`` with nodes of degree 0 and 1 and an oversized list,
       passes
   * - E2
     - With every clock gate forced open, configuration, pointer and credit
       registers loaded on every edge, and the virus run corrupted state.
     - serious
     - Clock gates only save power. Every gated register also keeps its enable
       in its next-state logic.
     - ``+test=virus``, checked bit for bit against the model, passes
   * - E3
     - A core reset alone dropped an access already passed on and left the
       AXI4-Lite master waiting. A lite reset alone left the request toggle out
       of step and caused a phantom write.
     - serious
     - ``axil_front`` holds its readies low during a core reset and answers
       with SLVERR an access that ``ctrl_regs`` has not performed (see R5 for
       how it sees the reset).
       The lite reset also clears the request and response flip-flops of
       ``ctrl_regs``.
     - ``+test=core_reset`` and ``+test=lite_reset``, each in mid-access, with
       an access in the first cycle after the reset, pass
   * - E4
     - Ports kept handshaking for up to three edges after the reset pin fell.
     - serious
     - Each pin drives a synchronizer that asserts at once and releases on an
       edge, and every handshake output is gated by it. Reset entry is the
       pin's falling edge.
     - ``+test=core_reset`` and ``+test=lite_reset``, checked from the pin's
       edge and to the exact edge of the first transfer, pass
   * - E5
     - A long stall of the result stream made the stuck check stop a legal
       tile.
     - serious
     - A tile stops only when the waiting layer-2 item has a nonzero count and
       no layer-1 node is in flight. Waiting for packer room is not stuck.
     - ``+test=stall``, a 5,000-cycle ``m_axis_emb`` stall that ends without
       error, passes
   * - B1
     - A 25 um spine had 910 tracks on M4 and M6, fewer than the all-gather's
       1,024 wires alone.
     - serious
     - Stream data is mapped by column, so loads and results run north and
       south. The spine is sized from its bus count to 60 um, the slice becomes
       161 x 140 um and the die 680 x 340 um.
     - global route of the top: 2 gcell edges over capacity on the first
       grid; 1,117 tracks over on 1,089 edges on the second; 579 tracks on 573
       edges with the spine's M5 straps halved (record
       ``risnjak_agg_grid3``); on the signed-off layout 5,392 tracks over the
       router's adjusted capacity (which keeps a quarter of the tracks back)
       on 5,147 edges, and by the router's own count none short of tracks.
       Detailed routing and the ECO's routing end with 0 violations, and the
       sign-off's routing check passes (``risnjak_agg_closure4``,
       ``risnjak_agg_signoff4``). Open: the overflow is not 0, and each edge
       is harmless only by the router's count. Per layer it is M4 2,529, M2
       1,906, M6 924 and M3 33 tracks, all in the spine and 94% of it in the
       40 um band between the slices' 10 um placement halos, where up to 1,981
       wires cross against 2,319 free horizontal tracks. The all-gather makes
       60% of the wires on those edges. Release 1.1 keeps the base placement,
       so the overflow stays; a new base would narrow the spine-side halo to
       about 2 um and size the spine from the measured cut, about 68 um
       (``risnjak_agg_grt_b1``)
   * - B2
     - The top's flip-flops were clocked 300 ps ahead of the slices', so every
       path between the levels carried 300 ps of skew and the slice inputs
       needed hold buffers by the thousand.
     - serious
     - The top's sinks are clocked inside the slices' window at 550 to 600 ps,
       and the slice pins are reached at about 300 ps.
     - flat timing over the top's and the eight slices' routed netlists
       (``make check-flat-timing``, signed-off layout of
       ``risnjak_agg_signoff4``): insertion 586.6 ps at SS and 385.4 ps at FF
       against 640 ps, skew 45.5 and 48.0 ps against 120 ps, setup +0.7 ps
       and hold +27.7 ps at SS, hold +9.4 ps at FF. Paths into and out of the
       slices hold by +37.5 and +28.8 ps at FF. Closed
   * - B3
     - About 1,161 stream pins did not fit the 36 um of edge at the three
       channel mouths at one pin per two tracks.
     - serious
     - The stream pins are spread along the south edge under their columns on
       M7, one per four tracks, and run north over the lower slices.
     - pins placed by ``flow/risnjak_agg/floorplan.py`` on the planned sides,
       held there by the CI floorplan check on the routed top (1,169 south
       pins on M7, 136 west pins on M4). Each descriptor input still runs
       150 um on M7 to the spine, about 100 ps at SS, since the channels hold
       no rows. In the whole sign-off of the layout rebuilt by ``make
       signoff`` every port path meets its budget, setup +9.9 ps at SS, and
       the port registers lie within 19.9 ps of the mean arrival against
       35.45 ps (``risnjak_agg_signoff4``; ``risnjak_agg_closure4`` gives the
       ECO steps). Closed
   * - B4
     - With checkerboard bumps, one M9 strap under a bump column would join VDD
       and VSS.
     - minor
     - M9 runs in fingers of both nets in turn, and each bump's 25 um pad
       lands only on the fingers of its own net under it.
     - IR run of the top in the whole sign-off of the layout rebuilt by
       ``make signoff``, each pad fed at eight points on every finger of its
       net: 1.48% on VDD and 1.54% on VSS against 1.6%
       (``risnjak_agg_signoff4``; 3.76% and 3.95% on the second grid, 9.38%
       and 10.56% on the first). No two nets are joined (grid check). Closed
   * - B5
     - The top's flip-flops alone come to about 11,000, so its estimate of
       28,000 cells looked low.
     - minor
     - None to the target, because the figure is an estimate. The count at
       first synthesis replaces it.
     - first synthesis: slice 92,913 cells, top 55,043 of its own. After
       revision the slice is 38,770 to 39,892 cells at L = 32 and the top
       about 50,000 (records agg_slice_synth1, risnjak_agg_place1)
   * - R1
     - The tracker could mark a layer-1 row done, and decrement its consumers,
       while the row still waited in the write-back buffer. A released layer-2
       item then read the old row with no error.
     - serious
     - The done bit and the decrements come only from the write-back command
       itself.
     - ``+test=tracker``, ``+test=wb_full`` and the Murphi models pass; the
       broken model with the write taken at the dense result fails
   * - R2
     - A tile header could be taken before the features were loaded. The tile
       then started, closed the load stream and ran on old rows.
     - serious
     - The load beat with ``tlast`` ends a tile's load, and a header is taken
       only once that load is written (``load_done``).
     - ``+test=load_order``, passes
   * - R3
     - A full write-back buffer could take a macro cycle from a read of the
       address stream, which cannot stall.
     - serious
     - ``node_sched`` models the write-back buffer, and a forced write takes a
       one-cycle bubble at issue.
     - ``+test=wb_full`` and the Murphi models pass
   * - R4
     - The load and descriptor streams stayed open while memory BIST owned the
       macros, so a load write could land in the middle of the march test.
     - serious
     - Load and descriptor ``tready`` stay low during BIST, and BIST starts only
       after the load writes already accepted have drained.
     - ``+test=bist``, with and without injected faults and both streams
       offering data, passes
   * - R5
     - A reset that asserts asynchronously was sampled by a single flip-flop in
       the other domain while that domain's clock ran, so the sample could go
       metastable.
     - serious
     - Each reset passes into the other domain through a two-stage
       synchronizer, and the pin must be held low for at least four
       ``s_axil_aclk`` cycles. An access accepted before a core reset is
       answered with SLVERR unless the register file performed it before the
       reset reached its handshake registers, and then normally. The reset
       pin's asynchronous fall reaches those registers through one flip-flop,
       and each AXI4-Lite handshake is caught in one register
       (``+test=reset_edge``, ``make check-reg-path-r1_3``).
     - ``+test=core_reset`` and ``+test=lite_reset`` pass. The sign-off
       crossing check has not been run on the top's final netlist yet
   * - R6
     - After a tile stopped on an error, the rest of its descriptors had no
       defined fate, and the next tile could be parsed from the middle of the
       failed one.
     - serious
     - ``tuser[0]`` marks each tile header. After an error or a core reset,
       beats are dropped up to the next header.
     - ``+test=tracker`` and ``+test=degrees`` for errors in mid-tile and
       ``+test=core_reset`` for the reset, each followed by a good tile, pass

ECO plan review
---------------

The plan's section on the releases after 1.0 went through the same review.
Its findings R1 to R4 are listed here as ECO-R1 to ECO-R4, apart from the R1 to
R6 above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - ECO-R1
     - With one configuration name for every release of a level, each run
       empties build/signoff/NAME, so the top's ``levels`` check would find its
       slice's report replaced, and a 1.1 ``--record`` would overwrite 1.0's
       rows.
     - serious
     - Each ECO configuration has a name of its own (``agg_slice_r1_1``,
       ``risnjak_agg_r1_1``), includes the level's locked limits and keeps its
       own rows in runs/signoff.csv. The top's names the slice ECO's views and
       report.
     - ``signoff run`` of both 1.1 configurations: ``lock`` and ``levels``
       pass, and runs/signoff.csv holds 1.0's and 1.1's rows side by side
       (``release1_1``)
   * - ECO-R2
     - A [frozen] table that keeps everything fails on the planned edits.
       Spare flip-flops count as added clock sinks, the patched read-data cone
       removes start cells, and fill is not judged by ``placement``, so an
       exception for fill matches nothing and fails.
     - serious
     - Placement, clock tree, pins, pin order and outline are kept. The spare
       cells and the 1.0 gates that the copied cones replace are the
       exceptions, each with its reason, and resizing in place is allowed.
     - ``frozen`` passes at both levels (``release1_1``)
   * - ECO-R3
     - A constant read at 0x38 merges into the read-data mux, so no tie cell
       exists to rewire and the 1.2 change of a bit is impossible in metal.
       Changing the 1.0 synthesis script to keep it would change 1.0's build.
     - serious
     - The ECO's own synthesis script keeps ``revision_id`` with its ports and
       gives each bit a tie cell, and the ECO places a tie of the other value
       beside each. An own check lists each bit's tie and its nearest opposite
       tie.
     - scripts/check_revision_ties.py passes on the 1.1 top (16 bits, opposite
       ties 0.16 to 0.80 um away) and fails on the 1.0 netlist, where no bit
       has a tie (``release1_1``), and reads 0x0102 on the 1.2 top
       (``release1_2``). The tie alone does not make a bit changeable in
       metal: its other value is timed only once it changes, and at SS 12 of
       the 16 bits of 1.1 miss setup with it. Bit 1 of 1.2 needed a spare
       buffer (``make eco-r1_2-whatif``, plan section Releases after 1.0)
   * - ECO-R4
     - CI's source checks run before any build, so an ECO configuration that
       names a patched copy under build/ fails ``design`` and ``bench``.
     - serious
     - ``make eco-sources`` applies the eco/ patches in order to a copy in
       build/eco/r1_1, and the source checks, the ECO stages and ``make
       signoff`` depend on it.
     - ``make check-sources`` in CI runs the 1.1 configurations' source checks
       on the copy


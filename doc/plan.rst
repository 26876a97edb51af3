Risnjak-AGG design plan
=======================

Risnjak-AGG runs two fused GNN layers on one graph tile at a time, in ASAP7 at
1.41 GHz (``clk`` period 0.709 ns). A tile has up to 128 tile nodes. They share
one space of 512 rows with their one-hop halo and with the two-hop nodes that
the halo reads. Each embedding has 128 INT8 features, split by feature over
eight identical slices of 16 features each. All eight slices work on the same
node in the same cycle. The top therefore issues one stream of commands, and
every latency between the top and a slice is a fixed number of cycles.

The design is hardened at two levels. The slice ``agg_slice`` is placed eight
times and holds six SRAM macros, 48 in all. The top ``risnjak_agg`` holds the
control path, the buses between the slices and the ports. Everything that is
seen at the ports and registers is defined in the interface specification. The
slice's command ports and their timing are defined in *Slice ports and timing*.

How a tile flows through
------------------------

Software first loads the tile. ``load_dist`` writes each feature row into the
feature macros of all eight slices, 16 features to each, and each weight word
into all eight slices at once. The load beat with ``tlast`` ends the load, and
``load_done`` is set once that beat is written.

The descriptors come next. ``desc_ingest`` takes the tile header and its count
beats, hands the pending-input counts to ``dep_tracker`` and turns the rest into
work items with their neighbor and consumer lists. ``node_sched`` issues the
items in stream order. For a node of degree d it sends d row addresses, one per
cycle, through ``addr_bcast``. Each slice reads that row from its feature
macros and adds it into sixteen 20-bit sums. After the last neighbor the sums
are requantized to INT8 and the vector waits in the slice's vector queue. A
gather command then moves it onto the all-gather, which returns the full
1,024-bit vector to all eight slices. Each slice multiplies it by its 16 weight
columns and requantizes the result.

A layer-1 result is written back into the slice's embedding macros as its row.
When the write-back command goes out, ``dep_tracker`` sets the row's done bit
and decrements the pending count of each consumer. A layer-2 item waits at the
head of the queue until its count reaches zero. It then aggregates rows of the
embedding macros and applies the layer-2 weights, and ``result_packer`` sends
its 128 outputs as two 512-bit beats.

The top makes all decisions. The slices are datapaths that carry out commands
with fixed latencies and report nothing back except data and BIST status, so
``node_sched`` keeps an exact model of the queues in the slices.

Floorplan
---------

The outline is a 2:1 rectangle of about 680 x 340 um. The slices stand in two
rows of four on either side of a horizontal spine that holds the top's logic.
The upper row is mirrored about the horizontal axis, and each slice faces the
spine with its full 161 um edge. Column k holds slices k and k+4, and plain
channels of 12 um lie between the columns.

.. code-block:: text

   y = 340  +---------+--+---------+--+---------+--+---------+
            | slice 4 |  | slice 5 |  | slice 6 |  | slice 7 |   mirrored (MX)
   y = 200  +---------+--+---------+--+---------+--+---------+
    west    |                     spine, 60 um                |
    pins    +---------+--+---------+--+---------+--+---------+
   y = 140  | slice 0 |  | slice 1 |  | slice 2 |  | slice 3 |   R0
   y = 0    +---------+--+---------+--+---------+--+---------+
             column 0     column 1     column 2     column 3
                     stream pins along the south edge, on M7

.. list-table:: Slice placement (lower left corner, um)
   :header-rows: 1

   * - Column k
     - x
     - Lower slice (y = 0, R0)
     - Upper slice (y = 200, MX)
   * - 0
     - 0
     - slice 0
     - slice 4
   * - 1
     - 173
     - slice 1
     - slice 5
   * - 2
     - 346
     - slice 2
     - slice 6
   * - 3
     - 519
     - slice 3
     - slice 7

Slice size
~~~~~~~~~~

The slice's core area follows from its cell and macro area at 63% utilization:

``A_slice = (A_cells + A_macros) / 0.63``

.. list-table::
   :header-rows: 1

   * - Content
     - Area (um2)
   * - four ``fakeram_256x128``, 16.72 x 84.0 um each
     - 5,617.9
   * - two ``fakeram7_64x256``, 33.25 x 46.8 um each
     - 3,112.2
   * - standard cells, as estimated before synthesis
     - 5,500
   * - total
     - 14,230
   * - slice core at 63%
     - 22,590

The shape comes from the outline. With slice width W, height H, channel C and
spine S, the die is 4W + 3C wide and 2H + S tall. A 2:1 outline then needs
``W - H = (2S - 3C) / 4``, which is 21 um for S = 60 um and C = 12 um. Solving
``W (W - 21) = A_slice`` gives ``W = (21 + sqrt(441 + 4 A_slice)) / 2``, or
161.2 um, and H = 140.2 um. We take 161 x 140 um (22,540 um2, 63.1%). The die is
then 4 x 161 + 3 x 12 = 680 um wide and 2 x 140 + 60 = 340 um tall, and its
231,200 um2 split into 180,320 um2 of slices, 40,800 um2 of spine and
10,080 um2 of channels.

Utilization is cell and macro area over the slice's core area on the routed
slice, with fill and decap left out, and it must lie within 2 points of 63%.
At 161 x 140 um that allows 5,020 to 5,920 um2 of cells. When the first
synthesis of ``agg_slice`` gives its cell area, that figure replaces the
estimate in the formula above, and the outline is recomputed only if it falls
outside this window. The project's utilization script measures the routed
figure.

Synthesis replaced the estimate. The slice synthesizes to 40,449 cells in 5,935
um2, just above the window, so the outline was recomputed. The floorplan adds
653 um2 for the swap of its 8,958 flip-flops to scan flip-flops and 8% for the
clock tree and repair, 7,115 um2 in all, and at 63% this gives a core of
169.884 x 147.960 um in a die of 172.044 x 150.120 um. That outline is now
frozen. On the routed slice the cells take 6,930 um2 (47,166 placed cells, with
fill, decap and taps left out), which gives 62.6% utilization (whole sign-off
of agg_slice, commit 26a0fb5). With channels of 11.988 um, on a grid that keeps
the slice pins on the top's tracks, the rows of slices are 4 x 172.044 + 3 x
11.988 = 724.14 um wide. A strip of six rows (1.62 um) lies between each row of
slices and the die edge, because over a slice the top has only M7 and a stream
wire needs M6 under its pin to step onto the pin's track. The die is therefore
727.38 x 363.69 um at 2:1, which leaves a spine of 60.21 um against the 58.8 um
that its buses need (record ``risnjak_agg_grid2``). This is the outline that
63% slice utilization gives.

The number of MAC lanes L sets the size of ``mac_array`` and little else. We
synthesized the slice at L = 16 with the same script, libraries and
constraints as the build, with only ``LANES`` changed (record
``plan_figures``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - L = 16
     - L = 32
   * - cells
     - about 38,000
     - 35,912
     - 40,449
   * - cell area (um2)
     - 5,500
     - 5,381
     - 5,935
   * - registers
     -
     - 8,666
     - 8,958
   * - cells of ``mac_array``
     -
     - 8,483
     - 12,994
   * - dense period P (cycles per node)
     -
     - 128
     - 64

When the slice RTL was revised in commit 7a1134e, L = 32 gave 38,770 cells and
L = 16 gave 33,361, so L = 32 was the value nearest the estimate, 2% above it
against 12% below, and we kept it. The frozen RTL has grown since at both
values, and L = 16 now lies slightly nearer. It is 5.5% below the estimate in
cells and 2.2% below in area, where L = 32 is 6.4% and 7.9% above. The frozen
design keeps L = 32. It issues a node every 64 cycles, twice the rate of
L = 16, for 4,537 more cells a slice, 4,511 of them in ``mac_array``, and the
outline above is frozen at its area.

The macros stand along the far edge and the sides with their pin edges (M4)
facing the logic. One arrangement that fits is the two feature macros as a
pair at one far corner and the two embedding macros at the other. Each pair is
about 45 um wide with its pin channel, which leaves 70 um of the far edge
between the pairs for the aggregator. Each weight macro stands on a side above
one pair, beside the half of the MAC array that uses its columns. The tallest
stack is 84.0 + 46.8 = 130.8 um of the 140 um height. The floorplan script
places the macros by query, and the floorplan check holds their halos and
orientation.

The slice has 1,525 signal pins, all on its spine edge, about 9.5 per um. On
M5 at one pin per two tracks (0.096 um) the 161 um edge has 1,677 slots, so
that edge is about 91% full. The pins follow the order of the spine's buses,
with the 1,024 ``gather_in_data`` pins spread along the whole edge.

Spine height
~~~~~~~~~~~~

Over the slices the top has only M7, which runs north and south. Every
east-west wire of the top therefore runs in the spine, on M2, M4 and M6. The
stream data is mapped by column (load bits of column k enter under column k
and serve slices k and k+4, and their results leave there), so no stream bus
runs along the spine. What crosses the worst cut between two columns is listed
below.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - all-gather vector
     - 1,024
   * - slice commands (``bcast_*``)
     - 28
   * - configuration (``cfg_*``)
     - 59
   * - BIST start, and done and six fail bits of the six slices beyond the cut
     - 43
   * - scan chains of six slices, in and out, and ``scan_en``
     - 25
   * - load address, target and valid
     - 12
   * - gather valid and half, core reset, clock trunk
     - about 6
   * - buses in all
     - about 1,200
   * - with the wiring between the top's units
     - about 1,350

M4 (48 nm pitch) and M6 (64 nm pitch) give 36.5 tracks per um together. About
22 of them are usable once the supply straps, the clock tree's double-width
wires and the pin access of the spine's cells are taken out. 1,350 wires at 22
per um need 61 um, and we plan 60 um because the M2 tracks, which the count
leaves out, cover the difference. Any strap added to the spine later comes out
of the same M4 and M6 tracks, so it is checked against this count.

The top's cells take little of the spine. We planned 28,000 to 35,000 cells,
4,100 to 5,100 um2 at the slice estimate's mean of 0.145 um2 per cell. The top
synthesizes to 50,474 cells of its own with 17,044 registers in 7,801 um2 (see
*Figures and where they come from*). Placed with its clock tree, repeaters and
hold buffers it has 80,600 cells in 11,894 um2, 27% of the 43,796 um2 of the
60.21 um spine. The spine is sized by its wires.

Channels
~~~~~~~~

The channels carry only wires, repeaters and supply. Below M7 they are the top's
only north-south routing between the spine and the outer rows, and a 12 um
channel has about 580 tracks on M3 and M5. We use the full 12 um that the
specification allows. A narrower channel would save at most 16 um of die width
and make the slices wider and flatter (W - H grows by 0.75 um for each um taken
from C).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Edge and layer
     - Place
   * - ``clk``, ``s_axil_aclk``
     - 2
     - west, M4
     - side by side at the middle of the spine's west end
   * - ``rst_n``, ``s_axil_aresetn``, ``s_axil_*``, ``irq``
     - 101
     - west, M4
     - west end of the spine
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - west, M4
     - west end of the spine
   * - ``s_axis_load_tdata[128k+127:128k]``
     - 128 a column
     - south, M7
     - under column k
   * - ``m_axis_emb_tdata[128k+127:128k]``
     - 128 a column
     - south, M7
     - under column k
   * - ``s_axis_desc_*`` and the valid, ready, last and user bits of the other
       two streams
     - 145
     - south, M7
     - under columns 1 and 2, nearest the top's control units

South pins are placed one per four M7 tracks (0.256 um). The 1,169 stream pins
take 299 um of the 680 um edge, and the busiest column (256 data pins and about
half of the 145 control pins) takes about 84 of its 161 um. Each pin's wire
runs straight north on M7 over the lower slice to the spine. The 136 west pins
at one per four M4 tracks (0.192 um) take 26 um of the spine's 60 um end.

Since each south pin's wire spends some 150 um over the slice before its
first cell, no logic stands between a stream pin and its flip-flop. The inputs
of the load and descriptor streams go straight into flip-flops, and a beat is
taken when the registered ``tvalid`` meets the registered state of ``tready``.
The result stream's ``tready`` reaches one flip-flop, which marks the beat
taken and drops ``tvalid`` in the next cycle; the packer's control copies at
the four columns read that flip-flop, not the pin. The three ``tready``
outputs and the result stream's outputs leave flip-flops through at most one
gate, the core reset's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 0.709 ns
     - west pin
   * - ``s_axil_aclk``
     - 1.418 ns, rising with every other ``clk`` rising edge
     - west pin
   * - shift clock
     - 10 ns, on both clock pins
     - tester

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification allows 640 ps of insertion delay from the ``clk`` pin to
every core-clock flip-flop and macro pin, and 120 ps of skew. We split it as
follows.

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival from the ``clk`` pin
   * - slice clock pins (eight)
     - 280 to 300 ps
   * - inside a slice, from its clock pin
     - 250 to 300 ps (at most 300 ps, skew at most 50 ps)
   * - slice flip-flops and macros
     - 530 to 600 ps
   * - the top's own flip-flops
     - 550 to 600 ps
   * - reserve against 640 ps and 120 ps
     - 40 ps of insertion, 50 ps of skew

The top's flip-flops are clocked inside the window of the slices' sinks and not
at the slice pins' 300 ps. Otherwise each path between the top and a slice
would carry about 300 ps of skew, and the slice inputs would need hold buffers
by the thousand. Because each level's window is at most 50 ps wide, each port
register also lies within about 25 ps of its level's mean arrival, inside the 30
ps that the sign-off clock check allows for ASAP7.

The top tree starts at the ``clk`` pin, runs east along the spine to its middle
and from there forms a balanced H-tree to the eight slice pins, on M6 and M7 at
double width and spacing. Each column's branch ends at the pins of its two
slices on either spine edge. The branch to the top's own sinks leaves the same
tree and is delayed so that those sinks land at 550 to 600 ps. The flat timing
script reports the insertion and skew over both levels.

The two functional clocks are synchronous, and the paths between ``axil_front``
and ``ctrl_regs`` are timed at the ``clk`` period. The ``s_axil_aclk`` tree is
small, so it gets delay at its root to bring its sinks into the same 550 to
600 ps window. The two clock pins sit side by side and the fabric delivers
their edges aligned, so a crossing between the domains sees no more skew than a
path inside the top.

In the shift mode both pins carry the 10 ns shift clock and the two trees stay
balanced, so a scan chain can pass between domains without a lockup latch.

The thinnest figure of release 1.0 is the flat timing script's setup slack at
SS, +0.7 ps, where sign-off reads +9.9 ps. Both are the same path, from
``s_axis_desc_tdata[20]`` to ``u_desc_ingest.port_data[20]``, which never
enters a slice. Its data path (219.3 ps), capture clock and setup time are the
same in both runs, and the slice's Liberty view plays no part. The gap comes
from the reference register of the port budgets, which is the register nearest
the mean clock arrival of all the registers the timer sees. In the flat run
that mean includes the 71,664 slice registers and lies at 564.7 ps, against
556.3 ps for the top's registers alone, so the descriptor inputs launch 9.1 ps
later than in sign-off. With sign-off's reference register the flat run also
reads +9.8 ps. Our budgets are defined against the top's own registers, so we
take sign-off's figure for port paths. Note that 641 registers lie within
0.25 ps of the mean at SS, with late arrivals over 3.8 ps, so any change to the
tree can move every port slack by a few ps. Release 1.1 therefore swaps the
regular-Vt delay cells on the paths under 15 ps of setup for their low-Vt twins
of the same footprint, where hold at FF keeps at least 15 ps. On
``hold41022`` that gains about 20 ps at SS.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Each slice input is registered in ``slice_io`` and each slice output leaves a
register. On the top's side the last spine stage of the broadcast and of the
all-gather sits at its column, next to the slice pins it drives. Each slice
output is captured by a register at its column (the gather register, the
packer's input register and the BIST collection register). So each port path
is one cycle that crosses at most the spine's half width and a run along the
slice edge.

Port delays count from the mean clock arrival at the block's registers, which is
how the sign-off timing reads them. We take the slice's mean at the middle of
its window (275 ps after its pin) and the slice pin at 280 to 300 ps. The top's
registers then clock between 25 ps before and 45 ps after the slice's mean.

For a path from the top into a slice, the worst setup case is a top register at
600 ps launching into a slice register at 530 ps. That leaves
709 - 25 - 70 = 614 ps of data time, which we split into 314 ps for the top
(clock-to-output and wire to the slice pin) and 300 ps for the slice (pin to
register, setup included). The worst hold case is a top register at 550 ps and
a slice register at 600 ps, which needs 50 + 10 = 60 ps of least data time,
40 ps on the top's side and 20 ps in the slice.

For a path out of a slice, the worst setup case is a slice register at 600 ps
launching into a top register at 550 ps, leaving 709 - 25 - 50 = 634 ps. The
slice gets 300 ps (clock-to-output and wire to its pin) and the top 334 ps. The
worst hold case is a slice register at 530 ps and a top register at 600 ps,
which needs 70 + 10 = 80 ps, 40 ps on each side.

Converted to the slice's frame, with the delays counted from the mean clock
arrival at the slice's registers, these give the delays in its constraints.

.. list-table:: Slice port delays in the ``func`` mode
   :header-rows: 1

   * - Ports
     - Direction
     - Delay, max (ps)
     - Delay, min (ps)
     - Derivation
   * - ``rst_n``, ``bcast_*``, ``gather_in_*``, ``load_*``, ``cfg_*``,
       ``mbist_start``
     - input
     - 359
     - 15
     - max 45 + 314, min -25 + 40
   * - ``gather_out_*``, ``result_*``, ``mbist_done``, ``mbist_fail``
     - output
     - 359
     - -5
     - max 334 + 25, min 40 - 45

As a check of the input row, a slice path of 300 ps meets setup with
359 + 300 = 659 ps against 709 - 25 - 25 = 659 ps for a capture register 25 ps
early, and a path of 20 ps meets hold with 15 + 20 = 35 ps against
25 + 10 = 35 ps for one 25 ps late.

In the ``shift`` mode all slice ports, ``scan_in`` and ``scan_out`` included,
get half the 10 ns shift period, as at the top. ``scan_en`` is 0 in the
``func`` mode.

Units
-----

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``axil_front``
     - ``s_axil_aclk``
     - AXI4-Lite slave, protocol state only, takes a read and a write that
       wait together in turn and passes each access to ``ctrl_regs`` by a
       request toggle
   * - ``ctrl_regs``
     - ``clk``
     - control, status, error and configuration registers, counters, BIST
       access
   * - ``desc_ingest``
     - ``clk``
     - parses the descriptor stream into work items with neighbor and consumer
       lists, and finds the degree, format and header errors
   * - ``dep_tracker``
     - ``clk``
     - pending-input counts of 128 tile nodes, done map of 512 rows, release
       of layer-2 items, the not-done, stuck and underflow errors
   * - ``node_sched``
     - ``clk``
     - issues work items and all slice commands, holds the vector queue,
       operand buffer, write-back buffer and packer credits
   * - ``addr_bcast``
     - ``clk``
     - two spine stages carrying the slice commands to all eight slices
   * - ``all_gather``
     - ``clk``
     - gather register at each column and two spine stages returning the
       1,024-bit vector to all slices
   * - ``load_dist``
     - ``clk``
     - checks load packets and writes feature rows and weight words into the
       slices
   * - ``result_packer``
     - ``clk``
     - packs the eight 128-bit parts of a layer-2 result into two 512-bit beats
   * - ``mbist_ctrl``
     - ``clk``
     - starts the march test in all slices and collects the 48 fail bits

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``slice_io``
     - registers on all slice ports
   * - ``nbr_agg``
     - reads a neighbor row per cycle and adds it into sixteen 20-bit sums
   * - ``agg_requant``
     - turns the 20-bit sums into INT8
   * - ``vec_queue``
     - holds up to ``VQ_DEPTH`` requantized vectors for the all-gather
   * - ``operand_buf``
     - double-buffered 1,024-bit gathered vector
   * - ``mac_array``
     - L INT8 lanes into sixteen INT32 accumulators
   * - ``dense_requant``
     - INT32 to INT8 with optional ReLU
   * - ``sram_256x128``, ``sram_64x256``
     - wrappers of ``fakeram_256x128`` and ``fakeram7_64x256`` with the BIST port
       and registered read data
   * - ``slice_mbist``
     - march test of the slice's six macros

Both levels use the common wrappers ``clock_gate`` (an ICG cell with its test
enable on ``scan_en``), ``rst_sync`` and ``sync_2ff``. Each gated register also
keeps its enable in its next-state logic, so forcing the gates open changes
no result.

Pipeline
--------

The pipeline's cycle counts are parameters of ``agg_pkg``. A count is the
number of rising edges after the source register takes the value.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value at L = 32
     - Meaning
   * - ``LANES`` (L)
     - 32
     - MAC lanes per slice, 8, 16 or 32
   * - ``DENSE_CYCLES`` (P)
     - 64
     - dense period, 2048 / L
   * - ``BCAST_TO_PORT``
     - 3
     - issue register to slice port register (``SPINE_STAGES`` = 2, plus the
       port)
   * - ``ADDR_LATENCY``
     - 6
     - issue register to the accumulators of all slices
   * - ``GATHER_LATENCY``
     - 5
     - ``gather_out`` register to the operand buffer of all slices
   * - ``AGG_LAT``
     - 8
     - last beat at the slice port to a vector ready for a gather command
   * - ``DENSE_LAT``
     - 80
     - dense command at the slice port to a ready result, P + 16
   * - ``VQ_DEPTH``, ``WB_DEPTH``, ``PACKER_DEPTH``
     - 4, 2, 2
     - vector queue nodes, write-back results, packer nodes
   * - ``S_MIN``
     - 4
     - least layer-2 spacing at full rate, in layer-1 items

Fixed latencies
~~~~~~~~~~~~~~~

.. list-table:: Neighbor address, ``ADDR_LATENCY`` = 6
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - issue register in ``node_sched``
   * - 1
     - spine stage 1
   * - 2
     - spine stage 2, at the column
   * - 3
     - slice port register (``slice_io``)
   * - 4
     - macro address latch
   * - 5
     - read data register
   * - 6
     - accumulators

.. list-table:: Aggregated vector, ``GATHER_LATENCY`` = 5
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - ``gather_out`` register of the slice
   * - 1
     - gather register at the column
   * - 2
     - spine stage 1
   * - 3
     - spine stage 2, at the column
   * - 4
     - slice port register
   * - 5
     - operand buffer

Both counts are the same for all slices, however far a slice is from the source.
The RTL asserts both latencies in each slice.

Slice latencies
~~~~~~~~~~~~~~~

These count from the edge ``E`` at which a command enters the slice port
register, which is 3 edges after the top's issue register.

.. list-table::
   :header-rows: 1

   * - Command at ``E``
     - Timing
   * - aggregation beat
     - address latched at E+1, read data at E+2, sums at E+3, and after a last
       beat the vector is ready for a gather at E + ``AGG_LAT`` = E+11.
       The sums are copied at E+4 and requantized four features per cycle, and
       the queue entry is written one group per cycle from E+8 to E+11, so the
       last beats of two nodes must be ``AGG_SPACING`` = 4 edges apart.
   * - gather
     - ``gather_out`` at E+1, operand half written at E+6
   * - dense
     - operand half read during E+1 to E+P, result ready at E + P + 16 (on
       ``result_valid`` for layer 2, in the write-back buffer for layer 1), next
       dense command allowed at E+P
   * - write-back
     - embedding row written at E+1
   * - load
     - row or weight word written at E+1

As an example, take a layer-1 node of degree 3 issued into an empty
pipeline, its first beat at cycle 0 of the issue register. The beats reach
the slice port at cycles 3, 4 and 5, and the last sum is taken at 8. The vector
is ready at 16, so a gather command can be issued at 13 and reaches the port
at 16. The operand half is written at 22, and a dense command issued at 19
reaches the port at 22. The result is ready at 22 + 80 = 102, a write-back
command issued at 99 reaches the port at 102, and the row is written at 103.
In general the write lands d + P + 36 cycles after the first beat when nothing
waits.

Throughput
~~~~~~~~~~

Each slice does 128 x 16 = 2,048 multiply-accumulates per node, which takes
P = 2048 / L cycles. The aggregator takes one cycle per neighbor (one for a
node of degree 0), and the first beat loads the sums, so it needs no extra
cycle per node. At a mean degree of P the aggregator is exactly as fast as the
dense array, and the vector queue alone absorbs the spread of degrees.

Degree spread
~~~~~~~~~~~~~

Take the steady state with the vector queue full. ``node_sched`` holds
``VQ_DEPTH`` credits, each taken by a node at its first beat and returned at its
gather. A gather may be issued as soon as an operand half will be free when
its data lands, which is 5 cycles before the dense array moves on to its next
node. The credit then returns, and the next node is issued one cycle later.
At that moment five nodes are still to start before it: one in an operand half,
one being gathered and three holding credits. Its dense command therefore comes
5P + 4 cycles after its first beat.

For a node to start on time, its last beat must be issued at least 17 cycles
before its dense command (``AGG_LAT`` = 11 and the gather's 6, since both
commands take the same 3 edges to reach the port). For a run of n nodes issued
back to back from a full queue, the last one is on time when

``sum of d_i <= (n + VQ_DEPTH) P - 12``

that is, ``sum of (d_i - P) <= VQ_DEPTH P - 12``.

The queue therefore absorbs W = ``VQ_DEPTH`` P - 12 cycles of excess
aggregation, 244 cycles at L = 32, or 3.8 nodes. Short nodes refill that slack, but only up
to a full queue. The rule that verification can apply is a running excess
``e`` over the nodes in issue order:

``e_0 = 0``, ``e_k = max(0, e_(k-1) + d_k - P)``

where a node of degree below ``AGG_SPACING`` = 4 counts as d = 4, because the
last beats of two nodes must be 4 cycles apart. No cycle is lost while ``e`` stays at
or below W. When it passes W, the dense array idles for at most the overshoot
and ``e`` is then taken as W. A bubble at issue (see below) adds one to the
degree of the node it delays.

.. list-table::
   :header-rows: 1

   * - Degrees at L = 32
     - Largest e
     - Result
   * - alternating 32 and 96
     - 32
     - full rate
   * - a steady run of 64, then four nodes of 128
     - 256
     - at most 12 cycles lost, on the fourth
   * - exponential, mean 64
     - unbounded
     - cycles lost, rate measured by ``+test=spread``

An exponential spread with mean P makes ``e`` a random walk with no drift, which
passes any bound in a long enough tile, so the loss under it is measured and
stated as a limit of the design. The sustained workload keeps ``e`` within W and
must run at exactly P cycles per node in steady state. The queue is empty at the
start of a tile, so the fill and drain at tile boundaries are reported beside
the steady-state figure.

Layer-2 spacing
~~~~~~~~~~~~~~~

Work is issued in stream order. A layer-2 item at the head of the queue
waits until the last of its inputs has been written and decremented, and the
whole stream waits with it. We count the spacing S as the number of layer-1
items that lie between a layer-2 item and its last input X in the stream, so an
item right after its last input has S = 0.

What matters is whether the dense array idles, so we count from X's dense
command. At full rate the dense array starts one node every P cycles, and the
layer-2 item's dense command is due (S + 1) P cycles after X's. The chain from
X's dense command to the layer-2 item's, in issue-register cycles, is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - At L = 32
   * - X's dense command to its write-back command (``DENSE_LAT``)
     - P + 16
     - 80
   * - write-back command to the decrement of the consumer at position c
       (counted from 1, one decrement per cycle) and the first beat of the
       released layer-2 item
     - 7 + c
     - 8 to 135
   * - first to last beat of the layer-2 item of degree d
     - d - 1
     - 63
   * - last beat to gather command (``AGG_LAT``)
     - 11
     - 11
   * - gather command to dense command
     - 6
     - 6
   * - total
     - P + 39 + c + d
     - 168 to 295

No cycle is lost when ``(S + 1) P >= P + 39 + c + d``. For a layer-2 item of
degree at most P and any consumer position up to 128 this gives
``S_MIN = 1 + ceil((39 + 128) / P)``, which is 4 at L = 32, 3 at L = 16 and
2 at L = 8 (``agg_pkg`` computes it from ``DENSE_LAT`` and ``AGG_LAT``). With
short consumer lists less is enough: at L = 32 and degree 64 a spacing of 2
serves positions up to 25 and 3 up to 89. A closer item is legal and only
slower, by ``P + 39 + c + d - (S + 1) P`` cycles. A unit run of the issue logic
at degree 64 measured 168 cycles from the input's dense command to the layer-2
item's at position 1 and 295 at position 128, as the table gives. The bench's
``+test=spacing`` checks full rate at ``S_MIN``.

The derivation assumes that the write-back goes out as soon as its result is
ready. That holds while layer-1 items aggregate, because they read only the
feature macros. A write-back held up by layer-2 reads of its macro delays the
release by as long as it waits.

Write-back buffer
~~~~~~~~~~~~~~~~~

A layer-1 result waits in the slice's write-back buffer (``WB_DEPTH`` = 2) until
``node_sched`` sends its write-back command in a cycle in which its embedding
macro is not read. Rows 0 to 255 are in one embedding macro and rows 256 to 511
in the other. Layer-1 aggregation reads only the feature macros, so during it a
write-back goes out at once. During layer-2 aggregation it waits only for beats
that read its macro.

Results arrive at most one per P cycles. If in every P consecutive cycles each
embedding macro has at least one cycle without a layer-2 read, each result is
written within P cycles of its arrival and before the next one comes. The buffer
then never holds more than one result, and its second entry is spare. The
sustained workload is built so that no P consecutive layer-2 beats read the same
embedding macro, which keeps this rule.

The buffer can still fill, for example when a long run of layer-2 beats reads
one macro while layer-1 results for that macro arrive. The address stream cannot
stall in the slices, so ``node_sched`` keeps a model of the buffer. When the
oldest result has waited 2P cycles, it holds the next aggregation beat for one
cycle and issues the forced write-back in that cycle. The third result cannot
arrive earlier than 3P + 4 cycles after the first one's dense command, so the
buffer never holds more than two. All slices see the
same gap, the slices stay in step, and the cost is one cycle per forced write,
at most one per P cycles.

Resets
------

Each domain has its own reset pin and synchronizer. The visible behavior is in
the interface specification, section Resets. Here we describe how it is built.

.. list-table::
   :header-rows: 1

   * - Reset
     - Its domain
     - Copy in the other domain
     - Clears
     - Leaves running
   * - ``rst_n`` (core)
     - ``rst_sync`` on ``clk`` gives ``core_rst_n``
     - ``sync_2ff`` on ``s_axil_aclk`` gives ``core_rst_seen_n`` in
       ``axil_front``
     - the whole engine, the slices' control registers, queues, status,
       counters, configuration and ``load_done``
     - ``axil_front``, which holds its address and write readies low and
       answers with SLVERR an access that ``ctrl_regs`` has not performed
   * - ``s_axil_aresetn`` (lite)
     - ``rst_sync`` on ``s_axil_aclk`` gives ``lite_rst_n``
     - ``sync_2ff`` on ``clk`` gives ``lite_rst_seen_n`` in ``ctrl_regs``
     - ``axil_front`` and the request and response flip-flops of
       ``ctrl_regs``
     - the engine, the configuration, the status and the streams

Reset entry is the falling edge of the pin. ``rst_sync`` clears both of its
non-scan flip-flops asynchronously, so its output falls with the pin, and it
releases on the second rising edge of its clock after the pin rises. That output
is used as a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset. It also gates the handshake outputs of its ports directly
(``s_axis_load_tready``, ``s_axis_desc_tready`` and ``m_axis_emb_tvalid`` for
the core reset, all AXI4-Lite readies and valids for the lite reset, and
``awready``, ``wready`` and ``arready`` for the core reset as well). No transfer
can therefore complete from the pin's edge until the logic behind the port has
left reset.

The core reset reaches each slice as ``rst_n`` through the same number of
registers for all eight, and the slice registers it once more, so all slices
leave reset on the same edge.

A reset asserts at an arbitrary time, so the other domain must not sample it
with a single flip-flop. Each reset passes into the other domain through a
two-stage synchronizer (``sync_2ff``), which takes two edges of that domain's
clock. The pin must therefore be held low for at least four ``s_axil_aclk``
cycles (eight ``clk`` cycles), so that the copy in the other domain is low for
at least two of its clock edges. After a core reset ``desc_ingest`` drops
descriptor beats until the next tile header (``tuser[0] = 1``).

The AXI4-Lite readies fall with the core reset pin at any time, so a handshake
near the pin's fall must be decided by one flip-flop alone. ``axil_front``
catches each handshake in one register (``read_hs``, ``write_hs``) and hands
the access over by flipping ``req_toggle`` one ``s_axil_aclk`` cycle later.
``ctrl_regs`` performs the access on the second ``s_axil_aclk`` edge after the
handshake. Its toggle flip-flops and its access enable take the core reset
only through the unit's registered copy ``rst_n``, so the access is performed
on that edge only if the pin was still high at the ``clk`` edge before it,
three ``clk`` cycles after the handshake edge. Otherwise ``ctrl_regs`` holds
the toggles, and ``axil_front``, which learns of the reset from
``core_rst_seen_n``, answers the access with SLVERR and read data 0 and turns
``req_toggle`` back, so that the access does not run after the reset. That
answer comes on the third ``s_axil_aclk`` edge after the pin's fall, well
within the eight cycles that the interface specification allows. An access
performed before the reset is answered normally.

Power grid and IR drop
----------------------

The slices route on M1 to M6 and carry their grid on M1, M2, M5 and M6. M5
straps over the macros reach the macros' M4 supply pins, and the slice's supply
pins are on M6. The top routes up to M7, and its M7 straps cross the slices to
reach their M6 pins. M8 and M9 carry supply only.

IR budget
~~~~~~~~~

Static IR drop is linear in the load current. The limit of 3% per rail at 1.25
times the virus power is therefore 3 / 1.25 = 2.4% at the virus power itself.
The drops of the two levels add, and we split them as below, both at the virus
power and the SS corner (0.63 V).

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share
     - At 0.63 V
   * - ``risnjak_agg``
     - bumps through M9, M8 and M7 to the slice pins, and the top's cells
     - 1.6%
     - 10.1 mV
   * - ``agg_slice``
     - slice pins to the cell rails
     - 0.8%
     - 5.0 mV
   * - both
     -
     - 2.4%
     - 15.1 mV

The top gets the larger share because it carries the current of all eight slices
from the bumps, while each slice only spreads its current from pins that lie
over its whole area. The first split was 1.4% and 1.0%. It moved once the first
whole sign-offs of both levels had measured the slice at 0.68%. The macros are
taken at 3.0 mW for each 256 x 128 and 3.5 mW for each 64 x 256, 19 mW a slice
and 152 mW in all. The cell power comes from the virus run's activity.

The sign-off drop analysis of the top treats each slice as one load. It takes
the slice's whole current in where a line through the slice's centre crosses its
M6 supply pins, 28 pins of each net, about 2.3 mA on each. The real current
leaves the top's M7 straps all over the slice, so this is pessimistic, and the
top's grid is built to meet it anyway. A pair of M7 straps stands on either side
of each slice's centre line, 0.3 um from it, and every V6 crossing has 28 cuts.
The worst drop then lies in M8, which carries each slice's current sideways from
the nearest bump columns to that line.

The hot spots are expected where the MAC array meets the macros, which block M1
to M4. They are cleared with added straps and vias and by spreading clock
buffers, and each added M5 or M6 strap is checked against the tracks of the
gather and broadcast buses.

Bumps
~~~~~

VDD and VSS bumps alternate in a checkerboard on a 50 um pitch over the whole
block, 15 columns and 8 rows, 120 bumps, 60 of each net. The grid stands 8 um
east of the die's centre, so the first column lies at x = 21.69 um and the rows
at y = 6.845 + 50j um. That brings the bump columns to 15.6 and 17.7 um from the
centre lines of the slices at the ends of the die, where the drop analysis
takes their current in, against 23.6 and 25.7 um when centred.

M9 runs in fingers of 1.98 um, VDD and VSS in turn, on a 3 um pitch over the
whole die (242 fingers, the first VDD at x = 2.19 um). Each bump lands on a
square pad of 25 um, which connects to every finger of its own net under it,
three or four fingers over the pad's whole width. Every place on the die has
fingers of both nets within 3 um, so no slice or cell waits for a strap of its
net. The sign-off configuration feeds each of those fingers at eight points over
the pad's height (four read 0.5 mV more at the worst VSS point, twelve no less
than eight). The pads of the east column and of the top and bottom rows
reach past the die's edge and feed only the fingers inside it. The chip's bump
layer must land each pad on the fingers of its net only.

M8 runs in straps of 1.68 um, one pair to each 5.4 um, the pitch of the slices'
supply pins, which lie in pairs 0.38 um apart, so that the strap over a pair
covers both of its pins. That strap is VDD over one pair and VSS over the next
(``VDD VSS VSS VDD``, y = 3.597 + 2.7 k um), and the other net's strap stands
2.7 um away. Each net then climbs from half of its pins to M8 within the M7
strap's crossing and from the other half through 2.7 um of M7; with VDD over
every pair, VSS read 1.7 mV more than VDD. M8 is the only horizontal supply
layer above the slices and carries their current sideways from the bump
columns. The kit's deck keeps two long M8 or M9 edges 1 um apart whatever their
width and allows 2 um at most, so neither layer can cover more than two thirds
of the die. The V8 arrays stand at a 0.2 um pitch, the cuts 0.16 um apart
against the deck's 57 nm; at 0.3 um they cost 0.4 to 0.8 mV more.

The first grid read 9.4% and 10.6% in the first whole sign-off of the top, with
one 1.6 um strap a net under each column and one feed point a bump. The second,
with bundles of fingers beside each bump column, read 3.76% and 3.95%, half of it
at the slices' entry lines (record ``risnjak_agg_grid2``). The records
``risnjak_agg_grid3`` and ``risnjak_agg_signoff3`` give the steps to the present
grid and its figures, and ``risnjak_agg_closure4`` the last steps (M8 nets in
turn, V8 cuts at 0.2 um, eight feed points a finger).

In the spine the top's cells hang on thin M1 and M2 rails. M5 straps stand one
pair to each M7 pair (5.75 um) and six M6 pairs cross the spine.

The maps below are those of the whole sign-off of the layout that ``make
signoff`` rebuilt (``risnjak_agg_signoff4``), drawn by ``make ir-maps``
(``scripts/ir_map.py``). Each slice shows its own map from its whole sign-off,
raised by the top's drop at its entry line. The worst VSS point lies in slice
3, 9.71 mV at its entry and 4.05 mV of its own (2.18% in all), and the worst
VDD point in slice 2, 9.33 and 4.29 mV (2.16%). Against the third whole
sign-off's grid (11.4 mV on VSS at slice 3), M8 now takes VDD and VSS in turn
over the slices' pin pairs, the V8 cuts stand at 0.2 um instead of 0.3 um, and
each finger under a pad is fed at eight points instead of four. The first whole sign-off's maps, before the grid work,
are ``doc/images/risnjak_agg_ir_vdd.png`` and ``risnjak_agg_ir_vss.png``; they
interpolate across the slices from each slice's entry point.

.. image:: images/risnjak_agg_ir_vdd_after.png
   :width: 600
   :alt: VDD drop of the top with each slice's own drop

.. image:: images/risnjak_agg_ir_vss_after.png
   :width: 600
   :alt: VSS drop of the top with each slice's own drop

Test
----

Scan
~~~~

Every flip-flop is a scan flip-flop except those of ``rst_sync`` and of the two
reset crossings. Clock gates take ``scan_en`` as their test enable, so gated
registers shift. Each slice has two chains, stitched by location after placement
(``scan_out`` is 0 in the RTL). The top has 16 chains. Chain 2s + c starts at
``scan_in[2s+c]``, which the RTL wires to scan input c of slice s, runs through
chain c of slice s, then through a sixteenth of the top's flip-flops placed
near slice s, and ends on two of the westmost ones at ``scan_out[2s+c]``. So
the slices' scan pins keep their RTL connections, and only the ``scan_out``
ports move at layout. In the functional mode ``scan_in`` reaches only scan
inputs, which a low ``scan_en`` deselects, so the functional SDC bounds it
only loosely (5 ns from the pin), and the testbench toggles it through every
functional test.
Each chain holds 5,543 or 5,544 flip-flops, half a slice's and a sixteenth of the top's
(1,064 or 1,065), which takes 55 us to shift at 10 ns per bit. The
modes are ``func`` and ``shift``, and capture runs at the functional clocks. The
scan shift simulation runs all chains on the final netlists.

Memory BIST
~~~~~~~~~~~

``mbist_ctrl`` starts a march test in all eight slices at once and collects the
six fail bits of each into ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``. A start is
taken only while the engine is idle. The idle check comes in the cycle after
the write of ``CMD``, when a load beat or descriptor header taken in the
write's cycle has reached its register, so no stream pin reaches the check.
The load and descriptor streams keep ``tready`` low from the cycle after the
write until BIST ends, or for two cycles if the start is refused. The test also waits until the load writes
already accepted by ``load_dist`` have reached the slices, so no write can meet
BIST in a macro.

Each ``slice_mbist`` runs March C- (10 operations per word) with a solid and a
checkerboard background on its six macros in parallel. The 256-word macros set
the length, 2 x 10 x 256 = 5,120 cycles, and with the read pipeline and the
collection the test takes about 5,200 cycles. ``BIST_INJECT`` inverts bit 0 of
every word written into one macro, which the test must report. BIST must pass
in simulation on the final netlist.

Power virus
~~~~~~~~~~~

Setting ``CTRL.virus`` drives ``cfg_virus`` into all slices. It holds all
clock gates open and enables each macro in each cycle, reading the address
already on its port. No result changes. The virus workload (``+test=virus``)
runs dense updates in all slices with random weights and features at degree P,
so the aggregator reads in each cycle, and its results are checked like any
other run. It must draw at least 1.2 times the standard-cell power of the
sustained workload (``+test=sustained``), and its activity drives the IR runs.

Releases after 1.0
------------------

Release 1.0 has no spare cell and no register that tells software which
release it runs, so a late fix would need new base layers. The next releases
are ECOs on its databases. The 1.0 RTL, constraints, scripts and
configurations stay as they are, so make still rebuilds the 1.0 databases with
their digests. A patch in eco/ carries each RTL and test change, and ``make
eco-sources`` applies the patches in order to a copy in build/eco/r1_1. Each
level's ECO is a stage of its own on its 1.0 final database
(build/agg_slice_r1_1, build/risnjak_agg_r1_1), with its own sign-off
configuration (``agg_slice_r1_1``, ``risnjak_agg_r1_1``) that includes the
level's locked limits and adds a [frozen] table and the ECO's goals.

Release 1.1
~~~~~~~~~~~

Release 1.1 is an all-layer functional ECO. Pins, pin order, outline, the
clock tree and the place of every start cell stay. Cells may be resized in
place, and the only start cells removed are the read-data gates that the new
cones replace.

``REVISION`` is a read-only register at 0x38 (``[7:0]`` minor, ``[15:8]``
major) and reads 0x0101. A constant at 0x38 would merge into the read-data mux
and leave nothing for a metal-only change to rewire. The ECO's own synthesis
script (tools/synth_eco.tcl) therefore keeps ``revision_id`` with its ports and
gives each bit a tie cell of its own. The ECO then copies the fan-in cones of
the read-data registers of bits 15:0 from the new netlist into the 1.0
database. Each cone reads its registers through a buffer placed beside the
register, so that the register's own paths see one small load more and not the
cone's wire, and the 1.0 gates left without a load are swept. A tie of the
other value goes beside each bit's tie, so that release 1.2 can change any bit
in metal.

Spare groups go into free sites. Each group holds INVx1, INVx3, BUFx2, BUFx4,
NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, AO22x1 and two SDFHx1 flip-flops,
with every input, the clock pins too, on one TIELOx1 of the group and the
outputs open. The kit has no 2:1 mux cell, and AO22x1 with the group's inverter
makes one. The spare flip-flops are not on the clock tree and not on the scan
chains.

The pitch follows from the wire that a fix built from spares must run. At SS a
signal wire has about 32 ohm and 0.17 fF per um, so 30 um adds 5.2 fF and
2.5 ps of RC. INVx1 slows by about 6.4 ps per fF at SS, so 30 um behind a
spare x1 gate costs about 35 ps, and behind the group's BUFx4 about 10 ps,
which is 1.4% of the 709 ps period. We keep every register within 30 um of
each kind: a group goes to the centre of the registers in each 22 um square,
and where a register is still over 28 um from a group, another goes to the
centre of its neighbours out of reach.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of logic cells
     - Farthest register from a kind
   * - ``agg_slice``
     - 36
     - 468
     - 0.98% of 47,634
     - 16.8 um
   * - ``risnjak_agg``
     - 98
     - 1,274
     - 1.56% of 81,462
     - 15.7 um

The top's share is higher than the slice's because its registers fill a
40 um band along the spine, so more 22 um squares hold a few registers each.

The top's 1.56% is more than the "about 1%" asked for, and its farthest
register, 15.7 um, is half the reach we need. ``scripts/spare_pitch_survey.py``
applies the placement rule of the layout script to the registers of each
level's 1.0 final DEF at other pitches (group points before legalization,
reach 28 um, commit f46f44c's clean build):

.. list-table::
   :header-rows: 1

   * - Level, pitch
     - Groups
     - Spare cells
     - Farthest register from a group point
   * - ``risnjak_agg``, 22 um (release 1.1)
     - 98
     - 1,274 (1.56%)
     - 14.3 um
   * - ``risnjak_agg``, 24 um
     - 88
     - 1,144 (1.40%)
     - 17.7 um
   * - ``risnjak_agg``, 26 um
     - 57
     - 741 (0.91%)
     - 16.8 um
   * - ``risnjak_agg``, 28 um
     - 76
     - 988 (1.21%)
     - 17.6 um
   * - ``risnjak_agg``, 30 um
     - 48
     - 624 (0.77%)
     - 21.4 um
   * - ``agg_slice``, 22 um (release 1.1)
     - 36
     - 468 (0.98%)
     - 15.7 um
   * - ``agg_slice``, 26 um
     - 31
     - 403 (0.85%)
     - 17.9 um

The survey gives the layout's own group counts at 22 um. The count does not
fall evenly with the pitch, because it depends on how many rows of squares
the spine's band straddles. A top pitch of 26 um would have met about 1% with
every register still within 30 um. Release 1.1 keeps 22 um at both levels,
since a new pitch needs a new top ECO and its sign-off. A later all-layer
release that adds spares should set the top's pitch on its own.

Our estimate of the edits, with which the goals of the 1.1 configurations are
set, is as follows. The slice adds its spares and routes the 36 tie nets; the
router also moves wires beside them, so we allow 600 cells added and 800 nets
rerouted. The top adds its spares, the copied cones (172 cells with the 16
ties), a buffer per register read and the opposite ties, about 1,650 cells,
and removes the replaced gates (125), so we allow 1,700 added, 200 removed and
3,000 nets rerouted. No cell moves in either level.

The top's thin margins of 1.0 (setup +9.9 ps, shift hold +3.9 ps at FF, port
registers 19.9 ps from the mean arrival against 35.45 ps) are read again on
the routed ECO, because the router also moves wires beside the changed nets.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a metal-only ECO of the top on its 1.1 layout: the same cells
in the same places, fill too, with only wiring changed. The slice does not
change, so the top keeps the slice's 1.1 GDS, views and sign-off report.
``eco/r1_2.patch``, applied after ``eco/r1_1.patch``, holds the RTL, model and
cases at ``REVISION`` 0x0102, and the bench's clock-gate check.

The layout script (``flow/risnjak_agg/eco_r1_2.tcl``) reads the 1.1 final DEF.
Each bit that changes keeps its net and loads and takes as driver the nearest
open tie of the other value, and its old tie is left open. Every net that the
change does not touch is then turned into special wiring of the same shapes,
so the router sees it as fixed metal and routes the touched nets alone. A
neighbour may be released to the router by name where a held wire leaves a
touched pin no access, but only if its wiring lies on layers that the change
remakes anyway. ``scripts/def_splice.py`` copies the touched nets' entries into
the 1.1 DEF and leaves every other line as it was. The first trial had three
end-of-line violations on M2 beside ``revision_alt_1``, whose only access
track was taken by the wire of bit 2 (``eco_r1_1_net_017047_``). That net,
which lies on M1, V1 and M2, is released, and the route then has no violation.

Moving bit 1 from 0 to 1 exposed a path that 1.1 never timed. The copied cone
drives the bit's tie through an inverter into the B2 and B3 inputs of an
OA332x1. With the tie at 0 the B term is constant, and static timing treats the
path from the address decode through B1 as blocked. With the tie at 1 that
path is live: the decode's OR3x2 (RVT) drives 15 cone inputs about 20 um away
in 16.5 fF, and the OA332x1 drives 57 um of wire to the AND5 beside the
register. The ties-only layout missed setup at SS by 15.8 ps there. A spare
BUFx4 between the decode and the cone would only add a stage, and one on the
57 um wire was slower than the wire (the spares are RVT). What served is a
spare BUFx4 of the group beside the OR3x2 (``spare_g013_buf_b``) that takes the
13 decode loads whose paths are blocked by constants or have room, so that the
OR3x2 drives only bit 1's B1 and bit 8's A1 (``flow/risnjak_agg/eco_r1_2_fix.tcl``).
``make eco-r1_2-paths`` reports these paths on each layout:

.. list-table::
   :header-rows: 1

   * - Path (slack in ps, setup at SS / hold at FF)
     - 1.1
     - 1.2 ties alone
     - 1.2
   * - ``resp_rdata[1]``
     - +33.2 / +65.3
     - -15.8 / +65.3
     - +24.9 / +65.3
   * - ``resp_rdata[8]``
     - +12.5 / +50.0
     - +12.4 / +50.0
     - +41.4 / +50.0
   * - ``resp_rdata[0]``
     - +21.3 / +61.1
     - +42.6 / +61.1
     - +42.6 / +61.1
   * - ``port_data[7]`` (thinnest port path)
     - +11.0 / +30.8
     - +11.0 / +30.8
     - +11.0 / +31.2

The decode net is 41.7 um long in 1.1 and 29.1 um in 1.2, with 32.5 um behind
the spare. These are our own reports on our extraction, one RC corner, and not
sign-off figures.

The masks that 1.2 remakes are those of the touched nets' old and new shapes
(``reports/splice.txt`` of the stage). The ties take M1, V1, M2, V2 and M3 for
the via on each tie's pin and the short jumper, and also V3 and M4, because
bit 0's 1.1 wire climbed to M4 over its old tie and is removed. The timing fix
adds V4, M5, V5 and M6, because the decode net's 1.1 wiring ran on M6. So 11
masks change (M1 to M6 and V1 to V5), and V0, V6 to V9, M7 to M9 and the pad
layer stay, which ``[frozen] layers`` holds. Leaving bit 0's old M4 jog on its
open tie as unconnected metal would have kept V3 and M4, but needs a
hand-cut route, and the timing fix needs M4 anyway.

Our estimate of the edits, with which the goals are set, is 2 nets for the
bits, one neighbour for each changed bit that the router may have to move, and
3 nets for the spare (the decode net, the new net and the group's tie net):
7 nets rerouted, and no cell added, removed, resized or moved. The stage
reroutes 6 nets and changes no cell.

The script's spare hookup was also tried on the thinnest port path, from
``s_axis_desc_tdata[7]`` to ``u_desc_ingest.port_data[7]`` (+11.0 ps at SS),
in a scratch variant (``make eco-r1_2-paths``). The port's net is 152 um of M7
from the south edge to the spine, and spares stand only in the spine's band,
so a spare cannot shorten it. Its other nets are short hops between the flow's
hold buffers. The trial put the spare BUFx4 nearest to the register
(``spare_g046_buf_b``, 12.3 um away) before the register's D pin, routed within
the remade masks. The last buffer's net grew from 0.2 um to 15.7 um, with
16.0 um behind the spare, and the path's setup at SS fell from +11.0 ps to
-49.1 ps while hold at FF rose from +31.2 ps to +57.1 ps. The trial shows no
gain, so it is recorded and not released.

``REVISION`` bits whose other value misses timing cannot change in metal alone.
``make eco-r1_2-whatif`` times each bit's read-data register with its tie as it
is and with the other value (case analysis on the tie's output), at SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Bits whose other value meets setup at SS
     - Worst other value
   * - 1.1
     - 0, 6, 7 and 8
     - bit 11, -54.2 ps
   * - 1.2
     - 1, 6, 7 and 8
     - bit 11, -95.1 ps

In 1.1 the cones of bits 1 to 5 and 9 to 15 read the same decode, which only
their tie held off. The 1.2 fix puts the decode of those bits behind the spare,
which costs their other values about 40 ps more. A later metal-only release can
change bits 6, 7 and 8, and bit 1 back; any other bit needs a timing fix with
it or new base layers.

Figures and where they come from
--------------------------------

Both levels are synthesized, placed and routed, and each has had a whole
sign-off run, so every figure that the plan first estimated is now measured.
Synthesis figures are of the frozen RTL (commit fd6dbb5), the slice's layout is
that of commit 26a0fb5 and the top's that of commit 77f7416. A cell count is of
standard cells, with macros and the slice instances left out.

.. list-table::
   :header-rows: 1
   :widths: 20 22 34 24

   * - Figure
     - Estimate or target
     - Measured
     - Run
   * - cells of ``agg_slice``
     - about 38,000 (5,500 um2)
     - 40,449 synthesized (5,935 um2), 47,166 placed (6,930 um2)
     - synthesis of the slice, whole sign-off of agg_slice
       (``agg_slice_signoff2``)
   * - cells of ``risnjak_agg``'s own logic
     - about 28,000, possibly nearer 35,000 (11,000 flip-flops, spine
       repeaters)
     - 50,474 synthesized with 17,044 registers (7,801 um2), 80,600 placed
       (11,894 um2)
     - synthesis of the top, whole sign-off of the top
       (``risnjak_agg_signoff2``)
   * - cells of both levels
     - about 330,000 (specification)
     - 374,066 synthesized, 457,928 placed
     - the two rows above, with eight slices
   * - slice utilization
     - 63% within 2 points
     - 62.6%
     - utilization on the routed slice (``agg_slice_signoff2``)
   * - spine routing
     - no overflow at 60 um
     - 5,392 tracks over the global router's adjusted capacity on 5,147
       edges, none short of tracks by its own count (GRT-9038, GRT-9010), 0
       router violations after detailed routing and after the ECO, spine
       60.21 um
     - ``risnjak_agg_closure4``
   * - insertion and skew
     - at most 600 ps and 70 ps
     - 586.6 ps and 45.5 ps at SS, 385.4 ps and 48.0 ps at FF
     - flat timing script over both levels, layout of commit 2d2c59a
       (``risnjak_agg_signoff4``)
   * - IR drop at virus power
     - 1.6% top, 0.8% slice
     - top 1.48% on VDD and 1.54% on VSS at the slices' entry lines, top's
       own cells 5.5 and 5.6 mV; slice 0.68%; both levels together 2.16% and
       2.18%
     - IR runs of both whole sign-offs in ``risnjak_agg_signoff4``
   * - virus to sustained cell power
     - at least 1.2
     - 1.286 (397.2 mW against 308.8 mW, top and eight slices)
     - power of ``+test=virus`` and ``+test=sustained`` on the routed top,
       layout of commit 2d2c59a
   * - cycles per node x lanes
     - at most 2,048
     - 64.00 x 32 = 2,048
     - ``+test=sustained`` in both whole sign-offs
   * - loss under an exponential spread
     - measured, stated as a limit
     - 68.96 cycles per node against 64
     - ``+test=spread`` in both whole sign-offs
   * - longest scan chain
     - from the first synthesis
     - 4,479 slice and 1,065 top flip-flops, 5,544 bits or 55.4 us of shift
     - scan stitch of each level's placement
   * - memory BIST
     - pass
     - 9 of 9 runs pass on the final netlists, 8 of them with an injected fault
     - ``+test=bist`` on the routed top with its slices
   * - scan shift
     - pass
     - 0 mismatches on the slice's 2 chains. On the top the shift stops at a
       delay cell that the stitch left with no output (a miss)
     - scan shift simulation on the final netlists (``own_checks``,
       ``risnjak_agg_grid2``)

The top is 1.8 times its estimate. The estimate counted about 11,000
flip-flops, and synthesis keeps 17,044. As in the slice, each flip-flop has only
QN and a register with an enable holds its value through a mux, so most
register bits come with an inverter and an AO32. The top's 17,044 flip-flops,
15,857 inverters and 7,607 AO32 cells make up 40,508 of its 50,474 cells.

Cells of the top by unit
~~~~~~~~~~~~~~~~~~~~~~~~

The synthesized netlist of the top is flat. Flip-flops and clock gates keep
their hierarchy path in their names, so they are counted by unit exactly. The
other cells have generated names. Each is counted with the unit whose
registers it feeds through the fewest cells, and the inverters behind
flip-flops that drive slice pins or output ports go to the unit of their
flip-flop.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
   * - ``u_all_gather``
     - 13,393
     - 6,164
     - 13
     - 2,194
   * - ``u_dep_tracker``
     - 11,560
     - 3,286
     - 0
     - 1,795
   * - ``u_result_packer``
     - 9,513
     - 2,614
     - 20
     - 1,374
   * - ``u_desc_ingest``
     - 7,205
     - 2,270
     - 0
     - 1,112
   * - ``u_node_sched``
     - 2,981
     - 538
     - 0
     - 430
   * - ``u_load_dist``
     - 2,930
     - 1,108
     - 4
     - 454
   * - ``u_ctrl_regs``
     - 1,051
     - 279
     - 0
     - 149
   * - ``u_addr_bcast``
     - 700
     - 336
     - 0
     - 116
   * - ``risnjak_agg`` itself (configuration spine stages, unit resets)
     - 590
     - 253
     - 0
     - 90
   * - ``u_mbist_ctrl``
     - 299
     - 122
     - 0
     - 50
   * - ``u_axil_front``
     - 234
     - 66
     - 0
     - 33
   * - reset synchronizers (``u_core_rst``, ``u_lite_rst``,
       ``u_core_rst_seen``, ``u_lite_rst_seen``)
     - 18
     - 8
     - 0
     - 3
   * - total
     - 50,474
     - 17,044
     - 37
     - 7,801

Synthesis reports 50,482 cells for the top because it counts the eight slice
instances. The all-gather holds 6,144 of its registers in the 1,024-bit
vector, once in the gather registers (128 bits from each slice), once in the
first spine stage and four times in the second, one copy at each column.

Placed totals
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed, fill, decap and taps left out
     - Placed with taps
     - Placed with fill, decap and taps
   * - ``agg_slice``, one
     - 40,449
     - 47,166
     - 49,637
     - 99,862
   * - ``agg_slice``, eight
     - 323,592
     - 377,328
     - 397,096
     - 798,896
   * - ``risnjak_agg``'s own
     - 50,474
     - 80,600
     - 84,240
     - 252,160
   * - both levels
     - 374,066
     - 457,928
     - 481,336
     - 1,051,056

The placed counts are those of the routed DEF of each level. Against the
specification's 330,000 cells the synthesized design is 13% larger and the
placed one 39% larger, fill, decap and taps left out. The plan's own sum was
8 x 38,000 + 28,000 = 332,000, and of the 42,066 synthesized cells over it
22,474 are the top's and 19,592 the slices'. The sign-off's size check counts
with buffers and ties left out, 40,124 in the slice and 50,429 in the top,
371,421 in all.

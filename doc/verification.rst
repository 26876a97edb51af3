Risnjak-AGG verification
========================

The engine is verified at its ports against the interface specification, with
three pieces written from that document alone. A bit-exact reference model in
Python (``model/agg_model.py``) takes register accesses, load beats and
descriptor beats in stream order and predicts every result beat, status bit,
error and counter. A seeded generator (``tests/cases/gen_cases.py``) builds the
stimulus of each run, feeds it to the model and writes both into
``tests/cases/<run>/``. One self-checking testbench (``tb/risnjak_agg_tb.sv``,
module ``risnjak_agg_tb``) replays those files against the design and compares
everything that leaves the design with what the model said.

Reference model
---------------

The model is a transaction model with no notion of cycles. It holds the
registers, the load and descriptor parsers, the macros' contents, the pending
counts and the done map, and it computes both layers with exact integers, so
the 20-bit sums, the INT32 dense sums and the requantization come out as the
specification writes them. A tile runs when its descriptors have been parsed,
and it ends at a settle point, which stands for the bench's poll of
``tile_done`` or ``bist_done``.

Some inputs have an outcome that the specification leaves open, for example a
layer-2 read of a row whose item does not list the node as a consumer (it may
or may not be done yet), or two runtime errors in one tile. The model raises
``Unspecified`` for these, and the generator never produces them. Where the
specification allows a range of outcomes, the model marks the results as such:
after a ``not_done`` or ``underflow`` error the later results are optional
(they must be correct if sent), the result of the item that read a row that was
not done has undefined data, and every result of a tile cut by a core reset is
optional.

``python3 -m unittest`` in ``model/`` runs the unit tests. They check the
arithmetic on hand-computed values (rounding at shift 0, 1 and 31, saturation,
ReLU, the 20-bit extremes of 4,096 rows of -128 and of 127, degree 0), the load
and result beat layouts, and each error code with its item index.

Test cases
----------

``python3 tests/cases/gen_cases.py`` writes every run in about three seconds.
``--seed`` changes all of them, and run names on the command line limit it to
those runs. The files are ``$readmemh`` text with a comment line on top.
Feature rows and weights come from one random image common to all runs
(``tests/cases/image.hex``, 128 rows and all 128 weight words), and a load line
can point at a run of image beats, which keeps the files at about 500 KB in all.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Line layout
   * - ``load.hex``
     - flags ``[7:0]`` (tlast, image run, end, last beat of a good load),
       group ``[23:8]``, then either data ``[543:32]`` or the first image line
       ``[35:24]`` and run length ``[51:36]``
   * - ``desc.hex``
     - data ``[127:0]``, flags ``[135:128]`` (tlast, tuser, end, tile start,
       load closed until the tile's last result, repeat), group ``[151:136]``.
       A repeat line stands for ``[31:0]`` more copies of the line before it.
   * - ``result.hex``
     - data ``[511:0]``, flags ``[519:512]`` (tlast, optional, end, any data,
       last result of the tile), ``tuser`` ``[527:520]``, tile ``[543:528]``
   * - ``script.hex``
     - operation ``[7:0]`` and up to four fields, for register writes, reads
       with their expected value and mask, polls, the release of load and
       descriptor groups, waits, stream patterns, stalls, resets and figures

The script releases the stream beats group by group. Each tile's descriptors
are one group, and loads are grouped so that a load is never offered while a
tile is about to start, because a load packet that has begun holds back the
header (the interface specification, section Tile protocol).

Testbench
---------

The bench instantiates ``risnjak_agg`` once as ``dut`` and drives every port of
the interface specification. ``+test=NAME`` selects the run and
``+period_ns=X`` sets the ``clk`` period (0.709 ns if absent). ``s_axil_aclk``
toggles on every ``clk`` rising edge, so it rises with every other one. Both
resets are held for eight ``s_axil_aclk`` cycles at power-up, and outputs are
judged from the fourth ``clk`` edge of that reset onward, never before reset
has acted. ``scan_en`` and ``scan_in`` stay at 0.

All outputs are sampled 10 ps before a ``clk`` rising edge and all inputs
change on the falling edge. We do this because Verilator does not promise that
a testbench process at a clock edge sees the values from before that edge. The
AXI4-Lite master runs as two channel engines in the same way, with random gaps
between the address, data and response phases. Stream valid and ready patterns
come from a seeded generator of the bench's own, so a run is repeatable from
random start states too.

These checks run in every test:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - every result beat: ``tdata``, ``tuser``, ``tlast`` and order; no extra
       beat; every expected beat arrives
     - Result stream format, Arithmetic, Errors
   * - a result beat offered and not taken holds its value
     - AXI4-Stream rules
   * - no load beat while a tile runs, up to its last result beat
     - Tile protocol, steps 2 and 3
   * - no tile header before its load's ``tlast`` beat, and only after it
     - Tile protocol, step 2
   * - register reads against the model, with ``OKAY``; no response without an
       access, and responses stable until taken
     - Registers, AXI4-Lite rules
   * - ``irq`` against the status bits and ``CTRL`` at every check point
     - Interrupt
   * - readies and valids low from the falling edge of a reset pin until the
       second rising edge after it rises, and already 10 ps after the fall
     - Resets
   * - the first transfer after a reset pin rises, on exactly the edge in the
       table below
     - Resets

The reset runs offer an AXI4-Lite read from the first ``s_axil_aclk`` cycle
after the pin rises, and the core reset run also keeps a load beat waiting
across the rise. The first transfer must come on exactly the edge below,
counted from the pin's rise in the port's own clock, so that a synchronizer that
releases one edge early or late fails.

.. list-table::
   :header-rows: 1

   * - Reset
     - Port
     - Edge
     - How it adds up
   * - ``s_axil_aresetn``
     - AXI4-Lite read
     - 4 of ``s_axil_aclk``
     - release on edge 2, ``arready`` registered on edge 3
   * - ``rst_n``
     - AXI4-Lite read
     - 5 of ``s_axil_aclk``
     - release on ``clk`` edge 2, two ``s_axil_aclk`` stages into
       ``axil_front`` (edges 2 and 3), ``arready`` on edge 4. This is the
       latest edge that the specification allows.
   * - ``rst_n``
     - ``s_axis_load``
     - 5 of ``clk``
     - release on edge 2, the unit's own reset register on edge 3, ``tready``
       registered on edge 4

A run ends with ``BENCH PASS`` only if no check failed. Otherwise it prints each
failure, then ``BENCH FAIL``, and stops with ``$error``. It stops at the tenth
failure, when a wait runs past its limit, and at a watchdog of 500,000 cycles.

Runs
----

All twelve runs take about 10 s of Verilator run time together at full size.

.. list-table::
   :header-rows: 1
   :widths: 13 35 32 20

   * - Run
     - What it drives
     - What it checks
     - Covers
   * - ``sustained``
     - 128 tile nodes, 200 layer-1 and 128 layer-2 items at mean degree 64;
       degrees in pairs 64 - d, 64 + d (d up to 32), layer-2 degree at most 64
       and spacing at least ``S_MIN``, layer-2 reads alternating between the two
       embedding macros; result stream always ready
     - every result; PARAM; 64 or fewer cycles per node in steady state
     - O1, O2, O5; Throughput
   * - ``virus``
     - ``CTRL.virus`` set, random weights and features, 68 items
     - every result bit-exact, ``CTRL`` read back
     - E2; Power virus
   * - ``degrees``
     - register checks (reset values, masks, strobes with each byte left out,
       read-only and unmapped addresses, address bits 1:0, a read and a write
       offered together); nodes of degree 0 and 1 in both layers, and a tile
       that ends on a degree-0 layer-1 item without consumers; a layer-1 item
       of degree 4,096 reading a row of -128 and 127; a lone node; a degree of
       4,097, then a good tile; 44 small tiles that step the shift of the
       aggregation requantizers from 1 to 20 and of the dense ones from 1 to
       24, each scale picked so that the rounding term changes some results;
       short items behind one of degree 300, so that layer-2 nodes enter every
       slot of the vector queue
     - results, ``ERROR`` = degree with its item, ``TILES``, ``RESULTS``, ``irq``
     - E1; Registers, Arithmetic
   * - ``spacing``
     - seven blocks at exactly ``S_MIN``, each input's consumer list about 120
       long with the layer-2 node last; then spacings 0 to 3
     - full rate over the blocks; correct results at the closer spacings
     - O3; Descriptor stream format (ordering rules)
   * - ``stall``
     - 48 items, each layer-2 item right after its newest input, and
       ``m_axis_emb`` held off for 5,000 cycles after the fourth result, so
       that a layer-1 item is in flight and a layer-2 item waits on its count
       during the stall
     - no error, ``tile_running`` during the stall, every result
     - E5
   * - ``tracker``
     - a node with 128 consumers and its layer-2 item right after it, and the
       same with one consumer; a release meeting the next consumer's
       decrement; ``not_done`` (a row never written, and an early release
       that reads a row before its write), ``stuck`` and ``underflow``, each
       followed by a good tile; eight ``format`` cases; descriptor faults in
       every parser state (count, item, neighbor and consumer beats), after
       short items and behind an item of degree 320 that fills the work
       queue; two back-to-back items that claim the same row; a header with
       ``n_tile`` 129, and one with ``n_tile`` 0, each with the next header
       right behind it; ``header_in_tile``; four load errors
     - ``ERROR`` code and item, which results are sent, ``ERROR`` reading 0
       after the clear, ``load_error``, rows written before a load error kept
     - O6, R6; Errors, Load stream format
   * - ``bist``
     - ``CMD`` during a partly written load packet and during a tile; BIST
       without a fault, and with a fault in one macro of every slice: macro 45
       (slice 7, macro 3) and macro 4 (slice 0, macro 4), which between them
       set every bit of the slice and macro numbers both ways, and macros 0 to
       3 of slices 1 to 6; load and descriptor beats offered all the while
     - nothing accepted while ``bist_running``, ``BIST_FAIL_*``, ``load_done``
       cleared, run length, ``irq``, a good tile after a full reload
     - R4; Memory BIST
   * - ``core_reset``
     - ``rst_n`` alone, with a read in flight, result beats offered and
       descriptor and load beats waiting; a read and a write offered from the
       first ``s_axil_aclk`` cycle after the pin rises; a second reset while
       a read response is held on the bus
     - outputs low from the falling edge, ``SLVERR`` with data 0 within eight
       cycles, the first read and load beat on their exact edges, registers
       and counters cleared, a good tile that relies on the macros' contents,
       the held response kept with ``OKAY`` until taken
     - E3, E4; Resets
   * - ``lite_reset``
     - ``s_axil_aresetn`` alone with a write in flight while a tile runs; a read
       and a write offered right after; a reset with no access in flight while
       ``tile_done`` is set; a reset while a read response is held on the bus
     - no response to the access in flight, readies and valids low, the first
       read on its exact edge, configuration and status kept, the tile's
       results
     - E3, E4, R5; Resets
   * - ``wb_full``
     - layer-1 results for one embedding macro arriving during a layer-2 item
       of degree 640 that reads the same macro, in both macros
     - later layer-2 items see the new rows
     - R1, R3; Write-back buffer
   * - ``load_order``
     - the next load and header offered while the previous tile runs; each
       load rewrites the row that the next tile reads first and one weight word
     - no load before the last result, no header before the load, results
     - R2; Tile protocol
   * - ``spread``
     - 104 items with exponential degrees of mean 64
     - every result; the rate is printed, not checked
     - O1

Release 1.1
~~~~~~~~~~~

Release 1.1 adds ``REVISION`` at 0x38 (0x0101). Its patch (eco/r1_1.patch)
carries the model's value and four changed cases, which the bench runs from
the patched copy in build/eco/r1_1. ``degrees`` reads ``REVISION`` as the first
access after power-up, between and right after writes and reads of ``CTRL``,
after a write of 0xFFFFFFFF to it (which changes nothing), and offered together
with a write of ``AGG_Q1``. ``stall`` reads it while the tile runs and the
result stream stalls. ``core_reset`` reads it after the first core reset and
as the read in the first cycle after the second one, and ``lite_reset`` twice
after a lite reset alone with the tile running and as the first read after the
reset that drops a held response. Each read checks 0x0101 and OKAY. On the 1.0
RTL, where 0x38 reads 0, these cases fail with 6, 1, 2 and 3 errors, and on
the patched RTL all twelve runs pass, in Poppy and in Verilator. The model's
own tests grow from 41 to 42.

Figures
-------

A rate is the number of cycles between the last result beats of two layer-2
items of one tile, divided by the number of items between them in the stream,
layer-1 items included. It is therefore the mean time per node update, and at
full rate it is exactly P = 2048 / L, because the dense array takes the items in
stream order. In the sustained and spread runs the two items are the first and
the last layer-2 items outside the first and last eighth of the tile, in the
virus run the second and the last, and in the spacing run the layer-2 items of
the second and the last block.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Meaning
   * - ``mac_lanes``
     - ``PARAM[7:0]`` as read from the design
   * - ``sustained_node_cycles``, ``spread_node_cycles``, ``virus_node_cycles``
     - the rate above, for each run
   * - ``spacing_node_cycles``, ``spacing_close_node_cycles``
     - the rate over the blocks at ``S_MIN`` and over the closer spacings
   * - ``sustained_fill_cycles``
     - from the tile header's transfer to the first result beat
   * - ``sustained_drain_cycles``
     - from the last descriptor beat's transfer to the last result beat
   * - ``*_window_start_ns``, ``*_window_end_ns``
     - simulation time of the rate window, for power analysis
   * - ``lone_node_latency_cycles``
     - from the last descriptor beat of a tile of one layer-1 and one layer-2
       item to its first result beat (printed only, as the specification
       states no such latency)
   * - ``bist_cycles``
     - from the ``CMD`` write's response to the first read of ``bist_done``,
       checked within 5,110 to 5,250

Readings of the specification
-----------------------------

Where the interface specification left a choice, the model takes these
readings.

- ``RESULTS`` counts layer-2 results (nodes), not beats, and ``TILES`` counts
  tiles that ended with or without an error.
- Register bits outside the listed fields read 0.
- A descriptor item with a format fault is not issued. For a layer-2 item whose
  node is not below ``n_tile``, no result is sent.
- A row or weight word that a load error cuts short is undefined. Rows and
  words completed before it are kept, and no run reads an undefined row before
  it is loaded again.
- BIST clears ``load_done`` when it starts. ``load_done`` is not read while BIST
  runs.
- Unlisted bits of descriptor beats are sent as 0, and entries past the degree,
  the consumer count or ``n_tile`` are sent as random values.
- A layer-2 item with a zero count that comes right after the layer-1 item of
  the row it reads first is issued at once and reads that row before it is
  written, because the write needs a whole dense period. It raises
  ``not_done``, and the decrements of that layer-1 item are never applied.
- A tile header up to four beats behind a descriptor fault may be taken before
  the fault is found, and so before its own load. The bench does not hold
  such a header to the rule that it follows its load.
- The first transfer after each reset comes on the edges in the table of the
  section Testbench.
- A tile whose last count beat carries ``tlast`` (a tile with no items) is
  never sent, since the specification does not say whether it is legal.

What the bench does not check
-----------------------------

- ``scan_out``, which follows the chains after stitching.
- The fixed latencies inside the engine (6 cycles address, 5 cycles gather),
  which assertions in the RTL check.
- A status bit set in the same cycle as its clear. No run makes this happen.
- Clock gates that are forced open, and an accumulator enable that loads
  between dense updates. Neither changes any port (section Coverage and
  mutants). The bench does not watch gated clocks through the hierarchy
  either, because the mutants and gate-level checks run it against flattened
  netlists, where those names do not exist.
- The exact BIST run length. The slices take 5,124 edges (Slice ports and
  timing, section Timing), and the window of ``bist_cycles`` adds a few spine
  stages and up to one poll interval and read. A march element with one access
  more or less per address moves the figure by at least 256, which the window
  catches.

Coverage and mutants
--------------------

The runs reach 99.6% of the top's lines and 98.3% of its branches, and 99.4%
of both in the slice. The code that no run reaches is listed below with the
reason.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Code
     - Why no run reaches it
   * - ``ctrl_regs``, carry into the upper halves of ``TILES`` and ``RESULTS``
     - needs 65,536 tiles or results
   * - ``desc_ingest``, the no-room arms in ``SEEK``, ``WAIT`` and ``COUNTS``,
       and ``CLAIM_START`` without a start
     - the work queue is empty whenever a tile starts or parses its counts
   * - ``desc_ingest``, ``CLAIM_GRANT`` without a beat taken
     - a header that is offered stays offered until taken
   * - ``desc_ingest``, ``CLAIM_CLOSE`` when the start condition drops, and
       ``mbist_ctrl`` waiting for the load to drain
     - a load packet or a BIST start in the same cycle as a header claim, or a
       BIST start within a few cycles of a load's last beat; the order is not
       given by the specification, so the model cannot predict the outcome
   * - ``desc_ingest``, ``tlast`` on the last count beat
     - a tile with no items, which the specification neither allows nor forbids
   * - ``node_sched``, the stuck counter holding at its limit
     - the stuck error ends the run state in the cycle after it fires
   * - ``sync_2ff``, its reset (slice configuration only)
     - every instance ties ``rst_n`` high

Some mutants change no port under any legal input, so the bench cannot catch
them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port shows it
   * - a clock gate's ``force_open`` stuck at 1
     - most gated registers keep their enable in their own next-state logic.
       The all-gather's spine and column stages have no hold multiplexer, but
       their input changes only on the edge that raises their enable. A core
       reset on that edge leaves a column stage that is open for good with
       the new data and a gated one with the old, and the slices take neither,
       since ``gather_in_valid`` stays low until the next gather reloads it
   * - ``mac_array`` ``valid3`` or ``valid4`` stuck at 1, or ``valid4`` stuck
       at 1 as the accumulators' load condition
     - the extra accumulator loads come between nodes with the first-step flag
       set, so the first product of the next node overwrites them, and
       ``dense_requant`` copies the accumulators only on ``acc_valid``.
       ``acc_valid`` also needs the last-step flag, which a reset of the
       specified length clears from the pipeline. A core reset pulse that
       spans at most one ``clk`` edge, timed on a node's last step, does show
       the stuck registers as a stray result beat, but the interface
       specification requires four ``s_axil_aclk`` cycles
   * - ``agg_requant`` ``mask[27]`` stuck at 0
     - a 20-bit sum times an 8-bit scale plus the rounding term stays within
       28 signed bits, so bit 27 always equals the sign
   * - ``u_lite_rst_seen`` first stage stuck at 1
     - the register file then misses the lite reset, and its toggles can make
       one extra access after it. The port's reset clears ``req_write``, so
       that access is a read, which changes nothing, and it ends while the
       pin is still low
   * - ``desc_ingest`` ``cons_count`` loaded outside ``CHECK`` only
     - for a degree-0 item without consumers, the cycle before ``CHECK``
       loads the same count and end flag
   * - the BIST address of a weight macro with one bit inverted
     - the march still visits every address, and BIST leaves the contents
       undefined

The mutants check with its default draw leaves four survivors, all of the kinds
above. We also ran each as a copy of the RTL with the one change, under all
twelve runs in the simulator, and every run passed.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Sign-off run
     - Survivor
     - Caught
   * - ``agg_slice``
     - 7: ``mac_array.sv:161``, ``valid3`` stuck at 1
     - 29 of 30
   * - ``agg_slice``
     - 103: ``mac_array.sv:161``, ``valid4`` stuck at 1
     - 19 of 20 in control logic
   * - ``risnjak_agg``
     - 20: ``clock_gate.sv:12``, ``force_open`` stuck at 1 in the gate of
       all-gather column 2 (named after ``u_result_packer``, which shares the
       ``cfg_virus`` net)
     - 29 of 30
   * - ``risnjak_agg``
     - 95: ``mac_array.sv:244``, ``valid4`` stuck at 1 as the load condition
       of slice 6's accumulators
     - 19 of 20 in control logic

Release 1.2 answers survivor 20 with a check of its own. With
``force_open`` stuck at 1 a gate behaves as it does under ``CTRL.virus``, which
the design keeps invisible at the ports, so only a look at the gates can show
it. ``tb/gate_check.sv`` binds a checker to every kit clock-gate cell
(``ICGx1_ASAP7_75t_R``, 325 of them), because the mutants check flattens the
design and keeps only the cells. The bench arms it once the engine is idle:
a STATUS read, taken after the last stream beat and command, shows no tile or
BIST running, no stream beat or result is owed, no register access is in
flight, both resets are high, ``CTRL.virus`` is clear and ``scan_en`` is low.
Four cycles later any rising edge of a gated clock is an error. Every gate was
already quiet for at least 54 cycles when such a window opened, in all twelve
runs. Results alone do not make the engine idle: in ``degrees`` the slices'
operand and accumulator gates still ran 120 cycles after the last result beat,
while the last layer-1 rows were written back.

The sign-off command's design check counts a ``bind`` as the bench reaching
inside the design, so the check runs as a second bench of the 1.2
configuration (``[[extra_bench]]``, the bench with ``GATE_CHECK`` defined, on
all twelve runs). It counts in coverage and mutants, though not at a release.
In the 1.2 sign-off (record ``release1_2``) mutant 20 is caught, in
``load_order``, and the other draws are as before: 30 of 30 and 19 of 20 in
control logic, with survivor 95 left (29 of 30 and 19 of 20 by the bench alone,
which is what binds at a release). The fault
``tests/faults/clock_gate_force_open.patch`` holds every gate's enable high in
a copy of the project, and the configuration's ``faults`` check expects
coverage to fail on it, which the second bench's runs make it do. The check
has weaknesses. The virus run is never checked, since ``CTRL.virus`` stays set
to its end, and most runs are checked only in the 200 cycles after their
script. It catches a gate that passes edges while the engine is idle, not one
that opens too often under traffic, and no run clears ``CTRL.virus``, so that
part of the bench's tracking has not run. The check has not been run on the
gate-level netlists.

Release 1.3 changes the AXI4-Lite order and the register handshake, and its
patch (eco/r1_3.patch) adds two runs that the twelve above do not hold.
``axil_fair`` drives the AXI4-Lite pins itself: a write waits while reads are
kept three deep, so ``arvalid`` never falls, and then writes run back to back
while a read waits; each waiting access must be taken after at most one access
of the other channel, within 4,000 cycles, and every answer must be right.
``reset_edge`` places ``rst_n``'s fall 10 ps before the clk edge on which the
register file performs a read of ``CTRL`` and gives one flip-flop 30 ps more
wire from ``core_rst_n``: ``resp_toggle`` in one case, the front's
``req_toggle`` in the other. An RTL run has no wire delays, so the run replays
the same accesses three times from a full reset: the first finds the edge, the
second drops the pin 20 ps after it and records the flip-flop, the third drops
it 10 ps before and deposits the recorded value. The read must be answered
with SLVERR and 0 or with ``CTRL``'s value, a read taken again after the reset
with its value, and every access that the register file performs must be one
that the master made. Both runs fail on the 1.2 front and register file and
pass on 1.3 (record ``release1_3``). ``reset_edge`` reads and forces
signals inside ``dut``, which the sign-off command's bench may not do and its
mutant runs, on the flattened design, cannot build, so the two runs are built
with ``REG_PATH_TESTS`` as a check of our own (``make check-reg-path``, in CI),
in our simulator. ``axil_fair`` alone builds with ``AXIL_FAIR_TEST`` and reads
nothing inside ``dut``, but the sign-off command's coverage build of a bench
holding it stopped in the compiler in one of three runs on the same sources
(the simulator's C++ for one long function declares a class member outside
the class), so it is not a bench of the sign-off configuration either, and
the sign-off's coverage and mutants do not count it. The replay names the flip-flops it models, so it shows
the effect of a skew on those two alone. The ``degrees`` case now checks the
new order both ways: a read and a write offered together after a read, where
the write is taken first, and after a write, where the read is.

For the two ``mac_array`` registers, a probe outside the bench pulsed ``rst_n``
in the ``sustained`` run at each of the last eight steps of a layer-2 node. A
pulse of the specified length never showed them. A pulse between two ``clk``
edges showed ``valid3`` at step 62 only and ``valid4`` at steps 62 and 63, and
a pulse over one edge showed ``valid4`` at step 62 only. Each time the mutated
RTL sent a stray result beat of zeros, which the bench failed. The unchanged
RTL sent no beat, but such short pulses fail some of its own assertions, which
were written for the specified reset length.

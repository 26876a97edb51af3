Risnjak-AGG integration guide
=============================

Risnjak-AGG is delivered as one hard block, ``risnjak_agg``, of 727.38 x
363.69 um in ASAP7. It holds eight placed copies of the hardened slice
``agg_slice`` (172.044 x 150.120 um, six SRAM macros each) in two rows about a
horizontal spine, where the top's own logic sits. The lower row is placed R0
and the upper row MX, mirrored about the horizontal axis. The core runs at
1.41 GHz (``clk``, 0.709 ns) and the AXI4-Lite port at half that rate. What the
engine does at its ports is defined in the interface specification, and the
derivation of its sizes in the design plan. This guide gives what the chip
needs to place, clock, reset, supply, test and feed the block.

The block as delivered is release 1.3: a new layout of the top, from its
patched RTL, holding eight copies of the 1.1 slice. ``make signoff`` signs off
that pair, ``agg_slice_r1_3`` (the 1.1 slice layout with views that time
``scan_en``) and ``risnjak_agg_r1_3``. Release 1.3 keeps the outline, the
pins and their places, the supply grid and the slices' places of 1.0, so the
chip's floorplan and pin plan hold for every release; its clock tree and cell
places are its own (section Releases, revision and spare cells). Figures below
are those of the 1.0 layout unless a row or paragraph names another release;
the README gives the 1.3 figures with their runs.

Deliverables
------------

The hand-off views are written by ``make views``: for release 1.3 into
``build/risnjak_agg_r1_3/views`` for the top and ``build/agg_slice_r1_3/views``
for the slice, with a manifest of their digests and commit in
``build/views_manifest.txt`` (the earlier releases' views have targets of
their own, such as ``make top-eco-r1_2-views``). The LEF and the
Liberty at SS, TT and FF of both 1.3 levels, of both 1.1 levels and of the 1.2
top are committed in ``abstracts/``, each with a first line that names the
make target and the digest of the layout it was written from, and the
sign-off command's ``rebuilt`` check holds them to the views of the build it
judges. The 1.3 Liberty of both levels carries setup and hold arcs at
``scan_en``, since it is written with ``scan_en`` free. GDS,
netlist, SPEF and SDC are not committed; ``make views`` writes them from the
committed sources, and the final DEFs of a clean build have the release
digests (README, section Status).

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - View
     - Top
     - Slice
     - Notes
   * - GDS
     - ``risnjak_agg.gds``
     - ``agg_slice.gds``
     - the top's GDS holds the slice's layout
   * - LEF abstract
     - ``risnjak_agg.lef``
     - ``agg_slice.lef``
     - every layer that the block uses is blocked over its whole outline
   * - Liberty
     - ``risnjak_agg_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``agg_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with the
       clock insertion inside the arcs
   * - Netlist
     - ``risnjak_agg.v``
     - ``agg_slice.v``
     - the top instantiates ``agg_slice`` eight times
   * - SPEF
     - ``risnjak_agg.spef``
     - ``agg_slice.spef``
     - each level's own wires
   * - SDC
     - ``risnjak_agg_func.sdc``, ``risnjak_agg_shift.sdc``
     - ``agg_slice_func.sdc``, ``agg_slice_shift.sdc``
     - one file per mode, the constraints that the block was closed against

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram7_64x256``. Their GDS
cells are empty, and their Liberty is a typical view that serves every corner
with a 10% derate in the slice's constraints. Real macros must be put in their
place, and the slice's timing and power checked again with them.

The SDC files read the sign-off command's SDC procedures (``at_mean_arrival``), which
sets every port budget against the mean clock arrival at the block's own
registers. A chip flow that reads these files needs those procedures, or it can
replace the reference by the arrivals given under Clocks.

Ports and budgets
-----------------

The ports are listed in the interface specification, section Ports. The table
below gives their place and their budgets as the SDC files set them. A delay
counts from the clock edge as the block's own registers see it (their mean
arrival). An input's maximum is the time after that edge by which the chip must
have the signal settled at the pin. An output's maximum is the time that the
chip's path from the pin to its capturing register needs, setup included. Every
minimum is 0 ps, so an input must not change before the edge, and the chip's
capturing register must need no hold beyond it.

.. list-table::
   :header-rows: 1
   :widths: 34 6 12 14 17 17

   * - Ports
     - Dir
     - Clock
     - Pins
     - ``func``, max (ps)
     - ``shift``, max (ps)
   * - ``s_axis_load_tvalid``, ``tdata[511:0]``, ``tlast``
     - in
     - ``clk``
     - south, M7
     - 285
     - 5,000
   * - ``s_axis_load_tready``
     - out
     - ``clk``
     - south, M7
     - 285
     - 5,000
   * - ``s_axis_desc_tvalid``, ``tdata[127:0]``, ``tuser[0]``, ``tlast``
     - in
     - ``clk``
     - south, M7
     - 355
     - 5,000
   * - ``s_axis_desc_tready``
     - out
     - ``clk``
     - south, M7
     - 355
     - 5,000
   * - ``m_axis_emb_tvalid``, ``tdata[511:0]``, ``tuser[6:0]``, ``tlast``
     - out
     - ``clk``
     - south, M7
     - 285
     - 5,000
   * - ``m_axis_emb_tready``
     - in
     - ``clk``
     - south, M7
     - 285
     - 5,000
   * - ``s_axil_awvalid``, ``awaddr``, ``wvalid``, ``wdata``, ``wstrb``,
       ``bready``, ``arvalid``, ``araddr``, ``rready``
     - in
     - ``s_axil_aclk``
     - west, M4
     - 640
     - 5,000
   * - ``s_axil_awready``, ``wready``, ``bvalid``, ``bresp``, ``arready``,
       ``rvalid``, ``rdata``, ``rresp``
     - out
     - ``s_axil_aclk``
     - west, M4
     - 640
     - 5,000
   * - ``irq``
     - out
     - ``s_axil_aclk``
     - west, M4
     - 709
     - 5,000
   * - ``scan_en``
     - in
     - ``clk``
     - west, M4
     - held at 0
     - 5,000 (minimum 0)
   * - ``scan_in[15:0]``
     - in
     - ``clk``
     - west, M4
     - 355, ``scan_en`` held at 0
     - 5,000
   * - ``scan_out[15:0]``
     - out
     - ``clk``
     - west, M4
     - not timed
     - 5,000
   * - ``rst_n``
     - in
     - none
     - west, M4
     - 709 from the pin, no hold check
     - 10,000
   * - ``s_axil_aresetn``
     - in
     - none
     - west, M4
     - 1,418 from the pin, no hold check
     - 10,000

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output with
a 5 fF load, so an output that runs farther must be buffered on the chip's side.
Both modes carry 25 ps of setup and 10 ps of hold uncertainty and 5% derates
for on-chip variation. The 1,169 stream pins stand on the south edge between
x = 41.744 and 716.560 um, one per four M7 tracks (0.256 um), each column's
data under the slices that use it, and the stream control pins near the middle
(x = 348.7 to 403.5 um). They reach 1.2 um into the die. The 136 other pins
stand on the west edge between y = 168.684 and 195.180 um, one per four M4
tracks (0.192 um), with ``clk`` at y = 172.332 um and ``s_axil_aclk`` next to
it at 172.716 um. The places are those of the floorplan of the signed-off
layout, and the top's LEF will hold them.

Each descriptor input runs about 150 um on M7 from its pin to its first cell in
the spine, which takes about 100 ps of the 355 ps budget at SS. All port paths
meet their budgets in the whole sign-off (setup +9.9 ps at SS, hold +3.9 ps at
FF in the shift mode and +10.4 ps in the functional mode).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Relation
   * - core
     - ``clk``
     - 0.709 ns
     - source of the other
   * - AXI4-Lite
     - ``s_axil_aclk``
     - 1.418 ns
     - rises with every other rising edge of ``clk``
   * - shift
     - both pins
     - 10 ns
     - the same tester clock on both, in phase

The two functional clocks are synchronous. The paths between the AXI4-Lite
front end and the register file are timed at the ``clk`` period, with both
clocks' edges aligned at the two pins, and the sign-off command treats the pair
as related. The chip must therefore make ``s_axil_aclk`` by dividing ``clk`` by
two at a common source and deliver it so that each of its rising edges meets a
rising edge of ``clk`` at the pins, which stand 0.384 um apart. An offset
between the two pins adds to the skew of every path between the domains. No
budget has been set for it, and it has not been measured. Inside the block,
the ``s_axil_aclk`` tree is delayed at its root to bring its sinks near those of
``clk``. At SS they land 1 to 2 ps after the latest core sink, and at FF 37 to
38 ps before the earliest (table below).

The insertion delay and skew below were measured by flat timing across the top
and its eight slices (``make check-flat-timing``, script of commit 7ab30bd) on
the layout that ``make signoff`` rebuilt from commit 2d2c59a (record
*risnjak_agg fourth whole sign-off*). Arrivals are midway between early and
late. The limits are 640 ps of insertion and 120 ps of skew for ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - ``clk`` insertion, pin to latest sink
     - 586.6
     - 385.4
   * - ``clk`` skew
     - 45.5
     - 48.0
   * - ``clk`` sinks of both levels, least, mean and latest (88,686 pins)
     - 541.1, 564.7, 586.6
     - 337.4, 355.1, 385.4
   * - of which the top's own registers (16,974)
     - 541.1, 556.4, 584.3
     - 337.4, 358.2, 385.4
   * - slice clock pins
     - 326.0 to 328.8
     - 217.8 to 230.5
   * - ``s_axil_aclk`` sinks (70 pins)
     - 587.8 to 588.7
     - 299.5 to 300.3
   * - worst setup and hold slack, flat
     - +0.7, +27.7
     - +158.5, +9.4

The port budgets refer to the mean arrival at the top's own registers, which the
sign-off command measured as 556.3 ps for ``clk`` and 588.2 ps for
``s_axil_aclk`` at SS, and 358.1 and 299.8 ps at FF (the same run). A chip
register that exchanges data with a port should be clocked at about that time
after the edge at the block's pin. Inside the block every register on a port
path lies within 19.9 ps of that mean (sign-off's limit 35.45 ps).

Resets
------

Each reset pin drives its own synchronizer. The reset asserts at once on the
pin's falling edge and releases on the second rising edge of its own clock after
the pin rises, so the pins may be driven asynchronously. A pin must be held low
for at least four ``s_axil_aclk`` cycles (eight ``clk`` cycles), and both clocks
must run while it is low and when it rises, because each domain also sees the
other's reset through a two-stage synchronizer. From the pin's falling edge
until the logic behind a port has left reset, that port's ready and valid
outputs are low, so no transfer completes. At power-up both pins are held low
together (the testbench holds them for eight ``s_axil_aclk`` cycles).

.. list-table::
   :header-rows: 1
   :widths: 16 34 24 26

   * - Reset alone
     - Clears
     - Keeps
     - Ports
   * - ``rst_n`` (core)
     - the engine, its queues, status, counters, configuration and
       ``load_done``
     - the contents of the macros, which need a new load before a tile runs
     - The stream readies and ``m_axis_emb_tvalid`` are low. An AXI4-Lite
       access whose handshake came less than three ``clk`` cycles before the
       pin's fall has no effect and is answered with SLVERR and read data 0
       within eight ``s_axil_aclk`` cycles. One taken earlier is answered
       normally, with the value read before the reset. After the rise, a
       waiting access is taken on the fifth ``s_axil_aclk`` edge and a waiting
       load beat on the fifth ``clk`` edge, and descriptor beats are dropped
       up to the next tile header.
   * - ``s_axil_aresetn`` (AXI4-Lite)
     - the AXI4-Lite port, ``irq``, and the request and response registers of
       the register file
     - configuration (``CTRL`` included), status, a running tile and the
       streams
     - The access in flight gets no response, and a write in flight may or may
       not take effect. ``irq`` is low from the first ``s_axil_aclk`` edge
       after the fall until the third after the rise, and then follows the
       status again. After the rise, a waiting access is taken on the fourth
       ``s_axil_aclk`` edge.

Because a lite reset alone drops the access in flight without a response, the
chip's AXI4-Lite master should be reset together with ``s_axil_aresetn``. A
result beat that was offered and not taken when ``rst_n`` falls is lost.

Supply
------

Bumps
~~~~~

The block offers its supply on M9 and holds no pad shapes. The bumps and their
pads are the chip's. VDD and VSS bumps alternate in a checkerboard on a 50 um
pitch over the whole block. M9 runs in fingers of both nets in turn over the
whole die, and each pad must land only on the fingers of its own net under it.
The sign-off configuration feeds every such finger at eight points over the
pad's height. Places are from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Value
   * - pitch
     - 50 um in both directions
   * - count
     - 15 columns by 8 rows, 120 bumps, 60 of each net
   * - centres
     - x = 21.69 + 50 i um (i = 0 to 14), y = 6.845 + 50 j um (j = 0 to 7)
   * - net
     - VDD where i + j is even, VSS where it is odd
   * - pad
     - 25 x 25 um, centred on the bump. The pads of the east column and of the
       top and bottom rows reach past the die's edge, and only the fingers
       inside the die are fed.
   * - M9 fingers
     - 242 fingers of 1.98 um on a 3 um pitch, VDD and VSS in turn, the first
       a VDD finger centred at x = 2.19 um. A pad covers three or four
       fingers of its own net, 1,770 feed points of each net, 3,540 in all.
   * - M8 under the fingers
     - 1.68 um straps centred at y = 3.597 + 2.7 k um, nets in the order
       VDD VSS VSS VDD, so that the strap over each pair of slice supply pins
       (y = 3.597 + 5.4 k um) is VDD and VSS in turn; V8 cuts to M9 at a 0.2 um
       pitch
   * - current per bump at the virus power
     - about 15 mA (the virus power of the fourth whole sign-off, 565.2 mW
       at 0.63 V, over 60 bumps of each net)

``flow/risnjak_agg/floorplan.py`` writes the bump and feed point list with
``--sources``, and the check ``make check-ir-sources`` holds the sign-off
configuration to it.

IR drop
~~~~~~~

The chip allows 3% of static drop per rail at 1.25 times the virus power. The
drop is linear in the current, so that is 2.4% at the virus power, split between
the levels as the sign-off limits of both levels hold it. Both shares are taken
at the virus power and the SS corner (0.63 V).

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share
     - At 0.63 V
   * - ``risnjak_agg``
     - bumps through M9, M8 and M7 to the slices' pins, and the top's own cells
     - 1.6%
     - 10.1 mV
   * - ``agg_slice``
     - the slice's M6 supply pins to its cell rails
     - 0.8%
     - 5.0 mV
   * - both
     -
     - 2.4%
     - 15.1 mV

The top's run takes the whole current of each slice in along one line through
the slice's centre, across its M6 supply pins, and the slice's own run spreads
it from those pins. The two drops therefore add. ``make ir-maps`` draws both
runs for each rail, the slice alone and the top with the slice's own map laid
into every placed slice over the top's drop at that slice's entry.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Figure
     - VDD
     - VSS
     - Run
   * - slice alone
     - 4.29 mV (0.68%)
     - 4.05 mV (0.64%)
     - whole sign-off of ``agg_slice`` in *risnjak_agg fourth whole
       sign-off*, layout of commit 26a0fb5
   * - top, at a slice's entry
     - 9.33 mV (1.48%), slice 2
     - 9.71 mV (1.54%), slice 3
     - *risnjak_agg fourth whole sign-off* (layout of commit 2d2c59a)
   * - top, its own cells
     - 5.53 mV (0.88%)
     - 5.58 mV (0.89%)
     - the same run, from the IR maps
   * - sum of both levels, worst point
     - 13.62 mV (2.16%) in slice 2
     - 13.75 mV (2.18%) in slice 3
     - the IR maps of the same two runs

Both levels meet their shares on both rails, and the sums meet 2.4%, which is
the 3% limit at 1.25 times the virus power. The worst points lie at the entry
lines of the slices at the east end of the lower row (VSS) and next to it
(VDD). The grid of the third whole sign-off, on an earlier layout, read 1.54%
and 1.81% (11.40 mV on VSS).

Power
~~~~~

All figures are at SS with the routed parasitics. Those of the project's
checks come from the activity of the two workloads of the testbench, mapped
onto the final netlists. The macros' power comes from their typical-only
Liberty, which has no energy per access, so it is the same in both workloads.
Every figure is an estimate, since glitches are left out and the activity
between registers is propagated rather than simulated.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Virus
     - Sustained
     - Run
   * - standard cells, top and eight slices
     - 397.2 mW
     - 308.8 mW
     - ``make check-power-top``, layout of commit 2d2c59a
   * - of which the eight slices
     - 361.1 mW
     - 290.4 mW
     - the same run
   * - of which the top's own cells
     - 36.1 mW
     - 18.4 mW
     - the same run
   * - SRAM macros
     - 190.1 mW
     - 190.2 mW
     - the same run
   * - ratio of standard-cell power (at least 1.2)
     - 1.286
     -
     - the same run
   * - one slice, standard cells (``g_slice[0]``)
     - 44.93 mW
     - 36.40 mW
     - *Own checks on the routed slice*, ratio 1.234
   * - whole block, the sign-off command's own power
     - 565.2 mW
     - not run
     - *risnjak_agg fourth whole sign-off*
   * - one slice, the sign-off command's own power
     - 66.2 mW
     - not run
     - *agg_slice whole sign-off, passed*

Virus workload
~~~~~~~~~~~~~~

Setting ``CTRL.virus`` (bit 0 of register 0x00) holds every clock gate in the
block open and enables every macro in every cycle, reading the address already
on its port. No result changes. The virus run of the testbench
(``+test=virus``) sets it and runs dense updates in all eight slices on random
weights and features. Its one tile has 24 tile nodes with 44 layer-1 and 24
layer-2 items, at degrees about the dense period of 64 cycles, so the
aggregator reads in every cycle. Every result is checked bit for bit against the reference
model, and ``CTRL`` is read back. It runs at 64.00 cycles per node, and its
rate window (``FIGURE virus_window_start_ns`` and ``_end_ns``) runs from 1,857
to 4,489 ns. *Risnjak-AGG verification*, section Runs, lists it with the other
runs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Where it runs
     - How
     - Activity
   * - RTL, in the sign-off's bench check
     - ``make check-sources``, all twelve runs of the testbench
     - none kept
   * - RTL, for power
     - ``make check-power-top`` runs ``+test=virus`` and ``+test=sustained``,
       dumps the whole design over each rate window and maps the activity onto
       the final netlists of the top and its slices
     - ``build/checks/power_risnjak_agg/virus.saif`` and ``sustained.saif``
   * - the slice's final netlist in the top's RTL
     - the gate-level simulation of the slice's whole sign-off
     - none kept
   * - the top's final netlist with the slices in RTL
     - the sign-off command's gate-level simulation and its power step, in
       the whole sign-off (three random starts and all ones, each
       ``BENCH PASS`` in the present build)
     - the sign-off command's own, ``build/signoff/risnjak_agg/activity``
   * - the final netlists of both levels
     - not run
     - none

**Not yet available.** No make target writes a VCD or SAIF from a simulation of
the final netlists for the chip's power and IR analysis, and the target is to
be added.

Test
----

Scan
~~~~

Every flip-flop is a scan flip-flop except those of the two reset synchronizers
and of the two reset crossings. Clock gates take ``scan_en`` as their test
enable, so gated registers shift. The block has 16 chains. Chain ``2s + c``
starts at ``scan_in[2s+c]``, which enters chain ``c`` of slice ``s`` directly,
then runs through a sixteenth of the top's flip-flops, those placed near slice
``s``, and ends on two flip-flops by the west pins at ``scan_out[2s+c]``. Each
slice chain holds 4,479 flip-flops, and each top chain 5,543 or 5,544 (1,064 or
1,065 of the top's own), 88,700 in all, from the stitch of the present layout.
In the functional mode ``scan_in`` reaches only scan inputs, which a low
``scan_en`` deselects, so the functional SDC bounds it only loosely (5 ns
from the pin, without clock latency), and the shift mode times it.

In shift both clock pins carry the tester's clock at 10 ns, in phase.
``scan_en`` is timed in the shift mode as any core input, with its budget in
section Ports and budgets: it may change from the mean clock arrival to 5 ns
after it, so the tester raises it for shift and lowers it for capture at that
rate. Inside the top it runs as a balanced buffer tree from the west pin to
the top's scan flip-flops, its clock gates and the eight slices' pins. Both trees stay balanced, so a chain passes between the
domains without a lockup latch. Every port then has half the shift period
(5 ns) on the clock of its domain, and the reset pins 10 ns. A full load of the
longest chain takes 5,544 cycles, or 55.44 us. Capture runs at the functional
clocks with ``scan_en`` at 0, which is also its value in functional mode.

The scan shift check (``make check-scan-top``) shifts a random pattern through
all 16 chains of the final netlists of the top and its slices, with 0
mismatches on the present layout. No test patterns have been generated, and no
fault coverage is known.

Memory BIST
~~~~~~~~~~~

BIST runs a March C- test with a solid and a checkerboard background on all 48
macros at once, through the AXI4-Lite registers.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Step
     - Access
     - Meaning
   * - 1
     - read ``STATUS`` (0x08)
     - wait until ``tile_running`` (bit 0) and ``bist_running`` (bit 2) are
       0 and the load stream is between packets, since a start is ignored
       otherwise (a packet being dropped after a load error ends only at its
       ``tlast``)
   * - 2
     - write ``BIST_INJECT`` (0x28)
     - 0 for a plain test, or bit 31 with a macro number in bits 5:0 to invert
       bit 0 of every word written into that macro, which the test must report
   * - 3
     - write ``CTRL`` (0x00), optional
     - set bit 3, keeping the other bits, to raise ``irq`` on ``bist_done``
   * - 4
     - write ``CMD`` (0x04) = 1
     - starts the test, sets ``bist_running``, closes the load and
       descriptor streams and clears ``load_done``
   * - 5
     - read ``STATUS`` until bit 10 (``bist_done``) is 1, or wait for ``irq``
     - the test has ended
   * - 6
     - read ``BIST_FAIL_LO`` (0x20) and ``BIST_FAIL_HI`` (0x24, bits 15:0)
     - one fail bit per macro, macro ``6s + m`` being macro ``m`` of slice ``s``
   * - 7
     - write ``STATUS`` = 0x400
     - clears ``bist_done``

The macros' contents are undefined after the test, so a tile must be loaded
again. The test takes 5,124 ``clk`` cycles in every slice, and ``bist_done`` is
set between 5,110 and 5,250 cycles after the write of ``CMD`` (interface
specification, section Memory BIST), which is 3.6 to 3.7 us at 1.41 GHz. The
testbench counts from the response of the ``CMD`` write to the first read of
``bist_done``. It read 5,137 cycles on the RTL in the fourth whole sign-off,
and 5,125 to 5,149 cycles over nine runs on the final netlists of both levels
(``make check-bist-top`` on the signed-off layout, *risnjak_agg fourth whole
sign-off*). Eight of those
runs had an injected fault, every run reported the expected fail bits, and no
unknown value was read.

Loads and descriptors
---------------------

The tiler that feeds the block must keep the order of the interface
specification (sections Tile protocol, Load stream format and Descriptor stream
format). The rules that matter for the chip are these.

- A tile's load comes first. Any number of load packets may be sent, and the
  beat with ``tlast`` ends the load. A tile that needs no new data still needs a
  load header with count 0 and ``tlast`` set.
- A tile header is taken only after its load has ended, while no tile and no
  BIST runs. It waits while a load packet is half sent, and once taken it closes
  the load stream until the tile's last result has been taken and
  ``tile_done`` is set. A load packet offered before the tile has started may
  be taken first, and the tile then runs on what it wrote, so the next tile's
  load must be offered only once this tile's header has been taken.
- A weight word takes four beats and is written into all eight slices at once.
- The descriptor stream takes at most one beat every other cycle.
- Work items are issued in stream order and results leave in the order of the
  layer-2 items. A layer-2 item must follow every layer-1 item that lists its
  node as a consumer, and a node's pending count must equal the number of those
  items. A consumer list must not hold a node twice.
- For full rate, a layer-2 item should stand at least ``S_MIN`` = 4 layer-1
  items after its last input, and from a full vector queue the running excess
  of the degrees over the dense period of 64 cycles should stay at or below 244
  cycles. The fill at a tile's start is not bound by that rule. Closer or more
  spread items are legal and only slower.
- Tile nodes, halo and two-hop rows together use at most the 512 rows, and a
  tile has at most 128 tile nodes. A degree over 4,096 is an error.
- After an error the rest of the tile is dropped up to the next tile header,
  whose load must come first. After a core reset the descriptor stream drops
  beats up to the next tile header.

Releases, revision and spare cells
----------------------------------

Release 1.1 is an ECO on the 1.0 databases of both levels, signed off and
passed by the release runs at both levels (run record *release1_1*). It keeps every
pin, the outline, the clock tree and the place of every 1.0 cell, so the
chip's floorplan, pin plan and clock arrivals of 1.0 still hold. It adds a
register and spare cells.

``REVISION`` (AXI4-Lite offset 0x38, read-only) gives the release: ``[7:0]``
minor, ``[15:8]`` major, 0x0101 in release 1.1. Release 1.0 reads 0 there. Each
of the 16 bits comes from its own tie cell (``u_ctrl_regs.u_revision.*``), and a
tie of the other value (``revision_alt_*``) sits within 0.8 um of it (between
cell origins, as ``make eco-own-checks`` measures), so a metal-only release
changes a bit by moving the read-data gate's input from one tie to the other.

Spare groups are placed in free sites of both levels, in ``agg_slice`` (so in
each of its eight copies) and in the top's spine. A group holds INVx1, INVx3,
BUFx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, AO22x1 (with an
inverter, a 2:1 mux) and two SDFHx1 scan flip-flops, all regular Vt, named
``spare_gNNN_KIND``.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Farthest register from a spare of each kind
   * - ``agg_slice``, in each copy
     - 36
     - 468
     - 16.8 um
   * - ``risnjak_agg``, the top's own (1.3)
     - 96
     - 1,248
     - 15.5 um

Every input of a group, the flip-flops' clock, scan and data pins too, is on
the group's TIELOx1 (net ``spare_gNNN_tie_low``), and every output is open. The
spare flip-flops are not on the clock tree or on a scan chain. The spares are
marked dont_touch in the databases. To use one in a metal-only change, take the
cell of the kind needed from the nearest group, cut the inputs that the fix
uses from the tie net, and wire them and the output to the nets of the fix. A
spare flip-flop also needs a clock from the nearest leaf of the tree, and its
scan pins stay tied, so it is not scanned. At SS, 30 um of wire behind a spare
x1 gate costs about 35 ps, and behind BUFx4 about 10 ps.

Release 1.2 is a metal-only change of the top on its 1.1 layout (run record
*release1_2*). Every cell and its place, the pins, the outline and the clock
tree are those of 1.1, and the slice is 1.1's, so a chip built for 1.1 takes
1.2 by new masks of M1 to M6 and V1 to V5 in the top's area. ``REVISION``
reads 0x0102: bits 0 and 1 now come from ``revision_alt_0`` and
``revision_alt_1``, and their 1.1 ties are open beside them. One spare BUFx4
of the top (``spare_g013_buf_b``) is in use, as a timing fix of read data bit
1 (plan, section Releases after 1.0).

Not every bit can change in metal alone. A bit's read-data path with the other
tie value is timed only once the bit changes, and at SS only bits 1, 6, 7 and
8 of 1.2 still meet setup with the other value. Any other bit needs a timing
fix with the change, or new base layers. ``make eco-r1_2-whatif`` gives the
table for a layout.

A later change in the manner of 1.2 takes the following, as 1.2 did.

- Masks: 1.2 changed M1 to M6 and V1 to V5 and kept V0, V6 to V9, M7 to M9
  and the base layers. The ties and their pins take M1 to M3 with V1 and V2;
  removing bit 0's 1.1 wire touched V3 and M4; the timing fix's decode net ran
  on M6 in 1.1, so its removal changed M6 and V5. A change that moves only
  ties and keeps its wires near them needs M1 to M3 and V1 to V2.
- Spares: 1.2 used one, ``spare_g013_buf_b`` (a BUFx4 2.83 um from the point
  asked), which took 13 of the 15 loads of the address decode's OR3x2. The
  other 1,273 spares of the top are free; ``make check-spares-top-r1_2``
  lists the one in use apart and measures every register's distance to a free
  spare of each kind (at most 16.4 um in 1.2; the nearest BUFx4 is now
  farther for the registers round group 13).
- Run time: the stage (``make top-eco-r1_2``, eight threads) took about 1.5
  minutes from the 1.1 DEF to the final DEF and GDS, 11 s of it in routing
  the 6 nets with the other 83,103 held as special wiring; its views take
  about 15 s more. The sign-off of the top takes about 75 minutes, most of it
  in the DRC deck.
- Timing: each ``REVISION`` bit that changes needs its read-data path timed
  with the other tie value first. ``make eco-r1_2-whatif`` times every bit
  with its other value on a layout; at SS only bits 1, 6, 7 and 8 of 1.2 meet
  setup that way, and every other bit needs a fix like 1.2's spare buffer in
  the same change, found from its path report (``make eco-r1_2-paths``).

Release 1.3 is a new layout of the top (run record *release1_3*), with the
1.1 slice unchanged inside it. It repairs the AXI4-Lite port: of a read and a
write that wait together the port takes the channel not taken last, and the
core reset's asynchronous edge reaches the register handshake through one
flip-flop (interface specification, sections Registers and Resets).
``REVISION`` reads 0x0103. The outline, pins, pin places, supply grid and the
slices' places are those of 1.0; the top's cells, its clock tree and its
spare groups are placed anew, so a chip built for 1.2 takes 1.3 by a new set
of the top's masks. ``scan_en`` runs as a buffer tree in the top and is timed
in the shift mode (section Scan), and both levels' Liberty carry its arcs.
The REVISION ties and their opposite ties, and the spare groups, are as in
1.1: ``make eco-checks-r1_3`` measures them on the 1.3 layout. The 1.2
metal-only stage (``make top-eco-r1_2`` and its scripts) stays in the tree for
the 1.2 layout alone; 1.3 does not use it.

Antennas
--------

The sign-off command's antenna check is not applicable to this block because
the kit's technology LEF (``asap7_tech_1x_201209.lef``) defines no antenna
rule (no ``ANTENNA`` keyword on any layer), and neither the cell LEFs nor the
block's own LEFs carry antenna areas on any pin. No antenna check of any kind
was run. The chip's process will have antenna rules: the integrator should
run the chip's antenna check with the block's pins seen as gates of unknown
area, and put a diode or a jumper to a higher layer on each net that drives
an input of the block over a long wire on M4 (west) or M7 (south). The block's
own inputs go to cell gates inside the spine, at most about 150 um of M7 from
the south pins for the descriptor inputs (section Ports and budgets), with no
diode on them, so the chip's check must treat those nets as unprotected.

The LEF and the Liberty at SS, TT and FF of both levels of release 1.1, and
of the top of release 1.2, are committed in abstracts/, each with a first line that names the make target and
the digest of the layout it was written from. The sign-off configurations hold
them to the views just built. GDS, netlist and SPEF stay built by ``make
views``, which writes the views of both releases and their digests into the
manifest.

Routing over the block
----------------------

The slices route on M1 to M6. The top routes signals up to M7, with only M7
over the slices, where the stream wires run north from the south pins. M8
carries pairs of 1.5 um supply straps on a 5 um pitch over the whole die, and
M9 the finger bundles under the bump columns. No layer from
M1 to M9 is therefore free over the block, and the abstract blocks them all
over the outline. The chip reaches the block through its signal pins on M4
(west) and M7 (south) and through the supply fingers on M9, and places its bumps
over it. We have not defined a halo around the block.

What was not checked
--------------------

- The sign-off command's DRC deck runs on 541 of the top's 2,701 windows a
  run, which the command draws, and does not write which windows a draw
  took. On the 1.3 layout one draw ran (the whole sign-off's); on the 1.2
  layout five ran (record *release1_2*). The whole die is not claimed:
  windows that no draw reached may hold violations. The slice's deck and the
  top's LVS trace ran whole.
- The GDS, netlist, SPEF and SDC are written by ``make views`` in a build of
  the released inputs, with a manifest, and are not committed; the LEF and
  Liberty of the 1.1 and 1.3 levels and the 1.2 top are committed in
  ``abstracts/`` and held to the views by the sign-off's ``rebuilt`` check.
- The register path runs (``axil_fair``, ``reset_edge``) run in our simulator
  on the RTL only, outside the sign-off command's bench, coverage and mutants
  (the verification notes say why); ``reset_edge`` models a skew on two named
  flip-flops by replay, not a skew anywhere on the reset net. The stream
  ports' handshakes under a skewed core reset were read in the RTL, not
  simulated.
- The port paths of the descriptor inputs hold hold and setup to a few ps at
  the top alone and in the flat reading of their budgets (flat hold +2.0 ps
  at FF; the thinnest setup at the top +2.2 ps at SS in the sign-off), since
  those budgets are counted from the registers' mean clock arrival, which
  sits about 16 ps earlier at FF when the slices' registers are counted.
- The clock-gate check (a checker bound to all 325 clock gates) runs as a
  second bench, since the sign-off command's design check refuses a ``bind``
  in the bench; it does not count at a release, runs on the RTL only, never
  checks the virus run, and mostly checks each run's last 200 cycles.
- No antenna check ran (section Antennas).
- No test patterns or fault coverage exist.
- The offset between the ``clk`` and ``s_axil_aclk`` pins that the block
  tolerates has not been measured.

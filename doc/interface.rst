Risnjak-AGG interface specification
===================================

Risnjak-AGG computes two fused GNN layers on one graph tile at a time. Software
loads the tile's input features and the weights of both layers over the load
stream, then sends the tile's descriptors. The engine returns one 128-feature
INT8 embedding for every layer-2 work item on the result stream. Control,
status and memory BIST go through the AXI4-Lite port.

Everything below is what can be seen at the ports and registers. A testbench
written from this page alone must be able to predict every output bit and
every handshake, except where the text says that an order or a value is free.

Numbers and notation
--------------------

All features and weights are signed INT8 in two's complement. ``L`` is the
number of MAC lanes per slice (32 in this build, legal values 8, 16 and 32) and
``P = 2048 / L`` is the dense period in core clock cycles. Row indices run from
0 to 511. Tile nodes are rows ``0`` to ``n_tile - 1``, and tile node ``t`` is
row ``t``. Halo and two-hop nodes take any other rows below 512.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - core clock, 1.41 GHz (period 0.709 ns)
   * - ``rst_n``
     - in
     - ``clk``
     - core reset, active low
   * - ``s_axil_aclk``
     - in
     - 
     - AXI4-Lite clock, half the core rate, rising edge on every other ``clk`` rising edge
   * - ``s_axil_aresetn``
     - in
     - ``s_axil_aclk``
     - AXI4-Lite reset, active low
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[7:0]``
     - in, out, in
     - ``s_axil_aclk``
     - write address channel
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     - ``s_axil_aclk``
     - write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     - ``s_axil_aclk``
     - write response channel
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[7:0]``
     - in, out, in
     - ``s_axil_aclk``
     - read address channel
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     - ``s_axil_aclk``
     - read data channel
   * - ``irq``
     - out
     - ``s_axil_aclk``
     - level interrupt (section Interrupt)
   * - ``s_axis_load_tvalid``, ``s_axis_load_tready``, ``s_axis_load_tdata[511:0]``, ``s_axis_load_tlast``
     - in, out, in, in
     - ``clk``
     - feature and weight load stream
   * - ``s_axis_desc_tvalid``, ``s_axis_desc_tready``, ``s_axis_desc_tdata[127:0]``, ``s_axis_desc_tuser[0:0]``, ``s_axis_desc_tlast``
     - in, out, in, in, in
     - ``clk``
     - descriptor stream; ``tuser`` marks a tile's first beat, ``tlast`` its last
   * - ``m_axis_emb_tvalid``, ``m_axis_emb_tready``, ``m_axis_emb_tdata[511:0]``, ``m_axis_emb_tuser[6:0]``, ``m_axis_emb_tlast``
     - out, in, out, out, out
     - ``clk``
     - layer-2 embeddings; ``tuser`` is the tile node, ``tlast`` ends each node
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - ``clk`` and ``s_axil_aclk``
     - scan shift enable and the 16 chains; 0 in functional mode

All streams follow AXI4-Stream rules: a beat transfers on a rising ``clk`` edge
with ``tvalid`` and ``tready`` both high, and a sender never withdraws a beat it
has offered. AXI4-Lite follows the AXI4-Lite rules.

Resets
------

Each reset pin drives its own synchronizer, which asserts at once and releases
on the second rising edge of its clock after the pin rises. A reset pin must be
held low for at least four ``s_axil_aclk`` cycles. Reset entry is the falling
edge of the pin. From that edge until the logic behind a port has left reset,
the port's ``tready``, ``tvalid``, ``*ready`` and ``*valid`` outputs are low, so
no transfer completes.

A core reset alone (``rst_n``) clears the whole engine: tile state, queues,
slices' pipelines, status, counters and every configuration register. The
macros keep their contents, but a tile must be loaded again before it runs
(``load_done`` is cleared). During it:

- ``s_axis_load_tready``, ``s_axis_desc_tready`` and ``m_axis_emb_tvalid`` are
  low. A result beat that was offered and not taken is lost.
- The AXI4-Lite port holds ``awready``, ``wready`` and ``arready`` low from the
  pin's falling edge. An access that the port has already taken is performed
  only if the pin is still high at the ``clk`` edge before the edge that
  performs it (section Registers). So if the pin falls less than three ``clk``
  cycles after the handshake edge, the access has no effect and is answered
  with SLVERR (``2'b10``) and read data 0, at the latest eight ``s_axil_aclk``
  cycles after the pin falls. If it falls later, the access is answered
  normally, with OKAY and the value read before the reset, and a write takes
  effect before the reset clears the registers. For example, a read whose
  handshake is followed by the pin's fall 1 or 2 ``clk`` cycles later gets
  SLVERR and 0, and 3 or more cycles later OKAY and the old value. A response
  that is already on the bus when the pin falls keeps its value.
- An access offered at any time after the pin rises, the first
  ``s_axil_aclk`` cycle included, completes normally.
- After a core reset, the descriptor stream is resynchronized. It accepts beats
  again once a header could be accepted (Tile protocol, step 2), and drops them
  up to the next beat with ``tuser[0] = 1`` (a tile header).

After each reset the first transfer is taken on a fixed edge. An AXI4-Lite
access that waits when the pin rises is taken on the fourth ``s_axil_aclk``
edge after a lite reset and on the fifth after a core reset. An access offered
at or after the fifth ``s_axil_aclk`` edge after a core reset's rise is taken
as at any other time. With both pins low together, a waiting access is taken
on the later of the fourth ``s_axil_aclk`` edge after the lite pin rises and
the fifth after the core pin rises. A load beat that waits is taken on the
fifth ``clk`` edge after a core reset.

A lite reset alone (``s_axil_aresetn``) drops the access in flight, which gets
no response. A write in flight may or may not have taken effect. The lite reset
clears the port's own state, ``irq`` and the request and response flip-flops of
the register file. ``irq`` is low from the first ``s_axil_aclk`` edge after the
pin falls until the third edge after it rises, and then follows the status
again. The status, ``CTRL`` and the other configuration registers are kept, a
running tile is unaffected, and the streams keep flowing. An access in the
first cycle after the lite reset ends completes normally.

Tile protocol
-------------

A tile runs in three steps:

1. **Load.** Software sends any number of load packets. The beat with
   ``tlast = 1`` ends the tile's load. Once that beat has been written into every
   slice, ``STATUS.load_done`` is set. The load stream is open while no tile and
   no BIST runs, except while a descriptor beat is offered after ``load_done``
   is set. Such a beat is taken as a header would be (step 2), whether it is a
   header or a beat being dropped after an error, after a core reset or between
   tiles. A load packet offered meanwhile waits until those beats stop, or until
   the next tile has been taken, run and ended.
2. **Descriptors.** The descriptor stream accepts a tile header only while
   ``load_done`` is set, no tile is running and no BIST is running. Accepting a
   header clears ``load_done``, starts the tile and closes the load stream. A
   load packet that has begun is finished first, and the header waits until the
   load stream is between packets. A load packet offered before the tile has
   started may be taken first, also beside a header held after
   ``header_in_tile``, and the tile then runs on the rows and words that it
   wrote. Software therefore offers the next tile's load only once this
   tile's header has been taken.
3. **Run.** The engine parses the descriptors, computes and sends results. The
   tile ends when the beat with ``tlast`` has been parsed, the last result beat
   has been taken, every layer-1 result has been written and every consumer
   decrement has been applied. ``STATUS.tile_done`` is then set, and the load
   stream opens again.

A tile that needs no new features or weights still needs a load: a single load
header with count 0 and ``tlast = 1``.

Load stream format
------------------

A load packet is a header beat followed by data beats.

.. list-table:: Load header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - kind
     - 1: feature rows, 2: weight words; any other value is a load error
   * - ``[24:16]``
     - first
     - first row (0 to 511) or first weight word (0 to 127)
   * - ``[41:32]``
     - count
     - rows or words that follow (0 to 512)
   * - others
     - 
     - ignored

A feature row takes two beats. In the first, ``tdata[128k+127:128k]`` holds
features ``16k`` to ``16k+15`` for ``k`` = 0 to 3, and in the second, features
``64+16k`` to ``64+16k+15``. Feature ``f`` of a group sits in bits
``[8f+7:8f]`` of its 128 bits.

A weight word ``w`` (0 to 127) is written in all eight slices at once and takes
four beats. Slice ``s`` holds output features ``16s`` to ``16s+15``. In its word
``w``, bit 6 selects the output half ``h`` (columns ``16s+8h`` to
``16s+8h+7``), bit 5 the layer (0 for layer 1, 1 for layer 2), and bits 4:0 the
input group ``g`` (inputs ``4g`` to ``4g+3``). Byte ``b = 8j + c`` of the 256-bit
word, for ``j`` = 0 to 3 and ``c`` = 0 to 7, holds the weight from input
``4g+j`` to output ``16s+8h+c``. Beat 0 carries the low 128 bits of the word for
slices 0 to 3 in ``tdata[128s+127:128s]``, beat 1 the low 128 bits for slices 4
to 7, beat 2 the high 128 bits for slices 0 to 3, and beat 3 the high 128 bits
for slices 4 to 7.

Load errors are a kind other than 1 or 2, ``first + count`` past 512 rows or
128 words, and ``tlast`` before the packet's last data beat. A weight packet
with count 0 and first 128 is legal. On a load error ``STATUS.load_error`` is
set and the beats up to and including the next ``tlast`` are dropped, which
may be the faulty beat's own. That ``tlast`` does not set ``load_done``. Rows
and words written before the error stay written, and the row or word that
holds the faulty beat is undefined. A load packet or a load error after
``load_done`` is set leaves it set.

Descriptor stream format
------------------------

The descriptor stream takes at most one beat every other cycle, so
``s_axis_desc_tready`` is never high in two cycles running. Every descriptor
beat carries its type in ``tdata[127:124]``. A tile is a
header, its count beats, and then work items, the last beat having
``tlast = 1``. A tile may have no items, and its last count beat then carries
``tlast``. Only the header's first beat has ``tuser[0] = 1``. Between tiles, a
beat without ``tuser[0]`` where a header is due is dropped without an error,
once a header could be accepted (Tile protocol, step 2).

.. list-table:: Descriptor beats
   :header-rows: 1
   :widths: 10 14 76

   * - Type
     - Name
     - Fields
   * - 1
     - tile header
     - ``[7:0]`` ``n_tile``, tile nodes (1 to 128)
   * - 2
     - counts
     - eight 16-bit entries; entry ``k`` in ``[16k+9:16k]`` is the pending-input
       count of tile node ``8i+k`` for the ``i``-th count beat (``ceil(n_tile/8)``
       beats; entries past ``n_tile`` are ignored)
   * - 3
     - layer-1 item
     - ``[8:0]`` row ``r``, ``[21:9]`` degree ``d``, ``[29:22]`` consumer count ``c``
   * - 4
     - layer-2 item
     - ``[6:0]`` tile node ``t``, ``[21:9]`` degree ``d``
   * - 5
     - neighbors
     - eight 16-bit entries, entry ``k`` holding a row in ``[16k+8:16k]``
   * - 6
     - consumers
     - eight 16-bit entries, entry ``k`` holding a tile node in ``[16k+6:16k]``

A layer-1 item is followed by ``ceil(d/8)`` neighbor beats and then
``ceil(c/8)`` consumer beats. A layer-2 item is followed by ``ceil(d/8)``
neighbor beats. Entries past ``d`` or ``c`` in the last beat are ignored, as are
descriptor bits outside the listed fields. An item with a format fault is not
issued, so it gives no result.

A layer-1 item for row ``r`` sums the input features of its ``d`` neighbor rows,
applies the layer-1 dense update and writes the result as row ``r`` of the
first-layer embedding. Its consumers are the tile nodes whose layer-2 items read
row ``r``. A layer-2 item for tile node ``t`` sums the first-layer embeddings of
its neighbor rows, applies the layer-2 dense update and sends the result. A
tile node may have several layer-2 items, and each gives a result.

Ordering rules:

- Work items are issued in stream order, and results leave in the order of the
  layer-2 items.
- The pending count of tile node ``t`` must equal the number of layer-1 items
  whose consumer list holds ``t``. A consumer list must not hold a node twice.
- A layer-2 item must follow every layer-1 item that lists its node as a
  consumer. It is released once all of those items have been written in every
  slice. A row may appear in a neighbor list any number of times.
- The spacing of a layer-2 item is the number of layer-1 items between its
  last input and itself, so an item right after its last input has spacing 0.
  A layer-2 item of degree at most ``P`` with a spacing of at least ``S_MIN``
  loses no cycle, whatever the length of its inputs' consumer lists
  (``S_MIN = 1 + ceil((40 + 127) / P)``, which is 4 at ``L`` = 32; the plan
  derives it). A closer item is legal and only slower.
- A node of degree 0 gives a zero sum. A node takes ``max(d, 4)`` cycles of
  issue, because the last beats of two nodes are at least 4 cycles apart.
- From a full vector queue, the dense array runs at one node every ``P``
  cycles while the running excess ``e_k = max(0, e_(k-1) + max(d_k, 4) - P)``
  over the items in stream order (with ``e_0 = 0`` at the full queue) stays at
  or below ``4P - 12``, which is 244 cycles at ``L`` = 32. A larger spread is
  legal and only slower. The queue is empty at the start of a tile, and the
  fill there is not bound by this rule (degrees 4 and then ``2P`` give ``2P``
  cycles between the two results, not ``P``).

Errors
------

An error stops the tile: no further item is issued, the items already issued
finish and layer-2 results already issued are still sent, and
``STATUS.tile_error`` and ``ERROR.code`` are set. ``tile_done`` is set as well
once the issued items have finished, and the load stream then opens again. The
remaining beats of the tile are dropped up to the next tile header
(``tuser[0] = 1``). They are taken only as a header would be, so the next
tile's load comes first, and once it has set ``load_done`` they close the load
stream while they are offered (Tile protocol, step 1). Beats that were
accepted before the fault was found, up to four, are dropped too. An item whose
neighbor list is cut short by a descriptor error is abandoned without a last
beat, and its consumers are not decremented.

A header beat with a fault (a type other than 1, ``n_tile`` of 0 or over 128,
or ``tlast``) still starts a tile. That tile ends at once with ``format`` at
item 0 and counts in ``TILES``.

Errors found in the descriptors themselves (codes 1, 5 and 6) take effect once
every item before the faulty beat has been issued, and those items complete.
Errors found while running (codes 2, 3 and 4) take effect when they are found,
and which later items were issued by then is free. Every result that is sent is
correct, except the result of a layer-2 item that read a row that was not done,
whose features are undefined. That item is still issued to its end and sent.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - ``degree``
     - an item's degree is over 4096
   * - 2
     - ``not_done``
     - a layer-2 neighbor row whose first-layer result is not yet written
   * - 3
     - ``stuck``
     - the layer-2 item at the head has a nonzero count while no layer-1 item is in flight
   * - 4
     - ``underflow``
     - a consumer decrement of a count that is already zero
   * - 5
     - ``format``
     - a beat of an unexpected type, ``n_tile`` of 0 or over 128, a tile node not
       below ``n_tile``, a consumer count over 128, a row written twice, or
       ``tlast`` inside an item
   * - 6
     - ``header_in_tile``
     - a beat with ``tuser[0] = 1`` inside a tile

A layer-1 item is in flight from the issue of its first neighbor until the last
decrement of its consumers, or until its write if it has no consumers. A
pending count that is too high is found only when a layer-2 item for that node
reaches the head of the issue order (as ``stuck``); otherwise the tile ends
without an error. A count that is too low gives ``underflow``, or ``not_done``
first if the released item reads a row that is not done. After an error no
further decrement is applied. An item that waits only for room in the result
packer is not stuck.

Only the first error of a tile to take effect is reported, so a stuck layer-2
item before a faulty beat is reported as ``stuck``. When errors are found in
the same cycle, ``not_done`` wins over ``underflow``, ``underflow`` over
``stuck``, and ``stuck`` over the descriptor errors. Within one beat the descriptor checks are
made in the order ``header_in_tile``, then the beat type, then ``degree``, then
the other ``format`` checks.

``ERROR.item`` gives the index of the failing item in the tile, counted from 0
over all items and wrapping at 1024. A fault in the header or count beats gives
item 0. Another descriptor fault gives the item being parsed, or the next item
if the fault lies between items. ``not_done`` and ``stuck`` give the layer-2
item, and ``underflow`` the layer-1 item whose decrement found the zero count.
For ``header_in_tile``, the new header beat is not dropped. It starts the next
tile once the current one has ended and the conditions of step 2 of the tile
protocol hold.

Arithmetic
----------

For each feature ``f`` of a node, the aggregator adds the INT8 neighbor values
into a 20-bit signed sum ``s``. The first neighbor loads the sum. The sum is
requantized with the layer's ``AGG_Qn`` fields:

``a = sat8((s * scale + round(shift)) >>> shift)``

where ``scale`` is 8-bit unsigned, ``shift`` is 0 to 31, ``round(0) = 0`` and
``round(k) = 2^(k-1)``, ``>>>`` is an arithmetic shift, and ``sat8`` clamps to
-128 and 127. The 128 values ``a`` of a node form the vector ``v``.

For each output ``o``, the dense update computes the INT32 sum
``acc = sum over i of W[o][i] * v[i]`` (i = 0 to 127), then
``y = sat8((acc * scale + round(shift)) >>> shift)`` with the layer's
``DENSE_Qn`` fields, and ``y = max(y, 0)`` if ``relu`` is set.

Result stream format
--------------------

Each layer-2 item gives two beats. The stream sends at most one beat every
other cycle, so ``tvalid`` may drop for a cycle between the two beats of a
node. Beat 0 holds output features 0 to 63 and
beat 1 features 64 to 127, feature ``f`` of the beat in ``tdata[8f+7:8f]``.
``tuser[6:0]`` is the tile node on both beats and ``tlast`` is 1 on beat 1.

Registers
---------

Addresses are byte offsets, and address bits 1:0 are ignored. Accesses are 32
bits wide, and ``wstrb`` selects the bytes written. An address that is not in
the table reads 0 and writes nothing, with response OKAY. Bits outside the
listed fields read 0. A write to a read-only field has no effect. A status bit
that is set in the same cycle as a write of 1 to clear it stays set.

The port takes one access at a time. The register file performs it on the
second ``s_axil_aclk`` edge after its handshake, and ``bvalid`` or ``rvalid``
rises on the third, so the response completes on the fourth edge at the
earliest. A write thus takes effect before its response is sent. When a read
and a write both wait, the port takes the one whose channel was not taken
last, and the read after either reset. A waiting write is therefore taken
after at most one read, and a waiting read after at most one write. A read
that waits beside a write of the same register returns the value before the
write if the read is taken first (the last access taken was a write, or none
was taken since the last reset), and the written value otherwise.

A write of ``AGG_Qn`` or ``DENSE_Qn`` while a tile runs leaves the data of that
tile's results sent after the write undefined.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Fields (reset value 0 unless given)
   * - 0x00
     - ``CTRL``
     - RW
     - ``[0]`` virus: every clock gate open and every macro enabled in every
       cycle; results are unchanged. ``[1]`` irq on ``tile_done``, ``[2]`` irq on
       ``tile_error``, ``[3]`` irq on ``bist_done``, ``[4]`` irq on ``load_error``
   * - 0x04
     - ``CMD``
     - W
     - ``[0]`` start memory BIST; ignored unless the engine is idle (no tile, no
       BIST, load stream holding no partly written packet and no packet being
       dropped after a load error up to its ``tlast``). Reads 0.
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - ``[0]`` tile_running, ``[1]`` load_done, ``[2]`` bist_running (all RO);
       ``[8]`` tile_done, ``[9]`` tile_error, ``[10]`` bist_done, ``[11]`` load_error
       (write 1 to clear)
   * - 0x0C
     - ``ERROR``
     - RO
     - ``[3:0]`` code of the first error since the last clear of ``tile_error``,
       ``[25:16]`` item; reads 0 while ``tile_error`` is clear
   * - 0x10, 0x14
     - ``AGG_Q1``, ``AGG_Q2``
     - RW
     - ``[7:0]`` scale, ``[12:8]`` shift, for layer 1 and layer 2
   * - 0x18, 0x1C
     - ``DENSE_Q1``, ``DENSE_Q2``
     - RW
     - ``[7:0]`` scale, ``[12:8]`` shift, ``[16]`` relu
   * - 0x20
     - ``BIST_FAIL_LO``
     - RO
     - fail bit of macros 0 to 31 from the last BIST run
   * - 0x24
     - ``BIST_FAIL_HI``
     - RO
     - ``[15:0]`` fail bit of macros 32 to 47
   * - 0x28
     - ``BIST_INJECT``
     - RW
     - ``[5:0]`` macro, ``[31]`` enable: during BIST, bit 0 of every word written
       into that macro is inverted, so BIST must report it. A macro number
       above 47 injects nothing.
   * - 0x2C
     - ``TILES``
     - RO
     - tiles ended since reset, with or without an error
   * - 0x30
     - ``RESULTS``
     - RO
     - layer-2 results (nodes, not beats) sent since reset
   * - 0x34
     - ``PARAM``
     - RO
     - ``[7:0]`` ``L``, ``[15:8]`` vector queue depth, ``[23:16]`` ``S_MIN``
   * - 0x38
     - ``REVISION``
     - RO
     - ``[7:0]`` minor, ``[15:8]`` major release number, 0x0103 in release 1.3

``REVISION`` is fixed in the design, so it reads the same value after either
reset and while a tile or BIST runs. In release 1.0 offset 0x38 is unmapped and
reads 0, so software can tell that release from a later one.

Macro ``6s + m`` is macro ``m`` of slice ``s``: 0 and 1 hold input feature rows
0 to 255 and 256 to 511, 2 and 3 first-layer embedding rows 0 to 255 and 256 to
511, 4 and 5 the weight words of output halves 0 and 1.

Memory BIST
-----------

Writing ``CMD[0]`` while idle starts a march test (March C-, with a solid and a
checkerboard background) of all 48 macros at once. ``bist_running`` is set while
it runs, and the load and descriptor streams stay closed. The test takes
5,124 cycles in every slice, and ``bist_done`` is set between 5,110 and 5,250
cycles after the write of ``CMD``. When it ends, ``bist_done`` is set and ``BIST_FAIL_*`` hold one bit
per macro. Afterwards every macro's contents are undefined, so a tile must be
loaded again, and BIST clears ``load_done``.

Interrupt
---------

``irq`` is high when any of ``tile_done``, ``tile_error``, ``bist_done`` and
``load_error`` is set with its enable in ``CTRL``, and it follows the status
bits and ``CTRL`` two or three ``clk`` cycles late. It belongs to the
AXI4-Lite domain, and a lite reset holds it low (section Resets).

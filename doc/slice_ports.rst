Slice ports and timing
======================

The slice ``agg_slice`` does what the top commands, with fixed latencies, and
makes no decision of its own. All eight slices get the same commands in the same
cycle, so the top's ``node_sched`` keeps an exact model of every slice queue and
never has to ask a slice for its state. Every input except ``clk`` and the scan
pins is registered in ``slice_io`` before use, and every output leaves a
register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 34 6 60

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock; reset, active low, registered once in the slice; it falls
       with the core reset pin and rises on a ``clk`` edge
   * - ``bcast_agg_valid``, ``bcast_agg_first``, ``bcast_agg_last``, ``bcast_agg_zero``, ``bcast_agg_layer``, ``bcast_agg_row[8:0]``
     - in
     - one aggregation beat: read row (layer 0 means layer 1: feature macros;
       1: embedding macros), first and last beat of a node, and a zero beat of a
       degree-0 node, which reads nothing and gives a zero sum
   * - ``bcast_gather``
     - in
     - pop the vector queue head onto ``gather_out``
   * - ``bcast_dense_valid``, ``bcast_dense_layer``, ``bcast_dense_half``
     - in
     - start a dense update of the given layer on the given operand half
   * - ``bcast_wb_valid``, ``bcast_wb_row[8:0]``
     - in
     - write the write-back buffer's head into embedding row ``bcast_wb_row``
   * - ``gather_out_valid``, ``gather_out_data[127:0]``
     - out
     - the slice's 16 aggregated features of one node, one cycle
   * - ``gather_in_valid``, ``gather_in_half``, ``gather_in_data[1023:0]``
     - in
     - the all-gathered vector of 128 features and the operand half to fill
   * - ``load_valid``, ``load_target[1:0]``, ``load_addr[8:0]``, ``load_data[127:0]``
     - in
     - a load write: target 1 is feature row ``load_addr``, target 2 the low and
       target 3 the high half of weight word ``load_addr[6:0]`` (the word is
       written with the high half, so the low half must come first)
   * - ``result_valid``, ``result_data[127:0]``
     - out
     - the slice's 16 outputs of a layer-2 node, one cycle
   * - ``cfg_virus``, ``cfg_agg_scale1[7:0]``, ``cfg_agg_shift1[4:0]``, ``cfg_agg_scale2[7:0]``, ``cfg_agg_shift2[4:0]``, ``cfg_dense_scale1[7:0]``, ``cfg_dense_shift1[4:0]``, ``cfg_dense_relu1``, ``cfg_dense_scale2[7:0]``, ``cfg_dense_shift2[4:0]``, ``cfg_dense_relu2``, ``cfg_bist_inject_en``, ``cfg_bist_inject_macro[2:0]``
     - in
     - static configuration; ``cfg_bist_inject_en`` is already decoded for this slice
   * - ``mbist_start``
     - in
     - one-cycle pulse that starts the march test
   * - ``mbist_done``, ``mbist_fail[5:0]``
     - out
     - done goes high when the test ends and stays high until the next start;
       the fail bits of the six macros hold until the next start
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - two scan chains, stitched after placement; ``scan_out`` is 0 in the RTL

Timing
------

``E`` is the rising edge on which a command enters the slice port register. The
top's issue register takes the command ``BCAST_TO_PORT`` = 3 edges earlier
(two spine stages and the port register).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command at ``E``
     - Effect
   * - aggregation beat
     - the macro latches the row address at ``E+1``, the read data register
       takes the row at ``E+2`` and the sums are updated at ``E+3``, which is
       ``ADDR_LATENCY`` = 6 edges after issue; after a last beat, the
       requantized vector is in the vector queue, ready for a gather command
       at ``E + AGG_LAT`` (``AGG_LAT`` = 11) or later; the sums are requantized
       four features per cycle, so the last beats of two nodes must be at least
       ``AGG_SPACING`` = 4 edges apart (a zero beat counts as a last beat)
   * - gather
     - ``gather_out`` holds the queue head at ``E+1``, and the entry is freed
   * - gather input at ``G``
     - the operand half is written at ``G+1``, which is
       ``GATHER_LATENCY`` = 5 edges after ``gather_out``
   * - dense
     - the operand half must have been written at ``E`` or before, is read
       during edges ``E+1`` to ``E+P``, and may be written again from ``E+P+1``;
       the next dense command may come at ``E+P``; the result is on
       ``result_valid`` at ``E + DENSE_LAT`` (layer 2) or in the write-back
       buffer, ready for a write-back command at ``E + DENSE_LAT`` or later
       (layer 1), with ``DENSE_LAT = P + 16``
   * - write-back
     - the buffer head is written into the embedding macro at ``E+1`` and the
       entry is freed; the buffer holds ``WB_DEPTH`` = 2 entries
   * - load
     - a feature row or the high half of a weight word is written at ``E+1``;
       a low half is held in a register and written with the next high half,
       so the two halves of different words must not be interleaved
   * - ``mbist_start``
     - the march test makes 5,120 accesses to every macro at once (20 passes
       over 256 addresses; the weight macros use addresses 0 to 63), and
       ``mbist_done`` rises at the port 5,124 edges after ``E``

Bit layouts: feature ``i`` of the gathered vector is
``gather_in_data[8i+7:8i]``, and slice ``s`` supplies bits ``[128s+127:128s]``. A
slice's local feature or output ``j`` is in bits ``[8j+7:8j]`` of
``gather_out_data`` and ``result_data``, which hold their last value while
their valid is low.

The top keeps these rules: a write-back and an aggregation beat in the same
command never use the same macro (a write-back into one embedding macro beside
a layer-2 read of the other is legal), the last beats of two nodes are at least
``AGG_SPACING`` edges apart, a gather command comes only for an entry that
is ready, a write-back only for an entry that is ready, and no more than
``VQ_DEPTH`` = 4 nodes and ``WB_DEPTH`` results wait in a slice. Loads and BIST
never overlap a tile. The slice checks each rule with an assertion.

When ``cfg_virus`` is set, every clock gate in the slice is open and every macro
is enabled in every cycle, reading the address already on its port; results do
not change.

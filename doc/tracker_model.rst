Dependency tracker models
=========================

The dependency tracker (``dep_tracker``) keeps a pending-input count for every
tile node and a done map of the first-layer rows. When ``node_sched`` issues a
write-back command, the tracker waits until the macro write has happened in
every slice, sets the row's done bit and then decrements the count of each
consumer of that row, one consumer per clock. The layer-2 item at the head of
the issue queue is released once its count is zero. A layer-1 item is in
flight from its first neighbor beat until its last decrement has been applied,
and a head item with a nonzero count while nothing is in flight stops the tile
with the ``stuck`` error.

We check this protocol with two Murphi models before the tracker's RTL is
written. They run under rumur, and ``make -C formal model`` builds and runs
both. The first model treats the units as state machines that exchange
messages, with no timing at all. The second is the tracker and the issue
pipeline clock by clock. Each model explores every tile that its descriptor
generator can make at its size, in every order and timing that the model
allows, so a passing run is not a sample.

Message model
-------------

``formal/tracker_msgs.m`` holds ``desc_ingest``, ``node_sched``, the slices
(taken as one, since they work in lockstep) and ``dep_tracker``. Each pair of
units talks over an ordered channel, and any rule may fire at any time, so a
message can be delayed for as long as the model likes. A unit that takes a
message its state does not expect stops the run with an error.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Channel
     - Messages
     - Meaning
   * - ``desc_ingest`` to ``node_sched``
     - layer-1 item, layer-2 item, tlast
     - the work item buffer, one item deep
   * - ``desc_ingest`` to ``dep_tracker``
     - consumer, end of list
     - the consumer FIFO, in stream order
   * - ``node_sched`` to slices
     - layer-1 beat, read, last beat, write-back command
     - the broadcast path, which keeps its order
   * - ``node_sched`` and slices to ``dep_tracker``
     - layer-1 issue, layer-2 head, read check, write complete
     - events that the tracker sees, in one order
   * - ``dep_tracker`` to ``node_sched``
     - release, stop
     - reply to a waiting head, or the error stop
   * - slices to ``node_sched``
     - write-back entry ready
     - the dense result has entered the write-back buffer

The slices send write complete only once the macro write has happened. The
write-back buffer holds ``WB_DEPTH`` = 2 entries, and ``node_sched`` issues a
layer-1 item only while it can reserve an entry, so when the buffer is full the
write-back command must go first. In a model without clocks this reservation is
all that is left of the forced write.

The model has 2 tile nodes and 3 rows, and a tile holds up to 2 layer-1 items
and 2 layer-2 items. Counts are chosen at the start of the tile (0 to 2 for
each node). After that ``desc_ingest`` makes up the stream as it goes. Layer-1
items take rows 0 and 1 in order, because rows are alike here, and row 2 is
never written. Every layer-1 item has any consumer list, and every layer-2 item
any node and a neighbor list of at most one row (or none, for degree 0). Streams that break
the descriptor rules are therefore in the model too, with too high or too low
counts, a layer-2 item ahead of its input, or a read of a row whose layer-1
item does not list the node.

Pipeline model
--------------

``formal/tracker_pipe.m`` fires one rule per clock. The rule computes the next
state from the registered tables, in this order:

1. the stuck check on the head item,
2. one consumer decrement from the consumer FIFO,
3. the write applied from the end of the four-edge delay line (done bit set),
4. the beat issued by ``node_sched`` and the write-back command beside it,
5. dense results into the write-back buffer or the packer,
6. the gather of the vector queue head into the dense array,
7. the result stream, whose ``tready`` is free in every clock,
8. the next descriptor item.

Release and the stuck check read the registered count and in-flight value, so a
decrement that brings a count to zero releases the head in the next clock.
There is no bypass anywhere. A write-back is issued in any clock whose beat
does not read the macro of the buffer head. When the buffer is full and the
beat would read that macro, the beat is held for one clock and the write goes
instead. These are the only stalls and bypasses in the model.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Table or stage
     - Design
     - Model
     - Note
   * - tile nodes
     - 128
     - 3
     - consumer lists up to 3 entries
   * - rows, embedding macros
     - 512, 2
     - 4, 2
     - rows 0 and 1 in one macro, rows 2 and 3 in the other
   * - layer-1 items in the tile
     - any
     - 3
     - rows 0, 1 and 2 in that order; row 3 is never written
   * - layer-2 items in the tile
     - any
     - 2
     - degree 0, or degree 1 or 4 on one row
   * - layer-1 degree
     - 0 to 4096
     - 1 or 4
     -
   * - vector queue
     - 4
     - 1
     -
   * - dense period, dense latency
     - 64, 76
     - 2, 3
     - in clocks
   * - write-back buffer
     - 2
     - 2
     - as designed
   * - write to done bit
     - 4
     - 4
     - ``BCAST_TO_PORT`` + 1, as designed
   * - packer
     - 2
     - 1
     - in nodes
   * - consumer FIFO
     - see decisions
     - 4
     - one full list plus one entry

All latencies of the slices are folded into the issue clock. A read and a
write-back command take the same path to the macro, so their order at the macro
is their order of issue, and we mark a row as written in the clock of its
write-back command.

The 128-consumer case is scaled to a layer-1 item whose list holds every tile
node (3 of 3). What matters is that its decrements take longer than the
spacing of write-backs, and 3 decrements against a dense period of 2 clocks is
a larger ratio than 128 against 64 in the design, so the next item's write can
be applied while the tracker still decrements the last one.

The pipeline model adds counts to the pending table as each consumer list is
parsed, not from the count beats. For a stream that keeps the order rule this
gives the same table at every read of it, and it saves choosing a count per
node at the start. The model therefore leaves out streams in which a layer-1
item lists a node whose layer-2 item came before it. Two count faults are
still started, one input too many or one too few for node 0. A layer-2 item
reads either a row whose layer-1 item lists its node or row 3, which no layer-1
item writes.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check in both models
   * - ownership
     - an invariant: a done bit is set only for a row whose macro write has
       happened, so a released item never reads a row before its write
   * - data
     - a read of a row before its write marks the item's result as stale. At
       the end of the tile every stale result that was sent must belong to an
       item that raised ``not_done``, and a legal tile has no stale result
   * - order
     - every result leaves in layer-2 stream order
   * - deadlock
     - a liveness property: from every state the tile can still end, normally
       or with an error. Rumur's stuck detection also fails a state with no
       rule to fire
   * - legal tiles
     - a tile that keeps every descriptor rule ends without an error and sends
       every result, whatever the result stream does
   * - error rules
     - a count too low ends the tile with an error (``underflow``, or
       ``not_done`` if a read came first), a count too high ends it with
       ``stuck`` when a layer-2 item of that node follows, a layer-2 item ahead
       of its input ends it with ``stuck``, and a read of a row that is never
       written ends it with ``not_done``

Both models have cover points, and a cover that is never reached fails the
run. In the message model they show a read of a row before its write, a
write-back behind a full buffer, a release while consumer entries still wait,
and each error. In the pipeline model they show that a decrement and a release
meet in one clock,
that the last decrement lands while the head item waits on that count, that a
write is applied while an older item still decrements, that a forced write
takes its bubble, that a long result stall backs up to issue while
a layer-1 item is in flight, and that each error is reached.

Results
-------

Both runs used two threads on the project machine, with the verifier compiled
at ``-O2 -mcx16``. The times include the liveness pass, which takes longer than
the search itself.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``tracker_msgs``
     - 8,505,857
     - 30,826,461
     - 139 s
     - no error, every cover reached
   * - ``tracker_pipe``
     - 3,496,693
     - 5,324,212
     - 222 s
     - no error, every cover reached

``make -C formal model-bad`` builds four broken copies, each with one constant
changed, and passes only if every copy ends with a counterexample. It took
42 s in all. The copy
without the stuck check is cut to one item of each layer and has no cover
points, because a failing liveness pass at full size runs past five minutes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Variant
     - Change
     - Counterexample
   * - ``msgs_dense``
     - write complete sent when the dense result enters the write-back buffer
     - ownership fails: a done bit is set while the row's write-back still
       waits in the buffer
   * - ``pipe_dense``
     - the delay line fed from the dense result instead of the write-back
       command
     - ownership fails in the same way
   * - ``pipe_flight``
     - in flight ends when the write is applied instead of at the last
       decrement
     - a legal tile ends with ``stuck``: a layer-1 item for row 0 with
       consumer node 0, then a layer-2 item of node 0. The write is applied,
       in flight drops to 0, and in the next clock the head still sees count 1
       because the decrement lands one clock after the write
   * - ``pipe_nostuck``
     - no stuck check
     - liveness fails: node 0 is declared with one input too many, and its
       layer-2 item waits at the head forever once the layer-1 item before
       it has finished

The models as written found no fault in the rules. Each counterexample above
came from a broken copy and becomes a testbench case, listed below.

What the models leave out
-------------------------

- Descriptor parsing beyond the tracker: the ``degree``, ``format`` and
  ``header_in_tile`` errors, neighbor and consumer beats as such, and the
  header and count beats (the message model starts after them).
- ``ERROR.item``, and which code is kept when two errors are found in one clock.
- Data values. A row is either new or stale, and only that is tracked.
- Loads, BIST, resets and the next tile. Each run covers one tile from its
  header to its end.
- In the message model, layer-2 items that read two rows, because the run
  with them (19,168,060 states) did not finish its liveness pass in time. Its
  safety properties passed in 86 s.
- In the pipeline model, descriptor stalls: beats come back to back while the
  item buffer has room. Timing varies through degrees 1 and 4 and through the
  result stream instead. A run with free descriptor stalls searched more than
  15 million states without an error, but its liveness pass did not finish
  within five minutes.

Decisions the specification must state
--------------------------------------

The models need these rules, and the interface specification does not yet
give all of them.

1. A layer-1 item has finished only when its last decrement has been applied.
   ``tile_done`` waits for it, so a tile whose last item is a layer-1 item
   with many consumers ends after its decrements.
2. A layer-1 item with no consumers is in flight until its write is applied.
3. The last decrement of an item and the end of its flight take effect on the
   same clock edge. The release and the stuck check read both from the same
   registered state. Without this a legal item right behind its input stops
   with ``stuck`` (variant ``pipe_flight``).
4. A release happens in the clock after the count reaches zero. There is no
   bypass from a decrement to the release.
5. Decrements are applied in layer-1 issue order. The write-back buffer, the
   delay line and the consumer FIFO are all in that order, so the consumer
   entries at the head of the FIFO always belong to the oldest applied write.
6. ``desc_ingest`` parses a layer-1 item only when the consumer FIFO has room
   for its whole list, and the descriptor stream waits otherwise. The FIFO
   needs at least 128 entries (the longest list), or an item that cannot fit
   waits forever.
7. After an error the tracker applies no further decrement, and the rest of the
   tile, including the remaining consumer entries of a partly parsed item, is
   dropped. Issued items still write back and send their results, and the tile
   ends when they have. The consumer FIFO is empty when the next tile starts.
8. A count that is too high is found only when a layer-2 item of that node
   reaches the head. Otherwise the tile ends without an error.
9. A count that is too low gives ``underflow`` at the extra decrement, or
   ``not_done`` first if the early-released item reads a row that is not yet
   done.
10. A read that does not wait for its release can raise ``not_done`` during the
    four clocks between a row's write-back command and its done bit, although
    the macro already holds the new row. Only an illegal stream can do this.
11. A forced write is taken only when the buffer holds ``WB_DEPTH`` entries and
    the beat of that clock reads the macro of the buffer head. A write-back
    whose macro is free in that clock goes beside the beat.

The message model also shows why done may follow the macro write and still
give a safe release: reads and write-back commands reach the slices in issue
order. A done bit taken from the dense result instead breaks ownership
(``msgs_dense``, ``pipe_dense``).

Testbench cases
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - From
     - Case
   * - ``pipe_flight``
     - A layer-2 item placed right after its only input, once with one
       consumer and once with 128 consumers. No error, and the result is
       correct.
   * - ``pipe_dense``, ``msgs_dense``
     - Two layer-1 results for rows 0 to 255 waiting while a long layer-2
       item reads rows 0 to 255, so that the buffer fills and takes a forced
       write. A later layer-2 item that reads those rows must see the new rows.
   * - ``pipe_nostuck``
     - A count one too high with a layer-2 item of that node: ``stuck`` and
       ``tile_done``. The same count with no such item ends without an error.
   * - cover points
     - A layer-1 item whose consumers are nodes ``a`` and ``b``, with the
       layer-2 item of ``a`` at the head, so that the release of ``a`` meets
       the decrement of ``b`` in one clock.
   * - cover points
     - A long stall of ``m_axis_emb`` while a layer-1 item is in flight and a
       layer-2 item waits. No ``stuck``.
   * - error rules
     - A count one too low (``underflow``), an early release that reads a row
       not yet done (``not_done``), and a read of a row that no layer-1 item
       writes (``not_done``, result still sent).

Running
-------

``make -C formal model`` runs both models and fails on any error, deadlock,
unreached cover or a run past five minutes (``LIMIT``, in seconds).
``make -C formal model-bad`` runs the broken copies. Both take ``THREADS``
(default 2) and write into ``BUILD`` (default ``build/formal``). Rumur comes
from the Debian package ``rumur``.

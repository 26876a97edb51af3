release2_0_trial: the released databases at 0.666 ns, timing part
=================================================================

The first steps of the 1.5 GHz trial (plan, section Release 2.0; design
review G4), on the released databases without any new layout: the 1.1 slice
(final DEF b288b927…) and the 1.2 top (035349bc…), each on its extracted
parasitics, with each level's functional SDC at ``clk`` 0.666 ns and
``s_axil_aclk`` 1.332 ns (``make trial-r2_0-timing``, which also replaces the
period-bound delays of 0.709 ns; the absolute port budgets stay). These are our
own reports (one RC extraction, OpenROAD's timer), not the sign-off command's.
The IR part (G1), the ``REVISION`` case analysis at 0x0200 (G2) and the
decision between an ECO and a new implementation are not done yet.

Setup at SS before any change
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS
     - TNS
     - Endpoints that miss
     - Where they are
   * - slice
     - -26.3 ps
     - -1,857 ps
     - 239
     - 142 ``mac_array`` products, 20+13+6 requantizer stages, 13 column
       sums, 9 accumulators, 6 ``nbr_agg`` sums
   * - top
     - -32.0 ps
     - -3,324 ps
     - 225
     - 94 descriptor input registers (``desc_ingest.port_data``) and 55 load
       input registers (``load_dist.in_data``), the rest in the gather, the
       register file's read data and the tracker

The top's worst paths are port inputs: their budgets are absolute (355 ps for
descriptors, 285 ps for loads), so the 43 ps that the period loses come off
the wire inside the block, about 150 um of unregistered M7 from the south
pins (the 1.x finding).

In-place SLVT swaps (G4)
------------------------

``make trial-r2_0-slvt`` (``flow/common/slvt_trial.tcl``): in rounds, every
RVT or LVT cell on a path that misses setup at SS takes its SLVT twin (same
footprint, so no metal changes); a swap is undone when any pin of its cell
has less than 15 ps of hold slack at FF in the functional mode, then in the
shift mode; the standing swaps are timed again.

.. list-table::
   :header-rows: 1

   * - Level
     - Swaps made / undone / standing
     - SLVT share of the level's cells
     - Setup at SS after
     - Hold at FF after (functional)
   * - slice
     - 1,931 / 204 / 1,727
     - 3.63% of 47,634
     - +0.4 ps, 0 endpoints miss
     - +6.8 ps (as before; not on a swapped cell)
   * - top
     - 1,457 / 318 / 1,139
     - 1.40% of 81,462
     - -17.3 ps, 7 endpoints miss (TNS -54.6 ps)
     - +10.4 ps

In the top's shift mode our timer gives -27.1 ps of hold at FF with the swaps
and -19.6 ps after 11 are undone; the shift mode's worst hold before any swap
was not measured in this trial, and the sign-off's own figure for the 1.2 top
is +5.0 ps, so this difference is not yet understood. The 7 top endpoints
that still miss are all descriptor port registers (``port_data[25]`` at
-17.3 ps, five other ``port_data`` bits and ``port_user``). Hold cells needed: not counted yet.

What it suggests
----------------

The slice closes at 0.666 ns with about 3.6% SLVT in place, within the 25%
cap, if the sign-off agrees and hold in the shift mode holds. The top does not
close by swaps alone: its port input paths need the first register moved to
the pins or the wire rebuffered, which a metal-only change cannot do, so the
trial points to a new implementation of the top at least (registering the
descriptor and load inputs at the south edge, review row B1's overflow and the
spares at about 1% taken up with it). The decision waits for G1 and G2.

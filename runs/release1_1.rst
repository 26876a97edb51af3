release1_1: the ECO of release 1.1 and its sign-off
===================================================

Release 1.1 adds ``REVISION`` at 0x38 and spare cells to both levels, as an
ECO on the 1.0 databases (plan, section Releases after 1.0). The 1.0
databases are those of the main build, whose top final DEF keeps the release
digest (MD5 83e838bf06815f2fb2f6341646ac861f) and whose slice final DEF
501b2907260a4b36cb150d465f030608. At commit aa86aa2 ``make top-final
slice-final`` found nothing to do on that build, so no 1.0 input has changed.
A rebuild of 1.0 from a clean build folder was not run in this work; the
clean ``make signoff`` of commit beb7732 had reproduced the top's digest.

ECO stages
----------

The slice's stage (``make slice-eco``) takes its 1.0 final database, removes
the fill, creates 36 spare groups at the centres of the registers in each 22
um square, legalizes them into free sites with every start cell locked, routes
the 36 tie nets incrementally and puts the fill back. It runs in about a
minute, and the router ends with 0 violations.

The top's stage (``make top-eco``) does the same with 98 groups and, before
that:

- swaps 12 regular-Vt delay cells on the paths under 15 ps of setup for their
  low-Vt twins, each kept only where hold at FF stays at 15 ps or more
  (``hold41022`` on the path of the flat timing's +0.7 ps among them);
- copies the fan-in cones of ``u_ctrl_regs.resp_rdata[15:0]`` from the ECO's
  synthesis: 172 cells, the 16 tie cells of ``u_revision`` among them, reading
  167 registers through buffers placed at those registers;
- sweeps the 125 gates of the 1.0 cones left without a load;
- places a tie of the other value beside each bit's tie;
- sizes and buffers the copied cones on placed wires with every start cell
  and every net that reaches no new cell held;
- and routes the 601 changed nets again.

Four layout rounds were needed, each judged on our extraction of the routed
top.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Round
     - Worst setup, our extraction
     - Cause and fix
   * - cones copied as synthesized
     - -397.6 ps, ``request_word[0]`` to ``resp_rdata[11]``
     - the copied gates were sized for short wires but spread over the 160
       um of spine where the registers they read sit; the cones were then
       sized and buffered with the rest of the layout held
   * - cones repaired, read straight off the registers
     - -6.2 ps, ``cfg_bist_inject_macro[5]`` to ``spine_inject_macro[3][1]``
     - that register's own path now carried the cone's wire; each register
       is read through a buffer placed beside it
   * - with those buffers
     - -7.7 ps, inside a copied cone, through an ``OAI22xp5``
     - the repair had not been given the layout's dont-use list, and the
       placed estimate read the cones 20 ps better than the routed
       extraction; the list is now set and the repair aims 45 ps past the
       target
   * - dont-use list and margin
     - +11.0 ps, hold +27.7 ps (functional)
     - sign-off then stopped on a buffer and its net having one name, and the
       nets were renamed (``eco_r1_1_tap_N_out``); the layout's timing did not
       change

Sign-off
--------

Both configurations ran whole, the slice first with eight jobs (16 minutes)
and the top with ten (65 minutes), each with ``--record``, so ``record`` was not
judged and runs/signoff.csv now holds their rows beside 1.0's.

.. code-block:: text

   agg_slice_r1_1
   PASS  frozen       6 of 6 items passed, 117 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  bench        15 of 15 items passed, 505 s
   PASS  drc          3 of 3 items passed, 901 s
   PASS  ir           2 of 2 items passed, 940 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS agg_slice_r1_1: 30 passed; not applicable: antenna, levels, faults, record

   risnjak_agg_r1_1
   PASS  frozen       6 of 6 items passed, 346 s
           note: placement: frozen.except allows 125 changes
           note: clock_tree: frozen.except allows 196 changes
   PASS  slack        42 of 42 items passed, 292 s
   PASS  clocks       16 of 16 items passed, 1227 s
   PASS  drc          3 of 3 items passed, 3196 s
           note: the deck ran on 541 of the die's 2701 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS risnjak_agg_r1_1: 31 passed; not applicable: antenna, faults, record

Then each level ran ``signoff run --release`` into a folder of its own: the
slice with four jobs beside the top's sign-off, ending SIGNOFF PASS with 31
checks, and the top with fourteen jobs from 17:14 to 17:57 UTC, ending
SIGNOFF PASS with 32. Both judged ``lock``, ``frozen``, ``rebuilt`` and
``record``, and the top ``levels``.

.. code-block:: text

   risnjak_agg_r1_1 --release
   PASS  drc          3 of 3 items passed, 2568 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS risnjak_agg_r1_1: 32 passed; not applicable: antenna, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.0
   * - slice setup at SS, hold at FF
     - +23.5 ps, +7.0 ps
     - +23.5 ps, +7.3 ps
   * - slice IR, VDD and VSS
     - 0.68%, 0.64%
     - 0.68%, 0.64%
   * - slice utilization
     - 62.85%
     - 62.6%
   * - slice cells added, removed, moved; nets rerouted
     - 468, 0, 0; 98
     -
   * - top setup at SS
     - +10.7 ps
     - +9.9 ps
   * - top hold at FF, functional and shift
     - +10.4 ps, +5.0 ps
     - +10.4 ps, +3.9 ps
   * - port registers from the mean clock arrival (limit 35.45 ps)
     - 19.9 ps
     - 19.9 ps
   * - top clock skew, latency
     - 48.8 ps, 588 ps
     - 48 ps, 588 ps
   * - top IR, VDD and VSS
     - 1.48%, 1.54%
     - 1.48%, 1.54%
   * - both levels' IR added, at 1.25 times the virus power
     - 2.70%, 2.73%
     - 2.70%, 2.73%
   * - top cells added, removed, resized, moved; nets rerouted
     - 1,535, 125, 12, 0; 1,504
     -

The thin margins of 1.0 did not get thinner. Setup gained 0.8 ps, shift hold
1.1 ps, and the port registers stay 19.9 ps from the mean arrival; the 12
delay-cell swaps gave the setup and did not reach the shift-hold path. The
top reroutes 1,504 nets where the ECO destroyed the wires of 601, because the
router also moves wires beside the changed ones.

Own checks
----------

``make eco-own-checks`` ran the 1.0 own checks on the 1.1 layouts and the
patched RTL, and the ECO's own checks. All passed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - flat timing across both levels
     - SS: insertion 587.0 ps, skew 45.5 ps, setup +2.0 ps (1.0: +0.7), hold
       +27.7 ps; FF: 386.6 ps, 48.9 ps, hold +9.4 ps
   * - SLVT share
     - 0.00% of 462,534 cells
   * - virus to sustained power
     - 1.286 (397.2 mW against 308.8 mW), slice alone 1.243
   * - scan shift
     - 16 chains of 5,543 or 5,544 flip-flops through both levels and the
       slice's 2, 0 mismatches; 772 spare flip-flops (72 per slice and 196 at
       the top) counted apart
   * - memory BIST on the final netlists
     - 9 of 9 runs
   * - spares
     - slice 36 groups, 468 cells (0.98% of 47,634), farthest register 16.8
       um; top 98 groups, 1,274 cells (1.56% of 81,462), 15.7 um
   * - REVISION ties
     - 16 bits, value 0x0101, each opposite tie 0.16 to 0.80 um away (first
       written here as 0.42 um; the check's table, read again in record
       ``release1_1_clean``, gives 0.80 um for bit 10)
   * - four-state reset check
     - clean on the patched RTL

Not run or not checked
----------------------

- A clean ``make signoff`` from an empty build folder was not run for this
  record; the 1.0 databases came from the main build (see above), and the ECO
  stages and both sign-offs ran on it. Such a run of the release commit
  f46f44c followed, and reproduced all four final DEF digests (record
  ``release1_1_clean``).
- The top's DRC deck ran on 541 of 2,701 windows, as in 1.0.
- The global route's overflow was not measured again; the ECO's incremental
  route reports its own count only.
- The top has 1.56% spares, more than the 1% aimed at, because its registers
  fill a 40 um band along the spine.

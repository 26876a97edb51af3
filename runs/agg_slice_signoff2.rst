agg_slice whole sign-off, passed
================================

The first whole run (record agg_slice first whole sign-off) failed only
``gatesim``, on an assertion of the top's RTL that fired from random and
all-ones start states before reset had acted, and ``record``, which had no row
yet. The assertions now also disable on the core reset synchronizer or the
slice's reset pin, and the bench's reset pins fall at time 0 (commit
55c98aa). That changed no synthesized logic of the slice, so the routed
layout of that record stood. A run with ``--record`` then passed everything
but the two pending rows, which were removed, and wrote ``runs/signoff.csv``.
The run below, on commit 26a0fb5 with eight jobs in 17 minutes, is the first
SIGNOFF PASS of the slice.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 169 s
   PASS  routing      6 of 6 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 703 s
   PASS  coverage     3 of 3 items passed, 880 s
   PASS  ir           2 of 2 items passed, 912 s
   PASS  drc          3 of 3 items passed, 913 s
           note: 23228 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 917 s
   PASS  mutants      2 of 2 items passed, 1002 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS agg_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup and hold slack (SS, FF, both modes)
     - +23.5 ps, +7.3 ps
     - 0
   * - Mean clock latency, skew (SS)
     - 256 ps, 33 ps
     - 300 ps and 50 ps in the plan
   * - Static IR drop at the virus power
     - 0.68% (4.29 mV)
     - 1.0%
   * - Power on the virus run
     - 66.2 mW
     -
   * - Utilization (routed)
     - 62.6%
     - 63% within 2 points
   * - Synthesized and placed cells
     - 40,449 and 47,166
     - 76,000 (ceiling)
   * - Router violations
     - 0
     - 0

Gate-level simulation ran all twelve bench runs, memory BIST among them, on
the synthesized and the final netlist from three random starts and all ones.
Power and IR drop are estimates, since the SRAMs have typical-only views and
count only their stated power. The slice is tested where it stands, by the
top's bench, and its views are what the top is timed with; flat timing across
both levels has not been run.

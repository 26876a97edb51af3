release1: release runs of both levels
=====================================

After ``make signoff`` had passed at both levels (record
``risnjak_agg_signoff4``), ``signoff run --release`` ran at each level on the
same build, one at a time, from a checkout of commit 9612b41 in the project's
usual place, so that ``lock`` compared the locked limits. The slice ran with
eight jobs, the top with twelve.

agg_slice
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 121 s
   PASS  lvs          7 of 7 items passed, 158 s
   PASS  rtl          7 of 7 items passed, 490 s
   PASS  drc          3 of 3 items passed, 845 s
   PASS  ir           2 of 2 items passed, 891 s
   PASS  mutants      2 of 2 items passed, 946 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

risnjak_agg
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  slack        42 of 42 items passed, 288 s
   PASS  rtl          6 of 6 items passed, 500 s
   PASS  power        4 of 4 items passed, 513 s
   PASS  gatesim      24 of 24 items passed, 523 s
   PASS  routing      6 of 6 items passed, 797 s
   PASS  mutants      2 of 2 items passed, 844 s
   PASS  ir           2 of 2 items passed, 864 s
   PASS  lvs          7 of 7 items passed, 927 s
   PASS  clocks       16 of 16 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 2448 s
           note: the deck ran on 541 of the die's 2701 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS risnjak_agg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top ran from 08:08 to 08:50 UTC. ``record`` found every main figure within
2% of those that ``make signoff`` had written to ``runs/signoff.csv``.

Exit criteria of release 1.0
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Criterion
     - This run
   * - SIGNOFF PASS at both levels, nothing open
     - agg_slice 29 checks, risnjak_agg 30 checks, ``signoff/pending`` empty
   * - static IR within 3% per rail at 1.25 times the virus power
     - 2.16% (VDD) and 2.18% (VSS) at the virus power with both levels'
       drops added, which is 2.70% and 2.73% at 1.25 times, since the drop is
       linear in the current (top 1.48% and 1.54%, slice 0.68% and 0.64%)
   * - virus to sustained standard-cell power ratio recorded
     - 1.286 on the final netlists of the top and its slices (``make
       check-power-top``), 1.243 for one slice alone; SRAM power is from
       typical-only views and every figure is an estimate
   * - memory BIST and scan shift on the final netlists
     - BIST 9 of 9 runs, scan shift through the top's 16 chains and the
       slice's 2, all passing on this build (``risnjak_agg_signoff4``)

The release is the build of ``risnjak_agg_signoff4`` (sources and flow of
commit 2d2c59a) with the configuration and records of commit 9612b41, which
the release runs read.

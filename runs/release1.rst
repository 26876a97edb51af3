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

TOP_RELEASE

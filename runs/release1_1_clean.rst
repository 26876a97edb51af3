release1_1_clean: make signoff of release 1.1 from an empty build folder
========================================================================

``make signoff`` ran once on a clean checkout of commit f46f44c (release 1.1),
with an empty build folder, the default thread counts (eight for the layouts
and eight jobs for each sign-off) and the locked limits in ``signoff/``. It
started at 20:45:43 UTC on 2026-12-23 and ran, in order, the 1.0 layouts of
both levels, their sign-off and own checks, the 1.1 ECO stages on those
databases, the 1.1 sign-off of both levels and the 1.1 own checks
(``make signoff-eco``). Nothing else ran on the machine beside it. The log
was kept outside the repository; the figures below are copied from it and
from the sign-off command's output.

An earlier run of the same commit was stopped by a restart of the machine
while it built the slice's 1.1 views. Its 1.0 half gave the same DEF digests
and sign-off results as this run, and the same figures where they were read
(the top's flat timing, scan shift, BIST and power ratio); it is not counted
here.

Digests
-------

Each final DEF has the digest of the build from which the release was made
(``release1_1`` for 1.1, ``risnjak_agg_signoff4`` for the top's 1.0 DEF).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - DEF
     - MD5
   * - slice 1.0, ``agg_slice/6_final.def``
     - 501b2907260a4b36cb150d465f030608
   * - top 1.0, ``risnjak_agg/final.def``
     - 83e838bf06815f2fb2f6341646ac861f
   * - slice 1.1, ``agg_slice_r1_1/final.def``
     - b288b927d9dd9e376f9135925563493c
   * - top 1.1, ``risnjak_agg_r1_1/final.def``
     - cdd2335f17edc024f37e5bc6e08e6c11

The 1.1 DEF digests are also those that the committed abstracts name in
their header lines, and ``rebuilt`` held the abstracts to the views of this
run at both 1.1 levels.

Times and results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Step
     - UTC
     - Result
   * - slice 1.0 layout to views
     - 20:45 to 20:47
     - final DEF as above
   * - ``signoff run signoff/agg_slice.toml``
     - 20:47 to 21:04
     - SIGNOFF PASS, 29 checks (lock and record among them); not
       applicable: frozen, antenna, rebuilt, levels, faults
   * - slice floorplan and equivalence
     - 21:04
     - utilization 62.6%; eqcheck EQUIVALENT
   * - slice own checks
     - 21:04 to 21:05
     - SLVT 0 of 47,166 cells; four-state reset check clean; scan shift 2
       chains, 0 mismatches; power ratio 1.243
   * - top 1.0 layout to final
     - 21:05 to 21:11
     - after the two timing ECO passes, our extraction: setup +11.90 ps,
       hold +27.74 ps
   * - ``signoff run signoff/risnjak_agg.toml``
     - 21:11 to 22:08
     - SIGNOFF PASS, 30 checks (lock and record among them); not
       applicable: frozen, antenna, rebuilt, faults
   * - top floorplan, routed nets, supply, equivalence
     - 22:08
     - all passed; eqcheck EQUIVALENT
   * - top own checks
     - 22:08 to 22:21
     - see the table below
   * - 1.1 ECO stages and views of both levels
     - 22:21 to 22:23
     - slice: router 0 violations; top: 1,551 cells new, 125 removed, 601
       nets routed again, router 0 violations, our extraction setup +11.01
       ps, hold +27.71 ps
   * - generated 1.1 configurations
     - 22:23
     - identical to the committed ones
   * - ``signoff run signoff/agg_slice_r1_1.toml``
     - 22:23 to 22:37
     - SIGNOFF PASS, 31 checks (lock, rebuilt, frozen and record among
       them); not applicable: antenna, levels, faults
   * - ``signoff run signoff/risnjak_agg_r1_1.toml``
     - 22:37 to 23:32
     - SIGNOFF PASS, 32 checks (lock, rebuilt, frozen, levels and record
       among them); not applicable: antenna, faults
   * - ``make eco-own-checks``
     - 23:32 to 23:47
     - all passed; see the table below

The whole run took 3 hours and 2 minutes and ended with exit status 0.

Both 1.1 sign-offs ran with ``lock`` and ``record`` judged, so they count 31
and 32 checks where the ``release1_1`` runs, which wrote their figures with
``--record``, counted 30 and 31. ``record`` passed, so their figures match
that record: slice setup +23.5 ps and hold +7.0 ps, top setup +10.7 ps and
hold +5.0 ps (the shift mode at FF), top IR 1.54% at its worst. The mutants
check left the same four survivors as before, two at each level
(``doc/verification.rst``, section Coverage and mutants).

Own checks of the 1.0 top
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - flat timing across both levels
     - SS: insertion 586.6 ps, skew 45.5 ps, setup +0.7 ps, hold +27.7 ps;
       FF: 385.4 ps, 48.0 ps, hold +9.4 ps
   * - SLVT share
     - 0 of 457,364 cells
   * - scan shift
     - 16 chains of 5,543 or 5,544 flip-flops, 0 mismatches
   * - memory BIST on the final netlists
     - 9 of 9 runs
   * - virus to sustained power
     - 1.286 (397.182 mW against 308.806 mW)

These are the figures of ``risnjak_agg_signoff4`` and ``release1``.

Own checks of release 1.1
-------------------------

``make eco-own-checks`` on the 1.1 layouts and the patched RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - flat timing across both levels
     - SS: insertion 587.0 ps, skew 45.5 ps, setup +2.0 ps, hold +27.7 ps;
       FF: 386.6 ps, 48.9 ps, hold +9.4 ps
   * - SLVT share
     - 0 of 47,634 slice cells, 0 of 462,534 in both levels
   * - four-state reset check
     - 0 of 600 cycles with an unknown control output
   * - scan shift
     - slice 2 chains of 4,479 flip-flops, top 16 chains of 5,543 or 5,544,
       0 mismatches; 72 spare flip-flops in the slice and 772 in both
       levels counted apart
   * - memory BIST on the final netlists
     - 9 of 9 runs, 0 unknown values
   * - virus to sustained power
     - 1.286 (397.225 mW against 308.844 mW); slice alone 1.243
   * - spares
     - slice 36 groups, 468 cells (0.98% of 47,634), farthest register from
       a spare of each kind at most 16.83 um; top 98 groups, 1,274 cells
       (1.56% of 81,462), at most 15.66 um (limit 30 um)
   * - REVISION ties
     - 0x0101; each bit's nearest tie of the other value 0.16 to 0.80 um
       away between cell origins (limit 5 um), bit 10 the farthest

The ``release1_1`` record and the README had given the REVISION tie distances
as 0.16 to 0.42 um, and the integration guide as within 0.5 um. The check's
table on this run, whose top DEF has the same digest, reads 0.51 um for bit 8
and 0.80 um for bit 10, so those figures were wrong and now read 0.16 to 0.80
um.

Pictures
--------

After the run, ``make eco-pictures`` (commit 939d2c4) drew
``doc/images/agg_slice_r1_1.png``, ``doc/images/risnjak_agg_r1_1.png`` and
``doc/images/risnjak_agg_r1_1_spine.png`` from this build's 1.1 final DEFs,
whose digests were the same before and after it. It drew 468 spare cells and
8,958 registers in the slice, and 1,274 spare cells, 17,044 registers and 32
REVISION ties in the top, the ties within x 116.75 to 141.59 um and y 186.57
to 191.70 um. The same script exits 1 on the 1.0 top's DEF, which has no
spare cell.

Not run or not checked
----------------------

- ``signoff run --release`` was not run again on this build. The release runs
  of record ``release1_1`` were made on a build whose final DEFs have the
  digests above.
- The DRC deck ran on the windows that the command draws: 58 of the slice's
  288 and 541 of the top's 2,701, at both releases, as in the earlier runs.

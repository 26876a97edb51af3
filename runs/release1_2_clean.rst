release1_2_clean: make signoff of release 1.2 from an empty build folder
========================================================================

``make signoff`` ran once on a clean checkout of commit 3cdc545, the last
commit that changes the build, checks or make targets of the 1.2 hand-off
(later commits add records, docs and the release 2.0 trial's own targets), with
an empty build folder, the default thread counts (eight for the layouts and
eight jobs for each sign-off) and the locked limits in ``signoff/``. The
checkout stood beside the usual one, so the command's ``lock`` check compared
it with the locked files and passed. ``make signoff`` now runs ``make
signoff-r1_2`` (``RELEASE := r1_2``). It started at 08:11:20 UTC on
2026-12-24 and ended at 09:50:27 with exit status 0, after 99 minutes. A
fifth DRC draw of the 1.2 top (seed 14, four jobs, record ``release1_2``) ran
beside it for the first 87 minutes, so 12 of the machine's 15 cores were in
use; nothing else ran. The log was kept outside the repository; the figures
below are copied from it and from the sign-off command's output.

Digests
-------

Every final DEF has the digest of the build from which its release was made.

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
   * - top 1.2, ``risnjak_agg_r1_2/final.def``
     - 035349bcef90ac1e401c0485b92eee9f

Times and results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Step
     - UTC
     - Result
   * - 1.0 layouts of both levels, the 1.1 ECO stages and views, the 1.2
       sources, synthesis, stage and views (``eco-views``,
       ``top-eco-r1_2-views``)
     - 08:11 to 08:22
     - final DEFs as above
   * - generated 1.2 configuration (``eco-configs-r1_2-check``)
     - 08:22
     - identical to the committed one
   * - ``signoff run signoff/agg_slice_r1_1.toml``
     - 08:22 to 08:37
     - SIGNOFF PASS, 31 checks (lock, rebuilt, frozen and record among them);
       not applicable: antenna, levels, faults
   * - ``signoff run signoff/risnjak_agg_r1_2.toml``
     - 08:37 to 09:35
     - SIGNOFF OPEN, 32 checks passed (lock, rebuilt, frozen, levels, faults
       and record among them); open: goals, on the two 'tool:' rows
       ``cells_added`` and ``cells_removed`` alone (10 of 12 items passed);
       not applicable: antenna; drc 3,455 s on 541 of 2,701 windows
   * - ``make eco-checks-r1_2``
     - 09:35 to 09:50
     - every check passed; see below

``record`` passed in both runs, so their figures match the recorded ones:
slice setup +23.5 ps and hold +7.0 ps, top setup +12.4 ps, hold +10.4 ps
(functional) and +5.0 ps (shift), top IR 1.48% and 1.54%.

Own checks of release 1.2
-------------------------

The figures equal those of ``make eco-checks-r1_2`` on the release build
(record ``release1_2``, section Own checks on the 1.2 layout).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - SLVT share
     - slice 0.00% of 47,634 cells; block 0.00% of 462,534
   * - reset from an unknown start
     - XCHECK PASS
   * - scan shift
     - slice 2 chains, block 16 chains, 0 mismatches
   * - power ratio
     - slice 1.243, block 1.286
   * - flat timing
     - SS: 587.0 ps insertion, 45.5 ps skew, setup +2.9 ps, hold +27.7 ps;
       FF: 386.6 ps, 48.9 ps, setup +162.4 ps, hold +9.4 ps
   * - memory BIST on the final netlists
     - 9 of 9 runs, 5,125 to 5,149 cycles
   * - ``REVISION`` ties
     - 0x0102
   * - cells kept
     - 0 added, 0 removed of 251,773
   * - spares
     - slice 468 free; top 1,274, 1,273 free and ``spare_g013_buf_b`` in
       use, as the release names
   * - top floorplan, and the same on the planted fault
     - passed; fails, as it should, on the DEF with a functional flip-flop
       off its chain
   * - clock-gate bench
     - BENCH PASS on all twelve runs; 196 to 588 idle cycles checked in
       each, except ``virus``, with 0

CI
--

On an otherwise idle machine, ``.ci/run`` on a clean clone of the same
commit, with an empty HOME, passed in 1,222 s (20.4 minutes, 07:50 to 08:11
UTC).

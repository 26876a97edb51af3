release1_2: metal-only ECO of the top at REVISION 0x0102
========================================================

Release 1.2 rewires the top's 1.1 layout (final DEF cdd2335f…, record
``release1_1_clean``) with ``make top-eco-r1_2``: bits 0 and 1 of
``REVISION`` move to their open ties, and a spare BUFx4 fixes the read-data
path that the new bit 1 exposes. The scratch routing holds the other 83,103
nets as special wiring and routes 6 nets with 0 violations, in about 10 s on 8
threads. The stage ran twice from the same inputs with the same final DEF
(MD5 035349bcef90ac1e401c0485b92eee9f), and again after the tie procedures
moved to ``flow/risnjak_agg/revision_ties.tcl``, with the same digest.

::

   eco r1_2: bit 0 net eco_r1_1_net_017045_ from u_ctrl_regs.u_revision._15_ to revision_alt_0, 0.42 um apart
   eco r1_2: bit 1 net eco_r1_1_net_017046_ from u_ctrl_regs.u_revision._01_ to revision_alt_1, 0.16 um apart
   eco r1_2: spare spare_g013_buf_b, 2.83 um from the point asked, drives eco_r1_2_decode_far
   eco r1_2: 6 nets to route, 83103 held as special wiring, 0 without wires
   eco r1_2: 0 router violations
   changed layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

Cause and fix
-------------

The first trial with the ties alone left three end-of-line violations on M2
beside ``revision_alt_1``, whose access track carried bit 2's wire. Releasing
that net (M1, V1 and M2 only) to the router cleared them. Its timing report
then showed read-data bit 1 at -15.8 ps at SS: with the tie at 1, the path from
the address decode's OR3x2 through B1 of the cone's OA332x1 is no longer held
off by a constant. A spare BUFx4 on the OA332's 57 um output wire made it worse
(-39.9 ps, the spares being RVT), and one taking all 14 other decode loads
moved the miss to bit 8 (-33.1 ps). The released fix keeps bit 1's B1 and bit
8's A1 on the OR3x2 and gives the other 13 loads to the spare.

.. list-table::
   :header-rows: 1

   * - Slack in ps, setup at SS / hold at FF
     - 1.1
     - ties alone
     - 1.2
   * - ``resp_rdata[1]``
     - +33.2 / +65.3
     - -15.8 / +65.3
     - +24.9 / +65.3
   * - ``resp_rdata[8]``
     - +12.5 / +50.0
     - +12.4 / +50.0
     - +41.4 / +50.0
   * - ``port_data[7]``
     - +11.0 / +30.8
     - +11.0 / +30.8
     - +11.0 / +31.2

These are our own reports (``make eco-r1_2-paths``, one extracted RC corner).
The spare hookup tried on the thinnest port path in a scratch variant took
``port_data[7]`` to -49.1 ps setup and +57.1 ps hold, so it is not released.

Sign-off
--------

The first whole run of ``signoff/risnjak_agg_r1_2.toml`` (``--record``, commit
e4493fd with the stage's final DEF) passed 30 checks and failed two. ``goals``
failed on ``cells_added`` and ``cells_removed``, 2 each against 0: the frozen
check counts the two open ties that 1.2 connects as added and the two it leaves
open as removed, while its ``base_layers`` item reports 0 changes. These two
items stand as 'tool:' rows in ``signoff/pending``, and
``make check-frozen-cells-r1_2`` stands in (251,773 cells in both layouts, 0
added, removed, resized or moved; it fails on the 1.0 and 1.1 pair, where 1.1
added its spares). ``faults`` failed because the clock-gate fault made coverage
end in error, which the command counts as no catch, so the fault is now held to
``make check-gate-bench``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - setup at SS / hold at FF (functional, shift)
     - +10.7 / +10.4, +5.0 ps
     - +12.4 / +10.4, +5.0 ps
   * - port registers from the mean clock arrival (limit 35.45 ps)
     - 19.9 ps
     - 19.9 ps
   * - IR drop, VDD / VSS (limit 1.6%)
     - 1.48% / 1.54%
     - 1.48% / 1.54%
   * - frozen: base layers, clock tree, pins, pin order, outline, 9 kept layers
     - (1.1 keeps placement)
     - 0 changes each
   * - nets rerouted (goal at most 7)
     - 1,504
     - 6
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - router and deck violations
     - 0 / 0 (541 of 2,701 windows)
     - 0 / 0 (541 of 2,701 windows)

The whole run with the committed configuration (commit 2e240d0, 03:35 to
04:52 UTC, eight jobs, a CI run beside it for the last half hour) then ended::

   PASS  frozen       14 of 14 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 1591 s
   PASS  drc          3 of 3 items passed, 4602 s
   PASS  faults       1 of 1 items passed, 11 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF OPEN risnjak_agg_r1_2 (not signed off): 32 passed; open: goals; not applicable: antenna

Its figures equal the recorded ones. ``make eco-checks-r1_2`` on the same build
passed: ``REVISION`` 0x0102 from the ties, every 1.1 cell in place, every
register within 30 um of a spare of each kind (the spare now in use is still
counted among the 1,274), and scan shift through all 16 chains with 0
mismatches and the 772 spare flip-flops off them. ``make check-gate-bench``
passed on all twelve runs, and failed on a copy with the planted fault
(65,975 gate edges while idle in ``sustained``). ``make slice-eco top-eco``
afterwards rebuilt nothing, and the 1.0 and 1.1 final DEFs kept their
digests.

DRC draws
---------

The sign-off command's drc check runs the deck on 541 of the top's 2,701
windows a run, drawn with a bias to windows with more wires. Four more draws
ran on the same release layout (final DEF 035349bc…), each with
``signoff run signoff/risnjak_agg_r1_2.toml --only drc --seed N -j 4`` and an
output folder of its own (``make drc-draws-r1_2``); seeds 11 to 13 ran side by
side from 05:47 UTC, seed 14 from 08:11 UTC beside the clean run (record
``release1_2_clean``). Each ended SIGNOFF PARTIAL with drc passed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - drc time
     - Markers judged
     - Markers in stock rules (not judged)
   * - default, in the whole run at 2e240d0 (eight jobs)
     - 541 of 2,701
     - 4,602 s
     - 0
     - 821,562
   * - seed 11 (four jobs)
     - 541 of 2,701
     - 6,197 s
     - 0
     - 822,930
   * - seed 12 (four jobs)
     - 541 of 2,701
     - 6,155 s
     - 0
     - 823,676
   * - seed 13 (four jobs)
     - 541 of 2,701
     - 6,300 s
     - 0
     - 823,636
   * - seed 14 (four jobs)
     - 541 of 2,701
     - 5,220 s
     - 0
     - 820,159

Which windows ran is not written by the command: a run leaves ``drc/windowN.gds``
and ``drc/windowN.lyrdb`` for each window, numbered in the order of the draw,
with the die's coordinates but no record of the window's place, and its report
gives only the count. ``make drc-windows-r1_2`` (``scripts/drc_windows.py``)
tries to place each window from its shapes: the deck's windows are the die cut
into 73 x 37 windows of 9.964 x 9.829 um, and the shapes that a window's edge
crosses end 0.6 um beyond it, so the edges of the layers' boxes vote for a
column and a row. That placed 488 to 499 windows of each of the five draws, but 42 to 53
windows of each draw have too few layer edges on a window's edge to be
placed, and in the default draw two GDS files land on windows already taken;
in some windows the shapes of the lower layers and of the upper layers point
to different places (``window390.gds`` of the default draw: M1 to V1 at x
295.6 um, M4 to M9 at x 269 to 279 um). The union of the draws is therefore
not claimed, and the areas that no draw reached cannot be named from the
output. Every draw has 0 judged markers; a window that no draw checked may
still hold a violation.

::

   run default    drc pass, 541 of 2701 windows, 4602 s, markers 0 (stock 821562); 497 placed by their shapes, 42 not, 2 placed on a window already taken
   run seed11     drc pass, 541 of 2701 windows, 6197 s, markers 0 (stock 822930); 490 placed by their shapes, 51 not, 0 placed on a window already taken
   run seed12     drc pass, 541 of 2701 windows, 6155 s, markers 0 (stock 823676); 488 placed by their shapes, 53 not, 0 placed on a window already taken
   run seed13     drc pass, 541 of 2701 windows, 6300 s, markers 0 (stock 823636); 499 placed by their shapes, 42 not, 0 placed on a window already taken
   run seed14     drc pass, 541 of 2701 windows, 5220 s, markers 0 (stock 820159); 492 placed by their shapes, 49 not, 0 placed on a window already taken
   union: not claimed; the runs do not name their windows, and some windows' shapes place them on no window or on one already taken

Own checks on the 1.2 layout
----------------------------

``make eco-checks-r1_2`` ran at commit 0757f47 on the build of the release
layout, beside the three DRC draws (20.7 minutes), with the 1.2 top and the
1.1 slice, and ended with exit status 0. ``make check-gate-bench``, added to
it at commit 3cdc545, passed on all twelve runs on the same build.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Check
     - Result
   * - SLVT share (``check-slvt``, ``check-slvt-top``)
     - slice 0 of 47,634 cells; block 0 of 462,534 (RVT 329,244, LVT 133,290)
   * - reset from an unknown start (``check-xreset``, 1.2 RTL)
     - XCHECK PASS
   * - scan shift (``check-scan-slice-eco``, ``check-scan-top-r1_2``)
     - slice 2 chains; block 16 chains of 5,543 or 5,544 flip-flops, 0
       mismatches in 5,609 or 5,610 bits each; 772 spare flip-flops off them
   * - power ratio (``check-power``, ``check-power-top``)
     - slice 1.243; block 1.286 (virus 397.225 mW, sustained 308.844 mW of
       standard cells; macros 190.1 and 190.2 mW aside)
   * - flat timing (``check-flat-timing``, 88,686 ``clk`` sinks)
     - SS: insertion 587.0 ps, skew 45.5 ps, setup +2.9 ps, hold +27.7 ps;
       FF: insertion 386.6 ps, skew 48.9 ps, setup +162.4 ps, hold +9.4 ps;
       ``s_axil_aclk`` 588.7 and 300.3 ps, skew 0.9 and 0.8 ps
   * - memory BIST on the final netlists (``check-bist-top``)
     - 9 of 9 runs, 8 with an injected fault, 5,125 to 5,149 cycles, 0
       unknown values
   * - ``REVISION`` ties (``check-revision-ties-r1_2``)
     - 0x0102; opposite ties 0.16 to 0.80 um away
   * - cells kept (``check-frozen-cells-r1_2``)
     - 251,773 cells in 1.1 and 1.2; 0 added, removed, resized or moved
   * - spares (``check-spares-slice``, ``check-spares-top-r1_2``)
     - slice 468 free, 16.8 um; top 1,274 of which 1,273 free and
       ``spare_g013_buf_b`` in use (A on ``eco_r1_1_net_025547_``, Y on
       ``eco_r1_2_decode_far``), farthest register 16.4 um from a free spare
       (BUFx4, ``u_dep_tracker.done_map[494]``); the check fails when the
       spares in use are not those named (seen on the 1.1 and 1.2 DEFs)
   * - top floorplan (``check-top-floorplan-r1_2``)
     - passed; 17,036 of 17,036 functional scan flip-flops in chains, 196
       spare flip-flops counted apart, 0 of them in a chain, scan_en to
       17,081 loads through buffers
   * - the same on a planted fault (``check-top-floorplan-fault-r1_2``)
     - a copy of the DEF with ``bist_rst_n$_DFF_P_`` taken off its chain
       (``load_rst_n$_DFF_P_/SI`` moved to its SI net) fails with
       "functional flip-flop bist_rst_n$_DFF_P_ is in no chain"
   * - clock-gate bench (``check-gate-bench``)
     - BENCH PASS on all twelve runs, 325 clock gates checked

Not run
-------

The 1.2 top has no ``--release`` run, since its two pending rows would fail
the release bars.

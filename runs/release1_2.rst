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

Not run
-------

The 1.2 top has no ``--release`` run, since its two pending rows would fail
the release bars. Flat timing across both levels, BIST on the final netlists
and the power ratio were not run on 1.2; its wiring differs from 1.1 in 6 nets
of the spine, and the sign-off's own timing, power and IR of 1.2 are above.

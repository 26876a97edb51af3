risnjak_agg first whole sign-off
================================

The top was laid out from a clean build of commit 0e14e64 (the slice rebuilt
from synthesis in the same build) and signed off whole on commit fc19596 with
four jobs. The run took 101 minutes, 61 of them in ``drc``. The slice's whole
run on the same build passed (SIGNOFF PASS, 27 checks) and wrote its figures
to ``runs/signoff.csv``.

Layout
------

The pins along the south edge were lengthened to 1.2 um on M7, which took the
router's violations at the stream pins (M6 shorts and V6 spacing) from 120 to 0.
A scripted ECO on the routed database (``flow/risnjak_agg/eco.tcl``) then
repaired setup and hold on extracted parasitics, aiming 10 ps past zero.

.. list-table::
   :header-rows: 1

   * - Stage (SS, flow's own extraction after routing)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Router violations
   * - placement
     - +23.65
     - 0
     -
     -
   * - global route (2 gcell edges over capacity)
     - -53.67
     - -15.85
     - +34.58
     -
   * - detailed route
     - -36.67
     - -1.03
     - +6.09
     - 0
   * - ECO (1,009 cells new, resized or moved, 2,215 nets routed again)
     - +7.58
     - 0
     - +33.99
     - 0

Moving the port registers to the spine edge after global placement was tried
and dropped, because it made placed WNS -83 ps.

Own checks on the final netlists
--------------------------------

- Flat timing (``make check-flat-timing``): insertion 552.9 ps at SS and
  351.3 ps at FF against 640, skew 46.0 and 45.2 ps against 120, both PASS.
  Flat setup at SS read -5.4 ps on ``m_axis_emb_tdata[273]``, because flat
  timing takes a slice register as the port budgets' reference.
- SLVT share: 0% of 461,906 cells, PASS.
- Scan shift through all 16 chains (88,700 flip-flops): PASS, 0 mismatches.

Sign-off excerpt
----------------

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 35 s
   FAIL  crossings    3 of 4 items passed, 83 s
   FAIL  electrical   10 of 13 items passed, 525 s
           fail slew/func/SS: 8 pins over; worst load_slew33427/A 0.3378 ns (at most 0.32)
           fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        40 of 42 items passed, 531 s
           fail setup/func/SS: -0.002124 ns (at least 0), u_all_gather.spine_data[368]$_DFF_P_/QN to u_all_gather.g_column[0].data[368]$_DFF_P_/D
           fail output_hold/shift/FF: -0.007528 ns (at least 0), u_axil_front.req_wstrb[2]$_DFFE_PP_/QN to scan_out[8]
   FAIL  equiv        5 of 6 items passed, 633 s
   FAIL  rtl          4 of 6 items passed, 766 s
   PASS  lvs          7 of 7 items passed, 846 s
   FAIL  ir           0 of 2 items passed, 1290 s
           fail drop/VDD: 9.3844 % (at most 1.4), 59.1 mV at g_slice[1].u_slice (270.054, 74.877)
           fail drop/VSS: 10.556 % (at most 1.4), 66.5 mV at g_slice[0].u_slice (86.022, 74.493)
   PASS  gatesim      24 of 24 items passed, 1570 s
   PASS  mutants      2 of 2 items passed, 3149 s
   PASS  drc          3 of 3 items passed, 6068 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL risnjak_agg (not signed off): 22 passed; failed: equiv, rtl, structure, crossings, ir, slack, electrical

``structure`` and ``crossings`` failed on the configuration: the constant
response bits and the unread address, register and descriptor bits were not
listed, and the reset synchronizers' entry matched no crossing, because the
SDC times the two related clocks together. With those entries added,
``--only structure,crossings`` passed (7 of 7 and 3 of 3) on the same layout.
The other misses are listed in ``signoff/pending``.

Not finished
------------

A layout with a hold buffer at each scan_out port, ``repair_design`` in the
ECO and a setup margin of 20 ps was tried. It changed the placement and gave
-29.6 ps and 196 router violations after detailed routing, and its ECO stopped
on 10 extraction faults (RCX-0577, stream pins touching other nets), so those
changes were not kept. The top's IR drop, about seven times its limit, has not
been analysed.

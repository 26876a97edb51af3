agg_slice first whole sign-off
==============================

We rebuilt the slice from the current RTL through GDS and the hand-off views,
with the outline frozen at a core of 169.884 x 147.960 um (die 172.044 x
150.120 um), and ran every check of the sign-off command on it with eight jobs.
It took four runs of about 16 to 20 minutes each. The last one is open on two
items that the slice's flow cannot mend.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 123 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  routing      6 of 6 items passed, 366 s
   PASS  power        3 of 3 items passed, 841 s
   OPEN  gatesim      0 of 24 items passed, 857 s
   PASS  drc          3 of 3 items passed, 863 s
           note: 23228 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 901 s
           drop/VDD pass 0.68079 % (at most 1), 4.29 mV at clkbuf_leaf_94_clk (24.354, 86.13)
           drop/VSS pass 0.64286 % (at most 1), 4.05 mV at clkbuf_leaf_94_clk (24.354, 86.4)
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN agg_slice (not signed off): 26 passed; open: gatesim, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Synthesized cells
     - 40,449
     - 76,000
   * - Setup slack (func, SS)
     - +23.5 ps
     - 0
   * - Hold slack (FF, both modes)
     - +7.3 ps
     - 0
   * - Mean clock arrival (SS), skew
     - 256 ps, 33 ps
     -
   * - Port register skew (SS)
     - 15.1 ps
     - 35.5 ps
   * - Static IR drop, VDD and VSS
     - 0.68%, 0.64%
     - 1.0%
   * - Power on the virus run (SS)
     - 66.2 mW
     -
   * - Utilization
     - 62.6%
     - 63% within 2 points
   * - Router violations, DRC, LVS opens and shorts
     - 0, 0, 0, 0
     - 0

The 66.2 mW splits into 42.7 mW of macros, 13.1 mW sequential, 5.8 mW clock,
4.6 mW combinational and 1.0 mW leakage. The worst drop sits on a leaf clock
buffer at the corner of the west weight macro and the MAC array, where the
macros block M1 to M4, as the plan expected. Power and drop are estimates,
because the SRAMs count only their Liberty power and the stated 3.0 and
3.5 mW, and slack on paths through them rests on their typical-only views.

Runs that failed
----------------

The first run failed ``electrical`` on one port.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 140 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

The scan stitch connected each scan output straight to the last QN of its
chain and removed what had driven the port, which took the port's own buffer
away with the RTL's constant. ``scan_out[0]`` only passed because a repair
buffer happened to sit on its net. The stitch now keeps the port's buffer and
moves its input, and adds a buffer where the port has none. The second run
then passed everything but ``gatesim`` and ``record`` (setup +20.0 ps, hold
+6.3 ps, drop 0.67%).

We then gave the functional ports the minimum delays that the clock budget
between the levels allows (15 ps on inputs, 5 ps early on outputs, see the
hold record) and rebuilt. The third run failed hold in shift mode only,
because the shift SDC still gave the ports a minimum of 0.

.. code-block:: text

   fail hold/shift/FF: -0.007658 ns (at least 0), gather_in_data[873] to u_io.gather_in_data_q[873]$_DFF_P_/D; 213 of 28026 endpoints miss, by 0.4309 ns in all

Shift reaches the ports through the same top registers on the same tree, so
the shift SDC now keeps the functional minimums, and the fourth run passed
slack on the same layout.

Open items
----------

``gatesim`` fails in every run on the synthesized and on the final netlist
alike, at time 0 and before any output of the slice is judged.

.. code-block:: text

   [0] %Error: dep_tracker.sv:289: Assertion failed in risnjak_agg_tb.dut.u_dep_tracker.counts_before_release: 'assert' failed.

The assertion lives in the top's RTL, which the slice's bench runs around the
slice, and it fires from the random and all-ones start states before reset
has acted. It needs a change in ``dep_tracker``, so it stands in
``signoff/pending``. ``record`` needs a first row in ``runs/signoff.csv``,
which is written once a whole run is clean.

Not checked here: the scan chains by simulation (the sign-off command does not
trace them, and the floorplan check only counts 4,479 flip-flops on each
chain), the DRC deck outside its 58 sampled windows, and devices in LVS, since
ASAP7 has no LVS deck.

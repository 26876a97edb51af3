Flat timing trial on the unrouted top
=====================================

The sign-off command times the top with the slice's Liberty view, so it never
sees a slice register or macro. ``scripts/flat_timing.tcl`` reads the top
netlist and the routed slice netlist together, links ``risnjak_agg`` and puts
the slice SPEF on each of the eight instances. It then measures the clock
arrival at every flip-flop and macro clock pin of both levels, midway between
early and late as the sign-off timing counts it, and reports the setup and hold
slack of the flat design. ``make check-flat-timing`` runs it at the slow and
the fast corner and fails when the insertion delay or skew of ``clk`` misses
the specification's limits (640 ps and 120 ps).

The top was not routed when we ran it, so its SPEF is an estimate. We took the
top layout after its clock tree stage (``4_cts``) and after global routing
(``5_1_grt``), wrote each netlist, and estimated the parasitics with the top's
wire values (``flow/risnjak_agg/set_rc.tcl``), from the placement for the first
and from the global routes for the second (``estimate_parasitics`` with
``-spef_file``). The slice inputs were the routed slice's ``agg_slice.v`` and
``agg_slice.spef``. The same SPEFs serve both corners. The flat design holds
about 450,000 cells after the tree and 460,000 after global routing, and each
corner took 17 to 23 s on four threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Tree stage, SS
     - Tree stage, FF
     - Global route, SS
     - Global route, FF
   * - Slice clock pins
     - 305.3 to 317.5
     - 200.1 to 211.4
     - 338.5 to 354.2
     - 224.1 to 239.2
   * - Slice registers and macros
     - 522.0 to 570.6
     - 317.7 to 349.3
     - 555.3 to 605.2
     - 341.9 to 377.2
   * - Top registers
     - 555.5 to 575.8
     - 344.0 to 370.5
     - 613.3 to 663.3
     - 384.0 to 434.4
   * - ``clk`` insertion (limit 640)
     - 575.8
     - 370.5
     - 663.3
     - 434.4
   * - ``clk`` skew (limit 120)
     - 53.8
     - 52.7
     - 108.0
     - 92.5
   * - ``s_axil_aclk`` registers
     - 612.3 to 613.3
     - 311.9 to 314.1
     - 612.1 to 613.5
     - 311.8 to 314.6
   * - Worst setup slack
     - -56.5
     - 99.2
     - -86.1
     - 111.5
   * - Worst hold slack
     - 16.0
     - 1.5
     - 6.3
     - -26.0
   * - Worst setup and hold slack, paths into the slices
     - 7.5 and 117.1
     - 304.2 and 54.0
     - -4.5 and 127.3
     - 266.0 and 55.3
   * - Worst setup and hold slack, paths out of the slices
     - 0.9 and 68.9
     - 302.6 and 14.9
     - -2.8 and 64.0
     - 325.5 and 20.5
   * - Check
     - pass
     - pass
     - fail
     - pass

After the tree, the arrangement of the plan holds. The top's own registers sit
at the late end of the slices' window, and the paths between the levels meet
hold by at least 54 ps into the slices and 14.9 ps out of them. The figures agree with the top flow's own
clock report for the same database (``clk`` registers at 564.1 ps on average,
``s_axil_aclk`` at 612.9 ps, slice pins from 307.1 to 319.2 ps against our
305.3 to 317.5 ps), and the flat setup slack of -56.5 ps is the top's own
worst path at that stage.

With parasitics from the global routes, the slice pins come 33 to 37 ps later
but the top's own registers come 58 to 88 ps later, and they now lie
entirely behind the slices' registers. The latest sinks are the all-gather's
spine registers.

.. code-block:: text

   FLAT corner=slow clock=clk group=top_registers pins=16974 min_ps=613.3 mean_ps=632.5 max_ps=663.3
   FLAT corner=slow clock=clk group=slice_registers pins=71664 min_ps=555.3 mean_ps=582.9 max_ps=605.2
   FLAT corner=slow clock=clk group=macros pins=48 min_ps=574.0 mean_ps=588.7 max_ps=598.9
   ten latest:
        663.3  u_all_gather.spine_data[639]$_DFF_P_/CLK
        663.3  u_all_gather.spine_data[630]$_DFF_P_/CLK
   FLAT corner=slow insertion 663.3 ps over the limit of 640 ps
   FLAT corner=slow insertion_ps=663.3 skew_ps=108.0 setup_ps=-86.1 hold_ps=6.3 result=FAIL

The top flow times its global-route stage with parasitics estimated from the
placement, so its reports do not show this. The balance between the top's own
branch and the slice pins should be checked on global-route parasitics, or on
the routed top, before the tree is tuned further.

Choices in the script
---------------------

* The SDC ends the core reset's false path at the slice ``rst_n`` pins. Flat,
  those pins are no endpoints and the exception matches nothing, so the
  script repeats it with ``-through``. Without that, the reset paths into the
  slices came out at -282 ps. The same exception written with ``-through`` also
  works with the slice's Liberty view, so the SDC could carry that form alone.
* The slice's constraints derate the SRAM macros by 10% because they have a
  typical view only. The top's constraints never see them, so the script
  repeats the derate.
* The port budgets take their reference register by the mean arrival when the
  SDC is read. Flat, that mean covers the slice registers too (552.0 ps after
  the tree at SS, against 564.1 ps for the top's registers alone), so slack on
  port paths differs a little from the top's own runs.
* Setup and hold slack are reported, never judged. The sign-off command judges
  them at the top level.

Failures seen
-------------

.. list-table::
   :header-rows: 1

   * - Input
     - What the script printed
   * - The make defaults, with no routed top
     - ``FLAT ERROR missing input build/risnjak_agg/6_final.v`` at both corners
   * - Skew limit set to 50 ps on the tree stage
     - ``FLAT corner=slow skew 53.8 ps over the limit of 50 ps`` (and 52.7 ps at
       the fast corner)
   * - The global-route stage with the real limits
     - insertion 663.3 ps over the limit of 640 ps, slow corner
   * - An SDC with ``clk`` alone
     - ``FLAT ERROR no register or macro clock pin of s_axil_aclk found``
   * - No SDC given, a limit of ``640ps``
     - ``FLAT ERROR FLAT_SDC is not set``, ``FLAT ERROR limit '640ps' is not a
       number``
   * - The top SPEF given as the slice SPEF
     - the SPEF reader stops on a net that leaves the slice by a port

Each run exited 1, and where make ran it, make stopped with an error.

Not checked
-----------

* The top is not routed, so every figure rests on estimated top parasitics.
  The detailed-routed figures will differ.
* One slice SPEF serves both corners, as the kit has one set of extraction
  rules. The SRAM macros are timed from their typical view at both corners.
* About 140 drivers have no parasitics. They are unloaded outputs of half
  adders in the slices, tie cells and unused bits of input ports.
* The late arrival, which a timing path uses, lies about 5% above the midway
  figure (near 696 ps for the latest sink at global route).
* The fast-corner hold miss of -26.0 ps at global route was not traced.

agg_slice first detailed route and sign-off timing
==================================================

The first complete flow of the slice, on the RTL of 52,506 cells and 10,251
register bits, went from synthesis to GDS in about three minutes on six
threads. Detailed routing on M2 to M6 converged in five iterations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4768.
   [INFO DRT-0199]   Number of violations = 922.
   [INFO DRT-0199]   Number of violations = 251.
   [INFO DRT-0199]   Number of violations = 84.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 0.

We then ran the sign-off command's timing groups alone on the routed DEF, with
extracted parasitics, both modes and the SS and FF corners.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 166 s
   PASS  slack        36 of 36 items passed, 167 s
           note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
   PASS  clocks       10 of 10 items passed, 1141 s
   figures: period_ns=0.709 setup_slack_ns=0.020045 hold_slack_ns=0.007396

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (flow's estimate)
     - Routed (sign-off, extracted)
   * - Worst setup slack
     - 0.0 ps (+3.0 ps on the worst path)
     - +20.0 ps
   * - Worst hold slack
     - +30.8 ps at SS
     - +7.4 ps (all corners)
   * - Router violations
     -
     - 0

Slack on paths through the SRAMs is an estimate, since their views are typical
only and derated by 10%. The clocks group ran for 19 minutes, and the slice was
rebuilt from newer RTL by another call of make in the same checkout while it
ran, so its pass may rest partly on the newer layout. We added a lock on the
build folder to each stage after this. Still unchecked on this layout: IR drop,
DRC and LVS, equivalence of the routed netlist (CI proved the one of the same
flow) and the whole sign-off run.

risnjak_agg_signoff4: make signoff from a clean checkout
========================================================

``make signoff TOP_SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
2d2c59a with an empty build folder, from 06:10 to 07:51 UTC; the top's
sign-off took 68 minutes, as long as its ``drc`` check (4,107 s). It synthesized
and laid out the slice, signed it off whole with eight jobs, ran the slice's
floorplan, equivalence and own checks, laid out the top with eight threads,
signed it off whole with eight jobs and ``--record``, and ran the top's
floorplan, routed-net, supply, equivalence and own checks. The top's final
DEF has the same MD5 digest (83e838bf06815f2fb2f6341646ac861f) as the one of
record ``risnjak_agg_closure4``, built in another folder, so the layout
repeats exactly at eight threads.

The checkout lay outside the project's usual place, where the sign-off
command finds no locked limits to compare, so ``lock`` was not applicable in
both runs. The limits files are the locked ones (copied in and unchanged
since commit 471be28), and the lock check runs in CI's source checks.

agg_slice
---------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 147 s
   PASS  lvs          7 of 7 items passed, 182 s
   PASS  rtl          7 of 7 items passed, 662 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  drc          3 of 3 items passed, 952 s
   PASS  mutants      2 of 2 items passed, 1016 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS agg_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +23.5 ps and hold +7.3 ps (FF), IR 0.68% (4.29 mV), clock latency 256
ps and skew 32.6 ps, utilization 62.6%: the figures of its earlier whole runs,
as ``record`` found. Its own checks in the same run: equivalence of the routed
netlist EQUIVALENT, SLVT 0.00% of 47,166 cells, the four-state reset check,
scan shift through both chains and the virus to sustained power ratio 1.243
all pass.

risnjak_agg
-----------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 67 s
   PASS  crossings    4 of 4 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  rtl          6 of 6 items passed, 500 s
   PASS  electrical   13 of 13 items passed, 551 s
   PASS  slack        42 of 42 items passed, 555 s
   PASS  gatesim      24 of 24 items passed, 773 s
   PASS  power        4 of 4 items passed, 798 s
   PASS  lvs          7 of 7 items passed, 1118 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  routing      6 of 6 items passed, 1328 s
   PASS  constrained  19 of 19 items passed, 1564 s
   PASS  clocks       16 of 16 items passed, 1564 s
   PASS  sdc          21 of 21 items passed, 1565 s
   PASS  mutants      2 of 2 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 4107 s
           note: the deck ran on 541 of the die's 2701 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       34 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS risnjak_agg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +9.9 ps at SS and hold +3.9 ps at FF (shift mode; +10.4 ps in the
functional mode), port registers within 19.9 ps of the mean clock arrival
(35.45 ps), clock skew 48.0 ps and latency 588 ps, VDD 9.33 mV (1.48%) and
VSS 9.70 mV (1.54%). ``runs/signoff.csv`` holds the run's figures, which
``record`` compares from now on. The DRC deck ran on a fifth of the die's
windows, drawn by the command; the third whole sign-off of the earlier layout
had passed on its own draw.

The IR maps in ``doc/images`` (``*_after.png``) come from this run's IR
output, drawn by ``make ir-maps IR_STAGE=after`` in the same build: 13.62 mV
(2.16%) on VDD and 13.75 mV (2.18%) on VSS with the slices' own drop added,
against 2.4% for both levels; the top's own cells reach 5.53 and 5.58 mV.

Own checks of the top
---------------------

In the same run, scan shift passed through all 16 chains (5,543 or 5,544
flip-flops, 0 mismatches), and the floorplan, routed-net, supply and
equivalence checks of the top passed. The flat timing check then stopped: the
router's ``report_arrival`` refuses a slice's clock pin whose net also reaches
another slice (slices 0 and 4 share a leaf of the tree in this layout), which
the script had not met before. Commit 7ab30bd reads such a pin's arrival from
its early and late properties, which equal ``report_arrival``'s figures on the
slices where both can be read. The make stopped there, and the remaining own
checks were run on the same build from a checkout of commit 9612b41, whose
scripts carry that fix:

.. code-block:: text

   FLAT corner=slow insertion_ps=586.6 skew_ps=45.5 setup_ps=0.7 hold_ps=27.7 result=PASS
   FLAT corner=fast insertion_ps=385.4 skew_ps=48.0 setup_ps=158.5 hold_ps=9.4 result=PASS
   bist_gates: PASS (9 runs, 8 with a fault injected, 0 unknown values)
   power_ratio 1.286 (virus 397.2 mW, sustained 308.8 mW, standard cells of the top and eight slices): PASS

The flat figures equal those that the same script gave on the build of record
``risnjak_agg_closure4``, whose final DEF has the same digest.

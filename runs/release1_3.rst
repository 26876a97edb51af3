release1_3: a new layout of the top for the AXI4-Lite repairs, scan_en timed
============================================================================

Release 1.3 repairs two defects of the AXI4-Lite path of release 1.2 and three
checks that were weaker than the project states, in one new layout of the top
on the 1.1 slice. Everything below was run on this machine on 2026-12-24, in
the build folder of the working checkout, with eight threads for each layout
stage and eight jobs for each sign-off unless a line says otherwise.

What changed and why
--------------------

1. **Write starvation.** In 1.2 the front raised the write ready only while
   ``s_axil_arvalid`` was low, so a master that kept a read address waiting
   starved every write. The 1.3 front takes, of a read and a write that both
   wait, the channel not taken last (a read after either reset).
2. **The core reset's edge in the register handshake.** In 1.2 the
   asynchronous fall of ``core_rst_n`` was a synchronous input of
   ``req_last``, ``resp_toggle`` and the read-data enable in ``ctrl_regs``,
   and, through the readies, of ``req_toggle``, ``pending`` and the request
   fields in ``axil_front``, none of which the core reset clears. In 1.3 the
   register file's handshake registers take the reset through the unit's
   registered copy ``rst_n`` alone, and the front catches each handshake in
   one register (``read_hs``, ``write_hs``) and acts on it a cycle later. The
   register file therefore performs an access on the second ``s_axil_aclk``
   edge after its handshake, one later than in 1.2. The stream ports' readies
   and valid, which the reset pin also gates, were read in the RTL of
   ``desc_ingest``, ``load_dist`` and ``result_packer``: those units register
   the stream inputs every cycle and decide on a transfer with their own
   registers, which the core reset clears through the units' copies, and
   their registers without a reset hold data whose valid and state bits the
   reset clears, or a claim map cleared at each tile's start. That reading was
   not checked by a simulation with a skewed reset.
3. **scan_en was timed in neither mode at the top.** The top's shift
   constraints now leave ``scan_en`` free, as the slice's do, and both
   levels' views are written with ``scan_en`` free, so their Liberty carries
   its setup and hold arcs (the 1.1 slice view had none).
4. **The flat timing check judged no slack.** It now fails on negative setup
   or hold slack and runs the shift mode as well as the functional one.
5. **The slice's CI gate ignored hold.** ``slice-slack`` now reads the stage
   report's worst hold slack as well, and fails without either figure; on a
   copy of the routed slice's report with hold set to -1.5 ps it failed
   ("negative hold slack that signoff/pending does not list"), and with the
   hold line removed it failed ("no hold slack").

Sources and tests (commit a424f40, 85f2295)
-------------------------------------------

``eco/r1_3.patch`` on the 1.2 sources: ``axil_front.sv``, ``ctrl_regs.sv``,
``REVISION`` 0x0103, the model's value, the bench's case folder and two new
runs. ``axil_fair`` drives the AXI4-Lite pins itself: a write of 0x0ABC to
AGG_Q1 waiting beside reads of PARAM kept three deep (``arvalid`` never
falls), and the mirror case. ``reset_edge`` places the reset pin 10 ps before
the clk edge on which the register file performs a read of CTRL and models
30 ps more wire into ``resp_toggle`` (and, in a second case, into the front's
``req_toggle``) by replay: three passes from a full reset with the same
accesses, the second with the pin 20 ps after the edge, recording the flop,
the third with the pin 10 ps before it, depositing the recorded value.
``reset_edge`` reaches into ``dut``, which the sign-off command's bench rules
forbid and its mutant runs (on the flattened design) cannot build, so it runs
as an own check: ``make check-reg-path-r1_3`` builds the bench with
``REG_PATH_TESTS``, and ``make check-reg-path-fault-r1_2`` builds the same
bench with the 1.2 ``axil_front.sv`` and ``ctrl_regs.sv``, where both runs
must fail. Both targets run in CI. ``axil_fair`` alone (``AXIL_FAIR_TEST``)
reads nothing inside ``dut`` and was tried as a bench of the sign-off
configuration: the command's coverage build of that bench stopped in the
compiler in one of three runs on the same sources
(``Vbench___024root__0_long0.cpp``: the simulator's C++ declares a class
member outside its class in a file of long functions that it does not always
write), so the configuration holds no register path bench.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - On the 1.2 front and register file
     - On 1.3
   * - ``axil_fair``
     - fails: "write to 0x10 not taken in 4000 cycles, 400 reads taken and
       400 answered"
     - passes: the write taken after 1 read, in 15 cycles; the mirror read
       after 0 writes
   * - ``reset_edge``
     - fails: the read of CTRL answered OKAY with 0x00040420 (the previous
       read's data), the access run again after the reset, and in the front
       case an access that the master never made (4 accesses for 3 taken)
     - passes: OKAY with CTRL's value 0x12 (register file case); taken again
       after the reset and answered OKAY (front case); the deposit changes
       no flop in 1.3

Layout (commits ab6ecb1 to 35f19c1, 1bf7e8c for the configuration)
------------------------------------------------------------------

The top is synthesized from the 1.3 sources by the release line's script
(``tools/synth_eco.tcl``, as for 1.1 and 1.2) with the slice's 1.3 timing
view: 49,924 cells, 17,047 registers (three more than 1.1: ``read_hs``,
``write_hs``, ``write_next``). The 1.0 top stages then lay it out unchanged in
a folder of their own (``make top-r1_3-base``, about 12 minutes): setup
+27.3 ps and hold +32.2 ps in the stage report at SS. The finishing stages
run on the routed base, each with its incremental route:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it did on the release layout
   * - ``scan_en_tree.tcl``
     - took out the flow's 1,069 buffers (69 deep) and built a 5-level tree
       of 1,171 buffers over the 17,084 sinks (17,039 SE pins, 37 clock
       gates, 8 slices); in shift mode at the placement estimate, setup from
       ``scan_en`` +2,308.8 ps and hold +163.7 ps; a delay cell on
       ``scan_out[1]`` and ``scan_out[2]`` (shift hold 13.5 and 13.8 ps to
       23.6 and 24.0 ps at the top alone)
   * - ``revision_join.tcl``
     - bits 0, 3, 5 and 13, whose nets fed two pins of one gate, had come out
       of the flow with two ties each; 4 pins back on their bit's tie, 4 tie
       copies removed
   * - ``eco_r1_1.tcl`` (the 1.1 stage, no cones)
     - a tie of the other value beside each of the 16 ties, 96 spare groups
       (1,248 cells), and its repair round; 0 delay cells swapped
   * - ``port_hold.tcl``
     - 43 port register inputs under 20 ps of hold at FF (top alone): 19
       reached it by low-Vt cells back to regular Vt, 22 with a BUFx2 or a
       delay cell in front, 2 left without a cell because setup would drop
       under 5 ps (``port_data[6]`` at 19.3 ps, ``port_data[23]`` at
       17.7 ps)
   * - finish
     - 81,370 cells in the top, 17,239 registers with the spare flip-flops;
       setup +0.66 ps (``u_desc_ingest.port_data[28]``, behind the BUFx2
       that port hold put in) and hold +32.2 ps in the stage report at SS

How the checks that 1.3 changes first read the new layout
---------------------------------------------------------

The flat timing check with its slack verdict and shift mode, on the layout
before the ``scan_en`` and port stages, failed in three of its four runs:
shift setup -1,691.7 ps at SS (``scan_en`` through the buffer chain into
the result packer's clock gates), shift hold -12.7 ps at FF (``scan_en`` into
SE pins near the west pins) and functional hold -6.5 ps at FF (descriptor
port registers). After the ``scan_en`` stage the shift setup read +2,321.8
ps; after a first port-hold pass it read functional FF hold +1.7 ps and shift
FF hold -0.03 ps on ``scan_out[2]``, which the scan output cells then fixed.
The REVISION tie check failed on bits 0, 3, 5 and 13 (two ties each) until
the join stage.

Sign-off (configuration of commit 1bf7e8c, on the release layout)
-----------------------------------------------------------------

Each level's whole run was given ``--record``, which wrote its figures to
``runs/signoff.csv`` (so ``record`` was not judged in that run).

- ``signoff run signoff/agg_slice_r1_3.toml -j 6 --record``: SIGNOFF PASS, 30
  checks (not applicable: antenna, levels, faults, record). Setup +23.5 ps,
  hold +7.0 ps, as for 1.1, whose layout it is. An earlier run at -j 8
  failed only ``record`` (no row yet) and, before that, ``coverage`` and
  ``mutants``, whose bench did not build until the slice's bench list took
  the gate-check package (commit a424f40).
- ``signoff run signoff/risnjak_agg_r1_3.toml -j 8 --record``: SIGNOFF PASS,
  31 checks (not applicable: frozen, antenna, record), 76 minutes, drc 4,389
  s on 541 of 2,701 windows with 0 judged markers (820,902 markers in the 16
  rules that stock blocks break, not judged).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top, sign-off)
     - Release 1.3
     - Release 1.2
   * - setup, functional, SS
     - +2.2 ps
     - +12.4 ps
   * - hold, functional, FF
     - +10.2 ps
     - +10.4 ps
   * - setup, shift, SS
     - +2,323.5 ps (``scan_en`` timed)
     - not comparable (``scan_en`` held at 1)
   * - hold, shift, FF
     - +10.2 ps
     - +5.0 ps
   * - clock latency, skew (SS)
     - 582.3 ps, 54.5 ps
     -
   * - port registers from the mean arrival
     - 28.4 ps (limit 35.45)
     - 19.9 ps
   * - IR drop, VDD and VSS
     - 1.48% and 1.54%
     - 1.48% and 1.54%
   * - power (sign-off's run)
     - 567.2 mW
     -
   * - cells of the top's own (synthesis)
     - 49,916
     - 49,993
   * - wire length
     - 1,628,315 um
     - 1,673,070 um

Earlier whole runs of the top that did not stand: one stopped by hand after
the revision tie check showed bits with two ties (the layout was remade with
the join stage), and one after its coverage run of the register path bench
stopped in the compiler; a run of bench, coverage and mutants alone with the
``axil_fair`` bench passed those three, which is how the flake showed (the
local CI run failed the same build at another path).

The lone-node latency reads 211 cycles in both 1.3 sign-offs, against 209 in
1.1's slice run; the register file now performs each access one
``s_axil_aclk`` cycle later, and the run's clock starts at a register write.
That reading of the cause was not checked by a run.

Own checks (``make eco-checks-r1_3``, on the release layout)
------------------------------------------------------------

Every check passed (exit 0):

- SLVT 0 of 47,634 slice cells and of 462,442 cells in both levels.
- Four-state reset check passed.
- Scan shift: slice 2 chains of 4,479 flip-flops; top 16 chains of 5,543 or
  5,544 through both levels' final netlists, 0 mismatches; 72 spare
  flip-flops per slice and 768 in all off the chains.
- Power ratio: slice 1.243; top with its slices 1.289 (virus 399.5 mW, sustained
  309.9 mW of standard cells, macros aside).
- Spares: slice 468 (0.98%), top 1,248 (1.53% of 81,370), every register of
  the top within 15.5 um of a spare of each kind.
- Flat timing across both levels (88,686 sinks): functional SS setup +6.5 ps,
  hold +31.8 ps; functional FF setup +143.2 ps, hold +2.0 ps; shift SS setup
  +2,325.6 ps, hold +31.8 ps; shift FF setup +3,677.3 ps, hold +2.0 ps;
  insertion 580.9 and 379.2 ps, skew 54.5 and 62.3 ps.
- BIST on the final netlists: 9 of 9 runs, 8 with an injected fault.
- ``REVISION`` 0x0103, one tie per bit, the opposite tie 0.16 to 0.28 um away.
- Top floorplan check passes (17,039 of 17,039 functional scan flip-flops in
  chains, 192 spare flip-flops apart, ``scan_en`` to all 17,084 loads through
  a tree of 1,179 buffers at most 10 deep, repair buffers included), and
  fails on the planted DEF with ``bist_rst_n`` off its chain.
- Clock-gate bench: 12 runs, 325 gates, 0 to 588 idle cycles checked a run.
- Register path runs: both pass on 1.3 and both fail on the 1.2 front and
  register file.

CI
--

``.ci/run`` on a clean clone of 1bf7e8c with an empty HOME passed in 30:57,
on a machine that ran a sign-off and the own checks beside it. An earlier
local CI run of 85f2295 failed in the 1.3 source checks on the coverage build
of the ``axil_fair`` bench (above), which led to 1bf7e8c.

Not done
--------

No clean ``make signoff`` of 1.3 from an empty build folder was run, so the
final DEF's digest of a clean build is not recorded.

Release runs
------------

After the recorded runs, on the same build: ``signoff run
signoff/agg_slice_r1_3.toml -j 8 --release`` ended SIGNOFF PASS, 31 checks
(``lock`` and ``record`` among them; not applicable: antenna, levels,
faults), and ``signoff run signoff/risnjak_agg_r1_3.toml -j 8 --release``
ended SIGNOFF PASS, 32 checks (``lock``, ``record``, ``levels`` and ``faults``
among them; not applicable: frozen, antenna), each in a folder of its own
(``build/signoff/*_r1_3.release``).

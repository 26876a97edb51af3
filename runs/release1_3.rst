release1_3: a new layout of the top for the AXI4-Lite repairs, scan_en timed
========================================================================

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

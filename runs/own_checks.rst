Own checks on the routed slice
==============================

The sign-off command leaves four targets to the project: the SLVT share, a
four-state start with both resets, scan shift through every chain, and the
virus to sustained power ratio. Each has a script of its own, and
``make own-checks`` runs all four (``scripts/checks.mk``, with the simulator and
router commands in ``tools/checks.mk``). This record gives what they measured
on the routed ``agg_slice`` (``build/agg_slice/6_final.v``, ``6_final.def`` and
``views/agg_slice.spef``) and the RTL of the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Measured
     - Target
     - Result
   * - SLVT share (``check_slvt.py``)
     - ``6_final.v`` and ``6_final.def``
     - 0.00% (46,918 cells: 31,386 RVT, 15,532 LVT)
     - at most 25%
     - pass
   * - Reset from an unknown start (``tests/xcheck``)
     - RTL of ``risnjak_agg``
     - 0 of 37 control output bits unknown, over 600 cycles
     - none
     - pass
   * - Scan shift (``scan_shift.py``)
     - ``6_final.v`` with the kit's cell models
     - chains 0 and 1, 4,479 flops each, 4,544 bits compared, 0 mismatches
     - every bit out unchanged after exactly the chain length
     - pass
   * - Power ratio (``power_ratio.py``)
     - ``6_final.def``, SPEF, SS Liberty, activity of ``g_slice[0]``
     - virus 44.93 mW, sustained 36.40 mW, ratio 1.234
     - at least 1.2
     - pass

The script's own lines from the power run::

    sustained: window 3340 to 14502 ns, 12735 pins annotated (8955 of 8958 flops), standard cells 36.400 mW (sequential 10.263, combinational 22.995, clock 3.142), macros 23.778 mW
    virus: window 1854 to 4484 ns, 12735 pins annotated (8955 of 8958 flops), standard cells 44.926 mW (sequential 15.530, combinational 23.784, clock 5.613), macros 23.760 mW
    power_ratio 1.234 (least 1.20)

How each check works
--------------------

The SLVT share counts standard cells by their name suffix (``_R``, ``_L``,
``_SL``). Taps, fillers and decaps carry no logic and are left out, so the DEF
and the netlist give the same count. Macros are not counted. For the top, the
slice netlist is given as a second file and each slice instance counts in full.

The reset check holds ``rst_n`` and ``s_axil_aresetn`` low for six
``s_axil_aclk`` cycles with every input at a known idle value, releases both,
waits eight ``clk`` cycles and then checks every output except
``s_axil_rdata`` and ``m_axis_emb_tdata`` at each falling edge for 600 cycles.
A miss is entered in ``signoff/pending`` as ``xcheck_reset`` with the number of
unknown bits.

The scan check traces each chain from ``scan_in[n]`` through the SI and QN
pins of the SDFH flops, with buffers, hold cells, inverters and assigns
between them, and counts the inversions. A chain may end only at
``scan_out[n]``, and every scan flop must be on a chain. A testbench is then
written for the netlist. It holds ``scan_en`` at 1, shifts a random pattern of
twice the longest chain plus 64 bits at 10 ns and compares each bit that comes
out with the bit sent exactly one chain length earlier, allowing for the
chain's polarity. The kit ships RVT models only, so the LVT cells run as
wrappers of their RVT twins, written into the work folder. The same script
takes the top netlist followed by the slice netlist and descends into each
slice instance through its ``scan_in`` and ``scan_out`` pins
(``make check-scan-top``, not run yet because the top is not routed).

The power check first runs ``+test=sustained`` and ``+test=virus`` of the
top testbench unchanged, which must pass, and reads the
``*_window_start_ns`` and ``*_window_end_ns`` figures. It then runs the same
test under ``tests/power/power_tb.sv``, which instantiates the testbench and
dumps ``dut.g_slice[0].u_slice`` over that window alone. The RTL activity is
mapped onto the routed netlist and written as SAIF, and ``report_power`` in
the router gives the power at SS with the routed parasitics. Standard
cell power is the total less the macro group.

Mapping RTL activity onto the netlist
-------------------------------------

Synthesis keeps register names, so each flop's QN pin takes the activity of
its RTL register bit, with high and low time swapped. Unpacked arrays of words
are flattened by synthesis, and the mapping assumes element 0 lowest. Slice
ports and the pins of clock gates and macros are mapped by instance name. That
gives 12,735 annotated pins, among them 8,955 of the 8,958 flops. The router
propagates activity through the combinational logic from those pins.

The figures are an estimate. They leave out glitches in the combinational
logic, the three flops whose names have no RTL match, and any net whose
activity propagation differs from simulation (correlated inputs of XOR trees in
the MAC array, for example). Clock gate outputs take their RTL activity, so
the open gates of the virus workload count. Macro power is the same in both
runs, because the SRAM Liberty gives no activity-dependent energy, and it is
left out of the ratio as the specification asks. The ratio of 1.234 is close
to the limit, so a change to the MAC array or the clock gating should be
followed by a new run.

Problems met
------------

Verilator 5.046 stops with an internal error
(``V3Localize.cpp:210: AstVarRef not under function`` at ``run_clocks()`` in
the testbench) as soon as any trace option is given (``--trace``,
``--trace-fst`` or ``--trace-saif``), with or without the wrapper. The power
runs therefore use our simulator, which gives the same
``FIGURE`` lines as the Verilator build (sustained 64.00 cycles per node,
virus 63.97) and dumps the arrays that the register mapping needs.

The first dump held only 5,835 of the 8,958 flops, because unpacked arrays
(``u_agg.sum``, ``u_mac_array.acc``, the requantizer stages) were not dumped.
Dumping arrays and mapping flattened words brought it to 8,955.

.. list-table::
   :header-rows: 1

   * - Activity source
     - Annotated pins
     - Flops mapped
     - Virus standard-cell power
   * - Slice ports alone, read as VCD
     - 1,526
     - 0
     - 46.04 mW
   * - Ports, registers, clock gates and macros, as SAIF
     - 12,735
     - 8,955
     - 44.93 mW

Failure runs
------------

Each script was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - SLVT share
     - netlist copy with every ``_R`` cell renamed ``_SL``
     - ``SLVT share 66.90% is above 25.0%``, exit 1
   * - SLVT share
     - netlist copy with a stray ``garbage(`` on line 200
     - ``garbled.v:200: expected a name, found '('``, exit 1
   * - Reset check
     - testbench copy that never asserts either reset
     - 16 bits unknown (``m_axis_emb_tvalid``, ``irq``, ``s_axil_bvalid`` and
       more), 600 of 600 cycles, ``XCHECK FAIL``, exit 1
   * - Scan shift
     - netlist copy with the SE pin of one flop of chain 0 tied to 0
     - chain 0: 4,544 mismatches, chain 1: 0, ``SCAN SHIFT FAIL``, exit 1
   * - Power ratio
     - a missing SPEF, and a VCD cut off in a value line
     - ``missing input ...``, exit 1, and ``unparsed value line``

Not checked
-----------

The scan and SLVT checks of the top wait for its routed netlist. Power is
measured on one slice, ``g_slice[0]``, and the ratio is taken as that of the
whole engine. The reset check runs on RTL only, not on the final netlist.

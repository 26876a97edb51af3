// Top testbench run on final netlists, with a watch for unknown values at the ports

`timescale 1ns / 1ps

module gate_watch_tb;

  risnjak_agg_tb bench ();

  int reads;
  int writes;
  int beats;
  int samples;
  int unknown;

  // The bench compares read data with != and takes an unknown result as a match, so a
  // register read of X would pass it. Every response, beat and handshake output is
  // therefore checked here, at the bench's own sampling point.
  task automatic report_unknown(input string what, input string value);
    unknown++;
    if (unknown <= 10) begin
      $display("gate_watch: unknown %s at %0.3f ns (cycle %0d): %s", what, $realtime, bench.cycle, value);
    end
  endtask

  always @(bench.pre_edge) begin
    if (bench.checks_on) begin
      samples++;
      if ($isunknown({bench.s_axis_load_tready, bench.s_axis_desc_tready, bench.m_axis_emb_tvalid, bench.irq})) begin
        report_unknown("stream ready, valid or irq", $sformatf("%b", {bench.s_axis_load_tready,
                       bench.s_axis_desc_tready, bench.m_axis_emb_tvalid, bench.irq}));
      end
      if (bench.m_axis_emb_tvalid === 1'b1 && bench.m_axis_emb_tready === 1'b1) begin
        beats++;
        if ($isunknown({bench.m_axis_emb_tdata, bench.m_axis_emb_tuser, bench.m_axis_emb_tlast})) begin
          report_unknown("result beat", $sformatf("%h %h %b", bench.m_axis_emb_tdata, bench.m_axis_emb_tuser,
                                                  bench.m_axis_emb_tlast));
        end
      end
      if (bench.aclk_rises) begin
        if ($isunknown({bench.s_axil_awready, bench.s_axil_wready, bench.s_axil_bvalid, bench.s_axil_arready,
                        bench.s_axil_rvalid})) begin
          report_unknown("register port handshake", $sformatf("%b", {bench.s_axil_awready, bench.s_axil_wready,
                         bench.s_axil_bvalid, bench.s_axil_arready, bench.s_axil_rvalid}));
        end
        if (bench.s_axil_rvalid === 1'b1 && bench.s_axil_rready === 1'b1) begin
          reads++;
          if ($isunknown({bench.s_axil_rdata, bench.s_axil_rresp})) begin
            report_unknown($sformatf("read of 0x%02h", bench.read_addr),
                           $sformatf("rresp %b rdata %h", bench.s_axil_rresp, bench.s_axil_rdata));
          end
        end
        if (bench.s_axil_bvalid === 1'b1 && bench.s_axil_bready === 1'b1) begin
          writes++;
          if ($isunknown(bench.s_axil_bresp)) begin
            report_unknown("write response", $sformatf("%b", bench.s_axil_bresp));
          end
        end
      end
    end
  end

  final begin
    $display("GATE WATCH samples %0d reads %0d writes %0d beats %0d unknown %0d", samples, reads, writes, beats,
             unknown);
  end

endmodule

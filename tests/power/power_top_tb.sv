// Top testbench with a wave dump of the whole engine over a window of its run

`timescale 1ns / 1ps

module power_top_tb;

  risnjak_agg_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  // The window comes from the FIGURE lines of a plain run of the same test.
  // The run is stopped at the window's end, so the dump holds the window alone.
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns)) begin
      $fatal(1, "power_top_tb: +dump_from_ns is missing");
    end
    if (!$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $fatal(1, "power_top_tb: +dump_to_ns is missing");
    end
    if (!$value$plusargs("dump_file=%s", dump_file)) begin
      $fatal(1, "power_top_tb: +dump_file is missing");
    end
    if (to_ns <= from_ns) begin
      $fatal(1, "power_top_tb: empty window %0.1f to %0.1f ns", from_ns, to_ns);
    end

    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power_top_tb: dumped %0.1f to %0.1f ns into %s", from_ns, to_ns, dump_file);
    $finish;
  end

endmodule

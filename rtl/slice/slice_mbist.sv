// March C- over the six slice macros at once, first on a solid and then on a
// checkerboard background. Every element walks all 256 addresses, and the
// 64-word weight macros take part only in the lower 64, so each background
// takes 10 x 256 cycles. Reads are compared two edges after the macro latches
// them, and each macro has its own sticky fail bit.
module slice_mbist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         inject_en,
  input  logic [2:0]   inject_macro,

  output logic         bist_sel,
  output logic [5:0]   bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [127:0] bist_wdata_row [4],
  output logic [255:0] bist_wdata_weight [2],

  input  logic [127:0] rdata_row [4],
  input  logic [255:0] rdata_weight [2],

  output logic         done,
  output logic [5:0]   fail
);

  logic         running;
  logic         checkerboard;
  logic [2:0]   element;
  logic         second_op;
  logic [7:0]   addr;
  logic         two_ops;
  logic         descending;
  logic         op_write;
  logic         op_read;
  logic         write_invert;
  logic         read_invert;
  logic         last_op;
  logic         element_end;
  logic [2:0]   next_element;
  logic         weight_active;
  logic [255:0] write_pattern;

  logic         read1;
  logic         read2;
  logic         weight1;
  logic         weight2;
  logic         checkerboard1;
  logic         checkerboard2;
  logic         invert1;
  logic         invert2;
  logic         odd1;
  logic         odd2;
  logic         end1;
  logic         end2;
  logic [255:0] expect_pattern;
  logic [5:0]   mismatch;

  // Element decode
  always_comb begin
    two_ops = (element >= 3'd1) && (element <= 3'd4);
    descending = (element == 3'd3) || (element == 3'd4);
    op_write = (element == 3'd0) || (two_ops && second_op);
    op_read = ~op_write;
    write_invert = (element == 3'd1) || (element == 3'd3);
    read_invert = (element == 3'd2) || (element == 3'd4);
    element_end = (!two_ops || second_op) && (addr == (descending ? 8'd0 : 8'd255));
    last_op = element_end && (element == 3'd5) && checkerboard;
    next_element = (element == 3'd5) ? 3'd0 : element + 3'd1;
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      addr <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      addr <= 8'd0;
    end else if (running) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (element_end) begin
          element <= next_element;
          addr <= ((next_element == 3'd3) || (next_element == 3'd4)) ? 8'd255 : 8'd0;
          if (element == 3'd5) begin
            checkerboard <= 1'b1;
          end
          if (last_op) begin
            running <= 1'b0;
          end
        end else begin
          addr <= descending ? addr - 8'd1 : addr + 8'd1;
        end
      end
    end
  end

  // Macro ports
  assign weight_active = (addr[7:6] == 2'b00);
  assign bist_sel = running;
  assign bist_ce = running ? {{2{weight_active}}, 4'b1111} : 6'b000000;
  assign bist_we = op_write;
  assign bist_addr = addr;

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      write_pattern[b] = (checkerboard & (b[0] ^ addr[0])) ^ write_invert;
    end
  end

  // An injected fault inverts bit 0 of every word written into the chosen macro.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      bist_wdata_row[m] = write_pattern[127:0];
      bist_wdata_row[m][0] = write_pattern[0] ^ (inject_en && (inject_macro == 3'(m)));
    end
    for (int m = 0; m < 2; m++) begin
      bist_wdata_weight[m] = write_pattern;
      bist_wdata_weight[m][0] = write_pattern[0] ^ (inject_en && (inject_macro == 3'(m + 4)));
    end
  end

  // Expected data, aligned with the read data registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
      end1 <= 1'b0;
      end2 <= 1'b0;
    end else begin
      read1 <= running & op_read;
      read2 <= read1;
      end1 <= running & last_op;
      end2 <= end1;
    end
  end

  always_ff @(posedge clk) begin
    weight1 <= weight_active;
    checkerboard1 <= checkerboard;
    invert1 <= read_invert;
    odd1 <= addr[0];
    weight2 <= weight1;
    checkerboard2 <= checkerboard1;
    invert2 <= invert1;
    odd2 <= odd1;
  end

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      expect_pattern[b] = (checkerboard2 & (b[0] ^ odd2)) ^ invert2;
    end
    for (int m = 0; m < 4; m++) begin
      mismatch[m] = (rdata_row[m] != expect_pattern[127:0]);
    end
    for (int m = 0; m < 2; m++) begin
      mismatch[m + 4] = weight2 && (rdata_weight[m] != expect_pattern);
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (end2) begin
        done <= 1'b1;
      end
      if (read2) begin
        fail <= fail | mismatch;
      end
    end
  end

endmodule

// Queue of requantized vectors waiting for the all-gather
module vec_queue #(
  parameter int DEPTH = agg_pkg::VQ_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_virus,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic [127:0] head
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [127:0]        entry [DEPTH];
  logic [DEPTH-1:0]    entry_clk;
  logic [DEPTH-1:0]    entry_load;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(push) - (PTR_BITS + 1)'(pop);
    end
  end

  // Entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_load[k] = push & (write_ptr == PTR_BITS'(k));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[k]),
      .force_open (cfg_virus),
      .scan_en    (scan_en),
      .gclk       (entry_clk[k])
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk[k]) begin
      if (entry_load[k]) begin
        data <= push_data;
      end
    end

    assign entry[k] = data;
  end

  assign head = entry[read_ptr];

  // Command rules
  gather_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> (count != '0));

  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> ((count != (PTR_BITS + 1)'(DEPTH)) || pop));

endmodule

// Memory BIST sequencer of the eight slices. A start first waits until no
// load beat is still on its way into a slice, then pulses mbist_start to
// every slice. Each slice's done must be seen low and then high again before
// the run ends, because done stays high from the previous run until the start
// reaches that slice.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        load_drained,
  output logic        running,
  output logic        done_set,
  output logic [47:0] fail,
  output logic [7:0]  mbist_start,
  input  logic [7:0]  mbist_done,
  input  logic [47:0] mbist_fail
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    TEST,
    REPORT
  } state_t;

  state_t      state;
  logic [7:0]  done_q;
  logic [47:0] fail_q;
  logic [7:0]  seen_low;
  logic        all_done;

  // Slice inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= mbist_done;
    end
  end

  always_ff @(posedge clk) begin
    fail_q <= mbist_fail;
  end

  assign all_done = &(seen_low & done_q);

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      seen_low <= '0;
      mbist_start <= '0;
      fail <= '0;
    end else begin
      mbist_start <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          seen_low <= '0;
          if (load_drained) begin
            mbist_start <= '1;
            state <= TEST;
          end
        end
        TEST: begin
          seen_low <= seen_low | ~done_q;
          if (all_done) begin
            fail <= fail_q;
            state <= REPORT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Running is raised by start itself to close the streams in the cycle of
  // the start pulse.
  assign running = start || (state != IDLE);
  assign done_set = (state == REPORT);

endmodule

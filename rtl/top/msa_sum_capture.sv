// Capture of the four station summaries eight cycles after each aligned-read strobe.
module msa_sum_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             xs_strobe,
  input  logic [11:0]      xs_bx,
  input  logic [3:0]       xs_used,
  input  logic             xs_first,
  input  logic             run_start,        // X loads at this edge
  input  logic [3:0]       sum_valid,
  input  logic [3:0][47:0] sum_data,

  output logic             capture_valid,
  output logic [3:0][63:0] capture_word,
  output logic             capture_first
);

  // Strobes are at least three cycles apart, so at most three are in flight
  localparam int DEPTH = 3;

  logic [7:1]             strobe_delay;
  logic [1:0]             write_slot;
  logic [1:0]             read_slot;
  logic                   queue_clk;
  logic [DEPTH-1:0][11:0] queue_bx;
  logic [DEPTH-1:0][3:0]  queue_used;
  logic [DEPTH-1:0]       queue_first;
  logic                   capture_clk;
  logic [11:0]            capture_bx;
  logic [3:0]             capture_used;
  logic [3:0][47:0]       capture_sum;

  // STROBE DELAY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= 7'd0;
      capture_valid <= 1'b0;
    end else begin
      strobe_delay <= {strobe_delay[6:1], xs_strobe};
      capture_valid <= strobe_delay[7];
    end
  end

  // CROSSING QUEUE
  // The queue and capture gates are also open during reset, for the slot pointers.
  // A load clears the first mark of every strobe still in flight, because a write
  // of a strobe from before the load must never open the new run.
  msa_clock_gate u_queue_gate (
    .clk      (clk),
    .enable   (xs_strobe || run_start || !rst_n),
    .test_mode(test_mode),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
    end else if (xs_strobe) begin
      write_slot <= (write_slot == 2'(DEPTH - 1)) ? 2'd0 : write_slot + 2'd1;
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (xs_strobe && (write_slot == 2'(k))) begin
        queue_bx[k] <= xs_bx;
        queue_used[k] <= xs_used;
        queue_first[k] <= xs_first;
      end else if (run_start) begin
        queue_first[k] <= 1'b0;
      end
    end
  end

  // SUMMARY CAPTURE, EDGE 8
  msa_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (strobe_delay[7] || run_start || !rst_n),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 2'd0;
    end else if (strobe_delay[7]) begin
      read_slot <= (read_slot == 2'(DEPTH - 1)) ? 2'd0 : read_slot + 2'd1;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (strobe_delay[7]) begin
      capture_sum <= sum_data;
      capture_bx <= queue_bx[read_slot];
      capture_used <= queue_used[read_slot];
      capture_first <= queue_first[read_slot] && !run_start;
    end else if (run_start) begin
      capture_first <= 1'b0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_word
    assign capture_word[n] = {capture_used[n], 3'd0, capture_bx, capture_sum[n]};
  end

  // CHECKS
`ifndef SYNTHESIS
  // From power-up the registers are unrelated until the first reset, so the checks start there.
  // A synchroniser that powers up low gives a reset of one or two edges that the other level
  // does not see, so only a reset held for three edges counts.
  int  reset_edges = 0;
  bit  reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 2) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_edges <= 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (sum_valid === {4{strobe_delay[7]}})
        else $error("station summary out of step with the aligned-read strobe");
    end
  end
`endif

endmodule

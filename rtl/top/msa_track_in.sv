// Track mask input register, issued check and the masks of the preceding crossings.
module msa_track_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        trk_valid,
  input  logic [11:0] trk_bx,
  input  logic [31:0] trk_phi_mask,

  input  logic        run_start,          // X loads at this edge
  input  logic        write_done,         // top bank summary write in this cycle
  input  logic [11:0] write_bx,
  input  logic        write_first,        // the write is of the first strobe after a load
  input  logic        own_mask_only,

  output logic        read_request,
  output logic [7:0]  read_addr,
  output logic        track_seen,
  output logic [11:0] track_bx,
  output logic        stale_track,

  output logic        valid,              // aligned with the bank data register
  output logic [11:0] valid_bx,
  output logic        issued,
  output logic [31:0] own_near,           // own mask, widened by one bin each side
  output logic [31:0] earlier_near        // masks of the W - 1 preceding crossings, widened
);

  localparam int HISTORY = msa_pkg::COINC_WINDOW - 1;
  localparam int HISTORY_BX_BITS = HISTORY * 12;
  localparam int HISTORY_MASK_BITS = HISTORY * 32;

  logic                     track_clk;
  logic [31:0]              mask;

  logic                     frontier_clk;
  logic                     run_open;
  logic [8:0]               written;          // words written in the current run, held at 256
  logic [11:0]              write_x;          // crossing after the newest word written
  logic                     counted;
  logic [11:0]              since;
  logic [11:0]              ahead;
  logic [11:0]              step;
  logic                     at_frontier;
  logic                     backward;
  logic                     close;
  logic                     issued_now;
  logic [31:0]              earlier_mask;

  logic                     stage1_clk;
  logic                     stage1_valid;
  logic [11:0]              stage1_bx;
  logic                     stage1_issued;
  logic [31:0]              stage1_own;
  logic [31:0]              stage1_earlier;

  logic [HISTORY-1:0]       history_valid;
  logic [HISTORY-1:0][11:0] history_bx;
  logic [HISTORY-1:0][31:0] history_mask;

  logic                     stage2_clk;

  function automatic logic [31:0] widen(input logic [31:0] mask_in);
    widen = mask_in | {mask_in[30:0], 1'b0} | {1'b0, mask_in[31:1]};
  endfunction

  // TRACK INPUT REGISTER, EDGE T+1
  // The crossing number is kept as T, the newest accepted track mask. The gate is
  // also open during reset, so the reset values load even where rst_n never shows
  // a falling edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= trk_valid;
    end
  end

  msa_clock_gate u_track_gate (
    .clk      (clk),
    .enable   (trk_valid || !rst_n),
    .test_mode(test_mode),
    .gated_clk(track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_seen <= 1'b0;
      track_bx <= 12'd0;
    end else if (trk_valid) begin
      track_seen <= 1'b1;
      track_bx <= trk_bx;
    end
  end

  always_ff @(posedge track_clk) begin
    mask <= trk_phi_mask;
  end

  assign read_addr = track_bx[7:0];

  // WRITE FRONTIER
  // A run starts at each load of X. Writes of strobes from before the load are
  // still in flight then, so only the write of a run's first strobe opens it and
  // starts the count again.
  assign counted = write_done && (write_first || run_open);

  // Track masks come in crossing order, so a mask at or ahead of the frontier, or
  // behind the mask before it, closes the window of words written so far. The run
  // stays open and its later writes count again from the frontier.
  assign ahead = track_bx - write_x;
  assign step = track_bx - history_bx[0];
  assign at_frontier = !ahead[11];
  assign backward = history_valid[0] && step[11];
  assign close = read_request && (at_frontier || backward);

  msa_clock_gate u_frontier_gate (
    .clk      (clk),
    .enable   (run_start || write_done || close || !rst_n),
    .test_mode(test_mode),
    .gated_clk(frontier_clk)
  );

  always_ff @(posedge frontier_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      written <= 9'd0;
      write_x <= 12'd0;
    end else if (run_start) begin
      run_open <= 1'b0;
      written <= 9'd0;
    end else begin
      if (counted) begin
        run_open <= 1'b1;
        write_x <= write_bx + 12'd1;
      end

      if (close) begin
        written <= 9'd0;
      end else if (counted && write_first) begin
        written <= 9'd1;
      end else if (counted && !written[8]) begin
        written <= written + 9'd1;
      end
    end
  end

  // ISSUED CHECK
  // A mask is answered only from the words written in the current run, which
  // hold the crossings from write_x - written to write_x - 1.
  assign since = write_x - 12'd1 - track_bx;
  assign issued_now = (since[11:9] == 3'd0) && (since[8:0] < written) && !backward;

  // PRECEDING MASKS
  // OWN_MASK_ONLY takes the preceding crossings out of the search.
  always_comb begin
    earlier_mask = 32'd0;
    for (int k = 0; k < HISTORY; k++) begin
      logic [11:0] back;

      back = track_bx - history_bx[k];
      if (!own_mask_only && history_valid[k] && (back != 12'd0) && (back <= 12'(HISTORY))) begin
        earlier_mask = earlier_mask | history_mask[k];
      end
    end
  end

  // STAGE 1, EDGE T+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stale_track <= 1'b0;
    end else begin
      stage1_valid <= read_request;
      stale_track <= read_request && !issued_now;
    end
  end

  // Open during reset as well, for the history valid bits
  msa_clock_gate u_stage1_gate (
    .clk      (clk),
    .enable   (read_request || !rst_n),
    .test_mode(test_mode),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (read_request) begin
      history_valid <= HISTORY'({history_valid, 1'b1});
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_bx <= track_bx;
    stage1_issued <= issued_now;
    stage1_own <= widen(mask);
    stage1_earlier <= widen(earlier_mask);
    history_bx <= HISTORY_BX_BITS'({history_bx, track_bx});
    history_mask <= HISTORY_MASK_BITS'({history_mask, mask});
  end

  // STAGE 2, EDGE T+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= stage1_valid;
    end
  end

  msa_clock_gate u_stage2_gate (
    .clk      (clk),
    .enable   (stage1_valid),
    .test_mode(test_mode),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    valid_bx <= stage1_bx;
    issued <= stage1_issued;
    own_near <= stage1_own;
    earlier_near <= stage1_earlier;
  end

  // CHECKS
`ifndef SYNTHESIS
  // From power-up the registers are unrelated until the first reset, so the checks start there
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

  // With every clock gate open a held summary write takes the capture register's
  // next word, so the crossings of a run follow each other only in function mode
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (written <= 9'd256)
        else $error("more than 256 words counted in the current run");
      assert (run_open || (written == 9'd0))
        else $error("words counted outside a run");
      assert (!((write_done === 1'b1) && (read_request === 1'b1)))
        else $error("top bank summary write in a track read cycle");
      assert (test_mode || !(counted && run_open && !write_first && !run_start && (write_bx != write_x)))
        else $error("summary write of crossing %h where the run's next crossing is %h", write_bx, write_x);
    end
  end
`endif

endmodule

// Pacing of the aligned crossing X and the aligned-read strobe to the stations.
module msa_pacing (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0][11:0] lnk_bx,
  input  logic [3:0]       lnk_live,
  input  logic [3:0]       station_enable,
  input  logic [msa_pkg::DEPTH_BITS-1:0] align_depth,
  input  logic [msa_pkg::LAG_BITS-1:0] live_lag,
  input  logic             sweep_done,
  input  logic             track_seen,
  input  logic [11:0]      track_bx,

  output logic             xs_strobe,
  output logic [7:0]       xs_ptr,
  output logic [11:0]      xs_bx,
  output logic [3:0]       xs_used,
  output logic             xs_first,         // first strobe since X was loaded

  output logic [3:0]       pacing_set,
  output logic [3:0]       pacing_live,
  output logic [3:0]       pacing_left,
  output logic [11:0]      x,
  output logic             x_load
);

  localparam int HISTORY = msa_pkg::COINC_WINDOW - 1;

  logic [3:0][11:0]        sample_bx;

  logic [3:0]              ready_next;
  logic [3:0]              reach_next;
  logic [3:0]              eligible_next;
  logic [3:0][3:0]         too_far_next;
  logic [3:0][3:0]         not_above_next;
  logic [3:0][11:0]        start_next;
  logic [3:0][11:0]        after_start_next;

  logic [3:0]              ready;
  logic [3:0]              reach;             // lead over X at most 127, or behind X
  logic [3:0]              eligible;
  logic [3:0][3:0]         too_far;           // at [i][j], station j leads station i by more than LIVE_LAG
  logic [3:0][3:0]         not_above;         // at [i][j], station i is not ahead of station j
  logic [3:0][11:0]        start;             // lnk_bx less ALIGN_DEPTH
  logic [3:0][11:0]        after_start;       // start plus one, for a load that strobes at once
  logic                    relation_enable;
  logic                    relation_clk;

  logic [3:0]              set_next;
  logic                    load;
  logic                    strobe;
  logic                    spaced;
  logic                    first_pending;
  logic                    first;
  logic [11:0]             strobe_x;
  logic                    strobe_gap;
  logic [3:0]              chosen;
  logic [11:0]             load_x;
  logic [11:0]             load_after_x;
  logic [11:0]             after_x;
  logic [11:0]             x_next;
  logic [3:0][HISTORY-1:0] history;
  logic [3:0]              history_full;

  logic [3:0]              left_next;
  logic                    set_enable;
  logic                    set_clk;
  logic                    x_clk;
  logic                    read_clk;
  logic                    history_enable;
  logic                    history_clk;

  // LINK SAMPLE, EDGE A+3
  // A compare of a station's ports before a clock gate's enable left no room in the
  // port budget (-0.40 ns at the clock tree), so the samples stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_bx <= '0;
      pacing_live <= 4'd0;
    end else begin
      sample_bx <= lnk_bx;
      pacing_live <= lnk_live;
    end
  end

  // READINESS AND COMPARES, EDGE A+4
  // Every difference of crossing numbers is taken modulo 4096 and read as signed.
  // Readiness and reach are taken against the X that the edge leaves, so that in the
  // cycle after a load or a strobe they hold for the X of that cycle.
  for (genvar i = 0; i < 4; i++) begin : g_station
    logic [11:0] lead;
    logic [11:0] offset;
    logic        in_range;

    assign lead = sample_bx[i] - x_next;
    assign ready_next[i] = !lead[11] && (lead[10:0] >= 11'(align_depth));
    assign reach_next[i] = lead[11] || (lead[10:7] == 4'd0);

    // Track range is [-64, 383] around the newest track mask
    assign offset = sample_bx[i] - track_bx;
    assign in_range = !track_seen || (offset < 12'd384) || (offset >= 12'd4032);
    assign eligible_next[i] = sweep_done && station_enable[i] && pacing_live[i] && in_range;

    assign start_next[i] = sample_bx[i] - 12'(align_depth);
    assign after_start_next[i] = start_next[i] + 12'd1;

    for (genvar j = 0; j < 4; j++) begin : g_pair
      logic [11:0] ahead;

      assign ahead = sample_bx[j] - sample_bx[i];
      assign too_far_next[i][j] = !ahead[11] && (ahead[10:0] > 11'(live_lag));
      assign not_above_next[i][j] = !ahead[11];
    end
  end

  // Readiness and reach follow X as well, so they may change twice in a crossing
  // and stay on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 4'd0;
      reach <= 4'd0;
    end else begin
      ready <= ready_next;
      reach <= reach_next;
    end
  end

  // Eligibility and the pairwise compares change only when the stations' leads,
  // the track range, an enable or LIVE_LAG change, so they load on a change of value
  assign relation_enable = ({eligible_next, too_far_next, not_above_next} != {eligible, too_far, not_above}) || !rst_n;

  msa_clock_gate u_relation_gate (
    .clk      (clk),
    .enable   (relation_enable),
    .test_mode(test_mode),
    .gated_clk(relation_clk)
  );

  always_ff @(posedge relation_clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= 4'd0;
      too_far <= '0;
      not_above <= '0;
    end else begin
      eligible <= eligible_next;
      too_far <= too_far_next;
      not_above <= not_above_next;
    end
  end

  // A start loads when its value changes, on a new sample or an ALIGN_DEPTH write,
  // so a new depth reaches it in the cycle after the write. The reset value of
  // after_start is the start of zero plus one, so the two never disagree.
  for (genvar i = 0; i < 4; i++) begin : g_start
    logic        start_enable;
    logic        start_clk;
    logic [11:0] value;
    logic [11:0] after_value;

    assign start_enable = (start_next[i] != value) || !rst_n;

    msa_clock_gate u_start_gate (
      .clk      (clk),
      .enable   (start_enable),
      .test_mode(test_mode),
      .gated_clk(start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 12'd0;
        after_value <= 12'd1;
      end else begin
        value <= start_next[i];
        after_value <= after_start_next[i];
      end
    end

    assign start[i] = value;
    assign after_start[i] = after_value;
  end

  // PACING SET AND STROBE, EDGE A+5
  // Every station of a new pacing set is ready for the X it loads, so a load may
  // strobe at once. A station joins a non-empty set only within reach of X, so that
  // every aligned read stays among the 256 crossings that its current run holds in
  // its banks.
  for (genvar i = 0; i < 4; i++) begin : g_set
    assign set_next[i] = eligible[i]
                       && ((eligible & too_far[i]) == 4'd0)
                       && (pacing_set[i] || (pacing_set == 4'd0) || reach[i]);
    assign chosen[i] = set_next[i] && ((set_next & ~not_above[i]) == 4'd0);
    assign history_full[i] = &history[i];
  end

  // Chosen stations all hold the same lowest crossing, so their starts can be merged
  assign load_x = (chosen[0] ? start[0] : 12'd0)
                | (chosen[1] ? start[1] : 12'd0)
                | (chosen[2] ? start[2] : 12'd0)
                | (chosen[3] ? start[3] : 12'd0);

  assign load_after_x = (chosen[0] ? after_start[0] : 12'd0)
                      | (chosen[1] ? after_start[1] : 12'd0)
                      | (chosen[2] ? after_start[2] : 12'd0)
                      | (chosen[3] ? after_start[3] : 12'd0);

  assign after_x = x + 12'd1;

  assign load = (pacing_set == 4'd0) && (set_next != 4'd0);
  assign spaced = !xs_strobe && !strobe_gap;
  assign strobe = (set_next != 4'd0) && spaced && (load || ((set_next & ~ready) == 4'd0));
  assign strobe_x = load ? load_x : x;
  assign x_next = load ? (strobe ? load_after_x : load_x) : (strobe ? after_x : x);
  assign x_load = load;

  // The first strobe after a load is marked, since the issued check counts summary
  // writes from that strobe's write on and none from strobes before the load
  assign first = load || first_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xs_strobe <= 1'b0;
      strobe_gap <= 1'b0;
    end else begin
      xs_strobe <= strobe;
      strobe_gap <= xs_strobe;
    end
  end

  // Pacing set
  assign left_next = pacing_set & ~set_next;
  assign set_enable = (set_next != pacing_set) || (pacing_left != 4'd0) || !rst_n;

  msa_clock_gate u_set_gate (
    .clk      (clk),
    .enable   (set_enable),
    .test_mode(test_mode),
    .gated_clk(set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      pacing_set <= 4'd0;
      pacing_left <= 4'd0;
    end else begin
      pacing_set <= set_next;
      pacing_left <= left_next;
    end
  end

  // Aligned crossing and first strobe
  // The data enables stay behind the gates below, because test_mode opens every
  // gate and the top must then still work.
  msa_clock_gate u_x_gate (
    .clk      (clk),
    .enable   (load || strobe || !rst_n),
    .test_mode(test_mode),
    .gated_clk(x_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 12'd0;
      first_pending <= 1'b0;
    end else begin
      x <= x_next;

      if (strobe) begin
        first_pending <= 1'b0;
      end else if (load) begin
        first_pending <= 1'b1;
      end
    end
  end

  // ALIGNED-READ REGISTER
  msa_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (strobe || !rst_n),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      xs_bx <= 12'd0;
      xs_used <= 4'd0;
      xs_first <= 1'b0;
    end else if (strobe) begin
      xs_bx <= strobe_x;
      xs_used <= set_next & history_full;
      xs_first <= first;
    end
  end

  // PACING TENURE
  // A summary is used only when its station was in the pacing set at this strobe
  // and at each of the W - 1 strobes before it. Any cycle out of the set clears the
  // record, so strobes from before a station rejoined never count. Outside the set
  // a record is already clear, so the clock is needed only on a strobe and in the
  // cycle that a station leaves.
  assign history_enable = strobe || (left_next != 4'd0) || !rst_n;

  msa_clock_gate u_history_gate (
    .clk      (clk),
    .enable   (history_enable),
    .test_mode(test_mode),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (!set_next[i]) begin
          history[i] <= '0;
        end else if (strobe) begin
          history[i] <= HISTORY'({history[i], 1'b1});
        end
      end
    end
  end

  assign xs_ptr = xs_bx[7:0];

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

  // A station of the set that is ready for the strobe lies at most 128 crossings
  // ahead of it, the reach bound plus one crossing for the sample's age
  always @(posedge clk) begin
    if (rst_n && reset_seen && (strobe === 1'b1)) begin
      for (int i = 0; i < 4; i++) begin
        logic [11:0] strobe_lead;

        strobe_lead = sample_bx[i] - strobe_x;
        assert (!(set_next[i] && !strobe_lead[11] && (strobe_lead > 12'd128)))
          else $error("station %0d of the pacing set %0d crossings ahead of the strobe", i, strobe_lead);
      end
    end
  end
`endif

endmodule

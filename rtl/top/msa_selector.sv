// Best four of the firing entries by window sum, then higher quality, then lower station, then lower bin.
module msa_selector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            word_valid,
  input  logic [7:0]      fire,
  input  logic [7:0][7:0] entry_sum,
  input  logic [7:0][4:0] entry_bin,
  input  logic [7:0][5:0] entry_quality,

  output logic [63:0]     candidates
);

  // Entry e belongs to station e / 2, so a lower entry index is never a higher station
  localparam int PAIRS = 28;

  logic [PAIRS-1:0] above_next;          // entry i ranks above entry j, for i < j
  logic            stage4_valid;
  logic            stage4_clk;
  logic [7:0]      stage4_fire;
  logic [PAIRS-1:0] stage4_above;
  logic [7:0][7:0] stage4_sum;
  logic [7:0][4:0] stage4_bin;
  logic [7:0][2:0] rank;
  logic [63:0]     candidates_next;
  logic            stage5_clk;

  function automatic int pair(input int i, input int j);
    pair = i * (15 - i) / 2 + j - i - 1;
  endfunction

  // PAIR ORDER, STAGE 4
  for (genvar i = 0; i < 7; i++) begin : g_first
    for (genvar j = i + 1; j < 8; j++) begin : g_second
      logic tie_order;

      assign tie_order = ((i / 2) != (j / 2)) || (entry_bin[i] < entry_bin[j]);
      assign above_next[pair(i, j)] = fire[i] && (!fire[j] || (entry_sum[i] > entry_sum[j]) || ((entry_sum[i] == entry_sum[j]) && ((entry_quality[i] > entry_quality[j]) || ((entry_quality[i] == entry_quality[j]) && tie_order))));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= word_valid;
    end
  end

  msa_clock_gate u_stage4_gate (
    .clk      (clk),
    .enable   (word_valid),
    .test_mode(test_mode),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_fire <= fire;
    stage4_above <= above_next;
    stage4_sum <= entry_sum;
    stage4_bin <= entry_bin;
  end

  // RANK AND PLACE, STAGE 5
  // The rank of a firing entry is the number of firing entries above it.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          rank[i] = rank[i] + 3'(stage4_above[pair(j, i)]);
        end else if (j > i) begin
          rank[i] = rank[i] + 3'(stage4_fire[j] && !stage4_above[pair(i, j)]);
        end
      end
    end

    candidates_next = 64'd0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int i = 0; i < 8; i++) begin
        if (stage4_fire[i] && (rank[i] == 3'(slot))) begin
          candidates_next[slot * 16 +: 16] = candidates_next[slot * 16 +: 16] | {1'b1, 2'(i / 2), stage4_bin[i], stage4_sum[i]};
        end
      end
    end
  end

  msa_clock_gate u_stage5_gate (
    .clk      (clk),
    .enable   (stage4_valid),
    .test_mode(test_mode),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    candidates <= candidates_next;
  end

endmodule

// Correlation of the eight shower entries with the track masks, and firing entries.
module msa_correlator (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 track_valid,
  input  logic [11:0]          track_bx,
  input  logic                 issued,
  input  logic [31:0]          own_near,
  input  logic [31:0]          earlier_near,
  input  logic [3:0][63:0]     bank_word,
  input  logic [7:0]           trig_min_sum,

  output logic                 word_valid,
  output logic [11:0]          word_bx,
  output logic [3:0]           missing,
  output logic [7:0]           fire,
  output logic [7:0]           multiple,        // count of contributing crossings above 1
  output logic [7:0][7:0]      entry_sum,
  output logic [7:0][4:0]      entry_bin,
  output logic [7:0][5:0]      entry_quality
);

  logic [3:0]      used;
  logic [7:0]      fire_next;
  logic [7:0]      multiple_next;
  logic [7:0][7:0] sum_next;
  logic [7:0][4:0] bin_next;
  logic [7:0][5:0] quality_next;
  logic            word_clk;

  // STATION USE
  for (genvar n = 0; n < 4; n++) begin : g_station
    assign used[n] = issued && bank_word[n][63] && (bank_word[n][59:48] == track_bx);
  end

  // ENTRIES
  // An entry seen in one crossing only is matched against its own mask alone.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [23:0] entry;
    logic        matched;

    assign entry = bank_word[e / 2][(e % 2) * 24 +: 24];
    assign bin_next[e] = entry[22:18];
    assign sum_next[e] = entry[17:10];
    assign quality_next[e] = entry[5:0];
    assign multiple_next[e] = (entry[9:7] > 3'd1);
    assign matched = own_near[bin_next[e]] || (multiple_next[e] && earlier_near[bin_next[e]]);
    assign fire_next[e] = used[e / 2] && entry[23] && entry[6] && !matched && (sum_next[e] >= trig_min_sum);
  end

  // CORRELATOR REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= track_valid;
    end
  end

  msa_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (track_valid),
    .test_mode(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_bx <= track_bx;
    missing <= ~used;
    fire <= fire_next;
    multiple <= multiple_next;
    entry_sum <= sum_next;
    entry_bin <= bin_next;
    entry_quality <= quality_next;
  end

endmodule

// Four top banks holding each station's summaries by crossing until the track mask arrives.
module msa_top_banks (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             capture_valid,
  input  logic [3:0][63:0] capture_word,
  input  logic             read_request,
  input  logic [7:0]       read_addr,

  output logic             sweep_done,
  output logic             write_done,       // summary write in this cycle
  output logic [3:0][63:0] bank_word
);

  logic             sweep_clk;
  logic [7:0]       sweep_addr;
  logic             read_en;
  logic             write_held;
  logic             write_en;
  logic [7:0]       bank_addr;
  logic [7:0]       write_addr;
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] read_data;
  logic             read_done;
  logic             data_clk;

  // CLEAR SWEEP
  // The sweep clock stops once the sweep is done. It is open during reset, so the
  // reset values load even where rst_n never shows a falling edge.
  msa_clock_gate u_sweep_gate (
    .clk      (clk),
    .enable   (!sweep_done || !rst_n),
    .test_mode(test_mode),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= 8'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_addr <= sweep_addr + 8'd1;
      sweep_done <= (sweep_addr == 8'hFF);
    end
  end

  // BANK ACCESS
  // A track read has priority. A summary write that meets it is done in the next
  // cycle, which is free because track masks are at least three cycles apart.
  assign read_en = read_request && sweep_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      read_done <= 1'b0;
    end else begin
      write_held <= capture_valid && read_en;
      read_done <= read_en;
    end
  end

  assign write_addr = capture_word[0][55:48];

  assign write_done = sweep_done && ((capture_valid && !read_en) || write_held);

  always_comb begin
    write_en = !sweep_done || (capture_valid && !read_en) || write_held;

    if (!sweep_done) begin
      bank_addr = sweep_addr;
    end else if (read_en) begin
      bank_addr = read_addr;
    end else begin
      bank_addr = write_addr;
    end

    for (int n = 0; n < 4; n++) begin
      write_data[n] = sweep_done ? capture_word[n] : 64'd0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_bank
    msa_bank u_bank (
      .clk       (clk),
      .write_en  (write_en),
      .read_en   (read_en),
      .addr      (bank_addr),
      .write_data(write_data[n]),
      .read_data (read_data[n])
    );
  end

  // BANK DATA REGISTER
  msa_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (read_done),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_word <= read_data;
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
      assert (!((write_en === 1'b1) && (read_en === 1'b1)))
        else $error("top bank write and read in one cycle");
      assert (!((write_held === 1'b1) && (read_request === 1'b1)))
        else $error("held top bank write meets a second read");
    end
  end
`endif

endmodule

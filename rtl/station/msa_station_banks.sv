// Four chamber banks with read priority and their output data registers.
module msa_station_banks
  import msa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          read_strobe,     // captured xs_strobe
  input  logic [7:0]                    read_pointer,    // captured xs_ptr
  input  logic [3:0][OFFSET_BITS-1:0]   offset,
  input  logic [1:0]                    write_pending,
  input  logic [1:0][7:0]               write_addr,
  input  logic [1:0][127:0]             write_data,
  output logic [1:0]                    write_done,
  output logic                          data_valid,
  output logic [3:0][63:0]              bank_data
);

  logic             read_done;
  logic             data_clk;
  logic [3:0][7:0]  read_addr;
  logic [3:0][7:0]  addr;
  logic [3:0][63:0] read_data;
  logic             write_held;

  // READ PRIORITY
  assign write_done = write_pending & {2{!read_strobe}};

  // BANKS
  for (genvar k = 0; k < 4; k++) begin : g_bank
    assign read_addr[k] = read_pointer + 8'(offset[k]);
    assign addr[k] = read_strobe ? read_addr[k] : write_addr[k / 2];

    msa_bank u_bank (
      .clk       (clk),
      .write_en  (write_done[k / 2]),
      .read_en   (read_strobe),
      .addr      (addr[k]),
      .write_data(write_data[k / 2][64 * (k % 2) +: 64]),
      .read_data (read_data[k])
    );
  end

  // DATA REGISTERS
  // No logic sits between the macro outputs and these flops, so the clock gate
  // carries the load enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      data_valid <= 1'b0;
      write_held <= 1'b0;
    end else begin
      read_done <= read_strobe;
      data_valid <= read_done;
      write_held <= read_strobe & (|write_pending);
    end
  end

  msa_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (read_done),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_data <= read_data;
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

  // Strobes are at least three cycles apart, so a write held by a read is done
  // in the following cycle.
  always @(posedge clk) begin
    if (rst_n && reset_seen && write_held) begin
      assert (!read_strobe) else $error("held bank write met a second read");
    end
  end
`endif

endmodule

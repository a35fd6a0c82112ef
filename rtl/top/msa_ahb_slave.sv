// AHB-Lite slave on the fabric clock that hands each word access to the core domain.
module msa_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_running,     // core domain out of reset, fabric view
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        request,
  input  logic        acknowledge,      // core domain, not synchronised
  output logic [9:0]  hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic [31:0] response_rdata,   // core hold register, stable while acknowledged
  input  logic        response_error
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_PENDING,
    ST_LAUNCH,
    ST_WAIT_ACK,
    ST_ERROR_FIRST,
    ST_ERROR_LAST
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        accept;
  logic        fault;
  logic        hold_load;
  logic        hold_clk;
  logic        control_enable;
  logic        control_clk;
  logic        phase_clk;
  logic        rdata_load;
  logic        rdata_clk;
  logic [9:0]  phase_addr;
  logic        phase_write;
  logic        transfer_ready;
  logic        transfer_error;
  logic        refuse_clk;
  logic        refuse_first;
  logic        refuse_last;

  // ACKNOWLEDGE SYNCHRONISER
  msa_sync u_ack_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(acknowledge),
    .sync_out(ack_sync)
  );

  // ADDRESS PHASE
  assign accept = ahb_hsel && ahb_hready && ((ahb_htrans == TRANS_NONSEQ) || (ahb_htrans == TRANS_SEQ));
  assign fault = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);

  // The data enable stays behind the gate, because test_mode opens every gate and
  // transfers must still work then
  msa_clock_gate u_phase_gate (
    .clk      (clk),
    .enable   (accept),
    .test_mode(test_mode),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (accept) begin
      phase_addr <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
    end
  end

  // TRANSFER CONTROL
  // Idle with no transfer offered, every control register already holds its idle
  // value, so the clock runs only from an accepted address phase until the
  // transfer has ended. It is open during reset as well.
  assign control_enable = accept || (state != ST_IDLE) || !rst_n;

  msa_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (control_enable),
    .test_mode(test_mode),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      transfer_ready <= 1'b1;
      transfer_error <= 1'b0;
      request <= 1'b0;
      hold_load <= 1'b0;
    end else begin
      hold_load <= 1'b0;

      case (state)
        ST_IDLE,
        ST_ERROR_LAST: begin
          if (accept) begin
            transfer_ready <= 1'b0;
            if (fault || !core_running) begin
              state <= ST_ERROR_FIRST;
              transfer_error <= 1'b1;
            end else begin
              state <= ST_PENDING;
              transfer_error <= 1'b0;
            end
          end else begin
            state <= ST_IDLE;
            transfer_error <= 1'b0;
          end
        end

        // Wait for the previous handshake to finish before the hold registers may load
        ST_PENDING: begin
          if (!core_running) begin
            state <= ST_ERROR_FIRST;
            transfer_error <= 1'b1;
          end else if (!ack_sync) begin
            state <= ST_LAUNCH;
            hold_load <= 1'b1;
          end
        end

        ST_LAUNCH: begin
          if (!core_running) begin
            state <= ST_ERROR_FIRST;
            transfer_error <= 1'b1;
          end else begin
            state <= ST_WAIT_ACK;
            request <= 1'b1;
          end
        end

        // An acknowledge seen together with a core reset still completes the transfer
        ST_WAIT_ACK: begin
          if (ack_sync) begin
            request <= 1'b0;
            if (response_error) begin
              state <= ST_ERROR_FIRST;
              transfer_error <= 1'b1;
            end else begin
              state <= ST_IDLE;
              transfer_ready <= 1'b1;
            end
          end else if (!core_running) begin
            request <= 1'b0;
            state <= ST_ERROR_FIRST;
            transfer_error <= 1'b1;
          end
        end

        ST_ERROR_FIRST: begin
          state <= ST_ERROR_LAST;
          transfer_ready <= 1'b1;
        end

        default: begin
          state <= ST_IDLE;
          transfer_ready <= 1'b1;
          transfer_error <= 1'b0;
          request <= 1'b0;
        end
      endcase
    end
  end

  // REFUSAL IN RESET
  // A transfer whose address phase comes while the synchronised reset is low, up to
  // the second edge after fab_rst_n rises, ends with the two-cycle ERROR. The two
  // flops have no reset because they must work while that reset is low, so they
  // power up unknown and take their value at the first edges of the reset.
  msa_clock_gate u_refuse_gate (
    .clk      (clk),
    .enable   (!rst_n || refuse_first || refuse_last),
    .test_mode(test_mode),
    .gated_clk(refuse_clk)
  );

  always_ff @(posedge refuse_clk) begin
    refuse_first <= accept && !rst_n;
    refuse_last <= refuse_first;
  end

  assign ahb_hreadyout = transfer_ready && !refuse_first;
  assign ahb_hresp = transfer_error || refuse_first || refuse_last;

  // READ DATA
  // Loaded by a read's acknowledge alone, and open during reset so that the reset
  // value loads even where rst_n never shows a falling edge
  assign rdata_load = (state == ST_WAIT_ACK) && ack_sync && !hold_write;

  msa_clock_gate u_rdata_gate (
    .clk      (clk),
    .enable   (rdata_load || !rst_n),
    .test_mode(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (rdata_load) begin
      ahb_hrdata <= response_rdata;
    end
  end

  // HOLD REGISTERS
  // Loaded only in the launch cycle, while request and synchronised acknowledge are
  // both low, so they are stable whenever the core side can sample them.
  msa_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (hold_load),
    .test_mode(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= phase_addr;
    hold_write <= phase_write;
    hold_wdata <= ahb_hwdata;
  end

endmodule

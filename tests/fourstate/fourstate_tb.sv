// Four-state check that no control output of navsari_msa is unknown after both resets.
`timescale 1ns / 1ps

module fourstate_tb;

  localparam realtime CORE_PERIOD = 7.5188;
  localparam realtime FAB_PERIOD = 20.0;
  localparam realtime FAB_PHASE = 3.3;          // keeps the two clocks' edges apart
  localparam realtime RESET_START = 1.0;         // before the first clock edge
  localparam realtime RESET_LENGTH = 60.0;      // 3 fab_clk and 8 core_clk cycles
  localparam int CORE_CYCLES = 600;
  localparam int SWEEP_TRACK_CYCLE = 100;       // during the bank sweep
  localparam int LATE_TRACK_CYCLE = 400;        // after it
  localparam int FIRST_READ_CYCLE = 20;         // fab_clk cycles after release
  localparam int SECOND_READ_CYCLE = 60;
  localparam logic [23:0] BLOCK_CODE = 24'h4D5341;
  localparam logic [31:0] GEOM_MASK_RESET = 32'h0000FFFF;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         fab_rst_n = 1'bx;

  logic [3:0]         link_valid = '0;
  logic [3:0]         link_first = '0;
  logic [3:0][127:0]  link_data = '0;
  logic [3:0]         link_ready;

  logic         trk_valid = 1'b0;
  logic [11:0]  trk_bx = '0;
  logic [31:0]  trk_phi_mask = '0;

  logic         trig_valid;
  logic [11:0]  trig_bx;
  logic [7:0]   trig_bits;
  logic [63:0]  trig_cand;
  logic [3:0]   trig_flags;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2) fab_clk = !fab_clk;
  end

  navsari_msa dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .stn0_link_valid(link_valid[0]),
    .stn0_link_first(link_first[0]),
    .stn0_link_data (link_data[0]),
    .stn0_link_ready(link_ready[0]),
    .stn1_link_valid(link_valid[1]),
    .stn1_link_first(link_first[1]),
    .stn1_link_data (link_data[1]),
    .stn1_link_ready(link_ready[1]),
    .stn2_link_valid(link_valid[2]),
    .stn2_link_first(link_first[2]),
    .stn2_link_data (link_data[2]),
    .stn2_link_ready(link_ready[2]),
    .stn3_link_valid(link_valid[3]),
    .stn3_link_first(link_first[3]),
    .stn3_link_data (link_data[3]),
    .stn3_link_ready(link_ready[3]),
    .trk_valid      (trk_valid),
    .trk_bx         (trk_bx),
    .trk_phi_mask   (trk_phi_mask),
    .trig_valid     (trig_valid),
    .trig_bx        (trig_bx),
    .trig_bits      (trig_bits),
    .trig_cand      (trig_cand),
    .trig_flags     (trig_flags),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  // Data outputs (trig_bx, trig_bits, trig_cand, ahb_hrdata) are checked only where a
  // control output qualifies them.
  localparam int CONTROL_BITS = 20;

  function automatic logic [CONTROL_BITS-1:0] control_vector();
    return {trig_flags, scan_out, ahb_hresp, ahb_hreadyout, trig_valid, link_ready};
  endfunction

  function automatic string control_name(int bit_index);
    if (bit_index < 4) return $sformatf("stn%0d_link_ready", bit_index);
    if (bit_index == 4) return "trig_valid";
    if (bit_index == 5) return "ahb_hreadyout";
    if (bit_index == 6) return "ahb_hresp";
    if (bit_index < 16) return $sformatf("scan_out[%0d]", bit_index - 7);
    return $sformatf("trig_flags[%0d]", bit_index - 16);
  endfunction

  // CHECKING
  bit      checking = 1'b0;
  int      core_cycle = 0;
  int      fab_cycle = 0;
  int      unknown_samples = 0;
  int      data_faults = 0;
  string   first_fault = "";
  int      trigger_words = 0;
  int      responses = 0;
  int      power_up_unknown;

  task automatic sample(string clock_name, int cycle);
    logic [CONTROL_BITS-1:0] vector;
    vector = control_vector();
    for (int i = 0; i < $bits(vector); i++) begin
      if ($isunknown(vector[i])) begin
        unknown_samples++;
        if (first_fault == "") begin
          first_fault = $sformatf("%s is %b at %0.1f ns, %s cycle %0d after release",
                                  control_name(i), vector[i], $realtime, clock_name, cycle);
        end
      end
    end
  endtask

  function automatic void data_fault(string what);
    data_faults++;
    if (first_fault == "") begin
      first_fault = $sformatf("%s at %0.1f ns", what, $realtime);
    end
  endfunction

  // Both clocks are sampled on their falling edges, half a cycle after each register load
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      sample("core_clk", core_cycle);
      if (trig_valid === 1'b1) begin
        trigger_words++;
        $display("%0.1f ns: trigger word bx %0d bits %b flags %b candidates %h", $realtime, trig_bx, trig_bits, trig_flags, trig_cand);
        // Icarus 13 found X in this concatenation of known nets, so each is tested alone
        if ($isunknown(trig_bx) || $isunknown(trig_bits) || $isunknown(trig_cand)) begin
          data_fault($sformatf("trigger word %0d has unknown data", trigger_words));
        end
      end
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      fab_cycle++;
      sample("fab_clk", fab_cycle);
    end
  end

  // TRAFFIC
  task automatic track_mask(logic [11:0] bx);
    @(posedge core_clk);
    trk_valid <= 1'b1;
    trk_bx <= bx;
    trk_phi_mask <= 32'h0001_0100;
    @(posedge core_clk);
    trk_valid <= 1'b0;
  endtask

  task automatic ahb_read(logic [11:0] address, logic [31:0] expected);
    @(posedge fab_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    @(posedge fab_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    responses++;
    if (ahb_hresp !== 1'b0 || ahb_hrdata !== expected) begin
      data_fault($sformatf("read of 0x%03h gave %b 0x%h, expected OKAY 0x%h",
                           address, ahb_hresp, ahb_hrdata, expected));
    end
  endtask

  // SEQUENCE
  logic [7:0] id_revision;                     // low byte of ID, from the design file

  // The registers and resets start at X, and both resets fall together and rise together
  initial begin
    if (!$value$plusargs("id_revision=%h", id_revision)) begin
      $display("FOURSTATE FAIL: no +id_revision=HH, the ID's low byte from the design file");
      $fatal(1);
    end
    #(RESET_START);
    power_up_unknown = $countbits(control_vector(), 1'bx, 1'bz);
    if (power_up_unknown == 0) begin
      data_fault("every control output is known before reset, so the start is not four-state");
    end
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        repeat (SWEEP_TRACK_CYCLE) @(posedge core_clk);
        track_mask(12'd5);
        repeat (LATE_TRACK_CYCLE - SWEEP_TRACK_CYCLE) @(posedge core_clk);
        track_mask(12'd6);
      end
      begin
        repeat (FIRST_READ_CYCLE) @(posedge fab_clk);
        ahb_read(12'h000, {BLOCK_CODE, id_revision});
        repeat (SECOND_READ_CYCLE - FIRST_READ_CYCLE) @(posedge fab_clk);
        ahb_read(12'h450, GEOM_MASK_RESET);
      end
    join

    wait (core_cycle >= CORE_CYCLES);

    // RESULT
    if (trigger_words != 2 || responses != 2) begin
      data_fault($sformatf("%0d trigger words and %0d AHB responses, expected 2 and 2",
                           trigger_words, responses));
    end
    if (unknown_samples == 0 && data_faults == 0) begin
      $display("FOURSTATE PASS: %0d control bits (%0d unknown at power-up) known on every falling edge from the first after release, %0d core_clk and %0d fab_clk cycles, 2 reads (ID %h), 2 trigger words",
               CONTROL_BITS, power_up_unknown, core_cycle, fab_cycle, {BLOCK_CODE, id_revision});
      $finish;
    end
    $display("FOURSTATE FAIL: %0d unknown control samples, %0d data faults, first: %s",
             unknown_samples, data_faults, first_fault);
    $fatal(1);
  end

endmodule

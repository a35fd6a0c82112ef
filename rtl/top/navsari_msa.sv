// Top level of Navsari-MSA with the four station partitions, top banks, trigger path and AHB-Lite slave.
module navsari_msa (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         stn0_link_valid,
  input  logic         stn0_link_first,
  input  logic [127:0] stn0_link_data,
  output logic         stn0_link_ready,

  input  logic         stn1_link_valid,
  input  logic         stn1_link_first,
  input  logic [127:0] stn1_link_data,
  output logic         stn1_link_ready,

  input  logic         stn2_link_valid,
  input  logic         stn2_link_first,
  input  logic [127:0] stn2_link_data,
  output logic         stn2_link_ready,

  input  logic         stn3_link_valid,
  input  logic         stn3_link_first,
  input  logic [127:0] stn3_link_data,
  output logic         stn3_link_ready,

  input  logic         trk_valid,
  input  logic [11:0]  trk_bx,
  input  logic [31:0]  trk_phi_mask,

  output logic         trig_valid,
  output logic [11:0]  trig_bx,
  output logic [7:0]   trig_bits,
  output logic [63:0]  trig_cand,
  output logic [3:0]   trig_flags,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  logic             core_rst_sync_n;
  logic             fab_rst_sync_n;
  logic             core_view_n;         // core reset as seen in the fabric domain
  logic             fabric_view_n;       // fabric reset as seen in the core domain
  logic             core_view_held;
  logic             fabric_view_held;
  logic             core_running;
  logic             fabric_running;

  logic             request;
  logic             acknowledge;
  logic [9:0]       hold_addr;
  logic             hold_write;
  logic [31:0]      hold_wdata;
  logic [31:0]      response_rdata;
  logic             response_error;

  logic             access;
  logic             done;
  logic [31:0]      done_rdata;
  logic             done_error;
  logic             top_write;
  logic [5:0]       top_index;
  logic [23:0]      top_wdata;
  logic [31:0]      top_rdata;

  logic [3:0]       station_enable;
  logic [msa_pkg::DEPTH_BITS-1:0] align_depth;
  logic [msa_pkg::LAG_BITS-1:0] live_lag;
  logic [7:0]       trig_min_sum;
  logic [7:0]       trig_high_sum;
  logic [7:0]       trig_mask;
  logic             own_mask_only;

  logic [3:0]       cfg_enable;
  logic [3:0]       cfg_sel;
  logic [3:0]       cfg_we;
  logic [3:0][5:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0][31:0] cfg_rdata;

  logic             xs_strobe;
  logic [7:0]       xs_ptr;
  logic [11:0]      xs_bx;
  logic [3:0]       xs_used;
  logic             xs_first;
  logic [3:0][11:0] lnk_bx;
  logic [3:0]       lnk_live;
  logic [3:0]       sum_valid;
  logic [3:0][47:0] sum_data;

  logic [3:0]       pacing_set;
  logic [3:0]       pacing_live;
  logic [3:0]       pacing_left;
  logic [11:0]      x;
  logic             x_load;

  logic             capture_valid;
  logic [3:0][63:0] capture_word;
  logic             capture_first;
  logic             sweep_done;
  logic             write_done;
  logic [3:0][63:0] bank_word;

  logic             read_request;
  logic [7:0]       read_addr;
  logic             track_seen;
  logic [11:0]      track_bx;
  logic             stale_track;
  logic             track_valid;
  logic [11:0]      track_valid_bx;
  logic             issued;
  logic [31:0]      own_near;
  logic [31:0]      earlier_near;

  logic             word_valid;
  logic [11:0]      word_bx;
  logic [3:0]       word_missing;
  logic [7:0]       fire;
  logic [7:0]       multiple;
  logic [7:0][7:0]  entry_sum;
  logic [7:0][4:0]  entry_bin;
  logic [7:0][5:0]  entry_quality;

  logic             built_valid;
  logic [11:0]      built_bx;
  logic [3:0]       built_missing;
  logic [7:0]       built_bits;
  logic [63:0]      candidates;

  logic             missing_word;
  logic             trigger_word;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]  chain;               // station scan chains, in order 0 to 3
  /* verilator lint_on UNUSEDSIGNAL */

  // RESETS
  msa_reset_sync u_core_reset (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_sync_n)
  );

  msa_reset_sync u_fab_reset (
    .clk        (fab_clk),
    .async_rst_n(fab_rst_n),
    .test_mode  (test_mode),
    .rst_n      (fab_rst_sync_n)
  );

  msa_reset_sync u_core_reset_fab (
    .clk        (fab_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_view_n)
  );

  msa_reset_sync u_fab_reset_core (
    .clk        (core_clk),
    .async_rst_n(fab_rst_n),
    .test_mode  (test_mode),
    .rst_n      (fabric_view_n)
  );

  // A view asserts at once, so the handshake state machines see it held high for
  // one more cycle. Its fall then follows a clock edge, and its rise is as early
  // as the view's.
  always_ff @(posedge fab_clk or negedge fab_rst_sync_n) begin
    if (!fab_rst_sync_n) begin
      core_view_held <= 1'b0;
    end else begin
      core_view_held <= core_view_n;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      fabric_view_held <= 1'b0;
    end else begin
      fabric_view_held <= fabric_view_n;
    end
  end

  assign core_running = core_view_n || core_view_held;
  assign fabric_running = fabric_view_n || fabric_view_held;

  // CONFIGURATION
  msa_ahb_slave u_ahb_slave (
    .clk           (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .core_running  (core_running),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .request       (request),
    .acknowledge   (acknowledge),
    .hold_addr     (hold_addr),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  msa_cfg_bridge u_cfg_bridge (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .fabric_running(fabric_running),
    .test_mode     (test_mode),
    .request       (request),
    .acknowledge   (acknowledge),
    .access        (access),
    .done          (done),
    .done_rdata    (done_rdata),
    .done_error    (done_error),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  msa_cfg_bus u_cfg_bus (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .access        (access),
    .access_addr   (hold_addr),
    .access_write  (hold_write),
    .access_wdata  (hold_wdata),
    .done          (done),
    .done_rdata    (done_rdata),
    .done_error    (done_error),
    .station_enable(station_enable),
    .top_write     (top_write),
    .top_index     (top_index),
    .top_wdata     (top_wdata),
    .top_rdata     (top_rdata),
    .cfg_enable    (cfg_enable),
    .cfg_sel       (cfg_sel),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata)
  );

  msa_top_regs u_top_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .write         (top_write),
    .index         (top_index),
    .wdata         (top_wdata),
    .rdata         (top_rdata),
    .pacing_set    (pacing_set),
    .pacing_live   (pacing_live),
    .pacing_x      (x),
    .sweep_done    (sweep_done),
    .pacing_left   (pacing_left),
    .stale_track   (stale_track),
    .missing_word  (missing_word),
    .trigger_word  (trigger_word),
    .station_enable(station_enable),
    .align_depth   (align_depth),
    .live_lag      (live_lag),
    .trig_min_sum  (trig_min_sum),
    .trig_high_sum (trig_high_sum),
    .trig_mask     (trig_mask),
    .own_mask_only (own_mask_only)
  );

  // STATIONS
  msa_station u_station0 (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .link_valid(stn0_link_valid),
    .link_first(stn0_link_first),
    .link_data (stn0_link_data),
    .link_ready(stn0_link_ready),
    .xs_strobe (xs_strobe),
    .xs_ptr    (xs_ptr),
    .lnk_bx    (lnk_bx[0]),
    .lnk_live  (lnk_live[0]),
    .sum_valid (sum_valid[0]),
    .sum_data  (sum_data[0]),
    .cfg_enable(cfg_enable[0]),
    .cfg_sel   (cfg_sel[0]),
    .cfg_we    (cfg_we[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_wdata (cfg_wdata[0]),
    .cfg_rdata (cfg_rdata[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (chain[0])
  );

  msa_station u_station1 (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .link_valid(stn1_link_valid),
    .link_first(stn1_link_first),
    .link_data (stn1_link_data),
    .link_ready(stn1_link_ready),
    .xs_strobe (xs_strobe),
    .xs_ptr    (xs_ptr),
    .lnk_bx    (lnk_bx[1]),
    .lnk_live  (lnk_live[1]),
    .sum_valid (sum_valid[1]),
    .sum_data  (sum_data[1]),
    .cfg_enable(cfg_enable[1]),
    .cfg_sel   (cfg_sel[1]),
    .cfg_we    (cfg_we[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_wdata (cfg_wdata[1]),
    .cfg_rdata (cfg_rdata[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain[0]),
    .scan_out  (chain[1])
  );

  msa_station u_station2 (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .link_valid(stn2_link_valid),
    .link_first(stn2_link_first),
    .link_data (stn2_link_data),
    .link_ready(stn2_link_ready),
    .xs_strobe (xs_strobe),
    .xs_ptr    (xs_ptr),
    .lnk_bx    (lnk_bx[2]),
    .lnk_live  (lnk_live[2]),
    .sum_valid (sum_valid[2]),
    .sum_data  (sum_data[2]),
    .cfg_enable(cfg_enable[2]),
    .cfg_sel   (cfg_sel[2]),
    .cfg_we    (cfg_we[2]),
    .cfg_addr  (cfg_addr[2]),
    .cfg_wdata (cfg_wdata[2]),
    .cfg_rdata (cfg_rdata[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain[1]),
    .scan_out  (chain[2])
  );

  msa_station u_station3 (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .link_valid(stn3_link_valid),
    .link_first(stn3_link_first),
    .link_data (stn3_link_data),
    .link_ready(stn3_link_ready),
    .xs_strobe (xs_strobe),
    .xs_ptr    (xs_ptr),
    .lnk_bx    (lnk_bx[3]),
    .lnk_live  (lnk_live[3]),
    .sum_valid (sum_valid[3]),
    .sum_data  (sum_data[3]),
    .cfg_enable(cfg_enable[3]),
    .cfg_sel   (cfg_sel[3]),
    .cfg_we    (cfg_we[3]),
    .cfg_addr  (cfg_addr[3]),
    .cfg_wdata (cfg_wdata[3]),
    .cfg_rdata (cfg_rdata[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (chain[2]),
    .scan_out  (chain[3])
  );

  // PACING
  msa_pacing u_pacing (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .lnk_bx        (lnk_bx),
    .lnk_live      (lnk_live),
    .station_enable(station_enable),
    .align_depth   (align_depth),
    .live_lag      (live_lag),
    .sweep_done    (sweep_done),
    .track_seen    (track_seen),
    .track_bx      (track_bx),
    .xs_strobe     (xs_strobe),
    .xs_ptr        (xs_ptr),
    .xs_bx         (xs_bx),
    .xs_used       (xs_used),
    .xs_first      (xs_first),
    .pacing_set    (pacing_set),
    .pacing_live   (pacing_live),
    .pacing_left   (pacing_left),
    .x             (x),
    .x_load        (x_load)
  );

  // SUMMARIES AND TOP BANKS
  msa_sum_capture u_sum_capture (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .xs_strobe    (xs_strobe),
    .xs_bx        (xs_bx),
    .xs_used      (xs_used),
    .xs_first     (xs_first),
    .run_start    (x_load),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .capture_valid(capture_valid),
    .capture_word (capture_word),
    .capture_first(capture_first)
  );

  msa_top_banks u_top_banks (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .capture_valid(capture_valid),
    .capture_word (capture_word),
    .read_request (read_request),
    .read_addr    (read_addr),
    .sweep_done   (sweep_done),
    .write_done   (write_done),
    .bank_word    (bank_word)
  );

  // TRACK PATH
  msa_track_in u_track_in (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .trk_valid   (trk_valid),
    .trk_bx      (trk_bx),
    .trk_phi_mask(trk_phi_mask),
    .run_start   (x_load),
    .write_done  (write_done),
    .write_bx    (capture_word[0][59:48]),
    .write_first (capture_first),
    .own_mask_only(own_mask_only),
    .read_request(read_request),
    .read_addr   (read_addr),
    .track_seen  (track_seen),
    .track_bx    (track_bx),
    .stale_track (stale_track),
    .valid       (track_valid),
    .valid_bx    (track_valid_bx),
    .issued      (issued),
    .own_near    (own_near),
    .earlier_near(earlier_near)
  );

  msa_correlator u_correlator (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .track_valid  (track_valid),
    .track_bx     (track_valid_bx),
    .issued       (issued),
    .own_near     (own_near),
    .earlier_near (earlier_near),
    .bank_word    (bank_word),
    .trig_min_sum (trig_min_sum),
    .word_valid   (word_valid),
    .word_bx      (word_bx),
    .missing      (word_missing),
    .fire         (fire),
    .multiple     (multiple),
    .entry_sum    (entry_sum),
    .entry_bin    (entry_bin),
    .entry_quality(entry_quality)
  );

  msa_builder u_builder (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .word_valid   (word_valid),
    .word_bx      (word_bx),
    .missing      (word_missing),
    .fire         (fire),
    .multiple     (multiple),
    .entry_sum    (entry_sum),
    .trig_high_sum(trig_high_sum),
    .trig_mask    (trig_mask),
    .out_valid    (built_valid),
    .out_bx       (built_bx),
    .out_missing  (built_missing),
    .out_bits     (built_bits)
  );

  msa_selector u_selector (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .word_valid   (word_valid),
    .fire         (fire),
    .entry_sum    (entry_sum),
    .entry_bin    (entry_bin),
    .entry_quality(entry_quality),
    .candidates   (candidates)
  );

  msa_trig_out u_trig_out (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .word_valid     (built_valid),
    .word_bx        (built_bx),
    .word_bits      (built_bits),
    .word_candidates(candidates),
    .word_missing   (built_missing),
    .station_enable (station_enable),
    .trig_valid     (trig_valid),
    .trig_bx        (trig_bx),
    .trig_bits      (trig_bits),
    .trig_cand      (trig_cand),
    .trig_flags     (trig_flags),
    .missing_word   (missing_word),
    .trigger_word   (trigger_word)
  );

  // SCAN
  // The top segments and chain 8 are stitched after synthesis.
  assign scan_out = 9'd0;

endmodule

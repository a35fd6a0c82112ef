--- a/tb/navsari_msa_tb.sv
+++ b/tb/navsari_msa_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [1:0] NONSEQ = 2'd2;
   localparam logic [1:0] SEQ = 2'd3;
   localparam real RESET_NS = 60.0;                // three fab_clk cycles, eight core_clk cycles
+  localparam logic [31:0] BLOCK_ID = 32'h4D534102;
 
   // CLOCKS, RESETS AND TEST PORTS
   logic core_clk = 1'b0;
@@ -259,6 +260,7 @@
   logic [5:0]   cfg_depth;
   logic [5:0]   cfg_lag;
   logic [23:0]  cfg_trig;
+  logic         cfg_own_mask;                     // TRIG_OPTIONS bit 0
   logic [6:0]   cfg_offset [4][4];
   logic [127:0] cfg_thresh [4];
   logic [15:0]  cfg_geom [4];
@@ -325,6 +327,8 @@
   typedef struct packed {
     int            cycle;
     trigger_word_t word;
+    trigger_word_t alternate;                     // the word with OWN_MASK_ONLY the other way
+    logic          either;                        // in flight across a TRIG_OPTIONS write
     logic          issued;
   } expect_t;
 
@@ -343,6 +347,9 @@
   int            words_checked = 0;
   int            words_missing_enabled = 0;
   int            words_firing = 0;
+  bit            options_pending = 1'b0;
+  int            options_differ = 0;
+  int            options_alternate = 0;
   int            rate_bx [$];
   int            rate_cycle [$];
   bit            rate_on = 1'b0;
@@ -382,6 +389,7 @@
     cfg_depth = '0;
     cfg_lag = 6'd16;
     cfg_trig = 24'hFF8001;
+    cfg_own_mask = 1'b0;
     for (int n = 0; n < station_count; n++) begin
       for (int k = 0; k < bank_count; k++)
         cfg_offset[n][k] = '0;
@@ -737,6 +745,7 @@
   task automatic expect_trigger(input track_t track, input int t);
     crossing_record_t record;
     trigger_word_t    word;
+    trigger_word_t    alternate;
     logic [3:0]       used;
     logic [32*W-1:0]  earlier_masks;
     logic [11:0]      behind;
@@ -770,13 +779,17 @@
         if (history_bx[h] == track.bx - 12'(j))
           earlier_masks[31:0] = earlier_masks[31:0] | history_mask[h];
     end
-    word = build_trigger(track.bx, used, record.summaries, track.mask, earlier_masks, cfg_trig);
+    word = build_trigger(track.bx, used, record.summaries, track.mask, earlier_masks, cfg_trig, cfg_own_mask);
+    alternate = build_trigger(track.bx, used, record.summaries, track.mask, earlier_masks, cfg_trig, !cfg_own_mask);
+    if (alternate != word)
+      options_differ++;
 
     if ((word.flags & cfg_enable) != 0)
       missing_words = saturate_count(missing_words);
     if (word.bits != 0)
       trigger_words = saturate_count(trigger_words);
-    expect_queue.push_back('{cycle: t + 7, word: word, issued: issued});
+    expect_queue.push_back('{cycle: t + 7, word: word, alternate: alternate, either: options_pending,
+                             issued: issued});
 
     for (int h = 6; h >= 0; h--) begin
       history_bx[h+1] = history_bx[h];
@@ -843,8 +856,15 @@
       if (trig_valid !== 1'b1) begin
         fail($sformatf("trig_valid low where the word %s is due", word_text(expected.word)));
       end else begin
-        if (actual !== expected.word)
-          fail($sformatf("trigger word expected %s, got %s", word_text(expected.word), word_text(actual)));
+        if (actual !== expected.word) begin
+          if (expected.either && actual === expected.alternate)
+            took_alternate(expected);
+          else if (expected.either)
+            fail($sformatf("trigger word in flight across a TRIG_OPTIONS write expected %s or %s, got %s",
+                           word_text(expected.word), word_text(expected.alternate), word_text(actual)));
+          else
+            fail($sformatf("trigger word expected %s, got %s", word_text(expected.word), word_text(actual)));
+        end
         seen_word[int'(actual.bx)] = actual;
         seen_cycle[int'(actual.bx)] = e;
         if ((actual.flags & cfg_enable) != 0)
@@ -873,6 +893,22 @@
     end
   endtask
 
+  // A word judged with the new OWN_MASK_ONLY while the model used the old one also moves
+  // TRIGGER_WORDS, which counted it at the track.
+  task automatic took_alternate(input expect_t expected);
+    options_alternate++;
+    if (expected.word.bits == 0 && expected.alternate.bits != 0)
+      trigger_words = saturate_count(trigger_words);
+    else if (expected.word.bits != 0 && expected.alternate.bits == 0 && trigger_words > 0)
+      trigger_words--;
+  endtask
+
+  // Every trigger word still due may take either setting of a TRIG_OPTIONS write.
+  task automatic options_in_flight();
+    for (int i = 0; i < expect_queue.size(); i++)
+      expect_queue[i].either = 1'b1;
+  endtask
+
   task automatic check_ready(input int e, input bit in_reset);
     logic expected;
     expected = !in_reset && e >= ready_from;
@@ -1136,7 +1172,7 @@
 
   function automatic bit register_exists(input int block, input int index);
     if (block == 0)
-      return index <= 9;
+      return index <= 10;
     if (block <= 4)
       return index <= 23;
     return 1'b0;
@@ -1175,7 +1211,7 @@
       live[m] = station_live(m);
     if (block == 0) begin
       case (index)
-        0: value = 32'h4D534101;
+        0: value = BLOCK_ID;
         1: value = {28'd0, cfg_enable};
         2: value = {26'd0, cfg_depth};
         3: value = {26'd0, cfg_lag};
@@ -1193,6 +1229,7 @@
         7: value = 32'(stale_tracks);
         8: value = 32'(pacing_drops);
         9: value = 32'(trigger_words);
+        10: value = {31'd0, cfg_own_mask};
         default: value = '0;
       endcase
     end else begin
@@ -1230,6 +1267,10 @@
         7: stale_tracks = 0;
         8: pacing_drops = 0;
         9: trigger_words = 0;
+        10: begin
+          options_in_flight();
+          cfg_own_mask = data[0];
+        end
         default: ;
       endcase
     end else begin
@@ -1257,7 +1298,12 @@
     logic [31:0] value;
     logic [31:0] known;
     expected_error = response_error(address, write, size);
+    if (write && !expected_error && address[11:8] == 4'd0 && address[7:2] == 6'd10) begin
+      options_pending = 1'b1;
+      options_in_flight();
+    end
     ahb_transfer_body(address, write, wdata, size, trans, error, rdata, aborted, waits);
+    options_pending = 1'b0;
     if (aborted) begin
       fail($sformatf("AHB: transfer to %03h cut by a fabric reset", address));
       return;
@@ -1371,7 +1417,7 @@
 
   task automatic check_all_registers();
     for (int block = 0; block <= station_count; block++)
-      for (int index = 0; index <= ((block == 0) ? 9 : 23); index++)
+      for (int index = 0; index <= ((block == 0) ? 10 : 23); index++)
         post_op(1'b1, register_address(block, index), 1'b0, '0, 3'd2, NONSEQ);
     ops_wait();
   endtask
@@ -1828,7 +1874,7 @@
       if (ahb_hreadyout === 1'b1) begin
         if (edge_number <= 2)
           fail($sformatf("AHB read at edge %0d after core reset ended with OKAY, expected ERROR", edge_number));
-        else if (ahb_hrdata !== 32'h4D534101)
+        else if (ahb_hrdata !== BLOCK_ID)
           fail($sformatf("AHB read at edge %0d after core reset returned %08h", edge_number, ahb_hrdata));
         done = 1'b1;
       end else if (ahb_hresp === 1'b1) begin
@@ -2247,7 +2293,7 @@
       end
       register_access(register_address(block, 1), 1'b1, 32'hF, 3'd2, NONSEQ);
     end
-    for (int index = 10; index < 64; index++)
+    for (int index = 11; index < 64; index++)
       register_access(register_address(0, index), index[0], 32'hFFFF_FFFF, 3'd2, NONSEQ);
     for (int index = 24; index < 64; index++)
       register_access(register_address(1 + index % 4, index), index[0], 32'hFFFF_FFFF, 3'd2, NONSEQ);
@@ -2991,6 +3037,272 @@
     reg_read(0, 1);
   endtask
 
+  // OWN_MASK_ONLY
+  // One block of correlator cases at crossings b to b+31, with every other bin and mask empty:
+  //   b     station 1 bin 11, counts 1 and 2, its first crossing's mask hits bin 11
+  //   b+6   station 2 bin 20, counts 1 to 3, the first crossing's mask hits bin 21
+  //   b+13  station 0 bin 5, counts 1 and 2, the second crossing's own mask hits bin 4
+  //   b+20  station 3 bin 30, count 1, the mask of b+19 hits bin 30
+  //   b+27  stations 0 and 1 at count 2 behind the masks of b+26, station 3 new at count 1
+  task automatic plan_own_mask_block(input int b);
+    planned[1 * 4096 + b] = shower(11, 50, 3);
+    planned[1 * 4096 + b + 1] = shower(11, 45, 4);
+    planned_mask[b] = 32'h1 << 11;
+
+    for (int i = 0; i < 3; i++)
+      planned[2 * 4096 + b + 6 + i] = shower(20, 30, 7);
+    planned_mask[b + 6] = 32'h1 << 21;
+
+    planned[0 * 4096 + b + 13] = shower(5, 60, 1);
+    planned[0 * 4096 + b + 14] = shower(5, 70, 2);
+    planned_mask[b + 14] = 32'h1 << 4;
+
+    planned_mask[b + 19] = 32'h1 << 30;
+    planned[3 * 4096 + b + 20] = shower(30, 40, 9);
+
+    planned[0 * 4096 + b + 26] = shower(8, 100, 6);
+    planned[1 * 4096 + b + 26] = shower(17, 20, 3);
+    planned_mask[b + 26] = (32'h1 << 8) | (32'h1 << 16);
+    planned[0 * 4096 + b + 27] = shower(8, 100, 8);
+    planned[1 * 4096 + b + 27] = shower(17, 30, 5);
+    planned[3 * 4096 + b + 27] = shower(2, 50, 10);
+    planned_mask[b + 27] = 32'h1 << 26;
+  endtask
+
+  // Trigger bits and candidates of crossing b + j, written out from the correlator rules
+  task automatic own_mask_expected(input int j, input bit own_mask, output logic [7:0] bits,
+                                   output logic [63:0] cand);
+    bits = 8'h00;
+    cand = '0;
+    case (j)
+      1: if (own_mask) begin
+        bits = 8'hC2;
+        cand = {48'd0, candidate(1, 11, 95)};
+      end
+      7: if (own_mask) begin
+        bits = 8'hC4;
+        cand = {48'd0, candidate(2, 20, 60)};
+      end
+      8: if (own_mask) begin
+        bits = 8'hC4;
+        cand = {48'd0, candidate(2, 20, 90)};
+      end
+      13: begin
+        bits = 8'h81;
+        cand = {48'd0, candidate(0, 5, 60)};
+      end
+      20: begin
+        bits = 8'h88;
+        cand = {48'd0, candidate(3, 30, 40)};
+      end
+      27: if (own_mask) begin
+        bits = 8'hFB;
+        cand = {16'd0, candidate(1, 17, 50), candidate(3, 2, 50), candidate(0, 8, 200)};
+      end else begin
+        bits = 8'h88;
+        cand = {48'd0, candidate(3, 2, 50)};
+      end
+      default: ;
+    endcase
+  endtask
+
+  task automatic check_own_mask_block(input int b, input bit own_mask, input string name);
+    logic [7:0]  bits;
+    logic [63:0] cand;
+    int          bx;
+    for (int j = -2; j < 32; j++) begin
+      bx = int'(12'(b + j));
+      own_mask_expected(j, own_mask, bits, cand);
+      if (!seen_word.exists(bx))
+        fail($sformatf("%s: no trigger word for crossing %0d", name, bx));
+      else if (seen_word[bx].bits !== bits || seen_word[bx].cand !== cand || seen_word[bx].flags !== 4'h0)
+        fail($sformatf("%s: crossing b+%0d has %s, expected bits %02h cand %016h flags 0", name, j,
+                       word_text(seen_word[bx]), bits, cand));
+    end
+  endtask
+
+  task automatic run_own_mask_block(input bit own_mask, input string name);
+    int b;
+    b = int'(next_bx[0]) + 4;
+    plan_own_mask_block(b);
+    run_slots(40);
+    quiesce();
+    check_own_mask_block(b, own_mask, name);
+  endtask
+
+  task automatic test_own_mask();
+    int differ_before;
+    int checked_before;
+
+    reset_both_checked();
+    reg_write(0, 1, 32'hF);
+    set_all_links(12'd1500, 0);
+    auto_track = 1'b1;
+    track_delay = 16;
+    track_percent = 0;
+    start_pacing(12'd1500);
+
+    case_begin();
+    run_own_mask_block(1'b0, "bit clear");
+    case_end("OWN_MASK_ONLY clear: older masks hide showers of count 2 and 3 as in release 1.2");
+
+    case_begin();
+    reg_write(0, 10, 32'h1);
+    reg_read(0, 10);
+    run_own_mask_block(1'b1, "bit set");
+    check_counters();
+    case_end("OWN_MASK_ONLY set: showers of count 2 and 3 behind older masks fire, own-mask matches stay silent");
+
+    case_begin();
+    reg_write(0, 10, 32'hFFFF_FFFE);
+    run_own_mask_block(1'b0, "bit cleared again");
+    check_counters();
+    case_end("OWN_MASK_ONLY cleared again: release 1.2 behaviour returns");
+
+    // Random traffic with the bit set, judged by the model with the option on
+    case_begin();
+    configure_thresholds_random(1, 24);
+    for (int n = 0; n < station_count; n++) begin
+      reg_write(n + 1, 20, 32'hFFFF & ~(32'h1 << random_below(16)));
+      shower_percent[n] = 8;
+    end
+    reg_write(0, 4, {8'h00, 8'hFF, 8'(80 + random_below(120)), 8'(1 + random_below(20))});
+    reg_write(0, 10, 32'h1);
+    overlap_percent = 60;
+    track_percent = 15;
+    differ_before = options_differ;
+    checked_before = words_checked;
+    run_slots(600);
+    quiesce();
+    check_counters();
+    $display("own mask workload: %0d trigger words checked, %0d of them differ with the bit clear",
+             words_checked - checked_before, options_differ - differ_before);
+    if (options_differ - differ_before < 20)
+      fail($sformatf("own mask workload: only %0d trigger words depend on OWN_MASK_ONLY", options_differ - differ_before));
+    case_end("OWN_MASK_ONLY set under random traffic, every trigger word as the model gives it");
+
+    // Writes in traffic: a word in flight may take either setting, later ones the new
+    case_begin();
+    slot_budget = 100000;
+    for (int i = 0; i < 10; i++) begin
+      wait_core(20 + random_below(80));
+      reg_write(0, 10, {random32()[31:1], !cfg_own_mask});
+    end
+    slot_budget = 0;
+    quiesce();
+    reg_read(0, 10);
+    check_counters();
+    $display("own mask toggles: %0d words in flight took the new setting", options_alternate);
+    case_end("TRIG_OPTIONS written in traffic, every mask after the response judged by the new setting");
+  endtask
+
+  // TRIG_OPTIONS, RESPONSES AND ID
+  // An access judged here against a stated value, beside the register model.
+  task automatic require_access(input int block, input int index, input bit write, input logic [31:0] wdata,
+                                input bit error_expected, input logic [31:0] rdata_expected, input string name);
+    bit          error;
+    bit          aborted;
+    int          waits;
+    logic [31:0] rdata;
+    ahb_transfer(register_address(block, index), write, wdata, 3'd2, NONSEQ, error, rdata, aborted, waits);
+    if (aborted || error != error_expected)
+      fail($sformatf("%s: %s of block %0d index %02h ended %s, expected %s", name, write ? "write" : "read", block,
+                     index, aborted ? "cut" : error ? "ERROR" : "OKAY", error_expected ? "ERROR" : "OKAY"));
+    else if (!write && !error && rdata !== rdata_expected)
+      fail($sformatf("%s: read of block %0d index %02h returned %08h, expected %08h", name, block, index, rdata,
+                     rdata_expected));
+    if (write && !error && !aborted)
+      register_written(block, index, wdata);
+  endtask
+
+  task automatic test_trig_options();
+    logic [31:0] data;
+
+    reset_both_checked();
+
+    case_begin();
+    require_access(0, 10, 1'b0, '0, 1'b0, 32'h0, "TRIG_OPTIONS reset");
+    require_access(0, 0, 1'b0, '0, 1'b0, 32'h4D53_4102, "ID");
+    check_all_registers();
+    case_end("TRIG_OPTIONS reads 0 after reset and ID reads 4D534102");
+
+    case_begin();
+    require_access(0, 10, 1'b1, 32'hFFFF_FFFF, 1'b0, '0, "TRIG_OPTIONS write");
+    require_access(0, 10, 1'b0, '0, 1'b0, 32'h1, "TRIG_OPTIONS all ones");
+    require_access(0, 10, 1'b1, 32'hFFFF_FFFE, 1'b0, '0, "TRIG_OPTIONS write");
+    require_access(0, 10, 1'b0, '0, 1'b0, 32'h0, "TRIG_OPTIONS bits 31:1 alone");
+    require_access(0, 10, 1'b1, 32'h0000_0001, 1'b0, '0, "TRIG_OPTIONS write");
+    require_access(0, 10, 1'b0, '0, 1'b0, 32'h1, "TRIG_OPTIONS bit 0");
+    for (int i = 0; i < 6; i++) begin
+      data = random32();
+      write_read(0, 10, data);
+    end
+    case_end("TRIG_OPTIONS read-back, bits 31:1 read 0 and ignore writes");
+
+    // Neighbours of TRIG_OPTIONS keep their values, and it keeps its own
+    case_begin();
+    reg_write(0, 10, 32'h1);
+    write_read(0, 3, 32'hFFFF_FFFF);
+    write_read(0, 4, 32'hFFFF_FFFF);
+    write_read(0, 9, 32'hFFFF_FFFF);
+    reg_write(4, 10, 32'hFFFF_FFFF);
+    reg_write(1, 10, 32'h0);
+    reg_read(0, 10);
+    reg_write(0, 10, 32'h0);
+    check_all_registers();
+    reg_write(0, 10, 32'hFFFF_FFFF);
+    check_all_registers();
+    case_end("TRIG_OPTIONS writes touch no other register, and writes elsewhere leave it");
+
+    case_begin();
+    require_access(0, 10, 1'b1, 32'h0, 1'b0, '0, "index 0A write");
+    require_access(0, 10, 1'b0, '0, 1'b0, 32'h0, "index 0A read");
+    reg_write(0, 10, 32'h1);
+    for (int index = 11; index < 64; index++) begin
+      require_access(0, index, 1'b0, '0, 1'b1, '0, "above index 0A");
+      require_access(0, index, 1'b1, 32'hFFFF_FFFF, 1'b1, '0, "above index 0A");
+    end
+    for (int block = 5; block < 16; block++) begin
+      require_access(block, 10, 1'b0, '0, 1'b1, '0, "index 0A of an unmapped block");
+      require_access(block, 10, 1'b1, 32'h0, 1'b1, '0, "index 0A of an unmapped block");
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      register_access(register_address(0, 10) + 12'(offset), 1'b1, 32'h0, 3'd2, NONSEQ);
+      register_access(register_address(0, 10) + 12'(offset), 1'b0, '0, 3'd2, NONSEQ);
+    end
+    for (int size = 0; size < 8; size++) begin
+      if (size == 2)
+        continue;
+      register_access(register_address(0, 10), 1'b1, 32'h0, 3'(size), NONSEQ);
+      register_access(register_address(0, 10), 1'b0, '0, 3'(size), NONSEQ);
+    end
+    require_access(0, 10, 1'b0, '0, 1'b0, 32'h1, "TRIG_OPTIONS after refused writes");
+    check_all_registers();
+    case_end("OKAY at index 0A for read and write, ERROR from 0B to 3F, misaligned and wrong sizes");
+
+    case_begin();
+    require_access(0, 0, 1'b1, 32'h0, 1'b1, '0, "ID write");
+    require_access(0, 0, 1'b0, '0, 1'b0, 32'h4D53_4102, "ID after a write");
+    case_end("ID reads 4D534102 and refuses writes");
+
+    // Resets
+    case_begin();
+    reg_write(0, 10, 32'h1);
+    pulse_reset(1'b0, 1'b1, RESET_NS);
+    wait_fab(4);
+    require_access(0, 10, 1'b0, '0, 1'b0, 32'h1, "TRIG_OPTIONS after a fabric reset");
+    pulse_reset(1'b1, 1'b0, RESET_NS);
+    wait_fab(4);
+    require_access(0, 10, 1'b0, '0, 1'b0, 32'h0, "TRIG_OPTIONS after a core reset");
+    require_access(0, 0, 1'b0, '0, 1'b0, 32'h4D53_4102, "ID after a core reset");
+    reg_write(0, 10, 32'h1);
+    pulse_reset(1'b1, 1'b1, RESET_NS);
+    wait_fab(4);
+    require_access(0, 10, 1'b0, '0, 1'b0, 32'h0, "TRIG_OPTIONS after both resets");
+    check_all_registers();
+    case_end("TRIG_OPTIONS holds through a fabric reset and clears on a core reset");
+  endtask
+
   // TEST SELECTION
   bit test_started = 1'b0;
 
@@ -3029,7 +3341,8 @@
       random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193 + 32'd1;
     void'(random32());
 
-    if (!(test_name inside {"workload", "latency", "resets", "crossing_resets", "ahb", "links", "stale", "reprogram", "quality", "capture"})) begin
+    if (!(test_name inside {"workload", "latency", "resets", "crossing_resets", "ahb", "links", "stale", "reprogram", "quality", "capture",
+                          "own_mask", "trig_options"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -3116,6 +3429,22 @@
       end_run();
     end
   end
+
+  initial begin : own_mask_run
+    wait (test_started);
+    if (test_name == "own_mask") begin
+      test_own_mask();
+      end_run();
+    end
+  end
+
+  initial begin : trig_options_run
+    wait (test_started);
+    if (test_name == "trig_options") begin
+      test_trig_options();
+      end_run();
+    end
+  end
 
   task automatic end_run();
     wait_core(20);
--- a/tb/navsari_msa_tb_pkg.sv
+++ b/tb/navsari_msa_tb_pkg.sv
@@ -116,11 +116,12 @@
     return hit;
   endfunction
 
-  // Earlier masks sit at [32*(j-1) +: 32] for crossing T - j; unknown masks are zero.
+  // Earlier masks sit at [32*(j-1) +: 32] for crossing T - j; unknown masks are zero. With
+  // own_mask_only set they are never searched.
   function automatic trigger_word_t build_trigger(input logic [11:0] bx, input logic [3:0] used,
                                                   input logic [191:0] summaries, input logic [31:0] mask_now,
                                                   input logic [32*WINDOW-1:0] masks_before,
-                                                  input logic [23:0] trig_config);
+                                                  input logic [23:0] trig_config, input bit own_mask_only);
     trigger_word_t word;
     logic [31:0]   mask_any;
     logic [23:0]   entry;
@@ -150,7 +151,7 @@
         entry = summaries[48*n + 24*e +: 24];
         bin = int'(entry[22:18]);
         if (used[n] && entry[23] && entry[6] && entry[17:10] >= min_sum) begin
-          if (!match_bin((entry[9:7] > 3'd1) ? mask_any : mask_now, bin)) begin
+          if (!match_bin((entry[9:7] > 3'd1 && !own_mask_only) ? mask_any : mask_now, bin)) begin
             station_fires[n] = 1'b1;
             if (entry[17:10] >= high_sum)
               raw_bits[5] = 1'b1;

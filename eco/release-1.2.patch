diff --git a/rtl/tsc_axi.v b/rtl/tsc_axi.v
index ed42a0b..dcc5234 100644
--- a/rtl/tsc_axi.v
+++ b/rtl/tsc_axi.v
@@ -165,6 +165,9 @@ module tsc_axi #(
 
     wire [1:0] access_resp = win_forward | reg_access | low_half_write ? RESP_OKAY : RESP_SLVERR;
 
+    // A write to ID or BLOCKS is answered with SLVERR and changes nothing
+    wire read_only_write = reg_write & ((reg_index == REG_ID) | (reg_index == REG_BLOCKS));
+
     always @(posedge clk_cfg or negedge cfg_rst_n) begin
         if (!cfg_rst_n) begin
             state         <= STATE_IDLE;
@@ -204,7 +207,7 @@ module tsc_axi #(
                         state <= STATE_WAIT;
                     end else begin
                         s_axi_bvalid <= 1'b1;
-                        s_axi_bresp  <= access_resp;
+                        s_axi_bresp  <= read_only_write ? RESP_SLVERR : access_resp;
                         state        <= STATE_BRESP;
                     end
                 end
diff --git a/tb/tsc_tb.sv b/tb/tsc_tb.sv
index 9950c05..433a082 100644
--- a/tb/tsc_tb.sv
+++ b/tb/tsc_tb.sv
@@ -77,6 +77,7 @@ module tsc_tb;
   int    axi_checks = 0;
   int    taps_n = 7;
   int    taps_j = 3;
+  logic [31:0] id_word = '0;          // last value read by read_id
 
   // CLOCKS
   logic functional_clocks_off = 1'b0;   // scan mode leaves clk_core and clk_cfg unused
@@ -945,7 +946,7 @@ module tsc_tb;
   // One process drives each direction of the port, and the tests hand their transfers to it. The simulator
   // copies a task into every place that calls it, so the transfer and its checks are kept out of the tests.
   logic        write_request = 1'b0;
-  logic        write_check;             // expect OKAY and update the configuration model
+  logic        write_check;             // expect the register file's response and update the configuration model
   logic [15:0] write_addr;
   logic [31:0] write_data;
   logic [1:0]  write_resp;
@@ -964,8 +965,10 @@ module tsc_tb;
     write_transfer(write_addr, write_data, write_resp, write_done);
     if (write_check) begin
       axi_checks++;
-      if (!write_done || write_resp !== OKAY) fail($sformatf("write %h <= %h response %b", write_addr, write_data, write_resp));
-      else cfg_model_write(write_addr, write_data);
+      if (!write_done || write_resp !== register_write_response(write_addr))
+        fail($sformatf("write %h <= %h expected %b got %b", write_addr, write_data, register_write_response(write_addr),
+                       write_resp));
+      else if (write_resp === OKAY) cfg_model_write(write_addr, write_data);
     end
     write_request = 1'b0;
   end
@@ -1051,6 +1054,15 @@ module tsc_tb;
     return taps_j >= 4 ? '1 : (64'h1 << (16 * taps_j)) - 64'h1;
   endfunction
 
+  // ID and BLOCKS refuse writes, and so does every address that the map does not list. The memory windows
+  // answer by bank state and have their own checks.
+  function automatic logic [1:0] register_write_response(input logic [15:0] addr);
+    case (addr & 16'hFFFC)
+      A_CTRL, A_TAP_A, A_TAP_B, A_APPLY, A_SNAP, A_STATUS: return OKAY;
+      default: return SLVERR;
+    endcase
+  endfunction
+
   function automatic void cfg_model_write(input logic [15:0] addr, input logic [31:0] data);
     logic [63:0] mask;
     mask = tap_mask();
@@ -1293,6 +1305,7 @@ module tsc_tb;
   task automatic read_id();
     logic [31:0] id;
     reg_read(A_ID, id);
+    id_word = id;
     if (id[31:8] !== 24'h545343) fail($sformatf("ID %h", id));
     taps_n = id[7:0];
     if (taps_n != 5 && taps_n != 7 && taps_n != 9) begin
@@ -1618,6 +1631,9 @@ module tsc_tb;
     join
     wait_core(10);
     reg_expect(A_STATUS, 32'h2, 32'h3);
+    expect_slverr_write(A_ID + 16'd1, 32'h0000_0000);
+    expect_slverr_write(A_BLOCKS + 16'd3, 32'hFFFF_FFFF);
+    reg_expect(A_ID, id_word, '1);
     expect_slverr_read(win_addr(W_COEF_A, 5, 0));
     expect_slverr_read(win_addr(W_STAT0, 0, 1));
     expect_slverr_write(win_addr(W_COEF_A, 5, 0), 32'hDEAD_BEEF);
@@ -1680,8 +1696,10 @@ module tsc_tb;
     stream_start(1);
     wait_core(10);
     core_rst_req_n = 1'b1;
+    expect_slverr_write(A_BLOCKS + 16'd2, 32'hFFFF_FFFF);
     wait_core(READY_MAX + 20);
     check_status(32'h7FF);
+    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
     reg_write(A_APPLY, 32'h1);
     check_status(32'h7FF);
     wait_core(200);
@@ -1726,6 +1744,14 @@ module tsc_tb;
       reg_write(A_TAP_A, 32'h0055_0066);
       coef_check(1'b0, coef_addr(2, 9, 1), 1'b0);
     join
+
+    // BLOCKS holds still until the statistics write after the next block end
+    if (est_blocks == 0 || block_pos_now() > 800)
+      setup_error($sformatf("%0d blocks at position %0d for the read-only writes", est_blocks, block_pos_now()));
+    expect_slverr_write(A_BLOCKS, 32'h0000_0000);
+    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
+    expect_slverr_write(A_ID + 16'd2, 32'hFFFF_FFFF);
+    reg_expect(A_ID, id_word, '1);
     reg_expect(A_CTRL, 32'h0, '1);
     reg_expect(A_TAP_B, 32'h0, '1);
     reg_expect(A_TAP_A, 32'h0055_0066, '1);
@@ -1751,6 +1777,18 @@ module tsc_tb;
     wait_core(100);
     reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
 
+    // A write to BLOCKS in the first cycle after the release is held, then refused
+    if (est_blocks == 0) setup_error("no block counted before the cfg reset");
+    cfg_rst_req_n = 1'b0;
+    wait_core(10);
+    cfg_rst_req_n = 1'b1;
+    expect_slverr_write(A_BLOCKS + 16'd1, 32'h0000_0000);
+    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
+    expect_slverr_write(A_ID, 32'hFFFF_FFFF);
+    reg_expect(A_ID, id_word, '1);
+    reg_write(A_TAP_B, 32'h0000_0000);
+    check_status(32'h7FF);
+
     // SATURATION FLAG ACROSS A CFG RESET
     // A common level near full scale saturates the y*y fields of the next block. The stream is stopped before
     // rst_cfg_n falls, so that no statistics write meets the reset.
@@ -1938,14 +1976,13 @@ module tsc_tb;
     reg_expect(A_TAP_B + 16'd2, 32'h0123_FEDC & 32'(tap_mask() >> 32), '1);
     reg_expect(A_APPLY, 32'h0, '1);
 
-    axi_write(A_ID, 32'hFFFF_FFFF, resp, done);
-    if (!done || (resp !== OKAY && resp !== SLVERR)) fail($sformatf("write to ID response %b", resp));
-    else if (resp === OKAY) note("write to ID answered OKAY");
-    else note("write to ID answered SLVERR");
+    for (int i = 0; i < 4; i++) begin
+      expect_slverr_write(A_ID + 16'(i), 32'hFFFF_FFFF);
+      reg_expect(A_ID, id_word, '1);
+      expect_slverr_write(A_BLOCKS + 16'(i), 32'h0000_1234);
+      reg_expect(A_BLOCKS, 32'h0, '1);
+    end
     read_id();
-    axi_write(A_BLOCKS, 32'h0000_1234, resp, done);
-    if (!done || (resp !== OKAY && resp !== SLVERR)) fail($sformatf("write to BLOCKS response %b", resp));
-    reg_expect(A_BLOCKS, 32'h0, '1);
     reg_write(A_STATUS, 32'hFFFF_FBFF);
     check_status(32'hFFF);
 
@@ -1975,6 +2012,27 @@ module tsc_tb;
     wait_core(150);
     check_status(32'hFFF);
 
+    // Write responses of the register block
+    // Every byte address is written, and the staged values are written back, so that APPLY changes nothing.
+    for (int a = 0; a < 32; a++) begin
+      case (16'(a) & 16'hFFFC)
+        A_CTRL: data = staged_ctrl;
+        A_TAP_A: data = staged_tap_a;
+        A_TAP_B: data = staged_tap_b;
+        A_SNAP: data = 32'h0;
+        A_STATUS: data = 32'hFFFF_FBFF;
+        default: data = 32'hFFFF_FFFF;
+      endcase
+      reg_write(16'(a), data);
+    end
+    reg_expect(A_ID, id_word, '1);
+    reg_expect(A_CTRL, 32'h0, '1);
+    expect_taps(32'h6E5D_1C2B, 32'h3F4E_7D8C);
+    reg_expect(A_SNAP, 32'h0, '1);
+    reg_expect(A_BLOCKS, 32'h0, '1);
+    wait_core(150);
+    check_status(32'hFFF);
+
     for (int a = 0; a < 256; a++) begin
       if (a[7:2] == 6'h03) word = trim_word(a % 4, 0, 64 * (a % 4) - 100);
       else word = {random32(), random32()};
@@ -2033,6 +2091,58 @@ module tsc_tb;
     stream_stop_at_block_end();
     wait_core(100);
     stats_check_all(0, est_blocks);
+
+    // READ-ONLY WRITES AMONG OTHER TRAFFIC
+    // Bank A is the shadow bank, and the staged settings equal the applied ones
+    if (est_blocks < 2) setup_error($sformatf("only %0d blocks counted before the read-only writes", est_blocks));
+    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
+    reg_write(A_CTRL, staged_ctrl);
+    expect_slverr_write(A_BLOCKS + 16'd1, 32'h0000_0000);
+    reg_write(A_TAP_B, staged_tap_b);
+    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
+    expect_slverr_write(A_ID + 16'd2, 32'h0000_0000);
+    expect_slverr_read(16'h0024);
+    expect_slverr_write(A_BLOCKS + 16'd3, 32'hFFFF_FFFF);
+    expect_slverr_write(16'h4800, 32'hFFFF_FFFF);
+    expect_slverr_write(A_ID + 16'd3, 32'h5453_4300);
+    snap_check(9);
+    expect_slverr_write(A_BLOCKS, 32'(est_blocks) + 32'd1);
+    coef_half(1'b0, 8'd50, 0, 32'h2222_1111, OKAY);
+    expect_slverr_write(A_ID + 16'd1, 32'hFFFF_FFFF);
+    coef_half(1'b0, 8'd50, 1, 32'h4444_3333, OKAY);
+    expect_slverr_write(A_BLOCKS + 16'd2, 32'h0000_0000);
+    reg_write(A_STATUS, 32'h0000_0400);
+    expect_slverr_write(A_ID, 32'h0000_0000);
+    reg_write(A_APPLY, 32'h1);
+    reg_expect(A_ID, id_word, '1);
+    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
+    coef_check(1'b0, 8'd50, 1'b0);
+
+    // A read of the same register presented in the same cycle finds it unchanged
+    axi_jitter = 1'b0;
+    fork
+      expect_slverr_write(A_BLOCKS, 32'h0000_0000);
+      reg_expect(A_BLOCKS, 32'(est_blocks), '1);
+    join
+    fork
+      expect_slverr_write(A_ID, 32'h0000_0000);
+      reg_expect(A_ID, id_word, '1);
+    join
+    axi_jitter = 1'b1;
+
+    // With jitter on, reads are also taken while AW or W of a refused write waits for the other
+    fork
+      for (int i = 0; i < 8; i++) begin
+        expect_slverr_write((i % 2 == 1 ? A_BLOCKS : A_ID) + 16'(i / 2), random32());
+        reg_write(A_TAP_B, staged_tap_b);
+      end
+      for (int i = 0; i < 8; i++) begin
+        reg_expect(A_ID, id_word, '1);
+        reg_expect(A_BLOCKS, 32'(est_blocks), '1);
+      end
+    join
+    check_status(32'h7FF);
+
     for (int c = 0; c < 4; c++) begin
       expect_slverr_write(win_addr(W_STAT0 + c, 1, 0), 32'h5A5A_5A5A);
       expect_slverr_write(win_addr(W_STAT0 + c, 1, 1), 32'h5A5A_5A5A);

# ============================================================================
# selective_nack_tb.patch : final revision's testbench, selective NACK
# ============================================================================

diff -ruN a/tb/croaker_mau_tb.sv b/tb/croaker_mau_tb.sv
--- a/tb/croaker_mau_tb.sv
+++ b/tb/croaker_mau_tb.sv
@@ -208,6 +208,8 @@
   logic        m_nack_valid  [0:GROUPS-1];
   logic [23:0] m_nack_seq    [0:GROUPS-1];
   logic [4:0]  m_nack_code   [0:GROUPS-1];
+  logic [15:0] m_nack_map    [0:GROUPS-1];
+  logic [4:0]  m_window;
   logic [31:0] m_route0      [0:GROUPS-1];
   logic [31:0] m_route1      [0:GROUPS-1];
   logic        m_lock        [0:GROUPS-1];
@@ -343,6 +345,7 @@
       m_nack_valid[g]  = 1'b0;
       m_nack_seq[g]    = 24'h000000;
       m_nack_code[g]   = 5'd0;
+      m_nack_map[g]    = 16'h0000;
       m_route0[g]      = 32'h00000000;
       m_route1[g]      = 32'h00000000;
       m_lock[g]        = 1'b0;
@@ -359,6 +362,7 @@
     sync_pending = 1'b0;
     sync_first   = 16'h0000;
     df_count     = 0;
+    m_window     = 5'd0;
     for (int p = 0; p < 4; p++) begin
       m_miss[p] = 32'd0;
       for (int k = 0; k < 5; k++) begin
@@ -399,7 +403,7 @@
   endtask
 
   task emit(input int g, input logic kind, input logic [4:0] code,
-                      input logic [23:0] number, input int stamp);
+                      input logic [23:0] number, input logic [15:0] map, input int stamp);
     int p;
     logic [95:0] d;
     p = g % 4;
@@ -411,7 +415,7 @@
     if (m_route0[g][8:0] != g[8:0]) begin
       fail($sformatf("bench: route tag of group %0d does not name it", g));
     end
-    d = {2'b00, 16'h0000, kind ? code : 5'd0, kind, m_route0[g][23:16], m_route0[g][15:0],
+    d = {2'b00, kind ? map : 16'h0000, kind ? code : 5'd0, kind, m_route0[g][23:16], m_route0[g][15:0],
          m_route1[g][23:0], number};
     if (exp_tail[g] - exp_head[g] >= EXP_DEPTH) begin
       fail($sformatf("bench: expected results of group %0d overflow", g));
@@ -444,6 +448,13 @@
     logic [23:0] cand;
     logic [15:0] mask;
     logic [23:0] old;
+    int span;
+    int distance;
+    int back;
+    int top;
+    logic same;
+    logic [23:0] ahead;
+    logic [23:0] behind;
     g      = int'(d[8:0]);
     q      = int'(d[12:9]);
     number = d[36:13];
@@ -493,24 +504,46 @@
         old = m_min[g];
         store_min(g, cand, mask);
         if (later24(cand, old)) begin
-          emit(g, 1'b0, 5'd0, cand, stamp);
+          emit(g, 1'b0, 5'd0, cand, 16'h0000, stamp);
         end
       end
       return;
     end
 
-    // NACK
+    // NACK, first row that applies
+    span     = (m_window > 5'd16) ? 16 : int'(m_window);
+    ahead    = number - m_nack_seq[g];
+    behind   = m_nack_seq[g] - number;
+    distance = int'(ahead);
+    back     = int'(behind);
+    same     = m_nack_valid[g] && m_nack_code[g] == code;
+    top      = 0;
+    for (int k = 0; k < 16; k++) begin
+      if (m_nack_map[g][k]) begin
+        top = k;
+      end
+    end
     if (!later24(number, m_min[g])) begin
       m_count[p][4] = m_count[p][4] + 1;
     end
-    else if (m_nack_valid[g] && m_nack_seq[g] == number && m_nack_code[g] == code) begin
+    else if (same && distance <= 15 && m_nack_map[g][distance]) begin
       m_count[p][1] = m_count[p][1] + 1;
     end
     else begin
-      emit(g, 1'b1, code, number, stamp);
-      m_nack_valid[g] = 1'b1;
-      m_nack_seq[g]   = number;
-      m_nack_code[g]  = code;
+      if (same && distance >= 1 && distance <= span - 1) begin
+        m_nack_map[g][distance] = 1'b1;
+      end
+      else if (same && back >= 1 && back <= span - 1 && top + back <= span - 1) begin
+        m_nack_map[g] = (m_nack_map[g] << back) | 16'h0001;
+        m_nack_seq[g] = number;
+      end
+      else begin
+        m_nack_valid[g] = 1'b1;
+        m_nack_seq[g]   = number;
+        m_nack_code[g]  = code;
+        m_nack_map[g]   = 16'h0001;
+      end
+      emit(g, 1'b1, code, m_nack_seq[g], (m_window == 5'd0) ? 16'h0000 : m_nack_map[g], stamp);
     end
   endtask
 
@@ -550,7 +583,7 @@
       old = m_min[g];
       store_min(g, cand, mask);
       if (later24(cand, old)) begin
-        emit(g, 1'b0, 5'd0, cand, -1);
+        emit(g, 1'b0, 5'd0, cand, 16'h0000, -1);
       end
     end
     else if (found && mask[q]) begin
@@ -569,7 +602,10 @@
       sync_pending = 1'b1;
       sync_first   = addr;
     end
-    if (addr >= 16'h8000) begin
+    if (addr == 16'h0004) begin
+      m_window = data[4:0];
+    end
+    else if (addr >= 16'h8000) begin
       g = (int'(addr) - 'h8000) >> 6;
       model_port_write(g, int'(addr[5:2]), data);
       sync_group[g] = 1'b1;
@@ -600,6 +636,9 @@
     if (addr == 16'h0000) begin
       value = {31'd0, core_ready_expected};
     end
+    else if (addr == 16'h0004) begin
+      value = {27'd0, m_window};
+    end
     else if (addr >= 16'h0100 && addr < 16'h0180) begin
       p = (int'(addr) - 'h0100) >> 5;
       k = int'(addr[4:2]);
@@ -617,7 +656,8 @@
       case (addr[3:2])
         2'd0:    value = {m_werr[g], m_member[g] != 16'h0000, 6'd0, m_min[g]};
         2'd1:    value = {m_at_min[g], m_member[g]};
-        default: value = {m_nack_valid[g], 2'd0, m_nack_code[g], m_nack_seq[g]};
+        2'd2:    value = {m_nack_valid[g], 2'd0, m_nack_code[g], m_nack_seq[g]};
+        default: value = {16'd0, m_nack_map[g]};
       endcase
     end
     else if (addr >= 16'h8000) begin
@@ -762,7 +802,7 @@
           d = nack(g, 0, m_min[g] + 24'd4, 5'd1);
         end
         else begin
-          d = nack(g, 1, m_nack_seq[g], 5'd1);
+          d = nack(g, 1, m_nack_seq[g] + ((m_window == 5'd0) ? 24'd0 : ((m_step[g] % 12 == 11) ? 24'd2 : 24'd0)), 5'd1);
         end
         m_step[g]       = m_step[g] + 1;
         gen_index[lane] = gen_index[lane] + 1;
@@ -1509,6 +1549,7 @@
     read_check(state_addr(g, 0));
     read_check(state_addr(g, 1));
     read_check(state_addr(g, 2));
+    read_check(state_addr(g, 3));
   endtask
 
   // ==========================================================================
@@ -3068,7 +3109,8 @@
     read_expect(addr, earlier, 32'hffffffff);
   endtask
 
-  // a port word and both route words; each write carries a new value
+  // a port word, both route words and NACK_WINDOW; each write carries a
+  // new value
   task automatic data_phase_cases(input int row);
     int g;
     g = grp(1, row);
@@ -3076,6 +3118,8 @@
     g = grp(2, row);
     data_phase_reset(route_addr(g, 0), m_route0[g] ^ 32'h00ff0000, 32'h00000000);
     data_phase_reset(route_addr(g, 1), 32'h00abcdef, 32'h00000000);
+    ahb_write(16'h0004, 32'h00000003);
+    data_phase_reset(16'h0004, 32'h00000005, 32'h00000000);
   endtask
 
   task automatic reroute(input int row, input int salt);
@@ -3538,7 +3582,7 @@
     expect_error(1'b1, route_addr(g, 0) + 16'd2, 32'h80000000, WORD);
 
     // not in the map
-    expect_error(1'b0, 16'h0004, 32'h0, WORD);
+    read_check(16'h0004);
     expect_error(1'b0, 16'h00fc, 32'h0, WORD);
     expect_error(1'b0, 16'h0114, 32'h0, WORD);
     expect_error(1'b0, 16'h011c, 32'h0, WORD);
@@ -3546,11 +3590,12 @@
     expect_error(1'b0, 16'h0190, 32'h0, WORD);
     expect_error(1'b0, 16'h1ffc, 32'h0, WORD);
     expect_error(1'b0, 16'h3000, 32'h0, WORD);
-    expect_error(1'b0, state_addr(g, 3), 32'h0, WORD);
-    expect_error(1'b0, 16'h5ffc, 32'h0, WORD);
+    read_check(state_addr(g, 3));
+    read_check(16'h5ffc);
     expect_error(1'b0, 16'h6000, 32'h0, WORD);
     expect_error(1'b0, 16'h7ffc, 32'h0, WORD);
-    expect_error(1'b1, 16'h0004, 32'h1, WORD);
+    ahb_write(16'h0004, 32'hffffffe1);
+    read_expect(16'h0004, 32'h00000001, 32'hffffffff);
     expect_error(1'b1, 16'h3ffc, 32'h1, WORD);
     expect_error(1'b1, state_addr(g, 3), 32'h1, WORD);
     expect_error(1'b1, 16'h6004, 32'h1, WORD);
@@ -3630,6 +3675,7 @@
     wait_core_ready();
     read_check(port_addr(g, 0));
     check_group(g);
+    read_check(16'h0004);
   endtask
 
   // ==========================================================================
@@ -3742,6 +3788,570 @@
   endtask
 
   // ==========================================================================
+  // Run: selective NACK
+  // ==========================================================================
+
+  task automatic set_window(input logic [31:0] value);
+    ahb_write(16'h0004, value);
+    read_check(16'h0004);
+  endtask
+
+  task automatic one_member(input int g, input logic [23:0] number);
+    set_port(g, 0, 1'b1, number);
+    route_on(g);
+    sync_config();
+  endtask
+
+  // the model's result for the flit, worked by hand as well
+  task automatic send_expect(input logic [63:0] d, input logic sent, input logic [23:0] number,
+                             input logic [15:0] map);
+    int g;
+    int t;
+    logic [95:0] e;
+    g = int'(d[8:0]);
+    t = exp_tail[g];
+    push_flit(0, d);
+    wait_idle();
+    if (!sent && exp_tail[g] != t) begin
+      fail($sformatf("bench: group %0d NACK %h gives a result, where none is due", g, d[36:13]));
+    end
+    else if (sent && exp_tail[g] != t + 1) begin
+      fail($sformatf("bench: group %0d NACK %h gives no result", g, d[36:13]));
+    end
+    else if (sent) begin
+      e = exp_data[g][t % EXP_DEPTH];
+      if (e[23:0] != number || e[93:78] != map) begin
+        fail($sformatf("bench: group %0d result %h %h, where %h %h is due", g, e[23:0], e[93:78],
+                       number, map));
+      end
+    end
+  endtask
+
+  task automatic expect_nack_word(input int g, input logic [31:0] word, input logic [15:0] map);
+    read_expect(state_addr(g, 2), word, 32'hffffffff);
+    read_expect(state_addr(g, 3), {16'h0000, map}, 32'hffffffff);
+  endtask
+
+  task automatic check_sent(input int g, input int index, input logic [23:0] number,
+                            input logic [15:0] map);
+    logic [95:0] e;
+    e = exp_data[g][index % EXP_DEPTH];
+    if (index >= exp_tail[g] || e[23:0] != number || e[93:78] != map) begin
+      fail($sformatf("bench: group %0d result %0d is %h %h, where %h %h is due", g, index, e[23:0],
+                     e[93:78], number, map));
+    end
+  endtask
+
+  // Flits of one lane reach the partition in consecutive cycles, so d - 1
+  // flits of other groups between two NACKs put them at distance d.
+  task automatic push_fillers(input int p, input int n, input int salt);
+    for (int i = 0; i < n; i++) begin
+      push_flit(0, ack(grp(p, 50 + i), 15, 24'(salt * 7 + i)));
+    end
+  endtask
+
+  task automatic distance_case(input int d);
+    int p;
+    int a;
+    int b;
+    int ta;
+    int tb;
+    logic [23:0] m;
+    p = d % 4;
+    a = grp(p, 40 + d);
+    b = grp(p, 30 + d);
+    m = 24'(5000 * d);
+    for (int i = 0; i < 4; i++) begin
+      set_port(grp(p, 50 + i), 0, 1'b1, 24'd77);
+    end
+    one_member(a, m);
+    one_member(b, m);
+    ta = exp_tail[a];
+    tb = exp_tail[b];
+
+    // later losses back to back
+    push_flit(0, nack(a, 0, m + 24'd1, 5'd4));
+    push_fillers(p, d - 1, 1);
+    push_flit(0, nack(a, 0, m + 24'd2, 5'd4));
+    push_fillers(p, d - 1, 2);
+    push_flit(0, nack(a, 0, m + 24'd3, 5'd4));
+    wait_idle();
+    check_sent(a, ta, m + 24'd1, 16'h0001);
+    check_sent(a, ta + 1, m + 24'd1, 16'h0003);
+    check_sent(a, ta + 2, m + 24'd1, 16'h0007);
+    if (exp_tail[a] != ta + 3) begin
+      fail($sformatf("bench: distance %0d gives %0d results", d, exp_tail[a] - ta));
+    end
+    expect_nack_word(a, 32'h84000000 | 32'(m + 24'd1), 16'h0007);
+
+    // earlier losses shift the bitmap, duplicates fold
+    push_flit(0, nack(b, 0, m + 24'd3, 5'd4));
+    push_fillers(p, d - 1, 3);
+    push_flit(0, nack(b, 0, m + 24'd2, 5'd4));
+    push_fillers(p, d - 1, 4);
+    push_flit(0, nack(b, 0, m + 24'd1, 5'd4));
+    push_fillers(p, d - 1, 5);
+    push_flit(0, nack(b, 0, m + 24'd5, 5'd4));
+    push_fillers(p, d - 1, 6);
+    push_flit(0, nack(b, 0, m + 24'd3, 5'd4));
+    push_fillers(p, d - 1, 7);
+    push_flit(0, nack(b, 0, m + 24'd7, 5'd4));
+    push_fillers(p, d - 1, 8);
+    push_flit(0, nack(b, 0, m + 24'd2, 5'd4));
+    wait_idle();
+    check_sent(b, tb, m + 24'd3, 16'h0001);
+    check_sent(b, tb + 1, m + 24'd2, 16'h0003);
+    check_sent(b, tb + 2, m + 24'd1, 16'h0007);
+    check_sent(b, tb + 3, m + 24'd1, 16'h0017);
+    check_sent(b, tb + 4, m + 24'd1, 16'h0057);
+    if (exp_tail[b] != tb + 5) begin
+      fail($sformatf("bench: distance %0d shift gives %0d results", d, exp_tail[b] - tb));
+    end
+    expect_nack_word(b, 32'h84000000 | 32'(m + 24'd1), 16'h0057);
+  endtask
+
+  // cases of the interface specification, stored minimum 1000, one code
+  task automatic nack_rule_cases();
+    int g;
+    int k;
+
+    // first NACK, later losses, duplicates
+    set_window(8);
+    g = grp(1, 60);
+    setup_group(g, 2, 24'd1000);
+    set_port(g, 1, 1'b1, 24'd1000);
+    sync_config();
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    expect_nack_word(g, 32'h8200044c, 16'h0001);
+    send_expect(nack(g, 0, 24'd1103, 5'd2), 1'b1, 24'd1100, 16'h0009);
+    send_expect(nack(g, 1, 24'd1107, 5'd2), 1'b1, 24'd1100, 16'h0089);
+    send_expect(nack(g, 1, 24'd1103, 5'd2), 1'b0, 24'd0, 16'h0);
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b0, 24'd0, 16'h0);
+
+    // stale
+    send_expect(nack(g, 0, 24'd1000, 5'd2), 1'b0, 24'd0, 16'h0);
+    send_expect(nack(g, 0, 24'd999, 5'd2), 1'b0, 24'd0, 16'h0);
+    expect_nack_word(g, 32'h8200044c, 16'h0089);
+
+    // idle before a fold, so the bitmap comes from the macro
+    g = grp(2, 60);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd1001, 5'd1), 1'b1, 24'd1001, 16'h0001);
+    send_expect(nack(g, 0, 24'd1003, 5'd1), 1'b1, 24'd1001, 16'h0005);
+    cycles(8);
+    send_expect(nack(g, 0, 24'd1003, 5'd1), 1'b0, 24'd0, 16'h0);
+    expect_nack_word(g, 32'h810003e9, 16'h0005);
+
+    // earlier loss, and one that would push a loss out
+    g = grp(3, 60);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd1105, 5'd2), 1'b1, 24'd1105, 16'h0001);
+    send_expect(nack(g, 0, 24'd1102, 5'd2), 1'b1, 24'd1102, 16'h0009);
+    set_window(4);
+    send_expect(nack(g, 0, 24'd1099, 5'd2), 1'b1, 24'd1099, 16'h0001);
+    send_expect(nack(g, 0, 24'd1103, 5'd2), 1'b1, 24'd1103, 16'h0001);
+    set_window(16);
+    g = grp(0, 61);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    send_expect(nack(g, 0, 24'd1115, 5'd2), 1'b1, 24'd1100, 16'h8001);
+    send_expect(nack(g, 0, 24'd1099, 5'd2), 1'b1, 24'd1099, 16'h0001);
+
+    // loss 16 or more after the earliest, window read back as written
+    set_window(32'd20);
+    g = grp(1, 61);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    send_expect(nack(g, 0, 24'd1115, 5'd2), 1'b1, 24'd1100, 16'h8001);
+    send_expect(nack(g, 0, 24'd1116, 5'd2), 1'b1, 24'd1116, 16'h0001);
+    send_expect(nack(g, 0, 24'd1115, 5'd2), 1'b1, 24'd1115, 16'h0003);
+    set_window(32'd31);
+    send_expect(nack(g, 0, 24'd1130, 5'd2), 1'b1, 24'd1115, 16'h8003);
+    send_expect(nack(g, 0, 24'd1131, 5'd2), 1'b1, 24'd1131, 16'h0001);
+
+    // wrap across 2^24
+    set_window(8);
+    g = grp(2, 61);
+    one_member(g, 24'hfffff6);
+    send_expect(nack(g, 0, 24'hfffffe, 5'd2), 1'b1, 24'hfffffe, 16'h0001);
+    send_expect(nack(g, 0, 24'd3, 5'd2), 1'b1, 24'hfffffe, 16'h0021);
+    g = grp(3, 61);
+    one_member(g, 24'hfffff6);
+    send_expect(nack(g, 0, 24'd2, 5'd2), 1'b1, 24'd2, 16'h0001);
+    send_expect(nack(g, 0, 24'hffffff, 5'd2), 1'b1, 24'hffffff, 16'h0009);
+    expect_nack_word(g, 32'h82ffffff, 16'h0009);
+
+    // far number, stale past half the range
+    set_window(16);
+    g = grp(0, 62);
+    one_member(g, 24'd10);
+    send_expect(nack(g, 0, 24'd16, 5'd2), 1'b1, 24'd16, 16'h0001);
+    send_expect(nack(g, 0, 24'd10 + 24'h7fffff, 5'd2), 1'b1, 24'd10 + 24'h7fffff, 16'h0001);
+    send_expect(nack(g, 0, 24'd10 + 24'h800000, 5'd2), 1'b0, 24'd0, 16'h0);
+
+    // other codes, and a replaced pending NACK
+    set_window(8);
+    g = grp(1, 62);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    send_expect(nack(g, 0, 24'd1101, 5'd3), 1'b1, 24'd1101, 16'h0001);
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    send_expect(nack(g, 0, 24'd1103, 5'd2), 1'b1, 24'd1100, 16'h0009);
+    send_expect(nack(g, 0, 24'd1100, 5'd3), 1'b1, 24'd1100, 16'h0001);
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    send_expect(nack(g, 0, 24'd1120, 5'd2), 1'b1, 24'd1120, 16'h0001);
+
+    // loss past the window within the bitmap, then W = 1 keeps wider bits
+    set_window(4);
+    g = grp(2, 62);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    send_expect(nack(g, 0, 24'd1104, 5'd2), 1'b1, 24'd1104, 16'h0001);
+    set_window(8);
+    send_expect(nack(g, 0, 24'd1107, 5'd2), 1'b1, 24'd1104, 16'h0009);
+    set_window(1);
+    send_expect(nack(g, 0, 24'd1107, 5'd2), 1'b0, 24'd0, 16'h0);
+    send_expect(nack(g, 0, 24'd1105, 5'd2), 1'b1, 24'd1105, 16'h0001);
+
+    // W = 0 after merges, then merging again
+    set_window(8);
+    g = grp(3, 62);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    send_expect(nack(g, 0, 24'd1103, 5'd2), 1'b1, 24'd1100, 16'h0009);
+    set_window(0);
+    send_expect(nack(g, 0, 24'd1103, 5'd2), 1'b0, 24'd0, 16'h0);
+    send_expect(nack(g, 0, 24'd1101, 5'd2), 1'b1, 24'd1101, 16'h0000);
+    expect_nack_word(g, 32'h8200044d, 16'h0001);
+    set_window(2);
+    send_expect(nack(g, 0, 24'd1102, 5'd2), 1'b1, 24'd1101, 16'h0003);
+
+    // the minimum reaches the earliest, and stops before it
+    set_window(8);
+    g = grp(0, 63);
+    setup_group(g, 2, 24'd1000);
+    set_port(g, 1, 1'b1, 24'd1000);
+    sync_config();
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    send_expect(nack(g, 1, 24'd1103, 5'd2), 1'b1, 24'd1100, 16'h0009);
+    send_expect(ack(g, 0, 24'd1099), 1'b0, 24'd0, 16'h0);
+    send_expect(ack(g, 1, 24'd1099), 1'b1, 24'd1099, 16'h0000);
+    send_expect(nack(g, 0, 24'd1103, 5'd2), 1'b0, 24'd0, 16'h0);
+    send_expect(ack(g, 0, 24'd1100), 1'b0, 24'd0, 16'h0);
+    send_expect(ack(g, 1, 24'd1100), 1'b1, 24'd1100, 16'h0000);
+    expect_nack_word(g, 32'h0200044c, 16'h0009);
+    send_expect(nack(g, 0, 24'd1103, 5'd2), 1'b1, 24'd1103, 16'h0001);
+
+    // a port write moves the minimum past the earliest
+    g = grp(1, 63);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    set_port(g, 0, 1'b1, 24'd1200);
+    sync_config();
+    wait_idle();
+    check_sent(g, exp_tail[g] - 1, 24'd1200, 16'h0000);
+    expect_nack_word(g, 32'h0200044c, 16'h0001);
+
+    // an earlier minimum of a port write keeps or clears the pending NACK
+    g = grp(2, 63);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+    set_port(g, 1, 1'b1, 24'd900);
+    sync_config();
+    read_expect(state_addr(g, 0), 32'h40000384, 32'hffffffff);
+    send_expect(nack(g, 1, 24'd1096, 5'd2), 1'b1, 24'd1096, 16'h0011);
+    g = grp(3, 63);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd8389607, 5'd2), 1'b1, 24'd8389607, 16'h0001);
+    set_port(g, 1, 1'b1, 24'd900);
+    sync_config();
+    expect_nack_word(g, 32'h02000000 | 32'd8389607, 16'h0001);
+    send_expect(ack(g, 1, 24'd1000), 1'b1, 24'd1000, 16'h0000);
+    send_expect(nack(g, 0, 24'd8389607, 5'd2), 1'b1, 24'd8389607, 16'h0001);
+
+    // restart of an emptied group, by the rule and against it
+    for (k = 0; k < 2; k++) begin
+      g = grp(k, 64);
+      one_member(g, 24'd1000);
+      send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b1, 24'd1100, 16'h0001);
+      send_expect(nack(g, 0, 24'd1103, 5'd2), 1'b1, 24'd1100, 16'h0009);
+      set_port(g, 0, 1'b0, 24'd1000);
+      sync_config();
+      send_expect(nack(g, 0, 24'd1104, 5'd2), 1'b0, 24'd0, 16'h0);
+      expect_nack_word(g, 32'h8200044c, 16'h0009);
+      set_port(g, 0, 1'b1, k == 0 ? 24'd1100 : 24'd1050);
+      sync_config();
+      if (k == 0) begin
+        expect_nack_word(g, 32'h0200044c, 16'h0009);
+        send_expect(nack(g, 0, 24'd1104, 5'd2), 1'b1, 24'd1104, 16'h0001);
+      end
+      else begin
+        send_expect(nack(g, 0, 24'd1100, 5'd2), 1'b0, 24'd0, 16'h0);
+        send_expect(nack(g, 0, 24'd1103, 5'd2), 1'b0, 24'd0, 16'h0);
+      end
+    end
+    check_counters();
+  endtask
+
+  // The window command must not be taken for a write of port 4 of row 0.
+  task automatic window_beside_row_zero();
+    int g;
+    set_window(0);
+    for (int p = 0; p < 4; p++) begin
+      g = grp(p, 0);
+      set_port(g, 0, 1'b1, 24'd2010);
+      set_port(g, 4, 1'b1, 24'd2000);
+      route_on(g);
+    end
+    sync_config();
+    send_expect(nack(0, 0, 24'd2001, 5'd6), 1'b1, 24'd2001, 16'h0000);
+    for (int i = 0; i < 40; i++) begin
+      push_flit(0, nack(0, 4, 24'd2001, 5'd6));
+    end
+    ahb_write(16'h0004, 32'd8);
+    wait_idle();
+    read_check(16'h0004);
+    for (int p = 0; p < 4; p++) begin
+      read_check(port_addr(grp(p, 0), 4));
+      read_expect(state_addr(grp(p, 0), 0), 32'h400007d0, 32'hffffffff);
+      check_group(grp(p, 0));
+    end
+    send_expect(nack(0, 0, 24'd2002, 5'd6), 1'b1, 24'd2001, 16'h0003);
+  endtask
+
+  // merges with no contention, one flit at a time
+  task automatic nack_latency();
+    int g;
+    set_window(8);
+    for (int p = 0; p < 4; p++) begin
+      g = grp(p, 70);
+      set_port(g, 0, 1'b1, 24'(3000 + p));
+      set_route(g, 8'(p + 9), 24'(24'h0c0000 + g), 7'(p + 20));
+    end
+    sync_config();
+    lat_max     = 0;
+    lat_count   = 0;
+    lat_measure = 1'b1;
+    for (int p = 0; p < 4; p++) begin
+      g = grp(p, 70);
+      push_flit(p, nack(g, 0, m_min[g] + 24'd1, 5'd1));
+      wait_idle();
+      push_flit(p, nack(g, 0, m_min[g] + 24'd4, 5'd1));
+      wait_idle();
+      push_flit(p, nack(g, 0, m_min[g] + 24'd2, 5'd1));
+      wait_idle();
+      push_flit(p, ack(g, 0, m_min[g] + 24'd2));
+      wait_idle();
+    end
+    lat_measure = 1'b0;
+    if (lat_count != 16) begin
+      fail($sformatf("latency measured on %0d flits, not 16", lat_count));
+    end
+    if (lat_max > LATENCY_MAX) begin
+      fail($sformatf("NACK latency %0d cycles exceeds %0d", lat_max, LATENCY_MAX));
+    end
+    $display("FIGURE nack_latency_cycles %0d", lat_max);
+  endtask
+
+  // The random NACKs lie 1 to 3 after the minimum, so every window from 5
+  // up gives the same decisions and the write may land anywhere.
+  task automatic window_in_traffic();
+    set_window(8);
+    setup_lane_groups(80, 2, 3);
+    traffic(GEN_RANDOM);
+    cycles(300);
+    ahb_write(16'h0004, 32'd16);
+    cycles(150);
+    ahb_write(16'h0004, 32'd5);
+    read_check(16'h0004);
+    cycles(150);
+    ahb_write(16'h0004, 32'd31);
+    cycles(150);
+    ahb_write(16'h0004, 32'd8);
+    read_check(16'h0004);
+    cycles(200);
+    stop_and_drain();
+    for (int k = 0; k < 4; k++) begin
+      for (int i = 0; i < lane_ngroups[k]; i++) begin
+        check_group(lane_groups[k][i]);
+      end
+    end
+  endtask
+
+  // full rate with the window set, and merges in every group
+  task automatic workload_window();
+    int g;
+    real rate;
+    real ratio;
+    int  flits0;
+    int  results0;
+    set_window(8);
+    for (int k = 0; k < 4; k++) begin
+      lane_ngroups[k] = 4;
+      for (int p = 0; p < 4; p++) begin
+        g = grp(p, 90 + k);
+        lane_groups[k][p] = g;
+        setup_group(g, 4, 24'hffff80 + 24'(g));
+        set_port(g, 1, 1'b1, 24'hffff80 + 24'(g));
+        set_port(g, 2, 1'b1, 24'hffff80 + 24'(g));
+        set_port(g, 3, 1'b1, 24'hffff80 + 24'(g));
+      end
+    end
+    flits0   = accepted_total;
+    results0 = results_seen;
+    traffic(GEN_WORKLOAD);
+    cycles(200);
+    window_flits  = 0;
+    window_cycles = 0;
+    window_on     = 1'b1;
+    cycles(1500);
+    window_on = 1'b0;
+    cycles(50);
+    stop_and_drain();
+    rate  = window_flits / (window_cycles * period_ns);
+    ratio = (results_seen - results0) * 1.0 / (accepted_total - flits0);
+    $display("FIGURE gflits_per_s_window %0.4f", rate);
+    $display("FIGURE result_ratio_window %0.4f", ratio);
+    if (window_flits != 4 * window_cycles) begin
+      fail($sformatf("%0d flits in %0d cycles with the window set, not four a cycle", window_flits,
+                     window_cycles));
+    end
+    check_counters();
+    for (int k = 0; k < 4; k++) begin
+      check_group(lane_groups[k][k]);
+    end
+  endtask
+
+  // core reset while merges run, then the first flits and accesses after it
+  task automatic core_reset_in_merges();
+    int g;
+    set_window(8);
+    setup_lane_groups(100, 1, 2);
+    traffic(GEN_RANDOM);
+    cycles(300);
+    @(negedge clk);
+    core_reset_assert();
+    for (int k = 0; k < 4; k++) begin
+      push_flit(k, nack(grp(k, 100 + 4 * k), 0, 24'd50, 5'd1));
+    end
+    lane_block = 4'h0;
+    cycles(6);
+    #0.1;
+    rst_n = 1'b1;
+    expect_error(1'b0, 16'h0004, 32'h0, WORD);
+    expect_error(1'b1, 16'h0004, 32'h8, WORD);
+    expect_error(1'b0, state_addr(grp(0, 100), 3), 32'h0, WORD);
+    wait_ready();
+    check_first_flits();
+    wait_core_ready();
+    read_expect(16'h0004, 32'h0, 32'hffffffff);
+    for (int k = 0; k < 4; k++) begin
+      expect_nack_word(lane_groups[k][k], 32'h0, 16'h0);
+    end
+    check_counters();
+
+    // window 0 since the reset, then a merge into a NACK made under it
+    g = grp(1, 101);
+    one_member(g, 24'd1000);
+    send_expect(nack(g, 0, 24'd1001, 5'd1), 1'b1, 24'd1001, 16'h0000);
+    send_expect(nack(g, 0, 24'd1002, 5'd1), 1'b1, 24'd1002, 16'h0000);
+    send_expect(nack(g, 0, 24'd1002, 5'd1), 1'b0, 24'd0, 16'h0);
+    set_window(8);
+    send_expect(nack(g, 0, 24'd1003, 5'd1), 1'b1, 24'd1002, 16'h0003);
+  endtask
+
+  // AHB reset while merges run, with a window write posted just before it
+  task automatic ahb_reset_in_merges();
+    int id;
+    int first_id;
+    logic [31:0] value;
+    logic err;
+    setup_lane_groups(110, 1, 2);
+    traffic(GEN_RANDOM);
+    cycles(200);
+    ahb_push(1'b1, 16'h0004, 32'd12, WORD, NONSEQ, id);
+    ahb_wait(id);
+    ahb_reset_assert();
+    ahb_push(1'b0, 16'h0004, 32'h0, WORD, NONSEQ, first_id);
+    repeat (5) @(posedge hclk);
+    #1.0;
+    hresetn = 1'b1;
+    ahb_wait(first_id);
+    if (!c_error[first_id % AHB_DEPTH]) begin
+      fail("NACK_WINDOW read in the first cycle after the AHB reset did not get ERROR");
+    end
+    wait_core_ready();
+    ahb_read(16'h0004, value, err);
+    if (err || (value != 32'd8 && value != 32'd12)) begin
+      fail($sformatf("NACK_WINDOW after the AHB reset reads %h", value));
+    end
+    else begin
+      apply_write(16'h0004, value);
+    end
+    cycles(200);
+    stop_and_drain();
+    for (int k = 0; k < 4; k++) begin
+      check_group(lane_groups[k][k]);
+    end
+  endtask
+
+  // With test_mode high a pulse across one rising edge of clk is a whole
+  // core reset. The pulse follows a NACK_WINDOW write by 0 to 11 cycles, so
+  // that over the rounds it meets the write on its way through the dispatch
+  // and the partition pipelines. Every partition must then decide with
+  // window 0, which never merges two NACKs one apart.
+  task automatic direct_reset_behind_window(input int row, input int delay);
+    int id;
+    int g;
+    test_mode = 1'b1;
+    ahb_push(1'b1, 16'h0004, 32'd8, WORD, NONSEQ, id);
+    ahb_wait(id);
+    cycles(delay);
+    core_reset_assert();
+    cycles(1);
+    #0.1;
+    rst_n = 1'b1;
+    lane_block = 4'h0;
+    wait_ready();
+    wait_core_ready();
+    test_mode = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      g = grp(p, row);
+      set_port(g, 0, 1'b1, 24'd4000);
+      route_on(g);
+    end
+    sync_config();
+    for (int p = 0; p < 4; p++) begin
+      push_flit(p, nack(grp(p, row), 0, 24'd4001, 5'd3));
+    end
+    wait_idle();
+    for (int p = 0; p < 4; p++) begin
+      push_flit(p, nack(grp(p, row), 0, 24'd4002, 5'd3));
+    end
+    wait_idle();
+  endtask
+
+  task automatic test_selective_nack();
+    read_expect(16'h0004, 32'h0, 32'hffffffff);
+    set_window(32'hffffffe8);
+    read_expect(16'h0004, 32'h8, 32'hffffffff);
+    for (int d = 1; d <= 5; d++) begin
+      distance_case(d);
+    end
+    nack_rule_cases();
+    window_beside_row_zero();
+    nack_latency();
+    window_in_traffic();
+    workload_window();
+    ahb_reset_in_merges();
+    core_reset_in_merges();
+    for (int round = 0; round < 24; round++) begin
+      direct_reset_behind_window(120, round % 12);
+    end
+    check_counters();
+  endtask
+
+  // ==========================================================================
   // Sequencer and watchdog
   // ==========================================================================
 
@@ -3756,7 +4366,7 @@
     if (test_name != "latency" && test_name != "ordering" && test_name != "ties_window" &&
         test_name != "config" && test_name != "core_reset" && test_name != "ahb_reset" &&
         test_name != "both_resets" && test_name != "backpressure" && test_name != "ahb_errors" &&
-        test_name != "workload" && test_name != "mixed") begin
+        test_name != "workload" && test_name != "mixed" && test_name != "selective_nack") begin
       $display("ERROR 0 unknown test %s", test_name);
       $display("BENCH FAIL unknown test");
       $finish;
@@ -3844,6 +4454,14 @@
       finish_run();
     end
   end
+
+  initial begin : run_selective_nack
+    wait (started === 1'b1);
+    if (test_name == "selective_nack") begin
+      test_selective_nack();
+      finish_run();
+    end
+  end
 
   initial begin : run_workload
     wait (started === 1'b1);

--- a/tb/amo_ref_model.sv
+++ b/tb/amo_ref_model.sv
@@ -165,6 +165,9 @@
     logic [31:0]  count [COUNTERS];
     bit           count_enable;
 
+    // sticky error flag of STATUS, hclk side
+    bit           error_seen;
+
     // statistics and problems found by the model itself
     int           max_wake;
     int           wake_total;
@@ -179,6 +182,7 @@
       max_wake = 0;
       wake_total = 0;
       issue_total = 0;
+      ahb_reset();
       core_reset();
     endfunction
 
@@ -212,7 +216,25 @@
       for (int c = 0; c < COUNTERS; c++) begin
         count[c] = '0;
       end
-      count_enable = 1;
+      count_enable = 0;
+    endfunction
+
+    // Clear what hresetn clears; a core reset leaves the flag
+    function void ahb_reset();
+      error_seen = 0;
+    endfunction
+
+    // Take one AHB transfer in bus order and return the flag that a STATUS read of it sees.
+    // An ERROR sets the flag at the edge where a STATUS read would clear it, so the set wins.
+    function bit ahb_transfer(bit error, bit status_read);
+      bit seen;
+      seen = error_seen;
+      if (error) begin
+        error_seen = 1;
+      end else if (status_read) begin
+        error_seen = 0;
+      end
+      return seen;
     endfunction
 
     function void problem(string text);
--- a/tb/amo_slice_tb.sv
+++ b/tb/amo_slice_tb.sv
@@ -19,7 +19,9 @@
   localparam logic [11:0] REG_CTRL_CORE   = 12'h00C;
   localparam logic [11:0] REG_COUNT_CLEAR = 12'h010;
   localparam logic [11:0] REG_COUNTERS    = 12'h100;
-  localparam logic [31:0] ID_VALUE        = 32'h414D_4F01;
+  localparam logic [31:0] ID_VALUE        = 32'h414D_4F02;
+  localparam logic [31:0] CTRL_RESET      = 32'h0000_0001;
+  localparam logic [31:0] ERROR_SEEN      = 32'h0000_0004;
   localparam logic [2:0]  SIZE_WORD       = 3'd2;
 
   // limits
@@ -165,8 +167,8 @@
   bit          release_with_transfer = 1'b0;
   bit          ahb_busy = 1'b0;
   bit          hresetn_sampled = 1'b0;
-  logic [31:0] ctrl_value = 32'h3;
-  logic [31:0] ctrl_core_value = 32'h3;
+  logic [31:0] ctrl_value = CTRL_RESET;
+  logic [31:0] ctrl_core_value = CTRL_RESET;
 
   // Request generator and the record of answers, kept in a class so that the
   // simulator compiles its methods once instead of at every call.
@@ -910,6 +912,13 @@
   endfunction
 
   function automatic void check_transfer(transfer_t t);
+    bit status_read;
+    bit seen;
+    status_read = !t.write && t.address == REG_STATUS;
+    seen = model.ahb_transfer(t.error, status_read);
+    if (status_read && !t.error && t.rdata[2] !== seen) begin
+      fail($sformatf("AHB STATUS %h, error_seen expected %0d", t.rdata, seen));
+    end
     if ((t.write || t.error) && t.rdata !== '0) begin
       fail($sformatf("AHB hrdata %h not zero for a write or error at %h", t.rdata, t.address));
     end
@@ -1001,6 +1010,41 @@
     end
   endtask
 
+  // Check the counters and that the traffic since the last clear moved them
+  task automatic expect_counted(string what);
+    check_counters(what);
+    if (model.count[COUNT_REQUESTS] == 0 || model.count[COUNT_RESPONSES] == 0) begin
+      fail($sformatf("%s: counters not moved by the traffic", what));
+    end
+  endtask
+
+  // Read every counter as zero, whatever traffic ran
+  task automatic expect_counters_zero(string what);
+    wait_idle();
+    for (int c = 0; c < COUNTERS; c++) begin
+      expect_read(REG_COUNTERS + 12'(4 * c), 32'h0, $sformatf("%s, counter %0d", what, c));
+    end
+  endtask
+
+  // Set count_enable with the slice idle, since events near the write may or may not count
+  task automatic enable_counting();
+    note("count_enable on");
+    wait_idle();
+    expect_write(REG_CTRL, 32'h3, "count_enable on");
+  endtask
+
+  // STATUS with the live bits given and error_seen on top
+  task automatic expect_status(logic [31:0] live, bit seen, string what);
+    expect_read(REG_STATUS, live | (seen ? ERROR_SEEN : 32'h0), what);
+  endtask
+
+  // One refused transfer, then a STATUS read that returns the flag and one that finds it cleared
+  task automatic flag_after_error(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] live, string what);
+    expect_error(write, address, size, what);
+    expect_status(live, 1'b1, {what, ", then STATUS"});
+    expect_status(live, 1'b0, {what, ", then STATUS again"});
+  endtask
+
   // resets
 
   // Drop core_rst_n at a fraction of the cycle after an edge
@@ -1010,7 +1054,7 @@
     core_rst_n = 1'b0;
     reset_edge = cycle + 1;
     phase = PHASE_RESET;
-    ctrl_core_value = 32'h3;
+    ctrl_core_value = CTRL_RESET;
     model.reset_asserted(reset_edge);
   endtask
 
@@ -1033,7 +1077,8 @@
     @(negedge hclk);
     ahb_idle();
     hresetn = 1'b0;
-    ctrl_value = 32'h3;
+    ctrl_value = CTRL_RESET;
+    model.ahb_reset();
   endtask
 
   // Bring up both domains, core first, with an access in the first AHB cycle
@@ -1059,6 +1104,7 @@
 
   task automatic test_workload();
     int figure;
+    enable_counting();
     note("initialise 64 lines");
     for (int k = 0; k < 64; k++) begin
       void'(source.init_line(line_of(k % BANKS, k / BANKS)));
@@ -1081,6 +1127,7 @@
   task automatic test_same_line();
     int figure;
     int line;
+    enable_counting();
     line = line_of(1, 9);
     void'(source.init_line(line));
     void'(source.init_line(line_of(2, 5)));
@@ -1113,6 +1160,7 @@
 
   task automatic test_interleave();
     int figure;
+    enable_counting();
     for (int k = 0; k < 64; k++) begin
       void'(source.init_line(line_of(k % BANKS, k / BANKS)));
     end
@@ -1282,6 +1330,7 @@
     int c;
     int d;
     int w;
+    enable_counting();
     note("second release during a hand-off, every bank");
     for (int bank = 0; bank < BANKS; bank++) begin
       handoff_release(bank, 0);
@@ -1775,6 +1824,7 @@
   endtask
 
   task automatic test_directed();
+    enable_counting();
     note("entries 3, 7, 9: a waiter leaves the middle and the tail");
     middle_leave(3, 1'b0);
     middle_leave(3, 1'b1);
@@ -1813,6 +1863,7 @@
     int late;
     int again;
     int next_owner;
+    enable_counting();
     for (int bank = 0; bank < BANKS; bank++) begin
       note($sformatf("bank %0d: 64 parks, RETRY, release", bank));
       lock_line = line_of(bank, 110);
@@ -1902,6 +1953,76 @@
     wait_idle();
   endtask
 
+  // Handshake accesses while the core is in reset, with STATUS bit 0 beside the flag
+  task automatic flag_in_core_reset();
+    note("error_seen from handshake accesses in core reset");
+    expect_status(32'h1, 1'b1, "flag and core in reset");
+    expect_status(32'h1, 1'b0, "flag cleared in core reset");
+    flag_after_error(1'b1, REG_CTRL, SIZE_WORD, 32'h1, "CTRL write in core reset");
+    flag_after_error(1'b1, REG_COUNT_CLEAR, SIZE_WORD, 32'h1, "clear in core reset");
+    flag_after_error(1'b0, REG_CTRL_CORE, SIZE_WORD, 32'h1, "CTRL_CORE read in core reset");
+    flag_after_error(1'b0, REG_COUNTERS + 12'h020, SIZE_WORD, 32'h1, "WAKES read in core reset");
+  endtask
+
+  // Cut handshake reads with a core reset at several delays
+  // Either answer is allowed, so the flag must follow the answer each read got.
+  task automatic abort_handshake_reads();
+    logic [31:0] value;
+    bit error;
+    int aborted;
+    aborted = 0;
+    note("core reset while a handshake read runs");
+    for (int delay = 0; delay < 8; delay++) begin
+      fork
+        begin
+          ahb_read((delay % 2 == 0) ? REG_CTRL_CORE : REG_COUNTERS, value, error);
+        end
+        begin
+          repeat (1 + delay / 2) @(posedge hclk);
+          core_reset_assert(0.15 + 0.2 * real'(delay % 4));
+        end
+      join
+      cycles(12);
+      core_reset_release(0.5);
+      wait_ready();
+      repeat (20) @(negedge hclk);
+      expect_status(32'h0, error, $sformatf("flag after a read cut by reset, delay %0d", delay));
+      aborted += int'(error);
+    end
+    note($sformatf("%0d of 8 cut reads ended with ERROR", aborted));
+  endtask
+
+  // Keep the flag through a core reset alone
+  task automatic flag_through_core_reset();
+    note("error_seen kept through a core reset");
+    expect_error(1'b0, 12'h014, SIZE_WORD, "error before the core reset");
+    core_reset_pulse(0.3, 0.6, 12);
+    repeat (20) @(negedge hclk);
+    expect_status(32'h0, 1'b1, "flag after a core reset");
+    expect_status(32'h0, 1'b0, "flag cleared after a core reset");
+  endtask
+
+  // The core copy of CTRL returns to 1, so counting stops until CTRL is written
+  task automatic counting_through_core_reset();
+    note("core reset stops counting until CTRL is written");
+    for (int k = 0; k < 16; k++) begin
+      void'(source.init_line(line_of(k % BANKS, k / BANKS)));
+    end
+    enable_counting();
+    stream(300, 0, 0, 0, 4, 1'b0);
+    wait_idle();
+    expect_counted("counting before the core reset");
+    core_reset_pulse(0.3, 0.6, 10);
+    expect_read(REG_CTRL, 32'h3, "CTRL kept through the core reset");
+    expect_read(REG_CTRL_CORE, CTRL_RESET, "core copy at its reset value");
+    stream(300, 0, 0, 0, 4, 1'b0);
+    expect_counters_zero("no counting after the core reset");
+    enable_counting();
+    stream(300, 0, 0, 0, 4, 1'b0);
+    wait_idle();
+    expect_counted("counting once CTRL is written");
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] value;
     bit error;
@@ -1916,7 +2037,7 @@
     expect_write(REG_CTRL, 32'h1, "config before reset");
     reset_keeps_data(0.1, 0.5, 1'b1);
     expect_read(REG_CTRL, 32'h1, "hclk CTRL after a core reset");
-    expect_read(REG_CTRL_CORE, 32'h3, "core copy after a core reset");
+    expect_read(REG_CTRL_CORE, CTRL_RESET, "core copy after a core reset");
     expect_write(REG_CTRL, 32'h3, "restore CTRL");
     reset_keeps_data(0.45, 0.9, 1'b1);
     reset_keeps_data(0.8, 0.2, 1'b0);
@@ -1950,6 +2071,8 @@
       fail($sformatf("first acceptance at %0d, req_ready rose at %0d", first_accept_edge, ready_edge));
     end
     wait_idle();
+    expect_counters_zero("no counting after the mid-traffic reset");
+    enable_counting();
     for (int k = 0; k < 32; k++) begin
       probe = source.lock_acquire(line_of(k % BANKS, k / BANKS), 16'h0999);
     end
@@ -1973,6 +2096,7 @@
     expect_error(1'b0, REG_COUNTERS, SIZE_WORD, "counter during core reset");
     expect_error(1'b1, REG_COUNT_CLEAR, SIZE_WORD, "clear during core reset");
     expect_read(REG_CTRL, 32'h3, "CTRL after a refused write");
+    flag_in_core_reset();
     core_reset_release(0.25);
     repeat (30) @(negedge hclk);
     ahb_read(REG_STATUS, value, error);
@@ -2003,23 +2127,57 @@
           core_reset_assert(0.4);
         end
       join
-      ctrl_core_value = 32'h3;
+      ctrl_core_value = CTRL_RESET;
       cycles(12);
       core_reset_release(0.6);
       wait_ready();
       repeat (4) @(negedge hclk);
       ahb_read(REG_CTRL_CORE, value, error);
-      if (error || value !== 32'h3) begin
+      if (error || value !== CTRL_RESET) begin
         fail($sformatf("core copy %h after a reset during a write (write error %0d)", value, write_error));
       end
       expect_read(REG_CTRL, write_error ? 32'h3 : 32'h1, "CTRL after a write cut by reset");
       expect_write(REG_CTRL, 32'h3, "write after a reset during a write");
       expect_read(REG_CTRL_CORE, 32'h3, "core copy after rewrite");
+      expect_status(32'h0, write_error, "flag after a write cut by reset");
     end
     ctrl_value = 32'h3;
+    abort_handshake_reads();
+    flag_through_core_reset();
+    counting_through_core_reset();
     check_counters("core reset");
   endtask
 
+  // hresetn alone clears CTRL and the flag and leaves the core copy counting
+  task automatic counting_through_hresetn();
+    logic [31:0] counted [COUNTERS];
+    note("hresetn alone: CTRL back to 1, core copy and counters kept");
+    enable_counting();
+    stream(300, 0, 0, 0, 4, 1'b0);
+    wait_idle();
+    expect_counted("counting before hresetn");
+    for (int c = 0; c < COUNTERS; c++) begin
+      counted[c] = model.count[c];
+    end
+    expect_error(1'b0, 12'h014, SIZE_WORD, "error before hresetn");
+    hresetn_assert();
+    repeat (5) @(negedge hclk);
+    hresetn = 1'b1;
+    repeat (3) @(negedge hclk);
+    expect_read(REG_CTRL, CTRL_RESET, "CTRL after hresetn");
+    expect_status(32'h0, 1'b0, "hresetn clears the flag");
+    expect_read(REG_CTRL_CORE, 32'h3, "core copy kept through hresetn");
+    check_counters("counters kept through hresetn");
+    stream(300, 0, 0, 0, 4, 1'b0);
+    wait_idle();
+    check_counters("counting goes on after hresetn");
+    if (model.count[COUNT_REQUESTS] - counted[COUNT_REQUESTS] != 300) begin
+      fail($sformatf("%0d requests counted after hresetn, expected 300",
+                     model.count[COUNT_REQUESTS] - counted[COUNT_REQUESTS]));
+    end
+    expect_write(REG_CTRL, 32'h3, "CTRL back in step");
+  endtask
+
   task automatic test_ahb_reset();
     logic [31:0] counted [COUNTERS];
     note("hresetn after an even number of CTRL writes, mid-traffic");
@@ -2040,7 +2198,7 @@
         hresetn_assert();
         repeat (6) @(negedge hclk);
         release_with_transfer = 1'b1;
-        expect_read(REG_CTRL, 32'h3, "CTRL in the first cycle after hresetn");
+        expect_read(REG_CTRL, CTRL_RESET, "CTRL in the first cycle after hresetn");
         expect_read(REG_ID, ID_VALUE, "ID after hresetn");
       end
     join
@@ -2064,7 +2222,7 @@
         hresetn_assert();
         repeat (4) @(negedge hclk);
         release_with_transfer = 1'b1;
-        expect_read(REG_CTRL, 32'h3, "CTRL in the first cycle after hresetn");
+        expect_read(REG_CTRL, CTRL_RESET, "CTRL in the first cycle after hresetn");
       end
     join
     wait_idle();
@@ -2098,21 +2256,124 @@
     stream(400, 0, 0, 0, 8, 1'b1);
     wait_idle();
     drain_waiters();
+    counting_through_hresetn();
     check_counters("ahb reset");
   endtask
 
+  // Every ERROR cause sets STATUS.error_seen and a word read of STATUS clears it
+  task automatic error_flag_causes();
+    note("error_seen left by the refused transfers");
+    expect_status(32'h0, 1'b1, "flag after the refused transfers");
+    expect_status(32'h0, 1'b0, "flag cleared by the read");
+
+    note("error_seen from unmapped addresses");
+    flag_after_error(1'b0, 12'h014, SIZE_WORD, 32'h0, "unmapped read 0x014");
+    flag_after_error(1'b1, 12'h0FC, SIZE_WORD, 32'h0, "unmapped write 0x0FC");
+    flag_after_error(1'b0, 12'h124, SIZE_WORD, 32'h0, "unmapped read 0x124");
+    flag_after_error(1'b1, 12'hFFC, SIZE_WORD, 32'h0, "unmapped write 0xFFC");
+
+    note("error_seen from sizes other than word");
+    flag_after_error(1'b0, REG_ID, 3'd0, 32'h0, "byte read of ID");
+    flag_after_error(1'b1, REG_CTRL, 3'd1, 32'h0, "halfword write of CTRL");
+    flag_after_error(1'b0, REG_CTRL_CORE, 3'd4, 32'h0, "wide read of CTRL_CORE");
+    flag_after_error(1'b1, REG_COUNT_CLEAR, 3'd0, 32'h0, "byte clear");
+    flag_after_error(1'b0, REG_COUNTERS + 12'h008, 3'd3, 32'h0, "doubleword read of a counter");
+
+    note("error_seen from addresses not word aligned");
+    flag_after_error(1'b0, 12'h002, SIZE_WORD, 32'h0, "misaligned read of ID");
+    flag_after_error(1'b1, 12'h005, SIZE_WORD, 32'h0, "misaligned write of CTRL");
+    flag_after_error(1'b0, 12'h00A, SIZE_WORD, 32'h0, "misaligned read of STATUS");
+    flag_after_error(1'b0, 12'h00F, SIZE_WORD, 32'h0, "misaligned read of CTRL_CORE");
+    flag_after_error(1'b1, 12'h011, SIZE_WORD, 32'h0, "misaligned clear");
+    flag_after_error(1'b0, 12'h102, SIZE_WORD, 32'h0, "misaligned read of a counter");
+    flag_after_error(1'b0, 12'h11F, SIZE_WORD, 32'h0, "misaligned read of a counter");
+
+    note("error_seen from writes of read-only registers");
+    flag_after_error(1'b1, REG_ID, SIZE_WORD, 32'h0, "write of ID");
+    flag_after_error(1'b1, REG_STATUS, SIZE_WORD, 32'h0, "write of STATUS");
+    flag_after_error(1'b1, REG_CTRL_CORE, SIZE_WORD, 32'h0, "write of CTRL_CORE");
+    for (int c = 0; c < COUNTERS; c++) begin
+      flag_after_error(1'b1, REG_COUNTERS + 12'(4 * c), SIZE_WORD, 32'h0, $sformatf("write of counter %0d", c));
+    end
+    expect_read(REG_CTRL, 32'h3, "CTRL after the refused transfers");
+    expect_read(REG_CTRL_CORE, 32'h3, "CTRL_CORE after the refused transfers");
+  endtask
+
+  // A STATUS read that ends with ERROR sets the flag at the edge where it would clear it
+  task automatic error_flag_set_wins();
+    logic [2:0] sizes [4] = '{3'd0, 3'd1, 3'd3, 3'd7};
+    note("a STATUS read of the wrong size keeps error_seen set");
+    foreach (sizes[i]) begin
+      expect_error(1'b0, REG_STATUS, sizes[i], "STATUS read of the wrong size, flag clear");
+      expect_error(1'b0, REG_STATUS, sizes[i], "STATUS read of the wrong size, flag set");
+      expect_status(32'h0, 1'b1, "flag after refused STATUS reads");
+      expect_status(32'h0, 1'b0, "flag cleared by a word read");
+    end
+  endtask
+
+  // Leave the flag through every access other than a STATUS read
+  // The counters OK at 0x108 and ERROR at 0x118 share the low address bits of STATUS.
+  task automatic error_flag_kept();
+    note("other accesses leave error_seen set");
+    expect_error(1'b1, REG_STATUS, SIZE_WORD, "write of STATUS");
+    expect_read(REG_ID, ID_VALUE, "ID with the flag set");
+    expect_read(REG_CTRL, 32'h3, "CTRL with the flag set");
+    expect_read(REG_CTRL_CORE, 32'h3, "CTRL_CORE with the flag set");
+    expect_read(REG_COUNT_CLEAR, 32'h0, "COUNT_CLEAR with the flag set");
+    check_counters("counters with the flag set");
+    expect_write(REG_CTRL, 32'h3, "CTRL write with the flag set");
+    expect_write(REG_COUNT_CLEAR, 32'h0, "clear of 0 with the flag set");
+    expect_status(32'h0, 1'b1, "flag kept by other accesses");
+    expect_status(32'h0, 1'b0, "flag cleared after other accesses");
+  endtask
+
+  // Back-to-back transfers, each address phase in the last cycle of the one before
+  task automatic error_flag_pipelined();
+    logic [11:0] address [12] = '{REG_ID, REG_STATUS, REG_STATUS, REG_STATUS, REG_STATUS, REG_CTRL_CORE, REG_STATUS,
+                                 12'h124, REG_ID, REG_STATUS, REG_STATUS, REG_STATUS};
+    bit          write [12]   = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
+    logic [2:0]  size [12]    = '{SIZE_WORD, SIZE_WORD, SIZE_WORD, 3'd1, SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_WORD,
+                                  SIZE_WORD, SIZE_WORD, SIZE_WORD, SIZE_WORD};
+    bit          refused [12] = '{1, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1};
+    logic [31:0] expected [12];
+    expected = '{'0, ERROR_SEEN, '0, '0, ERROR_SEEN, 32'h3, '0, '0, ID_VALUE, ERROR_SEEN, '0, '0};
+    note("error_seen in pipelined transfers");
+    transfers.delete();
+    foreach (address[i]) begin
+      add_transfer(write[i], address[i], '0, size[i]);
+    end
+    ahb_run();
+    foreach (address[i]) begin
+      if (transfers[i].error !== refused[i] || (!refused[i] && transfers[i].rdata !== expected[i])) begin
+        fail($sformatf("pipelined transfer %0d to %h: %s with %h, expected %s with %h", i, address[i],
+                       transfers[i].error ? "ERROR" : "OKAY", transfers[i].rdata, refused[i] ? "ERROR" : "OKAY",
+                       expected[i]));
+      end
+    end
+    expect_status(32'h0, 1'b1, "flag from the last pipelined write of STATUS");
+    expect_status(32'h0, 1'b0, "flag cleared after the pipelined transfers");
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     bit error;
     int blocked;
     note("reset values and local registers");
     expect_read(REG_ID, ID_VALUE, "ID");
-    expect_read(REG_CTRL, 32'h3, "CTRL reset value");
+    expect_read(REG_CTRL, CTRL_RESET, "CTRL reset value");
     expect_read(REG_STATUS, 32'h0, "STATUS idle");
-    expect_read(REG_CTRL_CORE, 32'h3, "CTRL_CORE reset value");
+    expect_read(REG_CTRL_CORE, CTRL_RESET, "CTRL_CORE reset value");
     expect_read(REG_COUNT_CLEAR, 32'h0, "COUNT_CLEAR reads zero");
     check_counters("counters after power-up");
 
+    note("no counting from power-up until count_enable is set");
+    for (int k = 0; k < 16; k++) begin
+      void'(source.init_line(line_of(k % BANKS, k / BANKS)));
+    end
+    stream(400, 0, 0, 0, 4, 1'b0);
+    expect_counters_zero("counters before count_enable");
+    expect_read(REG_CTRL_CORE, CTRL_RESET, "CTRL_CORE before count_enable");
+
     note("pipelined transfers");
     transfers.delete();
     add_transfer(1'b0, REG_ID, '0, SIZE_WORD);
@@ -2159,6 +2420,10 @@
     expect_error(1'b1, REG_COUNT_CLEAR, 3'd1, "halfword clear");
     expect_read(REG_CTRL, 32'h3, "CTRL after refused writes");
     expect_read(REG_CTRL_CORE, 32'h3, "CTRL_CORE after refused writes");
+    error_flag_causes();
+    error_flag_set_wins();
+    error_flag_kept();
+    error_flag_pipelined();
 
     note("counters with traffic");
     for (int k = 0; k < 16; k++) begin
@@ -2166,7 +2431,7 @@
     end
     stream(1500, 0, 0, 0, 4, 1'b1);
     wait_idle();
-    check_counters("counters after traffic");
+    expect_counted("counters after traffic");
     expect_write(REG_COUNT_CLEAR, 32'h0, "clear with bit 0 low");
     check_counters("counters after a clear of 0");
     expect_write(REG_COUNT_CLEAR, 32'hFFFF_FFFF, "clear");

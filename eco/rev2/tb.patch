--- a/tb/rmsc_tb.sv
+++ b/tb/rmsc_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] REG_STRENGTH = 12'h018;
   localparam logic [11:0] REG_STATUS   = 12'h01C;
 
-  localparam logic [31:0] ID_VALUE = 32'h524D_0103;
+  localparam logic [31:0] ID_VALUE = 32'h524D_0203;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -1438,6 +1438,7 @@
     // Read-only registers
     axil_write(REG_ID, 32'hFFFF_FFFF);
     axil_write(REG_STATUS, 32'h0000_FFFF);
+    stripes_base = stripes_seen;
     check_all_registers("after writes to read-only registers");
     check_status(4'h0, 1'b0, "after a write to STATUS bits 15:0");
 
@@ -1486,6 +1487,7 @@
     raise_size_error(slot);
     check_status(FLAG_START | FLAG_SIZE, 1'b0, "stray pixel and size error");
     axil_write(REG_STATUS, 32'hFFFF_FFFF, 4'hB);
+    stripes_base = stripes_seen;
     check_status(FLAG_START | FLAG_SIZE, 1'b0, "W1C with strobe 2 low");
     axil_write(REG_STATUS, 32'h0, 4'hF);
     check_status(FLAG_START | FLAG_SIZE, 1'b0, "W1C with zeros");
@@ -1821,6 +1823,296 @@
   endtask
 
   // =========================================================================
+  // Run: register revision 2
+  // =========================================================================
+
+  // The sweep moves the clear from 9 clk cycles after the last pixel of a
+  // stripe to 6 cycles before it, which spans the edge that counts the
+  // stripe with room on both sides
+  localparam int SWEEP_STEPS = 16;
+  localparam int SWEEP_LEAD  = 4;
+
+  string       sweep_outcome [4] = '{"counted before the read",
+                                     "counted between the read and the clear",
+                                     "counted at the clear's edge", "counted after the clear"};
+  logic [11:0] status_alias  [3] = '{12'h03C, 12'h11C, 12'h81C};
+  logic [31:0] tall_height   [7] = '{32'h0000_2000, 32'h0000_4000, 32'h0000_8000,
+                                     32'h0000_FFFF, 32'h0000_2004, 32'h0000_4005,
+                                     32'h0000_8006};
+
+  // The bench takes the count that STATUS shows, so that a wrong count is
+  // reported once and not again by every check after it
+  task automatic follow_stripes();
+    logic [31:0] data;
+    axil_read(REG_STATUS, data);
+    stripes_base = stripes_seen - int'(data[15:8]);
+  endtask
+
+  // A write that clears STRIPES or leaves it. The count must be nonzero
+  // before the write, or the write would prove nothing.
+  task automatic stripes_write(input logic [11:0] address, input logic [31:0] data,
+                               input logic [3:0] strobe, input bit clears,
+                               input logic [3:0] flags, input string what,
+                               input int aw_wait = 0);
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [31:0] read_data;
+
+    if (8'(stripes_seen - stripes_base) == 8'h0)
+      fail($sformatf("%s: STRIPES is 0 before the write", what));
+    axil_transfer(1'b1, address, data, strobe, aw_wait, 0, 0, 1'b0, 12'h0, 0, 0,
+                  write_response, read_response, read_data);
+    if (clears)
+      stripes_base = stripes_seen;
+    check_status(flags, 1'b0, what);
+    follow_stripes();
+  endtask
+
+  task automatic run_stripes_clear(input int slot);
+    // Writes that leave the count
+    for (int index = 0; index < 3; index++)
+      good_stripe(slot, "stripe before the STRIPES writes");
+    stripes_write(REG_STATUS, 32'h0000_FE00, 4'h2, 1'b0, 4'h0, "WDATA[15:9] in lane 1");
+    stripes_write(REG_STATUS, 32'hFFFF_FEFF, 4'hF, 1'b0, 4'h0, "every bit but WDATA[8]");
+    stripes_write(REG_STATUS, 32'hFFFF_FFFF, 4'hD, 1'b0, 4'h0, "WDATA[8] with lane 1 low");
+    stripes_write(REG_STATUS, 32'h0000_0100, 4'h1, 1'b0, 4'h0, "WDATA[8] with lane 0 alone");
+    stripes_write(REG_STATUS, 32'h0000_0100, 4'h0, 1'b0, 4'h0, "WDATA[8] with no strobe");
+    stripes_write(REG_STATUS, 32'h0000_FEFF, 4'hD, 1'b0, 4'h0,
+                  "W before AW, WDATA[8] and lane 1 low", 3);
+    stripes_write(REG_ID, 32'h0000_0100, 4'hF, 1'b0, 4'h0, "WDATA[8] to ID");
+    stripes_write(REG_CONTROL, 32'h0000_0100, 4'hF, 1'b0, 4'h0, "WDATA[8] to CONTROL");
+    foreach (status_alias[index])
+      stripes_write(status_alias[index], 32'h0000_0100, 4'hF, 1'b0, 4'h0,
+                    $sformatf("WDATA[8] to unmapped %03h", status_alias[index]));
+    check_register(REG_ID, ID_VALUE, "ID after WDATA[8]");
+    check_register(REG_CONTROL, case_words[slot][0], "CONTROL after WDATA[8]");
+
+    // Writes that clear it
+    stripes_write(REG_STATUS, 32'h0000_0100, 4'h2, 1'b1, 4'h0, "WDATA[8] with lane 1 alone");
+    good_stripe(slot, "first stripe after a clear");
+    good_stripe(slot, "second stripe after a clear");
+    stripes_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b1, 4'h0, "WDATA[8] with every lane");
+    good_stripe(slot, "stripe before a clear at byte offset 1");
+    stripes_write(REG_STATUS | 12'h1, 32'h0000_0100, 4'hA, 1'b1, 4'h0,
+                  "WDATA[8] with lanes 1 and 3 at byte offset 1");
+    good_stripe(slot, "stripe before a clear with W before AW");
+    stripes_write(REG_STATUS, 32'h0000_0100, 4'h2, 1'b1, 4'h0,
+                  "W before AW with WDATA[8] in lane 1", 3);
+
+    // Flags beside the clear
+    good_stripe(slot, "stripe before a clear beside ERR_START");
+    push_stray();
+    wait_cycles(24);
+    stripes_write(REG_STATUS, 32'h0002_0100, 4'h3, 1'b1, FLAG_START,
+                  "WDATA[8] and 1 at ERR_START with lanes 0 and 1");
+    check_flags(FLAG_START, "ERR_START kept by the clear");
+    good_stripe(slot, "stripe before a clear with ERR_START");
+    push_stray();
+    wait_cycles(24);
+    stripes_write(REG_STATUS, 32'h0002_0100, 4'h6, 1'b1, 4'h0,
+                  "WDATA[8] and 1 at ERR_START with lanes 1 and 2");
+
+    // Clear with a stripe in flight
+    good_stripe(slot, "stripe before a clear in flight");
+    expect_stripe(slot, 1'b1, latency_of(case_width[slot]), 1'b1);
+    push_stripe(slot, SHAPE_GOOD, 0, 1'b1);
+    wait_played(beats_pushed);
+    check_status(4'h0, 1'b1, "stripe in flight before the clear");
+    axil_write(REG_STATUS, 32'h0000_0100, 4'h2);
+    stripes_base = stripes_seen;
+    check_status(4'h0, 1'b1, "clear with a stripe in flight");
+    follow_stripes();
+    wait_quiet();
+    check_status(4'h0, 1'b0, "stripe in flight at the clear");
+  endtask
+
+  // Read of STATUS, clear of STRIPES at the next axil_clk edge and read at
+  // the edge after, so that the reads return the count on either side of
+  // the clear's edge
+  logic [31:0] clear_before;
+  logic [31:0] clear_after;
+  int          clear_edge;
+
+  task automatic clear_between_reads();
+    axil_step(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, REG_STATUS, 32'h0);
+    if (s_axil_arready !== 1'b1)
+      fail("STATUS read before the clear not accepted");
+    axil_step(1'b1, 1'b1, 1'b0, 1'b0, 1'b1, REG_STATUS, 32'h0000_0100);
+    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_rvalid !== 1'b1)
+      fail("clear of STRIPES not accepted after the read");
+    clear_before = s_axil_rdata;
+    clear_edge   = cycle + 1;
+    axil_step(1'b0, 1'b0, 1'b1, 1'b1, 1'b0, REG_STATUS, 32'h0);
+    if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== RESP_OKAY || s_axil_arready !== 1'b1)
+      fail("no response to the clear, or STATUS read after it not accepted");
+    axil_step(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, REG_STATUS, 32'h0);
+    if (s_axil_rvalid !== 1'b1)
+      fail("no response to the STATUS read after the clear");
+    clear_after = s_axil_rdata;
+    @(posedge axil_clk);
+    #(drive_delay);
+    axil_idle_outputs();
+  endtask
+
+  // Two stripes, the clear swept one clk cycle a step across the edge that
+  // counts the second. Each step gives one of four outcomes, in this order
+  // along the sweep: counted before the first read, between the read and
+  // the clear, at the clear's edge (the count survives as 1) and after it.
+  task automatic run_stripes_collision(input int slot);
+    int          width;
+    int          stripe_beats;
+    int          lead;
+    int          count;
+    int          offset;
+    int          kind;
+    int          last_kind;
+    int          bad;
+    int          seen [4];
+    logic [7:0]  earlier;
+    logic [7:0]  later;
+    logic [7:0]  settled;
+    logic [31:0] data;
+
+    width        = case_width[slot];
+    stripe_beats = case_height[slot] * line_time(width) - 8;
+    lead         = 2 * stripe_beats + minimum_blank(width) + latency_of(width) + SWEEP_LEAD;
+    last_kind    = 0;
+    bad          = 0;
+    foreach (seen[index])
+      seen[index] = 0;
+
+    for (int delay = 0; delay < SWEEP_STEPS; delay++) begin
+      axil_read(REG_STATUS, data);
+      count = int'(data[15:8]) + 1;
+      @(posedge axil_clk);
+      #(drive_delay);
+      fork
+        begin
+          wait_cycles(lead);
+          clear_between_reads();
+        end
+        begin
+          push_idle(delay);
+          expect_stripe(slot, 1'b1, latency_of(width), 1'b1);
+          push_stripe(slot, SHAPE_GOOD, 0, 1'b1);
+          push_idle(minimum_blank(width));
+          expect_stripe(slot, 1'b1, latency_of(width), 1'b1);
+          push_stripe(slot, SHAPE_GOOD, 0, 1'b1);
+        end
+      join
+      wait_quiet();
+      axil_read(REG_STATUS, data);
+      offset  = clear_edge - stripe_last_edge;
+      earlier = clear_before[15:8];
+      later   = clear_after[15:8];
+      settled = data[15:8];
+
+      if (earlier == 8'(count + 1) && later == 8'h0 && settled == 8'h0)
+        kind = 0;
+      else if (earlier == 8'(count) && later == 8'h0 && settled == 8'h0)
+        kind = 1;
+      else if (earlier == 8'(count) && later == 8'h1 && settled == 8'h1)
+        kind = 2;
+      else if (earlier == 8'(count) && later == 8'h0 && settled == 8'h1)
+        kind = 3;
+      else
+        kind = -1;
+
+      if (kind < 0) begin
+        bad = bad + 1;
+        if (bad <= 3)
+          fail({$sformatf("clear %0d clocks after the last pixel, %0d stripes before: ", offset,
+                          count),
+                $sformatf("STRIPES %0d before, %0d after, %0d at the end", earlier, later,
+                          settled)});
+      end else begin
+        if (kind < last_kind)
+          fail($sformatf("clear %0d clocks after the last pixel: outcome %0d after outcome %0d",
+                         offset, kind, last_kind));
+        $display("STRIPES sweep: clear %0d clocks after the last pixel, %s", offset,
+                 sweep_outcome[kind]);
+        seen[kind] = seen[kind] + 1;
+        last_kind  = kind;
+      end
+    end
+
+    if (seen[0] == 0 || seen[3] == 0)
+      fail($sformatf("STRIPES sweep does not span the count: outcomes %0d %0d %0d %0d, %0d other",
+                     seen[0], seen[1], seen[2], seen[3], bad));
+    if (seen[2] != 2)
+      fail($sformatf("clear at the edge that counts a stripe seen %0d times, expected 2",
+                     seen[2]));
+    axil_write(REG_STATUS, 32'h0000_0100, 4'h2);
+    stripes_base = stripes_seen;
+    check_status(4'h0, 1'b0, "after the STRIPES sweep");
+    follow_stripes();
+  endtask
+
+  // The core is reset where a stripe was wrongly taken, so that the next
+  // checks start from an idle core
+  task automatic reset_core();
+    logic [31:0] beat;
+    beat = 32'h0;
+    beat[BEAT_RESET_LOW] = 1'b1;
+    push_beat(beat);
+    push_idle(8);
+    beat = 32'h0;
+    beat[BEAT_RESET_HIGH] = 1'b1;
+    push_beat(beat);
+    push_idle(8);
+    wait_quiet();
+  endtask
+
+  task automatic run_tall_stripes(input int slot);
+    int          width;
+    logic [31:0] data;
+    logic [31:0] narrow;
+
+    // Over 8,191 lines
+    width = case_width[slot];
+    foreach (tall_height[index]) begin
+      size_error(case_words[slot][1], tall_height[index], width, 4, slot,
+                 $sformatf("HEIGHT %0d", tall_height[index]));
+      axil_read(REG_STATUS, data);
+      if (data[0]) begin
+        note($sformatf("stripe of HEIGHT %0d taken, core reset", tall_height[index]));
+        reset_core();
+      end
+      good_stripe(slot, $sformatf("good stripe after HEIGHT %0d", tall_height[index]));
+    end
+
+    // 8,191 lines of 4 pixels
+    narrow = {case_words[slot][1][31:12], 12'd4};
+    axil_write(REG_STRIPE, narrow);
+    axil_write(REG_HEIGHT, 32'd8191);
+    expect_slot.push_back(-1);
+    expect_width.push_back(4);
+    expect_height.push_back(8191);
+    expect_latency.push_back(-1);
+    expect_strict.push_back(1'b1);
+    push_noise_stripe(4, 8191);
+    wait_played(beats_pushed - 4 * line_time(4));
+    check_status(4'h0, 1'b1, "HEIGHT 8191 in flight");
+    wait_quiet();
+    wait_cycles(minimum_blank(4));
+    check_status(4'h0, 1'b0, "after HEIGHT 8191");
+    axil_write(REG_STRIPE, case_words[slot][1]);
+    axil_write(REG_HEIGHT, case_words[slot][2]);
+    good_stripe(slot, "good stripe after HEIGHT 8191");
+  endtask
+
+  task automatic run_revision2();
+    int slot;
+
+    load_case("events", slot);
+    write_settings(slot);
+    check_register(REG_ID, ID_VALUE, "ID of revision 2");
+    run_stripes_clear(slot);
+    run_stripes_collision(slot);
+    run_tall_stripes(slot);
+  endtask
+
+  // =========================================================================
   // Main
   // =========================================================================
 
@@ -1916,6 +2208,14 @@
   end
 
   initial begin
+    @(run_started);
+    if (test == "revision2") begin
+      run_revision2();
+      -> run_finished;
+    end
+  end
+
+  initial begin
     errors        = 0;
     finished      = 1'b0;
     passes        = 3;
@@ -1944,7 +2244,7 @@
     read_passes();
 
     if (!(test inside {"workload", "resets", "registers", "errors", "back_to_back", "bypass",
-                       "phases", "events", "saturation"})) begin
+                       "phases", "events", "saturation", "revision2"})) begin
       fail($sformatf("unknown test %s", test));
       finish_run();
     end

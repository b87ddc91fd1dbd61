diff -ruN a/model/ioc_ref.sv b/model/ioc_ref.sv
--- a/model/ioc_ref.sv
+++ b/model/ioc_ref.sv
@@ -89,6 +89,9 @@
     // Poisoned completion beats, by the io edge at which each left
     static realtime    poisoned_times[$];
 
+    // Every completion beat, by the io edge at which it left
+    static realtime    beat_times[$];
+
     // Contents of memory before any write
     static function data_t initial_data(line_t line);
       data_t     value;
@@ -303,6 +306,33 @@
       return count;
     endfunction
 
+    static function void beat_left(realtime when);
+      beat_times.push_back(when);
+    endfunction
+
+    static function int beat_count();
+      return beat_times.size();
+    endfunction
+
+    // Count the beats that left before a time, or up to it when at is set. The log runs to a few
+    // hundred thousand beats, so search it by halves.
+    static function int beats_before(realtime limit, bit at);
+      int low = 0;
+      int high = beat_times.size();
+      while (low < high) begin
+        int middle = (low + high) / 2;
+        if (beat_times[middle] < limit || (at && beat_times[middle] == limit)) low = middle + 1;
+        else high = middle;
+      end
+      return low;
+    endfunction
+
+    // Count the beats that left between two times, both included
+    static function int beats_between(realtime from, realtime to);
+      if (to < from) return 0;
+      return beats_before(to, 1) - beats_before(from, 0);
+    endfunction
+
     // Match data that reached the home against the line's states, which must only move forward
     static function bit home_update(line_t line, data_t data, poison_t poison, output string why);
       int first = -1;
@@ -464,6 +494,18 @@
     return reference::poisoned_between(from, to);
   endfunction
 
+  function automatic void beat_left(realtime when);
+    reference::beat_left(when);
+  endfunction
+
+  function automatic int beat_count();
+    return reference::beat_count();
+  endfunction
+
+  function automatic int beats_between(realtime from, realtime to);
+    return reference::beats_between(from, to);
+  endfunction
+
   function automatic bit home_update(line_t line, data_t data, poison_t poison, output string why);
     return reference::home_update(line, data, poison, why);
   endfunction
diff -ruN a/tb/ioc_tb.sv b/tb/ioc_tb.sv
--- a/tb/ioc_tb.sv
+++ b/tb/ioc_tb.sv
@@ -224,6 +224,7 @@
   int    seed = 1;
   int    depth;
   bit    check_counters = 1;
+  int    io_count_base;
 
   // Common steps
 
@@ -499,6 +500,202 @@
     if (around == 0) error($sformatf("%s: no poisoned beat left around the end of the register reset", place));
   endtask
 
+  // Completion count across overlapping resets
+
+  // The io side's 16-bit count of sent beats, which only a reset of all three domains clears
+  function automatic int io_count();
+    return (controller.beats_done - io_count_base) & 32'hffff;
+  endfunction
+
+  // Compare LINES_OUT and POISONED with the reference model once no completion leaves
+  task automatic check_counts(string place);
+    bit [31:0] lines_out, poisoned;
+    int        low, high;
+    check_poisoned(place, poisoned);
+    reg_read(LINES_OUT, lines_out);
+    registers.lines_out_range(registers.ack_edge, low, high);
+    note($sformatf("%s: LINES_OUT %0d, expected %0d, %0d beats since power-up", place, lines_out, low, beat_count()));
+    if (low != high) error($sformatf("%s: LINES_OUT read %0d too soon after a register reset to be exact (%0d to %0d)", place, lines_out, low, high));
+    else if (lines_out != low) error($sformatf("%s: LINES_OUT reads %0d, expected %0d", place, lines_out, low));
+  endtask
+
+  // Send plain 4 KB reads until the io side's count stands the given number of beats below its
+  // wrap. This takes up to 65,536 beats, so the controller takes every beat at once.
+  task automatic fill_to_wrap(line_t base, int below, string place);
+    int     needed = (65536 - below - io_count()) & 32'hffff;
+    int     start = controller.beats_done;
+    int     report = 16384;
+    longint limit = fabric.cycle + 2 * needed + 4000;
+    note($sformatf("%s: %0d beats to bring the io side's count from %0d to %0d", place, needed, io_count(), 65536 - below));
+    controller.ready_pct = 100;
+    for (int i = 0; i < needed / 64; i++) controller.read({base, 6'd0}, 4096);
+    if (needed % 64 != 0) controller.read({base, 6'd0}, 64 * (needed % 64));
+
+    // Report progress on the way
+    while (!controller.done() && fabric.cycle < limit) begin
+      wait_mesh(16);
+      if (controller.beats_done - start >= report) begin
+        note($sformatf("%s: %0d beats sent", place, controller.beats_done - start));
+        report += 16384;
+      end
+    end
+    wait_done(4000, {place, ": fill"});
+    if (io_count() != 65536 - below) error($sformatf("%s: io side's count %0d after the fill, expected %0d", place, io_count(), 65536 - below));
+  endtask
+
+  // Overlap an io and a mesh reset while completions leave and writes are in flight, with
+  // rst_reg_n held high. Beats queue behind io_out_ready first, so that they leave in nearly every
+  // io cycle when the first reset falls.
+  task automatic overlap_reset(bit mesh_falls_first, bit mesh_rises_first, line_t clean, line_t poisoned, string place);
+    bit [31:0] lines_out, poisoned_count;
+    int        low, high, poisoned_low, poisoned_high, fills, beats, at_overlap;
+    string     first = mesh_falls_first ? "mesh" : "io";
+    string     second = mesh_falls_first ? "io" : "mesh";
+    string     inner = mesh_falls_first == mesh_rises_first ? "" : $sformatf(", %s inside %s", second, first);
+    note($sformatf("%s: %s reset, then %s reset%s", place, first, second, inner));
+
+    // Queue one-line reads of clean and poisoned lines
+    controller.ready_pct = 0;
+    fills = fabric.rdat_sent;
+    for (int i = 0; i < 12; i++) begin
+      line_t line = i % 2 == 0 ? poisoned + 2 * i : clean + i;
+      controller.read({line, 6'd0}, 64);
+    end
+    wait_taken(4000, {place, ": reads"});
+    for (int n = 0; fabric.rdat_sent - fills < 12 && n < 4000; n++) wait_mesh(1);
+    wait_mesh(8);
+
+    // Take beats with writes going in behind them. The writes are taken before the resets,
+    // because the model does not drop a request taken after rst_mesh_n falls.
+    for (int i = 0; i < 4; i++) write_full(clean + 20 + i, chance(30));
+    for (int i = 0; i < 4; i++) write_partial(clean + 24 + i, chance(30));
+    wait_taken(4000, {place, ": writes"});
+    beats = controller.beats_done;
+    controller.ready_pct = 100;
+    for (int n = 0; controller.beats_done - beats < 3 && n < 400; n++) wait_io(1);
+    if (controller.beats_done - beats < 3) error($sformatf("%s: no completions leave before the resets", place));
+
+    // Overlap the resets
+    if (mesh_falls_first) clocks.rst_mesh_n = 0;
+    else clocks.rst_io_n = 0;
+    drop_completions();
+    repeat (3) @(negedge reg_clock);
+    if (mesh_falls_first) clocks.rst_io_n = 0;
+    else clocks.rst_mesh_n = 0;
+    repeat (4) @(negedge reg_clock);
+    at_overlap = io_count();
+    if (mesh_rises_first) clocks.rst_mesh_n = 1;
+    else clocks.rst_io_n = 1;
+    repeat (3) @(negedge reg_clock);
+    @(posedge reg_clock);
+    #0.100;
+    if (mesh_rises_first) clocks.rst_io_n = 1;
+    else clocks.rst_mesh_n = 1;
+
+    // Read both counters in the first reg cycles after the resets
+    registers.start(0, LINES_OUT, 0, lines_out);
+    registers.lines_out_range(registers.ack_edge, low, high);
+    registers.start(0, POISONED, 0, poisoned_count);
+    registers.poisoned_range(registers.ack_edge, poisoned_low, poisoned_high);
+    registers.stop();
+    note($sformatf("%s: io side's count %0d at the overlap, %0d below the wrap, then LINES_OUT %0d and POISONED %0d",
+                   place, at_overlap, 65536 - at_overlap, lines_out, poisoned_count));
+    if (at_overlap == 0 || at_overlap < 65536 - 63)
+      error($sformatf("%s: the resets overlapped at io side's count %0d, outside the 63 beats below the wrap", place, at_overlap));
+    if (lines_out != low || low != high)
+      error($sformatf("%s: LINES_OUT reads %0d after overlapping io and mesh resets, expected %0d", place, lines_out, low));
+    if (poisoned_count != poisoned_low || poisoned_low != poisoned_high)
+      error($sformatf("%s: POISONED reads %0d after overlapping io and mesh resets, expected %0d", place, poisoned_count, poisoned_low));
+
+    // Run traffic after the resets and compare again
+    controller.read({clean + 1, 6'd0}, 64);
+    write_partial(clean + 2, 1);
+    controller.read({clean + 2, 6'd0}, 64);
+    wait_done(6000, {place, ": after the resets"});
+    expect_errors(IO_RESET | MESH_RESET, {place, ": overlapping io and mesh resets"});
+    check_counts({place, ": after the resets"});
+  endtask
+
+  // Bring the io side's count just below its wrap, then overlap the io and mesh resets in each
+  // order there. Release 2.0 and earlier added the distance to the wrap to LINES_OUT.
+  task automatic overlaps_at_wrap(bit mesh_leads, line_t base, string place);
+    int start = 0;
+    void'($value$plusargs("overlap_start=%d", start));
+
+    // Skip the final LINES_IN check, because the mesh resets lose accepted writes
+    check_counters = 0;
+    poison_lines(base + 64, 64, place);
+    fill_to_wrap(base, 56, place);
+    check_counts({place, ": before the resets"});
+    for (int k = 0; k < 4; k++) begin
+      int  order = (k + start) % 4;
+      bit  mesh_first = order[0] ^ mesh_leads;
+      overlap_reset(mesh_first, order < 2 ? mesh_first : !mesh_first, base + 128, base + 64,
+                    $sformatf("%s %0d", place, k + 1));
+    end
+  endtask
+
+  // Assert all three resets under traffic, the register reset inside the io and mesh overlap
+  // for ten reg cycles. The counters read 0 after it and count every beat from there.
+  task automatic reset_all_under_traffic(line_t clean, line_t poisoned, string place);
+    bit [31:0] lines_out, poisoned_count, error_bits;
+    int        beats, fills;
+    note($sformatf("%s: io, mesh and register resets together under traffic", place));
+    controller.ready_pct = 0;
+    fills = fabric.rdat_sent;
+    for (int i = 0; i < 8; i++) begin
+      line_t line = i % 2 == 0 ? poisoned + 2 * i : clean + i;
+      controller.read({line, 6'd0}, 64);
+    end
+    wait_taken(4000, {place, ": reads"});
+    for (int n = 0; fabric.rdat_sent - fills < 8 && n < 4000; n++) wait_mesh(1);
+    wait_mesh(8);
+    for (int i = 0; i < 4; i++) write_full(clean + 20 + i);
+    wait_taken(4000, {place, ": writes"});
+    beats = controller.beats_done;
+    controller.ready_pct = 100;
+    for (int n = 0; controller.beats_done - beats < 2 && n < 400; n++) wait_io(1);
+
+    // Reset all three, releasing the register reset first
+    clocks.rst_io_n = 0;
+    drop_completions();
+    repeat (2) @(negedge reg_clock);
+    clocks.rst_mesh_n = 0;
+    repeat (2) @(negedge reg_clock);
+    clocks.rst_reg_n = 0;
+    repeat (10) @(negedge reg_clock);
+    clocks.rst_reg_n = 1;
+    registers.start(0, LINES_OUT, 0, lines_out);
+    registers.start(0, POISONED, 0, poisoned_count);
+    registers.stop();
+    note($sformatf("%s: LINES_OUT %0d and POISONED %0d in the first reg cycles after the register reset", place, lines_out, poisoned_count));
+    if (lines_out != 0) error($sformatf("%s: LINES_OUT reads %0d after all three resets, expected 0", place, lines_out));
+    if (poisoned_count != 0) error($sformatf("%s: POISONED reads %0d after all three resets, expected 0", place, poisoned_count));
+    io_count_base = controller.beats_done;
+
+    // Release the others once the register reset is six reg cycles behind, so that no beat
+    // leaves in its window
+    repeat (6) @(negedge reg_clock);
+    clocks.rst_mesh_n = 1;
+    repeat (2) @(negedge reg_clock);
+    clocks.rst_io_n = 1;
+
+    // Count from zero
+    controller.read({poisoned, 6'd0}, 4096);
+    write_partial(clean + 2, 1);
+    controller.read({clean + 2, 6'd0}, 64);
+    wait_done(6000, {place, ": after the resets"});
+    check_counts({place, ": after the resets"});
+    if (controller.beats_done - io_count_base < 64)
+      error($sformatf("%s: only %0d beats left after the resets", place, controller.beats_done - io_count_base));
+
+    // Whether IO_RESET and MESH_RESET are logged again after the register reset is not stated
+    reg_read(ERROR, error_bits);
+    note($sformatf("%s: ERROR %h after the resets", place, error_bits));
+    reg_write(ERROR, IO_RESET | MESH_RESET);
+    expect_reg(ERROR, 32'h1f, 0, {place, ": ERROR after clearing"});
+  endtask
+
   function automatic void write_full(line_t line, bit ep = 0);
     controller.write(line, random_line(), FULL, ep);
   endfunction
@@ -1459,6 +1656,7 @@
 
     poison_lines(40'h00ac_0000, 64, "io reset");
     reset_under_poison(0, 40'h00ac_0000, ERROR, "io reset");
+    overlaps_at_wrap(0, 40'h00ae_0800, "io and mesh reset");
 
     note("io reset: while quiesced");
     quiesce("io reset");
@@ -1514,6 +1712,7 @@
 
     poison_lines(40'h00b8_0000, 64, "mesh reset");
     reset_under_poison(1, 40'h00b8_0000, POISONED, "mesh reset");
+    overlaps_at_wrap(1, 40'h00ba_0800, "mesh and io reset");
 
     note("register reset: traffic running");
     fabric.snoop_targets.delete();
@@ -1562,6 +1761,7 @@
     quiesce("register reset, POISONED read first");
     unquiesce();
     reg_reset_under_poison(40'h00b8_0000, ERROR, "register reset");
+    reset_all_under_traffic(40'h00ba_0880, 40'h00ba_0840, "all resets");
   endtask
 
   // Mode switches
diff -ruN a/tb/tb_controller.sv b/tb/tb_controller.sv
--- a/tb/tb_controller.sv
+++ b/tb/tb_controller.sv
@@ -60,6 +60,7 @@
   bit       reset_acted;     // the power-up reset has reached the io and mesh domains
   int       mesh_reset_cycles;
   bit       poisoned_leaving;
+  bit       beat_leaving;
 
   function automatic void push(bit [127:0] header, data_t data, be_t be);
     request_t request;
@@ -109,6 +110,7 @@
   function automatic void complete(bit [127:0] header, data_t data);
     string why;
     beats_done++;
+    beat_leaving = 1;
     if (header[0]) begin
       poisoned_beats++;
       poisoned_leaving = 1;
@@ -171,10 +173,12 @@
   always @(posedge clk_io_g5) if (!half) take_edge();
   always @(posedge clk_io_g4) if (half) take_edge();
 
-  // Log a poisoned beat at the edge that takes it
+  // Log each beat at the edge that takes it
   function automatic void take_edge();
     last_edge = $realtime;
+    if (beat_leaving) beat_left($realtime);
     if (poisoned_leaving) poisoned_left($realtime);
+    beat_leaving = 0;
     poisoned_leaving = 0;
   endfunction
 
diff -ruN a/tb/tb_registers.sv b/tb/tb_registers.sv
--- a/tb/tb_registers.sv
+++ b/tb/tb_registers.sv
@@ -16,8 +16,9 @@
   input  logic [31:0] reg_rdata
 );
 
-  localparam bit [7:0] ERROR    = 8'h0c;
-  localparam bit [7:0] POISONED = 8'h20;
+  localparam bit [7:0] ERROR     = 8'h0c;
+  localparam bit [7:0] LINES_OUT = 8'h14;
+  localparam bit [7:0] POISONED  = 8'h20;
 
   // Edge times of the io and reg clocks never meet outside scan mode, where all run on tclk
   localparam realtime SAME_EDGE = 0.0005;
@@ -70,6 +71,22 @@
     end
   endfunction
 
+  // Bound LINES_OUT by the rules of POISONED. The beats around the rise of rst_reg_n are left open
+  // either way, so the bounds meet only when none left then.
+  function automatic void lines_out_range(realtime ack_at, output int low, output int high);
+    realtime window_start = reset_rise - 5 * period - SAME_EDGE;
+    realtime window_end = reset_rise + 5 * period + SAME_EDGE;
+    low  = beats_between(window_end, ack_at - 6 * period + SAME_EDGE);
+    high = beats_between(window_start, ack_at + SAME_EDGE);
+  endfunction
+
+  function automatic void read_lines_out(bit [31:0] data);
+    int low, high;
+    lines_out_range(ack_edge, low, high);
+    if (int'(data) < low || int'(data) > high)
+      error($sformatf("LINES_OUT reads %0d, expected %0d to %0d (%0d completion beats sent)", data, low, high, beat_count()));
+  endfunction
+
   // POISON_SENT is 1 when POISONED has moved since the bit was last cleared
   function automatic void read_error(bit [31:0] data);
     int low, high;
@@ -89,6 +106,8 @@
       if (address[7:2] == ERROR[7:2] && data[5]) poisoned_range(ack_edge, cleared_low, cleared_high);
     end else if (address[7:2] == POISONED[7:2])
       read_poisoned(read_data);
+    else if (address[7:2] == LINES_OUT[7:2])
+      read_lines_out(read_data);
     else if (address[7:2] == ERROR[7:2])
       read_error(read_data);
     else if (address[7:2] > POISONED[7:2] && read_data != 0)

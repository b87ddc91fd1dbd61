diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 14:59:01.940458640 +0000
+++ b/design.json	2026-12-21 15:19:28.153247371 +0000
@@ -91,14 +91,14 @@
       "+test=random +seed=1",
       "+test=merge_snoop",
       "+test=snoop_latency",
-      "+test=alias",
-      "+test=read_snoop",
+      "+test=alias_read_snoop",
       "+test=producer_consumer",
-      "+test=multiline_read",
+      "+test=multiline_read_poison",
       "+test=unaligned_write",
       "+test=io_reset",
       "+test=mesh_reg_reset",
-      "+test=mode_switch"
+      "+test=mode_switch",
+      "+test=scan_clock"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/ioc_ref.sv b/model/ioc_ref.sv
--- a/model/ioc_ref.sv	2026-12-21 14:59:01.938181346 +0000
+++ b/model/ioc_ref.sv	2026-12-21 17:19:47.192791326 +0000
@@ -83,6 +83,12 @@
     static int         next_beat_id;
     static read_line_t reads_open[$];
 
+    // Beats of dropped reads, which keep leaving until the reset reaches the io side
+    static beat_t      withdrawn[$];
+
+    // Poisoned completion beats, by the io edge at which each left
+    static realtime    poisoned_times[$];
+
     // Contents of memory before any write
     static function data_t initial_data(line_t line);
       data_t     value;
@@ -229,6 +235,7 @@
       beat_t beat;
       bit    matched = 0;
       why = "";
+      if (expected.size() == 0 && withdrawn.size() != 0) expected.push_back(withdrawn.pop_front());
       if (expected.size() == 0) begin
         why = $sformatf("completion with no read outstanding (tag %0d address %h)", header[10:1], header[72:27]);
         return 0;
@@ -264,13 +271,36 @@
 
     // Drop every outstanding completion, as a reset of the controller side does. A dropped read
     // whose fabric request has not been seen yet stays listed, so that its request is not taken
-    // for a later read's.
+    // for a later read's. Beats already queued may still leave, in order, until the reset reaches
+    // the io side.
     static function void drop_completions();
       for (int i = reads_open.size() - 1; i >= 0; i--)
         if (reads_open[i].requested) reads_open.delete(i);
         else reads_open[i].beat = -1;
+      foreach (expected[i]) withdrawn.push_back(expected[i]);
       expected.delete();
-      candidates.delete();
+    endfunction
+
+    // Forget the dropped beats once the reset has reached the io side
+    static function void forget_withdrawn();
+      foreach (withdrawn[i]) candidates.delete(withdrawn[i].id);
+      withdrawn.delete();
+    endfunction
+
+    static function void poisoned_left(realtime when);
+      poisoned_times.push_back(when);
+    endfunction
+
+    static function int poisoned_count();
+      return poisoned_times.size();
+    endfunction
+
+    // Count the poisoned beats that left between two times, both included
+    static function int poisoned_between(realtime from, realtime to);
+      int count = 0;
+      for (int i = poisoned_times.size() - 1; i >= 0 && poisoned_times[i] >= from; i--)
+        if (poisoned_times[i] <= to) count++;
+      return count;
     endfunction
 
     // Match data that reached the home against the line's states, which must only move forward
@@ -418,6 +448,22 @@
     reference::drop_completions();
   endfunction
 
+  function automatic void forget_withdrawn();
+    reference::forget_withdrawn();
+  endfunction
+
+  function automatic void poisoned_left(realtime when);
+    reference::poisoned_left(when);
+  endfunction
+
+  function automatic int poisoned_count();
+    return reference::poisoned_count();
+  endfunction
+
+  function automatic int poisoned_between(realtime from, realtime to);
+    return reference::poisoned_between(from, to);
+  endfunction
+
   function automatic bit home_update(line_t line, data_t data, poison_t poison, output string why);
     return reference::home_update(line, data, poison, why);
   endfunction
diff -ruN a/tb/ioc_tb.sv b/tb/ioc_tb.sv
--- a/tb/ioc_tb.sv	2026-12-21 14:59:01.934111985 +0000
+++ b/tb/ioc_tb.sv	2026-12-21 19:29:23.002623454 +0000
@@ -16,12 +16,14 @@
   localparam bit [7:0] LINES_OUT = 8'h14;
   localparam bit [7:0] SNOOPS    = 8'h18;
   localparam bit [7:0] PARAM     = 8'h1c;
+  localparam bit [7:0] POISONED  = 8'h20;
 
   localparam bit [31:0] SWITCH_TRAFFIC = 32'h01;
   localparam bit [31:0] MODE_IGNORED   = 32'h02;
   localparam bit [31:0] BAD_REQUEST    = 32'h04;
   localparam bit [31:0] MESH_RESET     = 32'h08;
   localparam bit [31:0] IO_RESET       = 32'h10;
+  localparam bit [31:0] POISON_SENT    = 32'h20;
 
   localparam int REQ  = 0;
   localparam int RSP  = 1;
@@ -340,7 +342,8 @@
 
   // Quiesce and check that nothing is left inside the IOC
   task automatic quiesce(string place);
-    int received_before[3];
+    int        received_before[3];
+    bit [31:0] poisoned;
     note($sformatf("%s: quiesce", place));
     controller.ready_pct = 100;
     reg_write(CTRL, 1);
@@ -354,6 +357,7 @@
     if (io_in_ready !== 1'b0) error($sformatf("%s: io_in_ready set while quiesced", place));
     for (int ch = 0; ch < 3; ch++)
       if (fabric.received[ch] != received_before[ch]) error($sformatf("%s: mesh output %0d sent while quiesced", place, ch));
+    check_poisoned(place, poisoned);
   endtask
 
   task automatic unquiesce();
@@ -361,6 +365,140 @@
     reg_write(CTRL, 0);
   endtask
 
+  // Poisoned completion log
+
+  // Wait until io_out_valid has been 0 for more than six reg cycles, after which POISONED holds
+  // every beat. QUIESCED alone does not mean that the controller has taken them.
+  task automatic wait_completions_quiet(string place);
+    for (int n = 0; $realtime - controller.last_out_valid < 7 * registers.period; n++) begin
+      if (n > 2000) begin
+        error($sformatf("%s: completions still leave after 2000 reg cycles", place));
+        return;
+      end
+      @(negedge reg_clock);
+    end
+  endtask
+
+  // Compare POISONED with the reference model once no completion leaves
+  task automatic check_poisoned(string place, output bit [31:0] data);
+    int low, high;
+    wait_completions_quiet(place);
+    reg_read(POISONED, data);
+    registers.poisoned_range(registers.ack_edge, low, high);
+    note($sformatf("%s: POISONED %0d, expected %0d, %0d poisoned beats since power-up", place, data, low, poisoned_count()));
+    if (low != high) error($sformatf("%s: POISONED read %0d too soon after a register reset to be exact (%0d to %0d)", place, data, low, high));
+  endtask
+
+  task automatic clear_poison_sent(string place);
+    wait_completions_quiet(place);
+    reg_write(ERROR, POISON_SENT);
+    expect_reg(ERROR, POISON_SENT, 0, {place, ": POISON_SENT after its clear"});
+  endtask
+
+  // Write even lines with poison and odd lines without
+  task automatic poison_lines(line_t base, int count, string place);
+    for (int i = 0; i < count; i++) write_full(base + i, i % 2 == 0);
+    wait_settled(4000, {place, ": poisoned lines"});
+  endtask
+
+  // Read 4 KB of poisoned and clean lines. Holding io_out_ready low until 24 lines have arrived
+  // leaves a beat ready in nearly every io cycle once the controller takes them.
+  task automatic start_poisoned_reads(line_t base, int reads, string place);
+    int poisoned = controller.poisoned_beats;
+    int fills = fabric.rdat_sent;
+
+    // Queue beats behind io_out_ready
+    controller.ready_pct = 0;
+    for (int i = 0; i < reads; i++) controller.read({base, 6'd0}, 4096);
+    wait_taken(4000, {place, ": reads"});
+    for (int n = 0; fabric.rdat_sent - fills < 24 && n < 4000; n++) wait_mesh(1);
+    wait_mesh(8);
+
+    // Take them until eight poisoned beats have left
+    controller.ready_pct = 100;
+    for (int n = 0; controller.poisoned_beats - poisoned < 8 && n < 4000; n++) wait_io(1);
+    if (controller.poisoned_beats - poisoned < 8) error($sformatf("%s: no poisoned completions leave", place));
+  endtask
+
+  // Reset the io or the mesh domain alone while poisoned completions leave. The reset lasts more
+  // than six reg cycles, so a read in the first reg cycles after it must give every beat that left.
+  task automatic reset_under_poison(bit mesh, line_t base, bit [7:0] first, string place);
+    bit [31:0] error_bits, count;
+    int        low, high, beats;
+    string     domain = mesh ? "mesh" : "io";
+    note($sformatf("%s: %s reset while poisoned completions leave", place, domain));
+    clear_poison_sent(place);
+    start_poisoned_reads(base, 4, place);
+    controller.pause = 1;
+
+    // Reset, and release just after a reg edge
+    beats = controller.beats_done;
+    if (mesh) clocks.rst_mesh_n = 0;
+    else begin
+      clocks.rst_io_n = 0;
+      drop_completions();
+    end
+    repeat (8) @(negedge reg_clock);
+    @(posedge reg_clock);
+    #0.100;
+    if (mesh) clocks.rst_mesh_n = 1;
+    else clocks.rst_io_n = 1;
+
+    // Read both in the first reg cycles after the reset
+    if (first == ERROR) begin
+      registers.start(0, ERROR, 0, error_bits);
+      registers.start(0, POISONED, 0, count);
+      registers.poisoned_range(registers.ack_edge, low, high);
+    end else begin
+      registers.start(0, POISONED, 0, count);
+      registers.poisoned_range(registers.ack_edge, low, high);
+      registers.start(0, ERROR, 0, error_bits);
+    end
+    registers.stop();
+    note($sformatf("%s: %0d beats left after rst_%s_n fell, then error bits %h and POISONED %0d, %0d poisoned beats sent", place,
+                   controller.beats_done - beats, domain, error_bits, count, controller.poisoned_beats));
+    if (count != low || low != high)
+      error($sformatf("%s: POISONED reads %0d after a %s reset, expected %0d", place, count, domain, low));
+    if (!error_bits[5]) error($sformatf("%s: POISON_SENT lost in a %s reset", place, domain));
+
+    // Run traffic after the reset
+    controller.pause = 0;
+    controller.read({base, 6'd0}, 2048);
+    write_partial(base + 70, 1);
+    controller.read({base + 70, 6'd0}, 64);
+    wait_done(6000, {place, ": after the reset"});
+    expect_errors(mesh ? MESH_RESET : IO_RESET, {place, ": ", domain, " reset under poisoned completions"});
+  endtask
+
+  // Reset the register domain alone while poisoned completions leave, then read one of ERROR and
+  // POISONED in the first reg cycle after the reset and the other in the next access
+  task automatic reg_reset_under_poison(line_t base, bit [7:0] first, string place);
+    bit [31:0] first_data, second_data;
+    int        around;
+    note($sformatf("%s: register reset while poisoned completions leave, %s read first", place,
+                   first == ERROR ? "ERROR" : "POISONED"));
+    start_poisoned_reads(base, 4, place);
+
+    // Reset for ten reg cycles and read at once
+    @(negedge reg_clock);
+    clocks.rst_reg_n = 0;
+    repeat (10) @(negedge reg_clock);
+    clocks.rst_reg_n = 1;
+    registers.start(0, first, 0, first_data);
+    registers.start(0, first == ERROR ? POISONED : ERROR, 0, second_data);
+    registers.stop();
+    if (first == ERROR && first_data[5:0] != 0)
+      error($sformatf("%s: ERROR reads %h in the first reg cycle after a register reset", place, first_data));
+    if (first == POISONED && first_data != 0)
+      error($sformatf("%s: POISONED reads %0d in the first reg cycle after a register reset", place, first_data));
+
+    // Make sure that beats left around the end of the reset
+    wait_done(6000, {place, ": register reset"});
+    around = poisoned_between(registers.reset_rise - 5 * registers.period, registers.reset_rise + 5 * registers.period);
+    note($sformatf("%s: %0d poisoned beats left within five reg cycles of the end of the register reset", place, around));
+    if (around == 0) error($sformatf("%s: no poisoned beat left around the end of the register reset", place));
+  endtask
+
   function automatic void write_full(line_t line, bit ep = 0);
     controller.write(line, random_line(), FULL, ep);
   endfunction
@@ -399,7 +537,7 @@
     expect_reg(CTRL, 32'h1, 0, "CTRL after power-up");
     expect_reg(MODE, 32'h1, 0, "MODE after power-up");
     expect_reg(STATUS, 32'h7, 0, "STATUS after power-up");
-    expect_reg(ERROR, 32'h1f, 0, "ERROR after power-up");
+    expect_reg(ERROR, 32'h3f, 0, "ERROR after power-up");
     expect_reg(LINES_IN, '1, 0, "LINES_IN after power-up");
     expect_reg(LINES_OUT, '1, 0, "LINES_OUT after power-up");
     expect_reg(SNOOPS, '1, 0, "SNOOPS after power-up");
@@ -443,7 +581,8 @@
     bit [31:0] data;
     bit [31:0] second;
     note("registers: access rules");
-    expect_reg(8'h20, '1, 0, "unmapped read");
+    expect_reg(POISONED, '1, 0, "POISONED before any completion");
+    expect_reg(8'h24, '1, 0, "unmapped read");
     expect_reg(8'hfc, '1, 0, "unmapped read");
     reg_write(8'h24, '1);
     expect_reg(8'h24, '1, 0, "unmapped write");
@@ -455,9 +594,11 @@
     reg_write(STATUS, '1);
     reg_write(PARAM, 0);
     reg_write(LINES_IN, 32'h1234);
+    reg_write(POISONED, 32'h1234);
     expect_reg(STATUS, 32'h7, 0, "STATUS after a write");
     expect_reg(PARAM, 32'h7f, depth, "PARAM after a write");
     expect_reg(LINES_IN, '1, 0, "LINES_IN after a write");
+    expect_reg(POISONED, '1, 0, "POISONED after a write");
 
     // MODE before quiesce
     reg_write(MODE, 1);
@@ -585,7 +726,15 @@
         if (length > 4096 - int'(address[11:0])) length = 4096 - int'(address[11:0]);
         controller.read(address, length);
       end
-      if (n % 1000 == 999) note($sformatf("random: %0d requests", n + 1));
+      if (n % 1000 == 999) begin
+        bit [31:0] data;
+        note($sformatf("random: %0d requests", n + 1));
+
+        // Read the poison log under traffic and clear POISON_SENT now and then
+        reg_read(POISONED, data);
+        reg_read(ERROR, data);
+        if (n % 2000 == 999) reg_write(ERROR, POISON_SENT);
+      end
     end
     wait_done(20000, "random");
   endtask
@@ -1074,6 +1223,152 @@
     wait_done(8000, "multi-line: random");
   endtask
 
+  // Poisoned completion log
+
+  task automatic test_poison();
+    line_t     base = 40'h00f0_0000;
+    line_t     clean = 40'h00f0_0100;
+    line_t     mixed = 40'h00f0_0200;
+    bit [31:0] count, data;
+    bit [7:0]  unmapped[$];
+
+    note("poison log: lines with and without poison");
+    poison_lines(base, 64, "poison log");
+    for (int i = 0; i < 64; i++) write_full(clean + i);
+    wait_settled(4000, "poison log: clean lines");
+
+    note("poison log: POISON_SENT is cleared by a write of 1 and never set by one");
+    clear_poison_sent("poison log");
+    reg_write(ERROR, POISON_SENT);
+    expect_reg(ERROR, POISON_SENT, 0, "POISON_SENT written with 1 while clear");
+    check_poisoned("poison log: start", count);
+
+    note("poison log: completions without poison");
+    for (int i = 0; i < 3; i++) controller.read({clean, 6'd0}, 4096);
+    controller.read({base + 1, 6'd0}, 64);
+    controller.read({base + 3, 6'd5}, 50);
+    wait_done(4000, "poison log: clean completions");
+    check_poisoned("poison log: clean completions", data);
+    if (data != count) error($sformatf("poison log: POISONED moved from %0d to %0d on completions without poison", count, data));
+    expect_reg(ERROR, POISON_SENT, 0, "POISON_SENT after completions without poison");
+
+    note("poison log: one poisoned beat");
+    controller.read({base + 2, 6'd16}, 8);
+    wait_done(4000, "poison log: one poisoned beat");
+    check_poisoned("poison log: one poisoned beat", data);
+    if (data != count + 1) error($sformatf("poison log: POISONED moved from %0d to %0d on one poisoned beat", count, data));
+    count = data;
+    expect_reg(ERROR, POISON_SENT, POISON_SENT, "POISON_SENT after one poisoned beat");
+
+    note("poison log: writes that leave POISON_SENT set");
+    reg_write(ERROR, 32'h1f);
+    expect_reg(ERROR, POISON_SENT, POISON_SENT, "POISON_SENT after a write of ERROR with bit 5 at 0");
+    reg_write(ERROR, 32'hffff_ffdf);
+    expect_reg(ERROR, POISON_SENT, POISON_SENT, "POISON_SENT after a write of every other ERROR bit");
+    reg_write(ERROR, 0);
+    expect_reg(ERROR, POISON_SENT, POISON_SENT, "POISON_SENT after a write of 0");
+
+    note("poison log: writes to POISONED and above it");
+    reg_write(POISONED, 0);
+    reg_write(POISONED, '1);
+    reg_write(8'h23, 32'h8000_0001);
+    expect_reg(POISONED, '1, count, "POISONED after writes to it");
+    expect_reg(8'h22, '1, count, "POISONED with address bits 1:0 set");
+    unmapped = '{8'h24, 8'h27, 8'h28, 8'h2c, 8'h3c, 8'h40, 8'h80, 8'hfc};
+    foreach (unmapped[i]) reg_write(unmapped[i], '1);
+    foreach (unmapped[i]) expect_reg(unmapped[i], '1, 0, "unmapped read after a write");
+    expect_reg(POISONED, '1, count, "POISONED after unmapped writes");
+    expect_reg(ERROR, POISON_SENT, POISON_SENT, "POISON_SENT after unmapped writes");
+
+    note("poison log: POISON_SENT beside BAD_REQUEST");
+    controller.push(128'h3, random_line(), FULL);
+    wait_done(2000, "poison log: dropped request");
+    wait_mesh(100);
+    expect_reg(ERROR, 32'h3f, BAD_REQUEST | POISON_SENT, "ERROR with BAD_REQUEST and POISON_SENT");
+    reg_write(ERROR, BAD_REQUEST);
+    expect_reg(ERROR, 32'h3f, POISON_SENT, "ERROR after clearing BAD_REQUEST");
+    controller.push(128'h2, random_line(), FULL);
+    wait_done(2000, "poison log: dropped request");
+    wait_mesh(100);
+    reg_write(ERROR, POISON_SENT);
+    expect_reg(ERROR, 32'h3f, BAD_REQUEST, "ERROR after clearing POISON_SENT");
+    expect_errors(BAD_REQUEST, "poison log: dropped requests");
+    expect_reg(POISONED, '1, count, "POISONED after clearing POISON_SENT");
+
+    // Reads of POISONED and ERROR while beats leave, and clears of POISON_SENT among them, are
+    // held to the lag bound by the register model
+    controller.ready_pct = 70;
+    for (int round = 0; round < 3; round++) begin
+      note($sformatf("poison log: poisoned completions in mid-traffic, round %0d", round));
+      for (int i = 0; i < 150; i++) begin
+        line_t line = (chance(50) ? base : mixed) + random_range(0, 63);
+        case (random_range(0, 4))
+          0: write_full(line, chance(30));
+          1: write_partial(line, chance(30));
+          default: begin
+            bit [45:0] address = {line, 6'(random32())};
+            int        length = random_range(1, 700);
+            if (length > 4096 - int'(address[11:0])) length = 4096 - int'(address[11:0]);
+            controller.read(address, length);
+          end
+        endcase
+      end
+      for (int n = 0; !controller.done() && n < 400; n++) begin
+        reg_read(POISONED, data);
+        reg_read(ERROR, data);
+        if (n % 5 == 2) reg_write(ERROR, POISON_SENT);
+      end
+      wait_done(8000, "poison log: mid-traffic");
+      quiesce($sformatf("poison log round %0d", round));
+      expect_errors(0, "poison log: ERROR after mid-traffic");
+      unquiesce();
+    end
+    controller.ready_pct = 100;
+    poison_flood(40'h00f0_0300);
+    note($sformatf("poison log: %0d poisoned of %0d completion beats", controller.poisoned_beats, controller.beats_done));
+  endtask
+
+  // Send 32,800 poisoned beats back to back, enough for bit 15 of the synchronized count to change
+  // even with none sent before. Only a step across a multiple of 32,768 tests that bit.
+  task automatic poison_flood(line_t base);
+    int        reads = (32800 + 63) / 64;
+    int        sent = controller.poisoned_beats;
+    int        report = 8192;
+    longint    limit;
+    bit [31:0] first, last, data;
+
+    note($sformatf("poison log: flood of %0d poisoned 4 KB reads", reads));
+    for (int i = 0; i < 64; i++) write_full(base + i, 1);
+    wait_settled(4000, "poison log: flood lines");
+    check_poisoned("poison log: before the flood", first);
+
+    // Queue every read
+    for (int i = 0; i < reads; i++) controller.read({base, 6'd0}, 4096);
+
+    // Read POISONED under the flood now and then
+    limit = fabric.cycle + 2 * 64 * reads;
+    while (!controller.done() && fabric.cycle < limit) begin
+      wait_mesh(1);
+      if (controller.poisoned_beats - sent >= report) begin
+        reg_read(POISONED, data);
+        note($sformatf("poison log: %0d flood beats sent, POISONED %0d", controller.poisoned_beats - sent, data));
+        report += 8192;
+      end
+    end
+    wait_done(4000, "poison log: flood");
+
+    // Compare the count after the flood
+    quiesce("poison log: flood");
+    check_poisoned("poison log: after the flood", last);
+    if (last - first != controller.poisoned_beats - sent)
+      error($sformatf("poison log: POISONED moved from %0d to %0d over a flood of %0d poisoned beats", first, last,
+                      controller.poisoned_beats - sent));
+    if (poisoned_count() < 32800)
+      error($sformatf("poison log: only %0d poisoned beats since power-up after the flood", poisoned_count()));
+    expect_reg(ERROR, POISON_SENT, POISON_SENT, "POISON_SENT after the flood");
+    unquiesce();
+  endtask
+
   // Unaligned write stream
 
   task automatic test_unaligned_write();
@@ -1162,6 +1457,9 @@
       expect_errors(IO_RESET, "io reset with completions queued");
     end
 
+    poison_lines(40'h00ac_0000, 64, "io reset");
+    reset_under_poison(0, 40'h00ac_0000, ERROR, "io reset");
+
     note("io reset: while quiesced");
     quiesce("io reset");
     clocks.rst_io_n = 0;
@@ -1214,6 +1512,9 @@
       expect_errors(MESH_RESET, "mesh reset in mid-traffic");
     end
 
+    poison_lines(40'h00b8_0000, 64, "mesh reset");
+    reset_under_poison(1, 40'h00b8_0000, POISONED, "mesh reset");
+
     note("register reset: traffic running");
     fabric.snoop_targets.delete();
     for (int i = 0; i < 8; i++) fabric.snoop_targets.push_back(base + 128 + i);
@@ -1256,6 +1557,11 @@
     if (data < snoops_answered() - snoops_after || data > snoops_answered() - snoops_at_reset)
       error($sformatf("SNOOPS reads %0d after a register reset, %0d to %0d answered since", data,
                       snoops_answered() - snoops_after, snoops_answered() - snoops_at_reset));
+
+    reg_reset_under_poison(40'h00b8_0000, POISONED, "register reset");
+    quiesce("register reset, POISONED read first");
+    unquiesce();
+    reg_reset_under_poison(40'h00b8_0000, ERROR, "register reset");
   endtask
 
   // Mode switches
@@ -1354,6 +1660,29 @@
     credit_probe(place);
   endtask
 
+  // Poisoned completions and each reset alone in HALF
+  task automatic poison_in_half(line_t base);
+    bit [31:0] data;
+    note("mode switch: poisoned completions in HALF");
+    fabric.snoop_every = 0;
+    poison_lines(base, 64, "HALF");
+    start_poisoned_reads(base, 2, "HALF");
+    traffic(base, 80);
+    for (int n = 0; !controller.done() && n < 200; n++) reg_read(POISONED, data);
+    wait_done(8000, "HALF: poisoned completions");
+    quiesce("HALF poisoned completions");
+    unquiesce();
+
+    reset_under_poison(0, base, POISONED, "HALF");
+    reset_under_poison(1, base, ERROR, "HALF");
+    expect_reg(STATUS, 32'h6, 32'h6, "MODE_STATUS after a mesh reset in HALF");
+    check_counters = 0;
+    reg_reset_under_poison(base, POISONED, "HALF");
+    expect_reg(MODE, 32'h1, 1, "MODE after a register reset in HALF");
+    quiesce("HALF after a register reset");
+    unquiesce();
+  endtask
+
   task automatic test_mode_switch();
     bit [31:0] data;
     line_t     base = 40'h00c0_1000;
@@ -1374,6 +1703,7 @@
 
     note("mode switch: register reset in HALF");
     switch_mode(1, "mode switch 5");
+    poison_in_half(40'h00c8_0000);
     fabric.snoop_every = 19;
     traffic(base, 120);
     wait_mesh(100);
@@ -1441,17 +1771,32 @@
     return value;
   endfunction
 
-  initial begin
-    real limit_ns;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    void'($value$plusargs("seed=%d", seed));
-    seed_random(seed ^ name_seed(test_name));
-    note($sformatf("test %s, seed %0d, mesh period %0.3f ns", test_name, seed, clocks.mesh_period));
+  // Start a later test of a run on a settled IOC, with the settings and random sequence that it
+  // would have in a run of its own
+  task automatic next_test(string name);
+    wait_settled(8000, {name, ": settle"});
+    controller.ready_pct = 100;
+    controller.gap_pct = 0;
+    controller.pause = 0;
+    fabric.latency_min = 32;
+    fabric.latency_max = 32;
+    fabric.latency_line.delete();
+    fabric.credit_delay_pct = 0;
+    fabric.cpu_latency = 4;
+    fabric.answer_delay_min = 0;
+    fabric.answer_delay_max = 0;
+    fabric.wdat_transit = 0;
+    fabric.chase_lines.delete();
+    fabric.snoop_every = 0;
+    fabric.snoop_targets.delete();
+    fabric.cpu_write_every = 0;
+    fabric.cpu_write_targets.delete();
+    seed_random(seed ^ name_seed(name));
+    note($sformatf("test %s", name));
+  endtask
 
-    // Set scan_mode ahead of the power-up reset and hold it, because it is a static input
-    scan_mode = test_name == "scan_clock";
-    power_up();
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload":          test_workload();
       "random":            test_random();
       "merge_snoop":       test_merge_snoop();
@@ -1460,13 +1805,38 @@
       "read_snoop":        test_read_snoop();
       "producer_consumer": test_producer_consumer();
       "multiline_read":    test_multiline_read();
+      "poison":            test_poison();
       "unaligned_write":   test_unaligned_write();
       "io_reset":          test_io_reset();
       "mesh_reg_reset":    test_mesh_reg_reset();
       "mode_switch":       test_mode_switch();
       "scan_clock":        test_scan_clock();
-      default:             error($sformatf("unknown test %s", test_name));
+      default:             error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  initial begin
+    real limit_ns;
+    string parts[$];
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    void'($value$plusargs("seed=%d", seed));
+
+    // Split a joined run into its tests
+    case (test_name)
+      "alias_read_snoop":      parts = '{"alias", "read_snoop"};
+      "multiline_read_poison": parts = '{"multiline_read", "poison"};
+      default:                 parts = '{test_name};
     endcase
+    seed_random(seed ^ name_seed(parts[0]));
+    note($sformatf("test %s, seed %0d, mesh period %0.3f ns", test_name, seed, clocks.mesh_period));
+
+    // Set scan_mode ahead of the power-up reset and hold it, because it is a static input
+    scan_mode = test_name == "scan_clock";
+    power_up();
+    foreach (parts[i]) begin
+      if (i > 0) next_test(parts[i]);
+      run_test(parts[i]);
+    end
     finish_run();
   end
 
diff -ruN a/tb/tb_controller.sv b/tb/tb_controller.sv
--- a/tb/tb_controller.sv	2026-12-21 14:59:01.934449998 +0000
+++ b/tb/tb_controller.sv	2026-12-21 15:15:58.473682612 +0000
@@ -49,6 +49,7 @@
   int       dropped_taken;
   int       beats_done;
   int       poisoned_beats;
+  realtime  last_out_valid;
   bit [9:0] next_tag;
 
   bit       last_valid;
@@ -58,6 +59,7 @@
   int       io_reset_cycles;
   bit       reset_acted;     // the power-up reset has reached the io and mesh domains
   int       mesh_reset_cycles;
+  bit       poisoned_leaving;
 
   function automatic void push(bit [127:0] header, data_t data, be_t be);
     request_t request;
@@ -107,7 +109,10 @@
   function automatic void complete(bit [127:0] header, data_t data);
     string why;
     beats_done++;
-    if (header[0]) poisoned_beats++;
+    if (header[0]) begin
+      poisoned_beats++;
+      poisoned_leaving = 1;
+    end
     if (!check_completion(header, data, why)) error(why);
   endfunction
 
@@ -133,6 +138,8 @@
     // started with: judge nothing and take no beat before then
     if (io_reset_cycles > 3 && mesh_reset_cycles > 8) reset_acted = 1;
     if (!reset_acted) return;
+    if (io_reset_cycles > 3 || mesh_reset_cycles > 8) forget_withdrawn();
+    if (io_out_valid !== 1'b0) last_out_valid = $realtime;
     if (io_reset_cycles > 3 && (io_in_ready !== 1'b0 || io_out_valid !== 1'b0))
       error("io_in_ready or io_out_valid set during an io reset");
     if (mesh_reset_cycles > 8 && (io_in_ready !== 1'b0 || io_out_valid !== 1'b0))
@@ -161,8 +168,15 @@
   // Every io output must change at a rising edge of the clock that the mode selects
   realtime last_edge;
 
-  always @(posedge clk_io_g5) if (!half) last_edge = $realtime;
-  always @(posedge clk_io_g4) if (half) last_edge = $realtime;
+  always @(posedge clk_io_g5) if (!half) take_edge();
+  always @(posedge clk_io_g4) if (half) take_edge();
+
+  // Log a poisoned beat at the edge that takes it
+  function automatic void take_edge();
+    last_edge = $realtime;
+    if (poisoned_leaving) poisoned_left($realtime);
+    poisoned_leaving = 0;
+  endfunction
 
   always @(io_in_ready, io_out_valid)
     if ($realtime > 100.0 && $realtime != last_edge)
diff -ruN a/tb/tb_registers.sv b/tb/tb_registers.sv
--- a/tb/tb_registers.sv	2026-12-21 14:59:01.934660899 +0000
+++ b/tb/tb_registers.sv	2026-12-21 17:19:47.195483990 +0000
@@ -3,6 +3,7 @@
 `timescale 1ns/1ps
 
 module tb_registers
+  import ioc_ref_pkg::*;
   import tb_pkg::*;
 (
   input  logic        clk_reg,
@@ -15,10 +16,93 @@
   input  logic [31:0] reg_rdata
 );
 
-  int     timeout = 64;
-  longint cycle;
-  int     reset_cycles;
-  bit     last_ack;
+  localparam bit [7:0] ERROR    = 8'h0c;
+  localparam bit [7:0] POISONED = 8'h20;
+
+  // Edge times of the io and reg clocks never meet outside scan mode, where all run on tclk
+  localparam realtime SAME_EDGE = 0.0005;
+
+  int      timeout = 64;
+  longint  cycle;
+  int      reset_cycles;
+  bit      last_ack;
+  realtime last_edge;
+  realtime period = 10.0;
+  realtime ack_edge;
+
+  // POISONED and POISON_SENT since the last register reset
+  realtime reset_rise;
+  int      window_low;
+  int      window_high = -1;
+  int      cleared_low;
+  int      cleared_high;
+
+  // Bound POISONED as a read acknowledged at the given edge sees it. A beat that left at least six
+  // reg cycles before the edge is counted, and a beat that left after it is not. Around the rise
+  // of rst_reg_n a beat may or may not be counted, and once those beats are six reg cycles old the
+  // reads narrow down how many of them were.
+  function automatic void poisoned_range(realtime ack_at, output int low, output int high);
+    realtime window_start = reset_rise - 5 * period - SAME_EDGE;
+    realtime window_end = reset_rise + 5 * period + SAME_EDGE;
+    low  = poisoned_between(window_end, ack_at - 6 * period + SAME_EDGE);
+    high = poisoned_between(window_end, ack_at + SAME_EDGE);
+    if (ack_at > window_end + 6 * period) begin
+      if (window_high < 0) window_high = poisoned_between(window_start, window_end);
+      low  += window_low;
+      high += window_high;
+    end else
+      high += poisoned_between(window_start, ack_at < window_end ? ack_at + SAME_EDGE : window_end);
+  endfunction
+
+  // Check a read of POISONED and keep what it tells about the beats around the last register reset
+  function automatic void read_poisoned(bit [31:0] data);
+    int low, high;
+    poisoned_range(ack_edge, low, high);
+    if (int'(data) < low || int'(data) > high) begin
+      error($sformatf("POISONED reads %0d, expected %0d to %0d (%0d poisoned beats sent)", data, low, high, poisoned_count()));
+      return;
+    end
+    if (window_high >= 0) begin
+      int counted = low - window_low;
+      int possible = high - window_high;
+      if (int'(data) - possible > window_low) window_low = int'(data) - possible;
+      if (int'(data) - counted < window_high) window_high = int'(data) - counted;
+    end
+  endfunction
+
+  // POISON_SENT is 1 when POISONED has moved since the bit was last cleared
+  function automatic void read_error(bit [31:0] data);
+    int low, high;
+    poisoned_range(ack_edge, low, high);
+    if (!data[5] && low > cleared_high)
+      error($sformatf("ERROR.POISON_SENT reads 0, but POISONED has moved from at most %0d to at least %0d since it was cleared",
+                      cleared_high, low));
+    if (data[5] && high <= cleared_low)
+      error($sformatf("ERROR.POISON_SENT reads 1, but no poisoned beat was counted since it was cleared (POISONED at most %0d, and %0d at the clear)",
+                      high, cleared_low));
+  endfunction
+
+  // Check every access against the register model once it is acknowledged
+  function automatic void observe(bit write, bit [7:0] address, bit [31:0] data, bit [31:0] read_data);
+    if (rst_reg_n !== 1'b1) return;
+    if (write) begin
+      if (address[7:2] == ERROR[7:2] && data[5]) poisoned_range(ack_edge, cleared_low, cleared_high);
+    end else if (address[7:2] == POISONED[7:2])
+      read_poisoned(read_data);
+    else if (address[7:2] == ERROR[7:2])
+      read_error(read_data);
+    else if (address[7:2] > POISONED[7:2] && read_data != 0)
+      error($sformatf("unmapped register %h reads %h", address, read_data));
+  endfunction
+
+  // Start a new register model at the end of each register reset
+  always @(posedge rst_reg_n) begin
+    reset_rise   = $realtime;
+    window_low   = 0;
+    window_high  = -1;
+    cleared_low  = 0;
+    cleared_high = 0;
+  end
 
   // Make one access starting at the next falling edge and leave reg_req set for a following one
   task automatic start(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data);
@@ -31,6 +115,8 @@
       #0.010;
       if (reg_ack === 1'b1) begin
         read_data = reg_rdata;
+        ack_edge = last_edge;
+        observe(write, address, data, read_data);
         return;
       end
       if (n > timeout) begin
@@ -59,9 +145,10 @@
     stop();
   endtask
 
-  realtime last_edge;
-
-  always @(posedge clk_reg) last_edge = $realtime;
+  always @(posedge clk_reg) begin
+    if (last_edge > 0) period = $realtime - last_edge;
+    last_edge = $realtime;
+  end
 
   always @(reg_ack)
     if ($realtime > 100.0 && $realtime != last_edge) error("reg_ack changed away from a rising edge of clk_reg");
diff -ruN a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv	2026-12-21 14:59:01.934710971 +0000
+++ b/tb/xcheck_tb.sv	2026-12-21 17:17:15.254261552 +0000
@@ -12,6 +12,7 @@
   localparam bit [7:0] LINES_OUT = 8'h14;
   localparam bit [7:0] SNOOPS    = 8'h18;
   localparam bit [7:0] PARAM     = 8'h1c;
+  localparam bit [7:0] POISONED  = 8'h20;
 
   // Hold the resets for eight cycles of the slowest selected clock (clk_reg)
   localparam int RESET_REG_CYCLES = 8;
@@ -206,6 +207,7 @@
     read(LINES_OUT, "LINES_OUT");
     read(SNOOPS, "SNOOPS");
     read(PARAM, "PARAM");
+    read(POISONED, "POISONED");
     write(CTRL, 1, "CTRL");
     for (int n = 0; n < 50; n++) begin
       access(0, STATUS, 0, status);
@@ -217,7 +219,7 @@
     write(CTRL, 0, "CTRL");
     write(MODE, 1, "MODE");
     read(ERROR, "ERROR");
-    write(ERROR, 32'h1f, "ERROR");
+    write(ERROR, 32'h3f, "ERROR");
     read(ERROR, "ERROR");
     repeat (20) @(posedge clk_mesh);
 

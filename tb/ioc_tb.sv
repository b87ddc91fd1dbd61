// Flugelhorn-IOC testbench

/* verilator lint_off WIDTHEXPAND */
`timescale 1ns/1ps

module ioc_tb;

  import ioc_ref_pkg::*;
  import tb_pkg::*;

  localparam bit [7:0] CTRL      = 8'h00;
  localparam bit [7:0] MODE      = 8'h04;
  localparam bit [7:0] STATUS    = 8'h08;
  localparam bit [7:0] ERROR     = 8'h0c;
  localparam bit [7:0] LINES_IN  = 8'h10;
  localparam bit [7:0] LINES_OUT = 8'h14;
  localparam bit [7:0] SNOOPS    = 8'h18;
  localparam bit [7:0] PARAM     = 8'h1c;

  localparam bit [31:0] SWITCH_TRAFFIC = 32'h01;
  localparam bit [31:0] MODE_IGNORED   = 32'h02;
  localparam bit [31:0] BAD_REQUEST    = 32'h04;
  localparam bit [31:0] MESH_RESET     = 32'h08;
  localparam bit [31:0] IO_RESET       = 32'h10;

  localparam int REQ  = 0;
  localparam int RSP  = 1;
  localparam int WDAT = 2;

  localparam be_t FULL = '1;

  // Mesh cycles from the RdOwn data that makes a 17th line owned to the WbData of the line owned
  // longest, while fills arrive every cycle. The RTL takes 8, because the writeback's line read
  // gets the line store one cycle after the write register has held it.
  localparam int FILL_STREAM_WRITEBACK = 16;

  // clocks and resets
  logic clk_mesh, clk_mesh_half, clk_io_g5, clk_io_g4, clk_reg, tclk;
  logic rst_mesh_n, rst_io_n, rst_reg_n;

  tb_clocks clocks (.*);

  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  bit   half;

  // Every switch selects tclk in scan mode, so the models follow it there
  wire mesh_clock      = scan_mode ? tclk : clk_mesh;
  wire mesh_half_clock = scan_mode ? tclk : clk_mesh_half;
  wire io_clock        = scan_mode ? tclk : clk_io_g5;
  wire io_half_clock   = scan_mode ? tclk : clk_io_g4;
  wire reg_clock       = scan_mode ? tclk : clk_reg;

  // ports
  wire [15:0]  scan_out;
  wire         io_in_valid, io_in_ready;
  wire [127:0] io_in_hdr;
  wire [511:0] io_in_data;
  wire [63:0]  io_in_be;
  wire         io_out_valid, io_out_ready;
  wire [127:0] io_out_hdr;
  wire [511:0] io_out_data;
  wire         mesh_req_valid, mesh_req_credit;
  wire [2:0]   mesh_req_opcode;
  wire [39:0]  mesh_req_addr;
  wire [5:0]   mesh_req_tag;
  wire         mesh_snp_valid, mesh_snp_credit;
  wire [1:0]   mesh_snp_opcode;
  wire [39:0]  mesh_snp_addr;
  wire [7:0]   mesh_snp_id;
  wire         mesh_rsp_valid, mesh_rsp_credit;
  wire [1:0]   mesh_rsp_opcode;
  wire [7:0]   mesh_rsp_id;
  wire         mesh_cmp_valid, mesh_cmp_credit;
  wire [1:0]   mesh_cmp_opcode;
  wire [5:0]   mesh_cmp_tag;
  wire [7:0]   mesh_cmp_id;
  wire         mesh_wdat_valid, mesh_wdat_credit;
  wire [1:0]   mesh_wdat_opcode;
  wire [511:0] mesh_wdat_data;
  wire [3:0]   mesh_wdat_poison;
  wire [7:0]   mesh_wdat_id;
  wire         mesh_rdat_valid, mesh_rdat_credit;
  wire [511:0] mesh_rdat_data;
  wire [3:0]   mesh_rdat_poison;
  wire [5:0]   mesh_rdat_tag;
  wire [7:0]   mesh_rdat_id;
  wire         reg_req, reg_wr, reg_ack;
  wire [7:0]   reg_addr;
  wire [31:0]  reg_wdata, reg_rdata;

  ioc dut (
    .clk_mesh         (clk_mesh),
    .clk_mesh_half    (clk_mesh_half),
    .clk_io_g5        (clk_io_g5),
    .clk_io_g4        (clk_io_g4),
    .clk_reg          (clk_reg),
    .tclk             (tclk),
    .rst_mesh_n       (rst_mesh_n),
    .rst_io_n         (rst_io_n),
    .rst_reg_n        (rst_reg_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .io_in_valid      (io_in_valid),
    .io_in_ready      (io_in_ready),
    .io_in_hdr        (io_in_hdr),
    .io_in_data       (io_in_data),
    .io_in_be         (io_in_be),
    .io_out_valid     (io_out_valid),
    .io_out_ready     (io_out_ready),
    .io_out_hdr       (io_out_hdr),
    .io_out_data      (io_out_data),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_opcode  (mesh_req_opcode),
    .mesh_req_addr    (mesh_req_addr),
    .mesh_req_tag     (mesh_req_tag),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_snp_valid   (mesh_snp_valid),
    .mesh_snp_opcode  (mesh_snp_opcode),
    .mesh_snp_addr    (mesh_snp_addr),
    .mesh_snp_id      (mesh_snp_id),
    .mesh_snp_credit  (mesh_snp_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_opcode  (mesh_rsp_opcode),
    .mesh_rsp_id      (mesh_rsp_id),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_cmp_valid   (mesh_cmp_valid),
    .mesh_cmp_opcode  (mesh_cmp_opcode),
    .mesh_cmp_tag     (mesh_cmp_tag),
    .mesh_cmp_id      (mesh_cmp_id),
    .mesh_cmp_credit  (mesh_cmp_credit),
    .mesh_wdat_valid  (mesh_wdat_valid),
    .mesh_wdat_opcode (mesh_wdat_opcode),
    .mesh_wdat_data   (mesh_wdat_data),
    .mesh_wdat_poison (mesh_wdat_poison),
    .mesh_wdat_id     (mesh_wdat_id),
    .mesh_wdat_credit (mesh_wdat_credit),
    .mesh_rdat_valid  (mesh_rdat_valid),
    .mesh_rdat_data   (mesh_rdat_data),
    .mesh_rdat_poison (mesh_rdat_poison),
    .mesh_rdat_tag    (mesh_rdat_tag),
    .mesh_rdat_id     (mesh_rdat_id),
    .mesh_rdat_credit (mesh_rdat_credit),
    .reg_req          (reg_req),
    .reg_wr           (reg_wr),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  tb_controller controller (
    .clk_io_g5    (io_clock),
    .clk_io_g4    (io_half_clock),
    .rst_io_n     (rst_io_n),
    .rst_mesh_n   (rst_mesh_n),
    .half         (half),
    .io_in_valid  (io_in_valid),
    .io_in_ready  (io_in_ready),
    .io_in_hdr    (io_in_hdr),
    .io_in_data   (io_in_data),
    .io_in_be     (io_in_be),
    .io_out_valid (io_out_valid),
    .io_out_ready (io_out_ready),
    .io_out_hdr   (io_out_hdr),
    .io_out_data  (io_out_data)
  );

  tb_fabric fabric (
    .clk_mesh         (mesh_clock),
    .clk_mesh_half    (mesh_half_clock),
    .rst_mesh_n       (rst_mesh_n),
    .half             (half),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_opcode  (mesh_req_opcode),
    .mesh_req_addr    (mesh_req_addr),
    .mesh_req_tag     (mesh_req_tag),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_snp_valid   (mesh_snp_valid),
    .mesh_snp_opcode  (mesh_snp_opcode),
    .mesh_snp_addr    (mesh_snp_addr),
    .mesh_snp_id      (mesh_snp_id),
    .mesh_snp_credit  (mesh_snp_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_opcode  (mesh_rsp_opcode),
    .mesh_rsp_id      (mesh_rsp_id),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_cmp_valid   (mesh_cmp_valid),
    .mesh_cmp_opcode  (mesh_cmp_opcode),
    .mesh_cmp_tag     (mesh_cmp_tag),
    .mesh_cmp_id      (mesh_cmp_id),
    .mesh_cmp_credit  (mesh_cmp_credit),
    .mesh_wdat_valid  (mesh_wdat_valid),
    .mesh_wdat_opcode (mesh_wdat_opcode),
    .mesh_wdat_data   (mesh_wdat_data),
    .mesh_wdat_poison (mesh_wdat_poison),
    .mesh_wdat_id     (mesh_wdat_id),
    .mesh_wdat_credit (mesh_wdat_credit),
    .mesh_rdat_valid  (mesh_rdat_valid),
    .mesh_rdat_data   (mesh_rdat_data),
    .mesh_rdat_poison (mesh_rdat_poison),
    .mesh_rdat_tag    (mesh_rdat_tag),
    .mesh_rdat_id     (mesh_rdat_id),
    .mesh_rdat_credit (mesh_rdat_credit)
  );

  tb_registers registers (
    .clk_reg   (reg_clock),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  string test_name;
  int    seed = 1;
  int    depth;
  bit    check_counters = 1;

  // Common steps

  // Wake just after the models have handled a falling edge
  task automatic wait_mesh(int cycles);
    repeat (cycles) begin
      if (half) @(negedge mesh_half_clock);
      else @(negedge mesh_clock);
      #0.015;
    end
  endtask

  task automatic wait_io(int cycles);
    repeat (cycles) begin
      if (half) @(negedge io_half_clock);
      else @(negedge io_clock);
      #0.015;
    end
  endtask

  function automatic int snoops_answered();
    return fabric.rspi_count + fabric.rspfwd_count + fabric.giveup_count;
  endfunction

  // Wait until every request has been taken and every completion has arrived
  task automatic wait_done(int timeout, string place);
    longint limit = fabric.cycle + timeout;
    while (!controller.done()) begin
      if (fabric.cycle > limit) begin
        error($sformatf("%s: %0d requests and %0d completion beats still outstanding after %0d mesh cycles",
                        place, controller.queued(), expected_count(), timeout));
        return;
      end
      wait_mesh(1);
    end
  endtask

  // Wait until the IOC has taken every queued request
  task automatic wait_taken(int timeout, string place);
    longint limit = fabric.cycle + timeout;
    while (controller.queued() != 0) begin
      if (fabric.cycle > limit) begin
        error($sformatf("%s: %0d requests not taken after %0d mesh cycles", place, controller.queued(), timeout));
        return;
      end
      wait_mesh(1);
    end
  endtask

  // Wait until the home has granted the line to the IOC and the write has had time to merge
  task automatic wait_owned(line_t line, int timeout, string place);
    longint limit = fabric.cycle + timeout;
    wait_done(timeout, place);
    while (!fabric.owns(line)) begin
      if (fabric.cycle > limit) begin
        error($sformatf("%s: line %h not owned after a partial write", place, line));
        return;
      end
      wait_mesh(1);
    end
    wait_mesh(16);
  endtask

  // Wait until the IOC has written back everything that the home granted it
  task automatic wait_settled(int timeout, string place);
    longint limit = fabric.cycle + timeout;
    wait_done(timeout, place);
    while (!fabric.idle() || pending_count() != 0) begin
      if (fabric.cycle > limit) begin
        error($sformatf("%s: %0d grants open and %0d writes not at the home after %0d mesh cycles",
                        place, fabric.open_grants(), pending_count(), timeout));
        return;
      end
      wait_mesh(1);
    end
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    registers.read(address, data);
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    registers.write(address, data);
  endtask

  task automatic expect_reg(bit [7:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Check the sticky error bits, then clear them
  task automatic expect_errors(bit [31:0] bits, string what);
    expect_reg(ERROR, 32'h1f, bits, what);
    if (bits != 0) begin
      reg_write(ERROR, bits);
      expect_reg(ERROR, 32'h1f, 0, {what, ", after clearing"});
    end
  endtask

  task automatic wait_quiesced(string place);
    bit [31:0] status;
    for (int n = 0; ; n++) begin
      reg_read(STATUS, status);
      if (status[0]) begin
        controller.closed = 1;
        break;
      end
      if (n > 300) begin
        error($sformatf("%s: QUIESCED not set after %0d polls", place, n));
        return;
      end
    end
  endtask

  // Quiesce and check that nothing is left inside the IOC
  task automatic quiesce(string place);
    int received_before[3];
    note($sformatf("%s: quiesce", place));
    controller.ready_pct = 100;
    reg_write(CTRL, 1);
    wait_quiesced(place);
    wait_io(8);
    for (int ch = 0; ch < 3; ch++) received_before[ch] = fabric.received[ch];
    if (expected_count() != 0) error($sformatf("%s: QUIESCED with %0d completion beats not sent", place, expected_count()));
    fabric.check_quiesced(place);
    if (io_in_ready !== 1'b0) error($sformatf("%s: io_in_ready set while quiesced", place));
    wait_io(16);
    if (io_in_ready !== 1'b0) error($sformatf("%s: io_in_ready set while quiesced", place));
    for (int ch = 0; ch < 3; ch++)
      if (fabric.received[ch] != received_before[ch]) error($sformatf("%s: mesh output %0d sent while quiesced", place, ch));
  endtask

  task automatic unquiesce();
    controller.closed = 0;
    reg_write(CTRL, 0);
  endtask

  function automatic void write_full(line_t line, bit ep = 0);
    controller.write(line, random_line(), FULL, ep);
  endfunction

  function automatic void write_partial(line_t line, bit ep = 0);
    controller.write(line, random_line(), partial_be(), ep);
  endfunction

  // Counters of what a window of mesh cycles moved
  task automatic measure(int warm, int window, output int inbound, output int outbound);
    int wb, rd;
    wait_mesh(warm);
    wb = fabric.wbdata_count;
    rd = fabric.rdat_sent;
    wait_mesh(window);
    inbound = fabric.wbdata_count - wb;
    outbound = fabric.rdat_sent - rd;
  endtask

  // Power-up and the end of every run

  task automatic power_up();
    bit [31:0] data;
    clocks.power_up(12);
    #60;

    // The mesh output registers clear on a mesh reset, so every payload is zero before its first message
    if ({mesh_req_opcode, mesh_req_addr, mesh_req_tag, mesh_rsp_opcode, mesh_rsp_id,
         mesh_wdat_opcode, mesh_wdat_data, mesh_wdat_poison, mesh_wdat_id} !== '0)
      error("mesh output payload not zero after the power-up reset");
    reg_read(PARAM, data);
    depth = data[6:0];
    note($sformatf("power-up done, TRACKER_DEPTH %0d", depth));
    if (depth < 40 || depth > 64) error($sformatf("PARAM gives TRACKER_DEPTH %0d, outside 40 to 64", depth));
    else fabric.tracker_depth = depth;
    expect_reg(CTRL, 32'h1, 0, "CTRL after power-up");
    expect_reg(MODE, 32'h1, 0, "MODE after power-up");
    expect_reg(STATUS, 32'h7, 0, "STATUS after power-up");
    expect_reg(ERROR, 32'h1f, 0, "ERROR after power-up");
    expect_reg(LINES_IN, '1, 0, "LINES_IN after power-up");
    expect_reg(LINES_OUT, '1, 0, "LINES_OUT after power-up");
    expect_reg(SNOOPS, '1, 0, "SNOOPS after power-up");
  endtask

  task automatic finish_run();
    bit [31:0] data;
    int        writes;
    note("final drain");
    controller.ready_pct = 100;
    controller.gap_pct = 0;
    controller.pause = 0;
    fabric.credit_delay_pct = 0;
    fabric.snoop_every = 0;
    fabric.cpu_write_every = 0;
    for (int ch = 0; ch < 3; ch++) fabric.withhold[ch] = 0;
    wait_done(20000, "final drain");
    quiesce("final");
    fabric.check_memory("final");
    if (check_counters) begin
      writes = controller.writes_taken;
      reg_read(LINES_IN, data);
      if (data > writes || data < writes - controller.zero_writes_taken)
        error($sformatf("LINES_IN reads %0d after %0d write lines (%0d without byte enables)", data, writes, controller.zero_writes_taken));
      expect_reg(LINES_OUT, '1, controller.beats_done, "LINES_OUT");
      expect_reg(SNOOPS, '1, snoops_answered(), "SNOOPS");
    end
    expect_errors(0, "final ERROR");
    unquiesce();
    note($sformatf("%0d writes, %0d reads, %0d completion beats (%0d poisoned), %0d snoops (%0d RspFwd, %0d RspIGiveUp, %0d RspI met a WbData in the mesh), longest snoop to SnpData %0d",
                   controller.writes_taken, controller.reads_taken, controller.beats_done, controller.poisoned_beats,
                   snoops_answered(), fabric.rspfwd_count, fabric.giveup_count, fabric.rspi_waits, fabric.snoop_latency_max));
    if (error_count() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count());
    $finish;
  endtask

  // Register rules

  task automatic check_registers();
    bit [31:0] data;
    bit [31:0] second;
    note("registers: access rules");
    expect_reg(8'h20, '1, 0, "unmapped read");
    expect_reg(8'hfc, '1, 0, "unmapped read");
    reg_write(8'h24, '1);
    expect_reg(8'h24, '1, 0, "unmapped write");
    expect_reg(CTRL, 32'h1, 0, "CTRL after an unmapped write");
    expect_reg(8'h1f, 32'h7f, depth, "PARAM with address bits 1:0 set");
    expect_reg(8'h09, 32'h7, 0, "STATUS with address bit 0 set");

    // read-only registers
    reg_write(STATUS, '1);
    reg_write(PARAM, 0);
    reg_write(LINES_IN, 32'h1234);
    expect_reg(STATUS, 32'h7, 0, "STATUS after a write");
    expect_reg(PARAM, 32'h7f, depth, "PARAM after a write");
    expect_reg(LINES_IN, '1, 0, "LINES_IN after a write");

    // MODE before quiesce
    reg_write(MODE, 1);
    expect_reg(MODE, 32'h1, 0, "MODE written while not quiesced");
    expect_reg(STATUS, 32'h7, 0, "STATUS after an ignored MODE write");
    reg_write(ERROR, 0);
    expect_errors(MODE_IGNORED, "MODE written while not quiesced");

    // back-to-back accesses with reg_req held
    registers.start(0, PARAM, 0, data);
    registers.start(1, CTRL, 0, second);
    registers.start(0, CTRL, 0, second);
    registers.stop();
    if (data[6:0] != depth || second[0] != 0) error("back-to-back register accesses");

    // dropped requests
    controller.push(128'h2, random_line(), FULL);
    controller.push(128'h3, random_line(), FULL);
    controller.read_with_tag({40'h10000, 6'd0}, 0, 10'd1, 16'd1);
    controller.read_with_tag({40'h10000, 6'd32}, 4096, 10'd2, 16'd1);
    controller.read_with_tag({40'h1003f, 6'd63}, 2, 10'd3, 16'd1);
    wait_done(2000, "dropped requests");
    wait_mesh(100);
    if (controller.dropped_taken != 5) error("dropped requests were not all taken");
    expect_errors(BAD_REQUEST, "dropped requests");

    // idle quiesce and a MODE write of the mode in use
    quiesce("registers");
    expect_reg(CTRL, 32'h1, 1, "CTRL.QUIESCE");
    reg_write(MODE, 0);
    expect_reg(STATUS, 32'h7, 1, "STATUS after MODE of the mode in use");
    expect_errors(0, "MODE written while quiesced");
    unquiesce();
    wait_mesh(40);
    expect_reg(STATUS, 32'h1, 0, "QUIESCED after clearing QUIESCE");
  endtask

  // Throughput workload

  task automatic test_workload();
    int    inbound, outbound, unused;
    line_t write_base = 40'h0010_0000;
    line_t mixed_base = 40'h0018_0000;
    line_t owned_base = 40'h001c_0000;

    check_registers();

    note("workload: full-line writes");
    for (int i = 0; i < 2300; i++) write_full(write_base + i);
    measure(150, 2000, inbound, unused);
    $display("FIGURE inbound_lines_per_kcycle %0d", inbound / 2);
    wait_settled(6000, "write phase");

    note("workload: line reads");
    for (int i = 0; i < 36; i++) controller.read({write_base + 64 * i, 6'd0}, 4096);
    measure(150, 2000, unused, outbound);
    $display("FIGURE outbound_lines_per_kcycle %0d", outbound / 2);
    wait_done(6000, "read phase");

    // A read waits for every earlier write, so both directions run in bursts of 256 lines
    note("workload: both directions");
    for (int burst = 0; burst < 5; burst++) begin
      for (int i = 0; i < 256; i++) write_full(mixed_base + 256 * burst + i);
      for (int i = 0; i < 4; i++) controller.read({write_base + 256 * burst + 64 * i, 6'd0}, 4096);
    end
    measure(200, 2000, inbound, outbound);
    note($sformatf("both directions: %0d in and %0d out per 1000 mesh cycles, %0d together (specified: 900 together, 400 each)",
                   inbound / 2, outbound / 2, (inbound + outbound) / 2));
    if ((inbound + outbound) / 2 < 900 || inbound / 2 < 400 || outbound / 2 < 400)
      error("combined rate below the specification");
    wait_settled(8000, "both directions");

    note("workload: partial writes, poison and snoops");
    fabric.snoop_targets.delete();
    for (int i = 0; i < 48; i++) fabric.snoop_targets.push_back(owned_base + i);
    fabric.snoop_every = 23;
    for (int i = 0; i < 600; i++) begin
      line_t line = owned_base + random_range(0, 47);
      case (random_range(0, 3))
        0: write_full(line, chance(10));
        1, 2: write_partial(line, chance(15));
        default: controller.read({line, 6'(random32())}, random_range(1, 200));
      endcase
    end
    wait_done(8000, "activity");
    fabric.snoop_every = 0;
  endtask

  // Random mixed traffic

  task automatic test_random();
    line_t lines[$];
    line_t cpu_lines[$];
    line_t base = 40'h0020_0000;
    fabric.latency_min = 32;
    fabric.latency_max = 48;
    fabric.answer_delay_max = 8;
    fabric.credit_delay_pct = 20;
    controller.ready_pct = 70;
    controller.gap_pct = 10;

    for (int i = 0; i < 64; i++) lines.push_back(base + i);
    for (int i = 0; i < 8; i++) lines.push_back(base + 40'h1000 + i);
    for (int i = 0; i < 16; i++) lines.push_back(40'h5000_0000 + 3 * i);
    for (int i = 0; i < 12; i++) cpu_lines.push_back(40'h0028_0000 + i);
    fabric.snoop_targets = lines;
    fabric.snoop_every = 29;
    fabric.cpu_write_targets = cpu_lines;
    fabric.cpu_write_every = 97;

    note("random: mixed traffic");
    for (int n = 0; n < 6000; n++) begin
      line_t line = lines[random_range(0, lines.size() - 1)];
      int    pick = random_range(0, 99);
      for (int n = 0; controller.queued() > 6 && n < 4000; n++) wait_mesh(1);
      if (pick < 20) write_full(line, chance(15));
      else if (pick < 52) controller.write(line, random_line(), chance(5) ? '0 : partial_be(), chance(20));
      else if (pick < 60) begin
        line_t cpu_line = cpu_lines[random_range(0, cpu_lines.size() - 1)];
        controller.read({cpu_line, 6'(random32())}, random_range(1, 64));
      end else begin
        int offset = random_range(0, 63);
        int length = chance(70) ? random_range(1, 64 - offset) : random_range(1, 600);
        bit [45:0] address = {line, 6'(offset)};
        if (length > 4096 - int'(address[11:0])) length = 4096 - int'(address[11:0]);
        controller.read(address, length);
      end
      if (n % 1000 == 999) note($sformatf("random: %0d requests", n + 1));
    end
    wait_done(20000, "random");
  endtask

  // Snoops against merges

  task automatic test_merge_snoop();
    line_t   line = 40'h0030_0123;
    data_t   data;
    poison_t poison;
    fabric.cpu_latency = 0;
    for (int burst = 1; burst <= 4; burst += 3)
      for (int offset = 0; offset < (burst == 1 ? 24 : 16); offset++) begin
        int taken;
        int id;
        // own the line
        write_partial(line, chance(20));
        wait_owned(line, 2000, "merge: ownership");

        // merge, with the snoop one cycle later each time
        taken = controller.writes_taken;
        for (int i = 0; i < burst; i++) write_partial(line, chance(30));
        wait_taken(2000, "merge: writes");
        wait_mesh(offset);
        id = fabric.cpu_read(line);
        fabric.cpu_wait(id, 2000, data, poison);
        wait_done(2000, "merge");
        if (offset % 8 == 0)
          note($sformatf("merge: burst %0d offset %0d, %0d RspFwd %0d RspIGiveUp", burst, offset,
                         fabric.rspfwd_count, fabric.giveup_count));
      end
    wait_settled(3000, "merge");

    // A read of slow lines holds the tracker entries below 15, 31 and 47 in turn, so that the
    // merges and snoops run in the last entry of each group of 16.
    for (int group = 1; group < 4; group++) begin
      line_t page = 40'h0032_0000 + 40'h100 * group;
      line_t owned = page + 64;
      int    low = 16 * group - 1;
      note($sformatf("merge: snoops against merges in tracker entry %0d", low));
      for (int i = 0; i < low; i++) fabric.latency_line[page + i] = 2000;
      controller.read({page, 6'd0}, 64 * low);
      for (int offset = 0; offset < 16; offset++) begin
        int id;
        if (!fabric.owns(owned)) write_partial(owned, chance(20));
        wait_taken(2000, "merge: high entry");
        for (int n = 0; !fabric.owns(owned) && n < 2000; n++) wait_mesh(1);
        wait_mesh(16);
        write_partial(owned, chance(30));
        wait_taken(2000, "merge: high entry");
        wait_mesh(offset);
        id = fabric.cpu_read(owned);
        fabric.cpu_wait(id, 2000, data, poison);
      end
      note($sformatf("merge: entry %0d done, %0d RspFwd", low, fabric.rspfwd_count));
      wait_settled(4000, "merge: high entry");
    end

    // grants held in the mesh, so that snoops overtake them
    note("merge: snoops ahead of their grants");
    fabric.answer_delay_min = 0;
    fabric.answer_delay_max = 12;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 24; offset++) begin
        line_t first = 40'h0034_0000 + 64 * (24 * kind + offset);
        line_t second = first + 1;
        int    first_id, second_id;
        if (kind == 1) write_full(first, chance(30));
        else write_partial(first, chance(30));
        if (kind == 0) write_full(second, chance(30));
        else write_partial(second, chance(30));
        wait_taken(2000, "merge: fresh lines");
        wait_mesh(offset);
        first_id = fabric.cpu_read(first);
        second_id = fabric.cpu_read(second);
        fabric.cpu_wait(first_id, 2000, data, poison);
        fabric.cpu_wait(second_id, 2000, data, poison);
        wait_done(2000, "merge: fresh lines");
      end
    wait_settled(3000, "merge: fresh lines");
    note($sformatf("merge: %0d snoops reached the IOC ahead of their grants", fabric.snoops_ahead));
    if (fabric.snoops_ahead < 10) error("merge: too few snoops ahead of their grants");

    // The first write's RdOwn takes 240 mesh cycles, so the second write holds its grant without
    // being visible when the snoop comes. A read of slow lines holds the lower tracker entries, so
    // that the writes take higher entries in each round.
    note("merge: snoops against grants held behind an earlier write");
    fabric.answer_delay_max = 0;
    for (int round = 0; round < 9; round++) begin
      line_t  page = 40'h0038_0000 + 40'h100 * round;
      line_t  slow = page + 64;
      line_t  fast = page + 65;
      int     low = 6 * round;
      state_t previous;
      int     giveups, id;

      for (int i = 0; i < low; i++) fabric.latency_line[page + i] = 400;
      if (low > 0) controller.read({page, 6'd0}, 64 * low);

      // reuse one request tag, each time as soon as its grant has come
      for (int i = 0; i < 4; i++) begin
        write_full(page + 80 + i, chance(30));
        wait_taken(2000, "merge: writes behind a read");
        for (int n = 0; pending_count() != 0 && n < 2000; n++) wait_mesh(1);
      end

      fabric.latency_line[slow] = 240;
      previous = current(fast);
      giveups = fabric.giveup_count;
      write_partial(slow, chance(30));
      if (round % 2 == 0) write_full(fast, chance(30));
      else write_partial(fast, chance(30));
      wait_taken(2000, "merge: held grant");
      wait_mesh(80);
      id = fabric.cpu_read(fast);
      fabric.cpu_wait(id, 2000, data, poison);
      if (data != previous.data || poison != previous.poison)
        error($sformatf("merge: line %h visible before the earlier write to line %h", fast, slow));
      if (fabric.giveup_count != giveups + 1)
        error($sformatf("merge: %0d RspIGiveUp for a snoop of a granted write that waits", fabric.giveup_count - giveups));
      wait_settled(3000, "merge: held grant");
    end
    note($sformatf("merge: %0d RspFwd %0d RspIGiveUp", fabric.rspfwd_count, fabric.giveup_count));
  endtask

  // Snoop hits under line-rate writes

  task automatic test_snoop_latency();
    line_t stream_base = 40'h0040_0000;
    line_t owned_base = 40'h0048_0f00;
    int    positions[$];
    int    inbound, unused;
    note("snoop latency: partial writes inside a line-rate write stream");
    for (int i = 0; i < 1600; i++) begin
      if (i % 40 == 20) begin
        positions.push_back(i + positions.size());
        write_partial(owned_base + positions.size() % 16, chance(25));
      end
      write_full(stream_base + i);
    end
    fork
      measure(150, 1000, inbound, unused);
        // snoop the line of six partial writes ago, which the full inbound buffer has passed by then
      for (int k = 6; k < positions.size(); k++) begin
        for (int n = 0; controller.writes_taken <= positions[k] && n < 4000; n++) wait_mesh(1);
        void'(fabric.cpu_read(owned_base + (k - 5) % 16));
      end
    join
    wait_done(6000, "snoop latency");
    note($sformatf("snoop latency: %0d SnpData, longest %0d mesh cycles, write rate %0d per 1000 mesh cycles",
                   fabric.snpdata_count, fabric.snoop_latency_max, inbound));
    if (fabric.snpdata_count < 20) error("snoop latency: too few snoop hits to check the bound");
  endtask

  // Aliases and owned-line writebacks

  // Own 16 lines by partial writes, up to the cap, and give the last merge time to finish
  task automatic own_sixteen(line_t first);
    for (int i = 0; i < 16; i++) write_partial(first + i, chance(25));
    wait_taken(2000, "alias: 16 owned lines");
    for (int n = 0; !fabric.owns(first + 15) && n < 2000; n++) wait_mesh(1);
    wait_mesh(16);
  endtask

  task automatic test_alias();
    line_t line = 40'h0050_0400;
    line_t alias_line = line + 40'h1000;
    line_t other = 40'h0058_0000;
    int    requests;

    note("alias: partial write, then a write to its alias");
    write_partial(line);
    wait_owned(line, 2000, "alias: first write");
    write_partial(alias_line);
    wait_owned(alias_line, 3000, "alias: write to the alias");
    if (fabric.owns(line)) error("alias: the first line is still owned after its alias was written");

    note("alias: full-line write to an owned line");
    requests = fabric.received[REQ];
    write_full(alias_line);
    wait_done(2000, "alias: full-line write");
    wait_mesh(60);
    if (fabric.received[REQ] != requests) error("alias: a full-line write to an owned line sent a request");
    if (fabric.owns(alias_line)) error("alias: line still owned after a full-line write to it");

    note("alias: read of an alias of an owned line");
    write_partial(line, 1);
    wait_owned(line, 2000, "alias: partial write");
    controller.read({alias_line, 6'd8}, 40);
    controller.read({line, 6'd0}, 64);
    wait_done(3000, "alias: reads");

    note("alias: owned line held while 300 lines pass through the inbound buffer");
    write_partial(line);
    for (int i = 0; i < 300; i++) write_full(other + i);
    write_partial(line);
    controller.read({line, 6'd0}, 64);
    write_full(line);
    wait_done(4000, "alias: recycled buffer");

    note("alias: full-line write behind a partial write to one line with the tracker idle");
    wait_settled(3000, "alias: settle");
    write_partial(line);
    write_full(line);
    write_partial(alias_line);
    wait_done(3000, "alias: idle tracker");

    // repeat with fresh lines, so that the owned lines sit in other tracker entries each time
    for (int round = 0; round < 4; round++) begin
      line_t owned = other + 40'h800 + 40'h40 * round;
      note($sformatf("alias: more than 16 owned lines, round %0d", round));
      wait_settled(3000, "alias: settle");
      for (int i = 0; i < 20; i++) write_partial(owned + i);
      wait_done(3000, "alias: owned cap");
      wait_mesh(100);
      if (fabric.open_grants() > 16) error($sformatf("alias: %0d lines owned, above the cap of 16", fabric.open_grants()));
      for (int i = 0; i < 4; i++)
        if (fabric.owns(owned + i)) error($sformatf("alias: line %0d of 20 still owned, although owned longest", i));
      for (int i = 4; i < 20; i++)
        if (!fabric.owns(owned + i)) error($sformatf("alias: line %0d of 20 written back early", i));

      // ownership age, not the last write, picks the line to write back
      write_partial(owned + 4);
      write_partial(owned + 20);
      write_partial(owned + 21);
      wait_done(3000, "alias: owned cap again");
      wait_mesh(100);
      for (int i = 4; i < 6; i++)
        if (fabric.owns(owned + i)) error($sformatf("alias: line %0d of 22 still owned, although owned longest", i));
      for (int i = 6; i < 22; i++)
        if (!fabric.owns(owned + i)) error($sformatf("alias: line %0d of 22 written back early", i));
      if (round < 3) begin
        reg_write(CTRL, 1);
        wait_quiesced("alias: write back the owned lines");
        unquiesce();
      end
    end

    // The 17th owned line makes the IOC write back the line owned longest. The CPU read of that
    // line lands zero to three mesh cycles after the 17th line's data, so that its snoop comes
    // before the writeback starts, while it runs and after the WbData has left. A read of slow
    // lines holds the lower tracker entries, so that the owned lines sit in other entries.
    note("alias: snoops against a writeback over the cap");
    fabric.cpu_latency = 0;
    for (int round = 0; round < 12; round++) begin
      line_t   page = other + 40'h3000 + 40'h100 * round;
      line_t   owned = page + 64;
      int      low = 9 + 16 * (round / 4);
      int      offset = round % 4;
      state_t  want;
      data_t   data;
      poison_t poison;
      int      fills, id;
      reg_write(CTRL, 1);
      wait_quiesced("alias: write back the owned lines");
      unquiesce();

      for (int i = 0; i < low; i++) fabric.latency_line[page + i] = 400;
      controller.read({page, 6'd0}, 64 * low);
      own_sixteen(owned);

      fills = fabric.rdat_sent;
      write_partial(owned + 16);
      for (int n = 0; fabric.rdat_sent == fills && n < 2000; n++) wait_mesh(1);
      wait_mesh(offset);
      want = current(owned);
      id = fabric.cpu_read(owned);
      fabric.cpu_wait(id, 2000, data, poison);
      if (data != want.data || poison != want.poison)
        error($sformatf("alias: CPU read of line %h during its writeback returned old data", owned));
      wait_done(3000, "alias: writeback against a snoop");
    end
    fabric.cpu_latency = 4;

    // The RdOwn data of 40 more lines follows the 17th owned line's data cycle by cycle, so that
    // fills hold the line store's write register busy while the writeback waits for its read.
    note("alias: writeback over the cap under a stream of fills");
    begin
      line_t  owned = other + 40'h4000;
      line_t  stream = other + 40'h4100;
      longint start;
      int     fills, waited;
      reg_write(CTRL, 1);
      wait_quiesced("alias: write back the owned lines");
      unquiesce();
      own_sixteen(owned);

      fills = fabric.rdat_sent;
      write_partial(owned + 16);
      for (int i = 0; i < 40; i++) write_partial(stream + i);
      for (int n = 0; fabric.rdat_sent == fills && n < 2000; n++) wait_mesh(1);
      start = fabric.cycle;
      if (!fabric.owns(owned)) error("alias: the line owned longest left before the 17th line's data");
      while (fabric.owns(owned) && fabric.cycle < start + 200) wait_mesh(1);
      waited = int'(fabric.cycle - start);
      note($sformatf("alias: line owned longest written back %0d mesh cycles after the 17th line's data, %0d fills since",
                     waited, fabric.rdat_sent - fills));
      if (waited > FILL_STREAM_WRITEBACK)
        error($sformatf("alias: writeback over the cap took %0d mesh cycles under a stream of fills, limit %0d",
                        waited, FILL_STREAM_WRITEBACK));
      wait_settled(4000, "alias: stream of fills");
    end

    note("alias: idle writeback");
    wait_mesh(512 + 100);
    if (fabric.open_grants() != 0) error($sformatf("alias: %0d lines still owned after 612 idle mesh cycles", fabric.open_grants()));

    // again with reads in between, so that the owned lines sit in other tracker entries
    for (int round = 0; round < 4; round++) begin
      line_t owned = other + 40'h1000 + 40'h40 * round;
      note($sformatf("alias: idle writeback, round %0d", round));
      for (int i = 0; i < 16; i++) begin
        write_partial(owned + i, chance(25));
        controller.read({other + 40'h2000 + 40'h40 * round + i, 6'd0}, 64 * (1 + round));
      end
      wait_done(3000, "alias: idle writeback");
      wait_mesh(512 + 100);
      if (fabric.open_grants() != 0)
        error($sformatf("alias: %0d lines still owned after 612 idle mesh cycles", fabric.open_grants()));
    end
  endtask

  // Snoops during a read stream

  task automatic test_read_snoop();
    line_t owned_base = 40'h0060_0bb8;
    line_t read_base = 40'h0068_0000;
    int    unused, outbound;
    int    forwards;
    note("read snoop: 16 owned lines");
    for (int i = 0; i < 16; i++) write_partial(owned_base + i, chance(25));
    wait_owned(owned_base + 15, 3000, "read snoop: owned lines");
    for (int i = 0; i < 16; i++)
      if (!fabric.owns(owned_base + i)) error($sformatf("read snoop: line %h not owned", owned_base + i));

    note("read snoop: read stream with snoops");
    for (int i = 0; i < 24; i++) controller.read({read_base + 64 * i, 6'd0}, 4096);
    forwards = fabric.rspfwd_count;
    fork
      measure(100, 1000, unused, outbound);
      begin
        wait_mesh(120);
        for (int i = 0; i < 16; i++) begin
          void'(fabric.cpu_read(owned_base + i));
          wait_mesh(16);
        end
      end
    join
    note($sformatf("read snoop: %0d lines per 1000 mesh cycles with %0d snoop hits", outbound, fabric.rspfwd_count - forwards));
    if (fabric.rspfwd_count - forwards < 12) error("read snoop: too few snoop hits");
    if (outbound < 1000) error($sformatf("read snoop: read rate %0d below 1000 with snoops", outbound));
    wait_done(4000, "read snoop");
  endtask

  // Posted-write order

  task automatic test_producer_consumer();
    line_t   data_base = 40'h0070_0000;
    line_t   flag = 40'h0070_0100;
    line_t   other = 40'h0074_0000;
    data_t   data;
    poison_t poison;

    for (int i = 0; i < 8; i++) fabric.latency_line[data_base + i] = 64;
    fabric.latency_line[flag] = 32;
    // Hold each WbData in the mesh for 12 cycles and send a CPU read of the flag behind it, so
    // that the snoop misses while the flag's WbData is on its way.
    fabric.wdat_transit = 12;
    fabric.chase_lines.push_back(flag);

    for (int round = 1; round <= 4; round++) begin
      state_t  want;
      longint  limit;
      bit      seen = 0;
      note($sformatf("producer-consumer: round %0d", round));
      for (int i = 0; i < 8; i++)
        if (i % 2 == 0) write_full(data_base + i, round == 3);
        else write_partial(data_base + i);
      controller.write(flag, {480'(0), 32'(round)}, round % 2 == 1 ? 64'hff : FULL, 0);
      wait_taken(4000, "producer-consumer: requests");
      wait_io(4);
      want = current(flag);
      limit = fabric.cycle + 3000;
      while (!seen && fabric.cycle < limit) begin
        int id = fabric.cpu_read(flag);
        fabric.cpu_wait(id, 2000, data, poison);
        if (data == want.data) seen = 1;
        else wait_mesh(45);
      end
      if (!seen) error($sformatf("producer-consumer: the observer never saw flag %0d", round));
      for (int i = 0; i < 8; i++) begin
        int id = fabric.cpu_read(data_base + i);
        fabric.cpu_wait(id, 2000, data, poison);
        want = current(data_base + i);
        if (data != want.data || poison != want.poison)
          error($sformatf("producer-consumer: observer saw flag %0d but old data in line %0d", round, i));
      end
    end
    wait_settled(3000, "producer-consumer");
    note($sformatf("producer-consumer: %0d snoops answered RspI while the WbData was in the mesh", fabric.rspi_waits));
    if (fabric.rspi_waits == 0) error("producer-consumer: no snoop met a WbData in the mesh");

    // A second write to a line whose WbData is still in the mesh makes the home recall the old
    // grant while the IOC waits for the new one.
    note("producer-consumer: a write behind its own WbData in the mesh");
    fabric.wdat_transit = 48;
    for (int i = 0; i < 8; i++) begin
      int sent = fabric.wbdata_sent;
      write_full(other + 32 + i);
      for (int n = 0; fabric.wbdata_sent == sent && n < 2000; n++) wait_mesh(1);
      if (i % 2 == 0) write_full(other + 32 + i);
      else write_partial(other + 32 + i);
      wait_settled(3000, "write behind its WbData");
    end
    note($sformatf("producer-consumer: %0d recalls ended by their WbData before the response", fabric.recalls_dropped));
    if (fabric.recalls_dropped < 4) error("producer-consumer: too few recalls met a newer request");
    fabric.wdat_transit = 12;

    note("producer-consumer: reads behind posted writes");
    fabric.latency_line[other] = 64;
    fabric.latency_line[other + 1] = 64;
    for (int i = 0; i < 6; i++) begin
      write_partial(other);
      controller.read({other + 2 + i, 6'd0}, 64);
      controller.read({other, 6'd0}, 64);
      write_full(other + 1);
      controller.read({other + 8 + i, 6'd4}, 100);
      controller.read({other + 1, 6'd0}, 64);
      wait_done(3000, "reads behind writes");
    end
  endtask

  // Multi-line reads

  task automatic test_multiline_read();
    line_t page = 40'h0080_0000;
    line_t poisoned = 40'h5080_0000;
    fabric.latency_min = 32;
    fabric.latency_max = 48;
    controller.ready_pct = 60;

    note("multi-line read: a read spanning an owned line");
    controller.write(page + 2, random_line(), 64'h0000_0000_00ff_ff00, 1);
    wait_owned(page + 2, 2000, "multi-line: owned line");
    controller.read({page, 6'd0}, 256);
    controller.read({page, 6'd17}, 200);
    controller.read({page + 2, 6'd20}, 1);
    controller.read({page + 2, 6'd40}, 1);
    controller.read({page + 2, 6'd0}, 64);
    wait_done(3000, "multi-line: reads");

    note("multi-line read: 4 KB with three owned lines");
    write_partial(page + 64 + 5, 1);
    write_partial(page + 64 + 20);
    write_partial(page + 64 + 40, 1);
    wait_owned(page + 64 + 40, 2000, "multi-line: owned lines");
    controller.read({page + 64, 6'd0}, 4096);
    controller.read({page + 64, 6'd48}, 4096 - 48);
    wait_done(4000, "multi-line: 4 KB");

    note("multi-line read: poisoned memory at chunk edges");
    for (int i = 0; i < 16; i++) begin
      controller.read({poisoned + 3 * i, 6'd15}, 2);
      controller.read({poisoned + 3 * i, 6'd16}, 16);
      controller.read({poisoned + 3 * i, 6'd47}, 17 + i);
    end
    wait_done(4000, "multi-line: poison");

    note("multi-line read: a read then a write of the same line");
    fabric.latency_line[page + 200] = 48;
    controller.read({page + 200, 6'd0}, 128);
    write_full(page + 200);
    controller.read({page + 200, 6'd0}, 64);
    controller.read({page + 200, 6'd0}, 64);
    wait_done(3000, "multi-line: read then write");

    note("multi-line read: random lengths");
    for (int i = 0; i < 60; i++) begin
      line_t     line = page + 256 + random_range(0, 127);
      bit [45:0] address = {line, 6'(random32())};
      int        length = random_range(1, 1024);
      if (length > 4096 - int'(address[11:0])) length = 4096 - int'(address[11:0]);
      if (chance(25)) write_partial(line + random_range(0, 8), chance(30));
      controller.read(address, length);
    end
    wait_done(8000, "multi-line: random");
  endtask

  // Unaligned write stream

  task automatic test_unaligned_write();
    line_t base = 40'h0090_0000;
    int    taken, rate;
    note("unaligned write: 24 writes of 4 KB at offset 32");
    for (int w = 0; w < 24; w++) begin
      controller.write(base + 64 * w, random_line(), 64'hffff_ffff_0000_0000, 0);
      for (int i = 1; i < 64; i++) write_full(base + 64 * w + i);
      controller.write(base + 64 * w + 64, random_line(), 64'h0000_0000_ffff_ffff, 0);
    end
    wait_mesh(300);
    taken = controller.writes_taken;
    wait_mesh(1000);
    rate = controller.writes_taken - taken;
    $display("FIGURE unaligned_lines_per_kcycle %0d", rate);
    if (rate < 900) error($sformatf("unaligned write: %0d lines per 1000 mesh cycles", rate));
    wait_done(6000, "unaligned write");
    controller.read({base, 6'd32}, 4096 - 32);
    controller.read({base + 64, 6'd0}, 32);
    controller.read({base + 64 * 23, 6'd32}, 4096 - 32);
    controller.read({base + 64 * 24, 6'd0}, 64);
    wait_done(4000, "unaligned write: read back");
  endtask

  // io reset

  task automatic test_io_reset();
    line_t base = 40'h00a0_0000;
    for (int round = 0; round < 3; round++) begin
      int hold = 3 + 30 * round;
      base = 40'h00a0_0000 + 40'h400 * round;
      for (int i = 0; i < 8; i++) fabric.latency_line[base + i] = 60;

      note($sformatf("io reset: partial writes and reads outstanding, reset %0d io cycles after the last request", hold));
      for (int i = 0; i < 8; i++) write_partial(base + i, chance(30));
      for (int i = 0; i < 4; i++) controller.read_with_tag({base + 16 + 8 * i, 6'd0}, 512, 10'(40 + i), 16'h00aa);
      for (int i = 0; i < 8; i++) write_full(base + 64 + i);
      controller.read({base + 3, 6'd0}, 64);
      wait_taken(4000, "io reset: requests");
      controller.ready_pct = 0;
      controller.pause = 1;
      wait_io(hold);

      clocks.rst_io_n = 0;
      drop_completions();
      wait_io(20);
      clocks.rst_io_n = 1;
      // first request after the reset, with the tag of a dropped read
      controller.read_with_tag({base + 200, 6'd4}, 70, 10'd41, 16'h00aa);
      for (int i = 0; i < 8; i++) write_partial(base + i);
      write_full(base + 100);
      controller.read({base, 6'd0}, 512);
      controller.ready_pct = 100;
      controller.pause = 0;
      wait_done(4000, "io reset");
      expect_errors(IO_RESET, "io reset in mid-traffic");
    end

    // The controller holds io_out_ready low, so the completions of a read wait in the outbound
    // buffer when the reset comes. The IOC drops the queued beats one an io cycle before it takes
    // requests again, so a queue much longer than 40 beats would overrun the 64 io cycles.
    for (int round = 0; round < 4; round++) begin
      line_t page = 40'h00a8_0000 + 40'h100 * round;
      int    closed_cycles, fills;
      int    lines = 16 + 8 * round;
      note($sformatf("io reset: %0d completion beats queued", lines));
      controller.ready_pct = 0;
      fills = fabric.rdat_sent;
      controller.read({page, 6'd0}, 64 * lines);
      wait_taken(4000, "io reset: queued reads");
      for (int n = 0; fabric.rdat_sent - fills < lines && n < 2000; n++) wait_mesh(1);
      wait_mesh(20);

      clocks.rst_io_n = 0;
      drop_completions();
      wait_io(20);
      clocks.rst_io_n = 1;
      for (closed_cycles = 0; io_in_ready !== 1'b1 && closed_cycles <= 64; closed_cycles++) wait_io(1);
      if (closed_cycles > 64) error("io reset: io_in_ready still 0 64 io cycles after the reset ended");
      controller.ready_pct = 100;
      controller.read({page + 8, 6'd0}, 256);
      write_partial(page + 9);
      controller.read({page + 9, 6'd0}, 64);
      wait_done(4000, "io reset: after queued reads");
      expect_errors(IO_RESET, "io reset with completions queued");
    end

    note("io reset: while quiesced");
    quiesce("io reset");
    clocks.rst_io_n = 0;
    wait_io(20);
    clocks.rst_io_n = 1;
    wait_io(40);
    expect_errors(0, "io reset while quiesced");
    unquiesce();
    write_partial(base + 5);
    controller.read({base + 5, 6'd0}, 64);
    wait_done(3000, "io reset: after the quiesced reset");
  endtask

  // Mesh and register resets

  task automatic test_mesh_reg_reset();
    line_t     base = 40'h00b0_0000;
    bit [31:0] data;
    int        writes_after, beats_after, beats_at_reset, snoops_after, snoops_at_reset;
    check_counters = 0;
    fabric.latency_min = 36;
    fabric.latency_max = 44;

    for (int round = 0; round < 3; round++) begin
      int hold = 12 + 30 * round;
      base = 40'h00b0_0000 + 40'h400 * round;
      note($sformatf("mesh reset: traffic outstanding, reset %0d mesh cycles after the last request", hold));
      for (int i = 0; i < 6; i++) write_partial(base + i);
      wait_done(2000, "mesh reset: owned lines");
      for (int i = 0; i < 20; i++) write_full(base + 16 + i);
      for (int i = 0; i < 6; i++) write_partial(base + 48 + i);
      for (int i = 0; i < 3; i++) controller.read({base + 64 + 8 * i, 6'd0}, 512);
      wait_taken(4000, "mesh reset: requests");
      controller.ready_pct = 0;
      controller.pause = 1;
      wait_mesh(hold);

      clocks.rst_mesh_n = 0;
      drop_completions();
      wait_mesh(24);
      clocks.rst_mesh_n = 1;
      // first requests after the reset
      controller.read({base + 64, 6'd0}, 256);
      write_partial(base + 2);
      write_full(base + 17);
      controller.read({base + 2, 6'd0}, 64);
      controller.ready_pct = 100;
      controller.pause = 0;
      wait_done(4000, "mesh reset");
      expect_errors(MESH_RESET, "mesh reset in mid-traffic");
    end

    note("register reset: traffic running");
    fabric.snoop_targets.delete();
    for (int i = 0; i < 8; i++) fabric.snoop_targets.push_back(base + 128 + i);
    fabric.snoop_every = 31;
    for (int i = 0; i < 300; i++)
      case (random_range(0, 2))
        0: write_full(base + 128 + random_range(0, 15));
        1: write_partial(base + 128 + random_range(0, 15), chance(20));
        default: controller.read({base + 128 + random_range(0, 15), 6'd0}, random_range(1, 256));
      endcase
    wait_mesh(150);
    @(negedge clk_reg);
    clocks.rst_reg_n = 0;
    beats_at_reset = controller.beats_done;
    snoops_at_reset = snoops_answered();
    repeat (10) @(negedge clk_reg);
    clocks.rst_reg_n = 1;
    writes_after = controller.writes_taken;
    snoops_after = snoops_answered();
    fork
      begin
        // access in the first reg cycle after the reset
        registers.start(0, PARAM, 0, data);
        registers.stop();
        if (data[6:0] != depth) error($sformatf("register reset: PARAM reads %h in the first access after the reset", data));
        expect_reg(CTRL, 32'h1, 0, "CTRL after a register reset");
        expect_reg(MODE, 32'h1, 0, "MODE after a register reset");
        expect_reg(ERROR, 32'h1f, 0, "ERROR after a register reset");
      end
      begin
        // a beat that leaves up to five reg cycles after the reset rises may go uncounted
        repeat (6) @(negedge clk_reg);
        beats_after = controller.beats_done;
      end
    join
    wait_done(6000, "register reset");
    fabric.snoop_every = 0;
    wait_settled(3000, "register reset");
    wait_mesh(200);
    reg_read(LINES_IN, data);
    if (data < controller.writes_taken - writes_after || data > controller.writes_taken)
      error($sformatf("LINES_IN reads %0d after a register reset, %0d writes since", data, controller.writes_taken - writes_after));
    reg_read(LINES_OUT, data);
    if (data < controller.beats_done - beats_after || data > controller.beats_done - beats_at_reset)
      error($sformatf("LINES_OUT reads %0d after a register reset, %0d to %0d beats since", data,
                      controller.beats_done - beats_after, controller.beats_done - beats_at_reset));
    reg_read(SNOOPS, data);
    if (data < snoops_answered() - snoops_after || data > snoops_answered() - snoops_at_reset)
      error($sformatf("SNOOPS reads %0d after a register reset, %0d to %0d answered since", data,
                      snoops_answered() - snoops_after, snoops_answered() - snoops_at_reset));
  endtask

  // Mode switches

  // Withhold the credits of each output channel and count what the IOC sends on what it holds
  task automatic credit_probe(string place);
    line_t base = 40'h00d0_0000 + 40'(fabric.cycle[15:0]) * 64;
    int    held, wbdata;
    note($sformatf("%s: credit counts", place));
    wait_settled(3000, {place, ": settle"});

    held = fabric.ioc_credits[REQ];
    fabric.withhold[REQ] = 1;
    fabric.clear_counts();
    for (int i = 0; i < 40; i++) write_full(base + i);
    wait_mesh(150);
    if (fabric.received[REQ] != held)
      error($sformatf("%s: IOC sent %0d requests on %0d request credits", place, fabric.received[REQ], held));

    held = fabric.ioc_credits[WDAT];
    fabric.withhold[WDAT] = 1;
    fabric.withhold[REQ] = 0;
    wbdata = fabric.wbdata_count;
    wait_mesh(200);
    if (fabric.wbdata_count - wbdata != held - 4)
      error($sformatf("%s: IOC sent %0d WbData on %0d write data credits", place, fabric.wbdata_count - wbdata, held));
    fabric.withhold[WDAT] = 0;
    wait_settled(3000, {place, ": writes"});

    for (int i = 0; i < 10; i++) write_partial(base + 64 + i);
    wait_owned(base + 64 + 9, 2000, {place, ": owned lines"});
    held = fabric.ioc_credits[RSP];
    fabric.withhold[RSP] = 1;
    fabric.clear_counts();
    for (int i = 0; i < 10; i++) void'(fabric.cpu_read(base + 64 + i));
    wait_mesh(150);
    if (fabric.received[RSP] != held)
      error($sformatf("%s: IOC sent %0d snoop responses on %0d response credits", place, fabric.received[RSP], held));
    fabric.withhold[RSP] = 0;
    wait_settled(3000, {place, ": snoops"});
  endtask

  task automatic traffic(line_t base, int count);
    for (int i = 0; i < count; i++)
      case (random_range(0, 3))
        0: write_full(base + random_range(0, 63));
        1: write_partial(base + random_range(0, 63), chance(20));
        default: begin
          bit [45:0] address = {base + random_range(0, 63), 6'(random32())};
          int        length = random_range(1, 512);
          if (length > 4096 - int'(address[11:0])) length = 4096 - int'(address[11:0]);
          controller.read(address, length);
        end
      endcase
  endtask

  task automatic switch_mode(bit target, string place);
    bit [31:0] status;
    int        taken;
    note($sformatf("%s: switch to %s", place, target ? "HALF" : "FULL"));
    reg_write(MODE, target);
    expect_errors(MODE_IGNORED, {place, ": MODE write before quiesce"});

    // snoops until QUIESCED
    reg_write(CTRL, 1);
    wait_quiesced(place);
    fabric.snoop_every = 0;
    wait_mesh(20);
    quiesce(place);

    fabric.quiet = 1;
    reg_write(MODE, target);
    for (int n = 0; ; n++) begin
      reg_read(STATUS, status);
      if (status[2:1] == {target, target}) break;
      if (n > 100) begin
        error($sformatf("%s: MODE_STATUS %b never matched MODE %0d", place, status[2:1], target));
        break;
      end
    end
    half = target;
    fabric.quiet = 0;
    expect_reg(MODE, 32'h1, target, {place, ": MODE"});
    expect_reg(STATUS, 32'h1, 1, {place, ": QUIESCED after the switch"});
    expect_errors(0, {place, ": switch"});
    wait_mesh(10);
    fabric.check_quiesced({place, ": after the switch"});

    // request while quiesced
    taken = controller.reads_taken;
    controller.read({40'h00c0_0000, 6'd0}, 64);
    wait_io(40);
    if (controller.reads_taken != taken) error($sformatf("%s: request taken while quiesced", place));
    unquiesce();
    wait_done(8000, {place, ": first request"});
    credit_probe(place);
  endtask

  task automatic test_mode_switch();
    bit [31:0] data;
    line_t     base = 40'h00c0_1000;
    fabric.snoop_targets.delete();
    for (int i = 0; i < 64; i++) fabric.snoop_targets.push_back(base + i);

    for (int round = 0; round < 2; round++) begin
      for (int target = 1; target >= 0; target--) begin
        string place = $sformatf("mode switch %0d", 2 * round + 2 - target);
        fabric.snoop_every = 19;
        traffic(base, 120);
        wait_mesh(300);
        switch_mode(target[0], place);
        traffic(base, 60);
        wait_done(8000, {place, ": traffic"});
      end
    end

    note("mode switch: register reset in HALF");
    switch_mode(1, "mode switch 5");
    fabric.snoop_every = 19;
    traffic(base, 120);
    wait_mesh(100);
    check_counters = 0;
    @(negedge clk_reg);
    clocks.rst_reg_n = 0;
    repeat (10) @(negedge clk_reg);
    clocks.rst_reg_n = 1;
    expect_reg(MODE, 32'h1, 1, "MODE after a register reset in HALF");
    expect_reg(STATUS, 32'h6, 32'h6, "MODE_STATUS after a register reset in HALF");
    expect_reg(CTRL, 32'h1, 0, "CTRL after a register reset in HALF");
    wait_done(8000, "register reset in HALF");
    fabric.snoop_every = 0;
    reg_write(CTRL, 1);
    wait_quiesced("quiesce after a register reset");
    repeat (20) begin
      reg_read(STATUS, data);
      if (data[2:1] != 2'b11) error($sformatf("a quiesce after a register reset moved a clock switch (STATUS %h)", data));
    end
    unquiesce();
    traffic(base, 60);
    wait_done(8000, "HALF after a register reset");
  endtask

  // Scan mode

  // The mission clocks keep running, so a domain left on one of them also trips the models' edge checks
  task automatic test_scan_clock();
    line_t   base = 40'h00e0_0000;
    data_t   data;
    poison_t poison;
    int      id;

    // write and read lines
    note("scan clock: writes and reads with every domain on tclk");
    for (int i = 0; i < 8; i++) write_full(base + i, chance(20));
    for (int i = 0; i < 4; i++) write_partial(base + 16 + i, chance(20));
    controller.read({base, 6'd0}, 512);
    controller.read({base + 16, 6'd8}, 200);
    wait_done(2000, "scan clock: traffic");

    // snoop an owned line
    note("scan clock: snoop of an owned line");
    wait_owned(base + 19, 2000, "scan clock: owned line");
    id = fabric.cpu_read(base + 19);
    fabric.cpu_wait(id, 2000, data, poison);

    // quiesce and read the registers back
    quiesce("scan clock");
    expect_reg(CTRL, 32'h1, 1, "CTRL.QUIESCE in scan mode");
    expect_reg(STATUS, 32'h1, 1, "QUIESCED in scan mode");
    expect_reg(LINES_IN, '1, controller.writes_taken, "LINES_IN in scan mode");
    expect_reg(LINES_OUT, '1, controller.beats_done, "LINES_OUT in scan mode");
    expect_reg(SNOOPS, '1, snoops_answered(), "SNOOPS in scan mode");
    unquiesce();
    note($sformatf("scan clock: %0d writes, %0d completion beats, %0d snoops on tclk",
                   controller.writes_taken, controller.beats_done, snoops_answered()));
  endtask

  // Test selection

  function automatic int name_seed(string name);
    int value = 0;
    for (int i = 0; i < name.len(); i++) value = value * 31 + name[i];
    return value;
  endfunction

  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed ^ name_seed(test_name));
    note($sformatf("test %s, seed %0d, mesh period %0.3f ns", test_name, seed, clocks.mesh_period));

    // Set scan_mode ahead of the power-up reset and hold it, because it is a static input
    scan_mode = test_name == "scan_clock";
    power_up();
    case (test_name)
      "workload":          test_workload();
      "random":            test_random();
      "merge_snoop":       test_merge_snoop();
      "snoop_latency":     test_snoop_latency();
      "alias":             test_alias();
      "read_snoop":        test_read_snoop();
      "producer_consumer": test_producer_consumer();
      "multiline_read":    test_multiline_read();
      "unaligned_write":   test_unaligned_write();
      "io_reset":          test_io_reset();
      "mesh_reg_reset":    test_mesh_reg_reset();
      "mode_switch":       test_mode_switch();
      "scan_clock":        test_scan_clock();
      default:             error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #400000;
    error("watchdog: the run did not finish in 400 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

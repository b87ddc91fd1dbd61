// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam bit [7:0] CTRL      = 8'h00;
  localparam bit [7:0] MODE      = 8'h04;
  localparam bit [7:0] STATUS    = 8'h08;
  localparam bit [7:0] ERROR     = 8'h0c;
  localparam bit [7:0] LINES_IN  = 8'h10;
  localparam bit [7:0] LINES_OUT = 8'h14;
  localparam bit [7:0] SNOOPS    = 8'h18;
  localparam bit [7:0] PARAM     = 8'h1c;

  // Hold the resets for eight cycles of the slowest selected clock (clk_reg)
  localparam int RESET_REG_CYCLES = 8;
  localparam int IDLE_MESH_CYCLES = 400;

  // A domain is checked from this rising edge after its reset port falls: two synchronizer
  // stages, then one edge for the synchronous reset to reach the output flops.
  localparam int ACTED_EDGES = 3;

  // clocks, and the resets unknown until the power-up reset
  logic clk_mesh, clk_mesh_half, clk_io_g5, clk_io_g4, clk_reg, tclk;
  logic rst_mesh_n, rst_io_n, rst_reg_n;

  tb_clocks clocks (.*);

  // idle inputs
  logic         reg_req = 0;
  logic         reg_wr = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;

  wire  [15:0]  scan_out;
  wire          io_in_ready, io_out_valid;
  wire  [127:0] io_out_hdr;
  wire  [511:0] io_out_data;
  wire          mesh_req_valid, mesh_snp_credit, mesh_rsp_valid, mesh_cmp_credit;
  wire          mesh_wdat_valid, mesh_rdat_credit;
  wire  [2:0]   mesh_req_opcode;
  wire  [39:0]  mesh_req_addr;
  wire  [5:0]   mesh_req_tag;
  wire  [1:0]   mesh_rsp_opcode, mesh_wdat_opcode;
  wire  [7:0]   mesh_rsp_id, mesh_wdat_id;
  wire  [511:0] mesh_wdat_data;
  wire  [3:0]   mesh_wdat_poison;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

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
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out),
    .io_in_valid      (1'b0),
    .io_in_ready      (io_in_ready),
    .io_in_hdr        (128'd0),
    .io_in_data       (512'd0),
    .io_in_be         (64'd0),
    .io_out_valid     (io_out_valid),
    .io_out_ready     (1'b1),
    .io_out_hdr       (io_out_hdr),
    .io_out_data      (io_out_data),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_opcode  (mesh_req_opcode),
    .mesh_req_addr    (mesh_req_addr),
    .mesh_req_tag     (mesh_req_tag),
    .mesh_req_credit  (1'b0),
    .mesh_snp_valid   (1'b0),
    .mesh_snp_opcode  (2'd0),
    .mesh_snp_addr    (40'd0),
    .mesh_snp_id      (8'd0),
    .mesh_snp_credit  (mesh_snp_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_opcode  (mesh_rsp_opcode),
    .mesh_rsp_id      (mesh_rsp_id),
    .mesh_rsp_credit  (1'b0),
    .mesh_cmp_valid   (1'b0),
    .mesh_cmp_opcode  (2'd0),
    .mesh_cmp_tag     (6'd0),
    .mesh_cmp_id      (8'd0),
    .mesh_cmp_credit  (mesh_cmp_credit),
    .mesh_wdat_valid  (mesh_wdat_valid),
    .mesh_wdat_opcode (mesh_wdat_opcode),
    .mesh_wdat_data   (mesh_wdat_data),
    .mesh_wdat_poison (mesh_wdat_poison),
    .mesh_wdat_id     (mesh_wdat_id),
    .mesh_wdat_credit (1'b0),
    .mesh_rdat_valid  (1'b0),
    .mesh_rdat_data   (512'd0),
    .mesh_rdat_poison (4'd0),
    .mesh_rdat_tag    (6'd0),
    .mesh_rdat_id     (8'd0),
    .mesh_rdat_credit (mesh_rdat_credit),
    .reg_req          (reg_req),
    .reg_wr           (reg_wr),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata)
  );

  int unknown_count;
  int mesh_edges, io_edges, reg_edges;
  int mesh_checked, io_checked, reg_checked;

  task automatic report_unknown(string domain, string name, logic value);
    unknown_count++;
    if (unknown_count <= 20)
      $error("%0.3f ns: %s output %s is %b", $realtime, domain, name, value);
  endtask

  // Count the rising edges of each domain's FULL source from the reset ports' fall
  always @(posedge clk_mesh) if (rst_mesh_n !== 1'bx) mesh_edges++;
  always @(posedge clk_io_g5) if (rst_io_n !== 1'bx) io_edges++;
  always @(posedge clk_reg) if (rst_reg_n !== 1'bx) reg_edges++;

  // Sample the control outputs in the middle of every cycle of their domain
  always @(negedge clk_mesh) begin
    if (mesh_edges >= ACTED_EDGES) begin
      mesh_checked++;
      if ($isunknown(mesh_req_valid))   report_unknown("mesh", "mesh_req_valid", mesh_req_valid);
      if ($isunknown(mesh_rsp_valid))   report_unknown("mesh", "mesh_rsp_valid", mesh_rsp_valid);
      if ($isunknown(mesh_wdat_valid))  report_unknown("mesh", "mesh_wdat_valid", mesh_wdat_valid);
      if ($isunknown(mesh_snp_credit))  report_unknown("mesh", "mesh_snp_credit", mesh_snp_credit);
      if ($isunknown(mesh_cmp_credit))  report_unknown("mesh", "mesh_cmp_credit", mesh_cmp_credit);
      if ($isunknown(mesh_rdat_credit)) report_unknown("mesh", "mesh_rdat_credit", mesh_rdat_credit);
    end
  end

  always @(negedge clk_io_g5) begin
    if (io_edges >= ACTED_EDGES) begin
      io_checked++;
      if ($isunknown(io_in_ready))  report_unknown("io", "io_in_ready", io_in_ready);
      if ($isunknown(io_out_valid)) report_unknown("io", "io_out_valid", io_out_valid);
    end
  end

  always @(negedge clk_reg) begin
    if (reg_edges >= ACTED_EDGES) begin
      reg_checked++;
      if ($isunknown(reg_ack)) report_unknown("reg", "reg_ack", reg_ack);
    end
  end

  // One access on the register port, started at a falling edge of clk_reg
  task automatic access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data);
    @(negedge clk_reg);
    reg_req   = 1;
    reg_wr    = write;
    reg_addr  = address;
    reg_wdata = data;
    for (int n = 0; n < 16; n++) begin
      @(posedge clk_reg);
      #0.001;
      if (reg_ack === 1'b1) break;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) $error("access to %h not acknowledged", address);
    else if (!write && $isunknown(reg_rdata)) $error("read of %h returned %h", address, reg_rdata);
    @(negedge clk_reg);
    reg_req = 0;
    reg_wr  = 0;
  endtask

  task automatic read(bit [7:0] address, string name);
    bit [31:0] data;
    access(0, address, 0, data);
    $display("xcheck: read %s %h", name, data);
  endtask

  task automatic write(bit [7:0] address, bit [31:0] data, string name);
    bit [31:0] unused;
    access(1, address, data, unused);
    $display("xcheck: write %s %h", name, data);
  endtask

  initial begin
    bit [31:0] status;

    $display("xcheck: resets low for %0d cycles of clk_reg", RESET_REG_CYCLES);
    clocks.power_up(RESET_REG_CYCLES);
    $display("xcheck: resets released at %0.3f ns", $realtime);

    // idle
    repeat (IDLE_MESH_CYCLES) @(posedge clk_mesh);
    $display("xcheck: %0d idle mesh cycles done, %0d unknown so far", IDLE_MESH_CYCLES, unknown_count);

    // read every register, quiesce, and write MODE in and out of quiesce
    read(CTRL, "CTRL");
    read(MODE, "MODE");
    read(STATUS, "STATUS");
    read(ERROR, "ERROR");
    read(LINES_IN, "LINES_IN");
    read(LINES_OUT, "LINES_OUT");
    read(SNOOPS, "SNOOPS");
    read(PARAM, "PARAM");
    write(CTRL, 1, "CTRL");
    for (int n = 0; n < 50; n++) begin
      access(0, STATUS, 0, status);
      if (status[0] === 1'b1) break;
    end
    $display("xcheck: STATUS %h after the quiesce", status);
    if (status[0] !== 1'b1) $error("QUIESCED not set after 50 polls");
    write(MODE, 0, "MODE");
    write(CTRL, 0, "CTRL");
    write(MODE, 1, "MODE");
    read(ERROR, "ERROR");
    write(ERROR, 32'h1f, "ERROR");
    read(ERROR, "ERROR");
    repeat (20) @(posedge clk_mesh);

    $display("xcheck: checked %0d mesh, %0d io and %0d reg cycles, %0d unknown outputs",
             mesh_checked, io_checked, reg_checked, unknown_count);
    if (unknown_count == 0) $display("XCHECK PASS");
    else begin
      $error("%0d unknown control outputs after reset", unknown_count);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

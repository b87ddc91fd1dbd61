// Mode switching simulation

`timescale 1ns/1ps

module switch_tb;

  localparam bit [7:0] CTRL   = 8'h00;
  localparam bit [7:0] MODE   = 8'h04;
  localparam bit [7:0] STATUS = 8'h08;
  localparam bit [7:0] ERROR  = 8'h0c;

  // channel indexes, outputs then inputs of the IOC
  localparam int REQ  = 0;
  localparam int RSP  = 1;
  localparam int WDAT = 2;
  localparam int SNP  = 0;
  localparam int CMP  = 1;
  localparam int RDAT = 2;
  localparam int INPUT_DEPTH = 4;
  localparam int LATENCY = 32;

  // opcodes
  localparam bit [2:0] OP_RDCUR      = 3'd1;
  localparam bit [2:0] OP_RDOWN      = 3'd2;
  localparam bit [2:0] OP_INVOWN     = 3'd3;
  localparam bit [1:0] OP_SNPINV     = 2'd1;
  localparam bit [1:0] OP_RSPI       = 2'd1;
  localparam bit [1:0] OP_RSPFWD     = 2'd2;
  localparam bit [1:0] OP_RSPIGIVEUP = 2'd3;
  localparam bit [1:0] OP_GNTE       = 2'd1;
  localparam bit [1:0] OP_WBDATA     = 2'd1;
  localparam bit [1:0] OP_SNPDATA    = 2'd2;

  // The shortest legal pulse at a switch output is half the period of its faster source
  localparam realtime MESH_MIN_PULSE = 0.588;
  localparam realtime IO_MIN_PULSE   = 0.500;

  // Keep the written lines in a window, so that reads find recent data and no line is rewritten
  // while an earlier write to it can still be in flight
  localparam bit [39:0] LINE_BASE = 40'h00_4000_0000;
  localparam int        LINE_WINDOW = 4096;

  // Partial writes go to a pool of lines outside the window, which the IOC owns across each
  // quiesce point and the home snoops after each switch. Their low 12 bits differ, so that no
  // two pool lines alias each other.
  localparam bit [39:0] POOL_BASE = 40'h00_4800_0000;
  localparam int        POOL_LINES = 8;
  localparam int        SNPDATA_LIMIT = 6;

  typedef bit [39:0]  line_t;
  typedef bit [511:0] data_t;

  typedef struct {
    bit [127:0] header;
    data_t      data;
    bit [63:0]  be;
  } request_t;

  typedef struct {
    line_t line;
    data_t data;
    int    serial;
  } write_t;

  typedef struct {
    data_t     data;
    bit [63:0] be;
    bit        ep;
  } partial_t;

  typedef struct {
    bit [9:0]  tag;
    bit [15:0] rid;
    line_t     line;
    data_t     data;
  } read_t;

  typedef struct {
    longint   deliver;
    bit [2:0] opcode;
    line_t    line;
    bit [5:0] tag;
  } answer_t;

  typedef struct {
    longint   deliver;
    line_t    line;
    bit [7:0] id;
  } snoop_t;

  typedef bit [3:0] poison_t;

  // ---------------------------------------------------------------------
  // clocks and resets

  logic clk_mesh, clk_mesh_half, clk_io_g5, clk_io_g4, clk_reg, tclk;
  logic rst_mesh_n, rst_io_n, rst_reg_n;
  bit   half;

  tb_clocks clocks (.*);

  // ---------------------------------------------------------------------
  // design

  logic         io_in_valid = 0;
  logic [127:0] io_in_hdr = 0;
  logic [511:0] io_in_data = 0;
  logic [63:0]  io_in_be = 0;
  logic         io_out_ready = 1;
  logic         mesh_req_credit = 0, mesh_rsp_credit = 0, mesh_wdat_credit = 0;
  logic         mesh_snp_valid = 0;
  logic [1:0]   mesh_snp_opcode = 0;
  logic [39:0]  mesh_snp_addr = 0;
  logic [7:0]   mesh_snp_id = 0;
  logic         mesh_cmp_valid = 0;
  logic [1:0]   mesh_cmp_opcode = 0;
  logic [5:0]   mesh_cmp_tag = 0;
  logic [7:0]   mesh_cmp_id = 0;
  logic         mesh_rdat_valid = 0;
  logic [511:0] mesh_rdat_data = 0;
  logic [3:0]   mesh_rdat_poison = 0;
  logic [5:0]   mesh_rdat_tag = 0;
  logic [7:0]   mesh_rdat_id = 0;
  logic         reg_req = 0, reg_wr = 0;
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

  // The switch outputs: the NAND3 that joins the sources in a netlist, the module port in the RTL
`ifdef NETLIST
  wire mesh_root = dut.\u_mesh_ckmux.u_gate_out .Y;
  wire io_root   = dut.\u_io_ckmux.u_gate_out .Y;
`else
  wire mesh_root = dut.u_mesh_ckmux.clk_out;
  wire io_root   = dut.u_io_ckmux.clk_out;
`endif

  // ---------------------------------------------------------------------
  // failures

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $error("%0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------
  // pulse widths at the switch outputs

  bit      measuring;
  realtime mesh_last_change, io_last_change;
  realtime mesh_min_high = 1e9, mesh_min_low = 1e9, io_min_high = 1e9, io_min_low = 1e9;
  realtime mesh_max_low, io_max_low;
  longint  mesh_pulses, io_pulses;

  always @(mesh_root) begin
    automatic realtime width = $realtime - mesh_last_change;
    if (measuring) begin
      if ($isunknown(mesh_root)) fail("mesh switch output unknown");
      else begin
        mesh_pulses++;
        if (mesh_root == 1'b0 && width < mesh_min_high) mesh_min_high = width;
        if (mesh_root == 1'b1 && width < mesh_min_low) mesh_min_low = width;
        if (mesh_root == 1'b1 && width > mesh_max_low) mesh_max_low = width;
        if (width < MESH_MIN_PULSE - 0.0005)
          fail($sformatf("mesh switch output %s pulse of %0.3f ns", mesh_root ? "low" : "high", width));
      end
    end
    mesh_last_change = $realtime;
  end

  always @(io_root) begin
    automatic realtime width = $realtime - io_last_change;
    if (measuring) begin
      if ($isunknown(io_root)) fail("io switch output unknown");
      else begin
        io_pulses++;
        if (io_root == 1'b0 && width < io_min_high) io_min_high = width;
        if (io_root == 1'b1 && width < io_min_low) io_min_low = width;
        if (io_root == 1'b1 && width > io_max_low) io_max_low = width;
        if (width < IO_MIN_PULSE - 0.0005)
          fail($sformatf("io switch output %s pulse of %0.3f ns", io_root ? "low" : "high", width));
      end
    end
    io_last_change = $realtime;
  end

  // ---------------------------------------------------------------------
  // controller

  request_t send_queue[$];
  request_t current;
  bit       current_valid;
  write_t   expected_writes[$];
  read_t    expected_reads[$];
  data_t    line_data[line_t];
  int       write_serial;
  int       writes_taken, reads_taken, reads_done;
  bit [9:0] next_tag;
  partial_t pool_writes[POOL_LINES][$];
  int       partial_taken, partial_landed;

  function automatic data_t write_data(int serial);
    data_t data;
    for (int word = 0; word < 16; word++)
      data[32 * word +: 32] = {serial[23:0], 8'(word)} ^ 32'h9e37_79b9;
    return data;
  endfunction

  function automatic data_t initial_data(line_t line);
    data_t data;
    for (int word = 0; word < 16; word++)
      data[32 * word +: 32] = line[31:0] ^ {word[7:0], 24'h5a_c3e1};
    return data;
  endfunction

  function automatic void write_line(line_t line);
    request_t request;
    request.header = '0;
    request.header[1:0]   = 2'd0;
    request.header[12:3]  = 10'(write_serial);
    request.header[28:13] = 16'h0100;
    request.header[74:29] = {line, 6'd0};
    request.data = write_data(write_serial);
    request.be   = '1;
    write_serial++;
    send_queue.push_back(request);
  endfunction

  function automatic void read_line(line_t line);
    request_t request;
    request.header = '0;
    request.header[1:0]   = 2'd1;
    request.header[12:3]  = next_tag;
    request.header[28:13] = 16'h0200;
    request.header[74:29] = {line, 6'd0};
    request.header[87:75] = 13'd64;
    request.data = '0;
    request.be   = '0;
    next_tag++;
    send_queue.push_back(request);
  endfunction

  function automatic line_t pool_line(int index);
    return POOL_BASE + 40'h101 * index;
  endfunction

  function automatic int pool_index(line_t line);
    for (int i = 0; i < POOL_LINES; i++)
      if (pool_line(i) == line) return i;
    return -1;
  endfunction

  // Pick each chunk's enables as none, all or random, so that writes both set and clear poison
  function automatic bit [63:0] partial_enables();
    bit [63:0] be;
    for (int c = 0; c < 4; c++)
      case ($urandom_range(0, 3))
        0:       be[16 * c +: 16] = 16'h0000;
        3:       be[16 * c +: 16] = 16'($urandom);
        default: be[16 * c +: 16] = 16'hffff;
      endcase
    if (be == '1) be[0] = 1'b0;
    if (be == '0) be[5] = 1'b1;
    return be;
  endfunction

  // Address bits 5 to 0 carry the pool index, which the IOC must ignore
  function automatic void write_partial(int index, bit ep);
    request_t request;
    request.header = '0;
    request.header[1:0]   = 2'd0;
    request.header[2]     = ep;
    request.header[12:3]  = 10'(write_serial);
    request.header[28:13] = 16'h0100;
    request.header[74:29] = {pool_line(index), 6'(index)};
    for (int word = 0; word < 16; word++) request.data[32 * word +: 32] = $urandom;
    request.be = partial_enables();
    write_serial++;
    send_queue.push_back(request);
  endfunction

  // Lay a partial write over a line by the interface's poison rule
  function automatic void merge(inout data_t data, inout poison_t poison, input partial_t write);
    for (int k = 0; k < 64; k++)
      if (write.be[k]) data[8 * k +: 8] = write.data[8 * k +: 8];
    for (int c = 0; c < 4; c++) begin
      if (write.ep && write.be[16 * c +: 16] != 16'h0000) poison[c] = 1'b1;
      else if (!write.ep && write.be[16 * c +: 16] == 16'hffff) poison[c] = 1'b0;
    end
  endfunction

  // Record a request in the cycle that the IOC takes it
  function automatic void accept(request_t request);
    line_t line = request.header[74:35];
    if (request.header[1:0] == 2'd0 && request.be != '1) begin
      partial_t write;
      write.data = request.data;
      write.be   = request.be;
      write.ep   = request.header[2];
      pool_writes[pool_index(line)].push_back(write);
      partial_taken++;
    end else if (request.header[1:0] == 2'd0) begin
      write_t write;
      write.line   = line;
      write.data   = request.data;
      write.serial = request.header[12:3];
      expected_writes.push_back(write);
      line_data[line] = request.data;
      writes_taken++;
    end else begin
      read_t read;
      read.tag  = request.header[12:3];
      read.rid  = request.header[28:13];
      read.line = line;
      read.data = line_data.exists(line) ? line_data[line] : initial_data(line);
      expected_reads.push_back(read);
      reads_taken++;
    end
  endfunction

  function automatic void complete(bit [127:0] header, data_t data);
    read_t want;
    if (expected_reads.size() == 0) begin
      fail($sformatf("completion with tag %0d, but no read is outstanding", header[10:1]));
      return;
    end
    want = expected_reads.pop_front();
    reads_done++;
    if (header[10:1] !== want.tag || header[26:11] !== want.rid)
      fail($sformatf("completion with tag %0d, expected tag %0d", header[10:1], want.tag));
    else if (header[72:27] !== {want.line, 6'd0} || header[78:73] !== 6'd63 || header[79] !== 1'b1 || header[0] !== 1'b0)
      fail($sformatf("completion header %h for the read of line %h", header, want.line));
    else if (data !== want.data)
      fail($sformatf("completion of line %h carries the wrong data", want.line));
  endfunction

  task automatic controller_step();
    if (!current_valid && send_queue.size() != 0) begin
      current = send_queue.pop_front();
      current_valid = 1;
    end
    io_in_valid = current_valid;
    io_in_hdr   = current.header;
    io_in_data  = current.data;
    io_in_be    = current.be;
    #0.010;
    if ($isunknown({io_in_ready, io_out_valid})) fail("io_in_ready or io_out_valid unknown");
    if (current_valid && io_in_ready === 1'b1) begin
      accept(current);
      current_valid = 0;
    end
    if (io_out_valid === 1'b1) complete(io_out_hdr, io_out_data);
  endtask

  // ---------------------------------------------------------------------
  // mesh stop and home

  bit       quiet;
  bit       snoops_on;
  int       snoop_every = 7;
  longint   cycle;
  int       depth_out[3] = '{16, 8, 16};
  int       ioc_credits[3];
  int       owed[3];
  int       stop_credits[3];
  answer_t  cmp_queue[$];
  answer_t  rdat_queue[$];
  snoop_t   snp_queue[$];
  line_t    grants[int];
  int       line_grant[line_t];
  line_t    snooped[int];
  data_t    memory[line_t];
  poison_t  memory_poison[line_t];
  bit       own_grant[int];
  snoop_t   pool_snoops[$];
  bit       snoop_wanted[POOL_LINES];
  longint   snoop_sent[int];
  int       own_grants, pool_snoops_sent, pool_received, poisoned_received, snpdata_longest;
  longint   last_own_grant;
  bit       quiescing;
  int       quiesce_writebacks, poisoned_writebacks;
  int       snpdata_limit = SNPDATA_LIMIT;
  bit       tag_busy[64];
  int       next_id;
  int       grants_given;
  int       lines_received, snoops_sent, snoops_dropped, rspi_count, giveup_count, forward_count;

  function automatic data_t home_data(line_t line);
    return memory.exists(line) ? memory[line] : initial_data(line);
  endfunction

  // Odd pool lines start with poison at the home, so that RdOwn data brings some in
  function automatic poison_t home_poison(line_t line);
    return memory_poison.exists(line) ? memory_poison[line] : (line[0] ? 4'b0101 : 4'b0000);
  endfunction

  // The line as the IOC holds it once every outstanding partial write has merged
  function automatic void pool_expected(int index, output data_t data, output poison_t poison);
    data = home_data(pool_line(index));
    poison = home_poison(pool_line(index));
    for (int k = 0; k < pool_writes[index].size(); k++) merge(data, poison, pool_writes[index][k]);
  endfunction

  function automatic int pool_outstanding();
    int count = 0;
    for (int i = 0; i < POOL_LINES; i++) count += pool_writes[i].size();
    return count;
  endfunction

  // A pool line reaches the home: the home's copy with the oldest outstanding partial writes
  // merged, at least one of them
  function automatic void pool_arrives(line_t line, data_t data, poison_t poison, string how);
    int      index = pool_index(line);
    data_t   want;
    poison_t want_poison;
    int      merged, data_merged;
    pool_received++;
    if (index < 0) begin
      fail($sformatf("%s of line %h, which is not a pool line", how, line));
      return;
    end
    want = home_data(line);
    want_poison = home_poison(line);
    for (int k = 0; k < pool_writes[index].size(); k++) begin
      merge(want, want_poison, pool_writes[index][k]);
      if (want == data && data_merged == 0) data_merged = k + 1;
      if (want == data && want_poison == poison) begin
        merged = k + 1;
        break;
      end
    end
    if (merged == 0 && data_merged != 0)
      fail($sformatf("%s of line %h carries poison %b, expected %b", how, line, poison, want_poison));
    else if (merged == 0)
      fail($sformatf("%s of line %h matches none of its %0d outstanding partial writes",
                     how, line, pool_writes[index].size()));
    for (int k = 0; k < merged; k++) void'(pool_writes[index].pop_front());
    partial_landed += merged;
    memory[line] = data;
    memory_poison[line] = poison;
    if (poison != 4'h0) poisoned_received++;
  endfunction

  // Keep a write id out of use while its grant is open or a snoop for it is unanswered
  function automatic int new_write_id();
    for (int n = 0; n < 255; n++) begin
      int id = 1 + (next_id + n) % 255;
      if (!grants.exists(id) && !snooped.exists(id)) begin
        next_id = id;
        return id;
      end
    end
    fail("the home ran out of write ids");
    return 0;
  endfunction

  // A line reaches the home: it must be the oldest write not yet seen
  function automatic void line_arrives(line_t line, data_t data, string how);
    write_t want;
    memory[line] = data;
    lines_received++;
    if (expected_writes.size() == 0) begin
      fail($sformatf("%s of line %h, but no write is outstanding (duplicate)", how, line));
      return;
    end
    want = expected_writes.pop_front();
    if (want.line != line)
      fail($sformatf("%s of line %h, but the oldest outstanding write is %0d to line %h", how, line, want.serial, want.line));
    else if (want.data != data)
      fail($sformatf("%s of line %h carries the data of another write", how, line));
  endfunction

  function automatic void take_request(bit [2:0] opcode, line_t line, bit [5:0] tag);
    answer_t answer;
    if (tag_busy[tag]) fail($sformatf("tag %0d reused before its answer", tag));
    tag_busy[tag] = 1;
    answer.deliver = cycle + LATENCY;
    answer.opcode  = opcode;
    answer.line    = line;
    answer.tag     = tag;
    if (opcode == OP_INVOWN) cmp_queue.push_back(answer);
    else if (opcode == OP_RDCUR || opcode == OP_RDOWN) rdat_queue.push_back(answer);
    else fail($sformatf("request opcode %0d for line %h", opcode, line));
  endfunction

  function automatic void take_response(bit [1:0] opcode, bit [7:0] id);
    if (!snooped.exists(id)) begin
      fail($sformatf("response %0d with write id %0d, which no snoop recalls", opcode, id));
      return;
    end
    case (opcode)
      OP_RSPI: begin
        rspi_count++;
        if (grants.exists(id)) fail($sformatf("RspI for write id %0d, whose WbData has not arrived", id));
        snooped.delete(id);
      end
      OP_RSPIGIVEUP: begin
        giveup_count++;
        if (!grants.exists(id)) fail($sformatf("RspIGiveUp for write id %0d, whose grant has ended", id));
        else begin
          line_grant.delete(grants[id]);
          grants.delete(id);
        end
        snooped.delete(id);
      end
      OP_RSPFWD: begin
        forward_count++;
        snooped.delete(id);
      end
      default: fail($sformatf("response opcode %0d", opcode));
    endcase
  endfunction

  function automatic void take_data(bit [1:0] opcode, bit [7:0] id, data_t data, bit [3:0] poison);
    if (poison != 4'h0 && !own_grant.exists(id)) fail($sformatf("write data with write id %0d carries poison %b", id, poison));
    if (!grants.exists(id)) begin
      fail($sformatf("write data %0d with write id %0d, which has no open grant", opcode, id));
      return;
    end
    if (own_grant.exists(id)) begin
      if (opcode == OP_SNPDATA && snoop_sent.exists(id)) begin
        int latency = int'(cycle - snoop_sent[id]);
        if (latency > snpdata_longest) snpdata_longest = latency;
        if (latency > snpdata_limit)
          fail($sformatf("SnpData for line %h left %0d mesh cycles after its snoop", grants[id], latency));
      end
      if (opcode == OP_WBDATA && quiescing) begin
        quiesce_writebacks++;
        if (poison != 4'h0) poisoned_writebacks++;
      end
      if (opcode == OP_WBDATA || opcode == OP_SNPDATA)
        pool_arrives(grants[id], data, poison, opcode == OP_WBDATA ? "WbData" : "SnpData");
      else fail($sformatf("write data opcode %0d", opcode));
      own_grant.delete(id);
      snoop_sent.delete(id);
    end
    else if (opcode == OP_WBDATA) line_arrives(grants[id], data, "WbData");
    else if (opcode == OP_SNPDATA) line_arrives(grants[id], data, "SnpData");
    else fail($sformatf("write data opcode %0d", opcode));
    line_grant.delete(grants[id]);
    grants.delete(id);
  endfunction

  // A request waits at the home while another grant of its line is open
  function automatic bit answer_ready(answer_t answer);
    return answer.deliver <= cycle && !line_grant.exists(answer.line);
  endfunction

  task automatic fabric_step();
    bit       give[3];
    bit       req_valid, rsp_valid, wdat_valid;
    bit       back[3];

    cycle++;

    // return one credit a cycle on each output channel
    for (int ch = 0; ch < 3; ch++) begin
      give[ch] = !quiet && owed[ch] > 0;
      if (give[ch]) owed[ch]--;
    end
    mesh_req_credit  = give[REQ];
    mesh_rsp_credit  = give[RSP];
    mesh_wdat_credit = give[WDAT];

    // send a grant, a snoop of some grants and read data where a credit allows
    mesh_cmp_valid = 0;
    if (!quiet && cmp_queue.size() != 0 && answer_ready(cmp_queue[0]) && stop_credits[CMP] > 0) begin
      answer_t answer = cmp_queue.pop_front();
      int      id = new_write_id();
      stop_credits[CMP]--;
      mesh_cmp_valid  = 1;
      mesh_cmp_opcode = OP_GNTE;
      mesh_cmp_tag    = answer.tag;
      mesh_cmp_id     = 8'(id);
      tag_busy[answer.tag] = 0;
      grants[id] = answer.line;
      line_grant[answer.line] = id;
      grants_given++;
      if (snoops_on && grants_given % snoop_every == 0) begin
        snoop_t snoop;
        snoop.deliver = cycle + grants_given / snoop_every % 4;
        snoop.line    = answer.line;
        snoop.id      = 8'(id);
        snooped[id]   = answer.line;
        snp_queue.push_back(snoop);
      end
    end

    // Send a snoop only while its grant is open, because the home recalls nothing else. Snoops
    // of owned pool lines take the cycles that the grant snoops leave free.
    mesh_snp_valid = 0;
    while (snp_queue.size() != 0 && !grants.exists(snp_queue[0].id)) drop_snoop(snp_queue.pop_front());
    while (pool_snoops.size() != 0 && !grants.exists(pool_snoops[0].id)) drop_snoop(pool_snoops.pop_front());
    if (!quiet && stop_credits[SNP] > 0) begin
      if (snp_queue.size() != 0 && snp_queue[0].deliver <= cycle) send_snoop(snp_queue.pop_front());
      else if (pool_snoops.size() != 0 && pool_snoops[0].deliver <= cycle) begin
        snoop_sent[pool_snoops[0].id] = cycle;
        pool_snoops_sent++;
        send_snoop(pool_snoops.pop_front());
      end
    end

    mesh_rdat_valid = 0;
    if (!quiet && rdat_queue.size() != 0 && answer_ready(rdat_queue[0]) && stop_credits[RDAT] > 0) begin
      answer_t answer = rdat_queue.pop_front();
      stop_credits[RDAT]--;
      mesh_rdat_valid  = 1;
      mesh_rdat_data   = home_data(answer.line);
      mesh_rdat_poison = 4'h0;
      mesh_rdat_tag    = answer.tag;
      mesh_rdat_id     = 8'd0;
      tag_busy[answer.tag] = 0;

      // RdOwn data is the grant of a pool line, snooped later when the traffic asks for it
      if (answer.opcode == OP_RDOWN) begin
        int id = new_write_id();
        int index = pool_index(answer.line);
        mesh_rdat_poison = home_poison(answer.line);
        mesh_rdat_id     = 8'(id);
        grants[id] = answer.line;
        line_grant[answer.line] = id;
        own_grant[id] = 1;
        own_grants++;
        last_own_grant = cycle;
        if (index >= 0 && snoop_wanted[index]) begin
          snoop_t snoop;
          snoop.deliver = cycle + 8 + own_grants * 7 % 24;
          snoop.line    = answer.line;
          snoop.id      = 8'(id);
          snooped[id]   = answer.line;
          pool_snoops.push_back(snoop);
          snoop_wanted[index] = 0;
        end
      end
    end

    // look at what the IOC drives in this cycle
    #0.010;
    if ($isunknown({mesh_req_valid, mesh_rsp_valid, mesh_wdat_valid, mesh_snp_credit, mesh_cmp_credit, mesh_rdat_credit}))
      fail("a mesh valid or credit output is unknown");
    req_valid  = mesh_req_valid === 1'b1;
    rsp_valid  = mesh_rsp_valid === 1'b1;
    wdat_valid = mesh_wdat_valid === 1'b1;
    back[SNP]  = mesh_snp_credit === 1'b1;
    back[CMP]  = mesh_cmp_credit === 1'b1;
    back[RDAT] = mesh_rdat_credit === 1'b1;
    if (quiet && (req_valid || rsp_valid || wdat_valid || back[SNP] || back[CMP] || back[RDAT]))
      fail("mesh output active between the MODE write and the MODE_STATUS match");

    for (int ch = 0; ch < 3; ch++)
      if (back[ch]) begin
        stop_credits[ch]++;
        if (stop_credits[ch] > INPUT_DEPTH) fail($sformatf("credit of input channel %0d returned twice", ch));
      end
    if (req_valid)  spend(REQ);
    if (rsp_valid)  spend(RSP);
    if (wdat_valid) spend(WDAT);

    // write data before responses, because a RspI may leave with the line's WbData
    if (wdat_valid) take_data(mesh_wdat_opcode, mesh_wdat_id, mesh_wdat_data, mesh_wdat_poison);
    if (rsp_valid)  take_response(mesh_rsp_opcode, mesh_rsp_id);
    if (req_valid)  take_request(mesh_req_opcode, mesh_req_addr, mesh_req_tag);
    for (int ch = 0; ch < 3; ch++) ioc_credits[ch] += give[ch];
  endtask

  function automatic void drop_snoop(snoop_t snoop);
    snooped.delete(snoop.id);
    snoops_dropped++;
  endfunction

  function automatic void send_snoop(snoop_t snoop);
    stop_credits[SNP]--;
    mesh_snp_valid  = 1;
    mesh_snp_opcode = OP_SNPINV;
    mesh_snp_addr   = snoop.line;
    mesh_snp_id     = snoop.id;
    snoops_sent++;
  endfunction

  function automatic void spend(int ch);
    owed[ch]++;
    if (ioc_credits[ch] == 0) fail($sformatf("message on output channel %0d without a credit", ch));
    else ioc_credits[ch]--;
  endfunction

  function automatic void check_credits(string place);
    for (int ch = 0; ch < 3; ch++) begin
      if (ioc_credits[ch] + owed[ch] != depth_out[ch] || owed[ch] != 0)
        fail($sformatf("%s: output channel %0d has %0d of %0d credits at the IOC", place, ch, ioc_credits[ch], depth_out[ch]));
      if (stop_credits[ch] != INPUT_DEPTH)
        fail($sformatf("%s: input channel %0d has %0d of %0d credits at the mesh stop", place, ch, stop_credits[ch], INPUT_DEPTH));
    end
  endfunction

  function automatic bit fabric_idle();
    return snp_queue.size() == 0 && pool_snoops.size() == 0 && snooped.num() == 0 && cmp_queue.size() == 0 &&
           rdat_queue.size() == 0 && grants.num() == 0;
  endfunction

  // ---------------------------------------------------------------------
  // step the models on the clocks that the mode selects

  initial begin
    for (int ch = 0; ch < 3; ch++) begin
      ioc_credits[ch]  = depth_out[ch];
      stop_credits[ch] = INPUT_DEPTH;
    end
    forever begin
      if (half) @(negedge clk_mesh_half);
      else @(negedge clk_mesh);
      if (rst_mesh_n === 1'b1) fabric_step();
    end
  end

  initial forever begin
    if (half) @(negedge clk_io_g4);
    else @(negedge clk_io_g5);
    if (rst_io_n === 1'b1) controller_step();
  end

  task automatic wait_mesh(int cycles);
    repeat (cycles) begin
      if (half) @(negedge clk_mesh_half);
      else @(negedge clk_mesh);
    end
  endtask

  // ---------------------------------------------------------------------
  // register port

  task automatic access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data);
    @(negedge clk_reg);
    reg_req   = 1;
    reg_wr    = write;
    reg_addr  = address;
    reg_wdata = data;
    read_data = '0;
    for (int n = 0; ; n++) begin
      @(posedge clk_reg);
      #0.010;
      if (reg_ack === 1'b1) break;
      if (n == 16) begin
        fail($sformatf("register access to %h not acknowledged", address));
        break;
      end
    end
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 0;
    reg_wr  = 0;
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    access(1, address, data, unused);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    access(0, address, 0, data);
  endtask

  // ---------------------------------------------------------------------
  // traffic and switching

  int line_next;
  int quiesce_points, owned_at_quiesce, poisoned_at_quiesce, forward_before;
  int owned_min = POOL_LINES, poisoned_min = POOL_LINES;

  // Queue a burst of full-line writes, then reads of a quarter of its lines and of two lines
  // written before the last switch. Reads wait for the earlier writes, so a finer mix runs slower.
  task automatic traffic(int writes);
    int first = line_next;
    for (int i = 0; i < writes; i++) begin
      write_line(LINE_BASE + line_next % LINE_WINDOW);
      line_next++;
    end
    for (int i = 0; i < writes; i += 4) read_line(LINE_BASE + (first + i + 1) % LINE_WINDOW);
    read_line(LINE_BASE + (first + LINE_WINDOW - 1) % LINE_WINDOW);
    read_line(LINE_BASE + (first + LINE_WINDOW - 2) % LINE_WINDOW);
  endtask

  // Write every pool line, and have the home snoop half of them once it has granted them.
  // The other half stay owned up to the next quiesce point.
  function automatic void own_pool(int phase);
    for (int i = 0; i < POOL_LINES; i++) begin
      snoop_wanted[i] = (i + phase) % 2 == 0;
      write_partial(i, (i + phase) % 3 == 0);
    end
  endfunction

  // Write the kept lines again behind the burst, so that none is written back for age before
  // the quiesce point, and poison half of them
  function automatic void touch_pool(int phase);
    for (int i = 0; i < POOL_LINES; i++)
      if ((i + phase) % 2 != 0) write_partial(i, (i + phase) % 4 == 1);
  endfunction

  task automatic wait_drained(string place, int limit);
    for (int n = 0; n < limit; n++) begin
      if (send_queue.size() == 0 && !current_valid && expected_reads.size() == 0 && expected_writes.size() == 0 &&
          pool_outstanding() == 0 && fabric_idle())
        return;
      wait_mesh(1);
    end
    fail($sformatf("%s: traffic not drained after %0d mesh cycles (%0d writes and %0d reads outstanding)",
                   place, limit, expected_writes.size(), expected_reads.size()));
  endtask

  // The home's pool snoops answered, and pool lines owned, one of them poisoned, with no RdOwn
  // data for 64 mesh cycles, so that a line written back at once is not counted
  function automatic bit pool_ready();
    int owned, poisoned;
    for (int i = 0; i < POOL_LINES; i++)
      if (snoop_wanted[i]) return 0;
    if (pool_snoops.size() != 0 || cycle < last_own_grant + 64) return 0;
    foreach (grants[id])
      if (own_grant.exists(id)) begin
        data_t   data;
        poison_t poison;
        if (snooped.exists(id)) return 0;
        pool_expected(pool_index(grants[id]), data, poison);
        owned++;
        if (poison != 4'h0) poisoned++;
      end
    return owned != 0 && poisoned != 0;
  endfunction

  // Requests left from the last burst are taken after the switch, ahead of the pool writes, so
  // the pool may take a while
  task automatic wait_pool(string place, int limit);
    for (int n = 0; n < limit; n++) begin
      if (pool_ready()) return;
      wait_mesh(1);
    end
    fail($sformatf("%s: no poisoned pool line owned after %0d mesh cycles", place, limit));
  endtask

  task automatic switch_to(bit target, string place);
    bit [31:0] status;
    bit [31:0] error_bits;
    int        polls;
    int        owned, poisoned;

    // count the pool lines that the IOC owns as the quiesce starts
    foreach (grants[id])
      if (own_grant.exists(id)) begin
        data_t   data;
        poison_t poison;
        owned++;
        pool_expected(pool_index(grants[id]), data, poison);
        if (poison != 4'h0) poisoned++;
      end
    quiesce_points++;
    owned_at_quiesce += owned;
    poisoned_at_quiesce += poisoned;
    if (owned < owned_min) owned_min = owned;
    if (poisoned < poisoned_min) poisoned_min = poisoned;
    if (forward_count == forward_before)
      fail($sformatf("%s: no snoop hit an owned line since the last switch", place));
    forward_before = forward_count;

    // quiesce, then wait for the fabric's own snoops to be answered and QUIESCED to hold
    quiescing = 1;
    reg_write(CTRL, 1);
    snoops_on = 0;
    for (polls = 0; polls < 400; polls++) begin
      reg_read(STATUS, status);
      if (status[0] && snp_queue.size() == 0 && pool_snoops.size() == 0 && snooped.num() == 0) begin
        reg_read(STATUS, status);
        if (status[0]) break;
      end
    end
    if (!status[0]) fail($sformatf("%s: QUIESCED not set after %0d polls", place, polls));
    quiescing = 0;
    if (expected_writes.size() != 0)
      fail($sformatf("%s: QUIESCED with %0d accepted writes not at the home", place, expected_writes.size()));
    if (pool_outstanding() != 0)
      fail($sformatf("%s: QUIESCED with %0d partial writes not at the home", place, pool_outstanding()));
    if (!fabric_idle()) fail($sformatf("%s: QUIESCED while the fabric still waits for the IOC", place));

    // switch with the mesh stop silent
    quiet = 1;
    reg_write(MODE, target);
    for (polls = 0; polls < 100; polls++) begin
      reg_read(STATUS, status);
      if (status[2:1] == {target, target}) break;
    end
    if (status[2:1] != {target, target})
      fail($sformatf("%s: MODE_STATUS %b never matched MODE %0d", place, status[2:1], target));
    half = target;
    quiet = 0;
    wait_mesh(4);
    check_credits(place);
    reg_read(ERROR, error_bits);
    if (error_bits != 0) fail($sformatf("%s: ERROR %h after the switch", place, error_bits));
    if (!status[0]) fail($sformatf("%s: QUIESCED dropped during the switch", place));

    // release
    reg_write(CTRL, 0);
    snoops_on = 1;
  endtask

  // ---------------------------------------------------------------------
  // run

  initial begin
    automatic int round_trips = 100;
    automatic int trips_done = 0;
    realtime started;

    void'($value$plusargs("round_trips=%d", round_trips));
    void'($value$plusargs("snpdata_limit=%d", snpdata_limit));
    $display("switch: %0d round trips FULL to HALF and back", round_trips);

    clocks.power_up(10);
    #60;
    measuring = 1;
    snoops_on = 1;
    started = $realtime;

    own_pool(0);
    traffic(96);
    touch_pool(0);
    wait_mesh(150);
    wait_pool("start", 3000);
    for (int trip = 1; trip <= round_trips; trip++) begin
      switch_to(1, $sformatf("round trip %0d to HALF", trip));
      own_pool(2 * trip - 1);
      traffic(48 + trip % 5 * 8);
      touch_pool(2 * trip - 1);
      wait_mesh(60 + trip % 7 * 20);
      wait_pool($sformatf("round trip %0d in HALF", trip), 3000);
      switch_to(0, $sformatf("round trip %0d to FULL", trip));
      own_pool(2 * trip);
      traffic(48 + trip % 3 * 16);
      touch_pool(2 * trip);
      wait_mesh(60 + trip % 4 * 25);
      if (trip < round_trips) wait_pool($sformatf("round trip %0d in FULL", trip), 3000);
      trips_done = trip;
      if (trip % 10 == 0 || trip == round_trips)
        $display("switch: %0d round trips at %0.1f us, %0d lines written, %0d reads done, %0d snoops, %0d RspFwd, %0d errors",
                 trip, ($realtime - started) / 1000.0, lines_received, reads_done, snoops_sent, forward_count, errors);
      if (errors > 30) break;
    end
    wait_drained("end", 20000);
    measuring = 0;

    $display("switch: round trips %0d of %0d, simulated %0.1f us", trips_done, round_trips, ($realtime - started) / 1000.0);
    $display("switch: mesh output shortest high %0.3f ns, low %0.3f ns (limit %0.3f ns), longest low %0.3f ns, %0d edges",
             mesh_min_high, mesh_min_low, MESH_MIN_PULSE, mesh_max_low, mesh_pulses);
    $display("switch: io output shortest high %0.3f ns, low %0.3f ns (limit %0.3f ns), longest low %0.3f ns, %0d edges",
             io_min_high, io_min_low, IO_MIN_PULSE, io_max_low, io_pulses);
    $display("switch: lines written %0d, at the home %0d, outstanding %0d",
             writes_taken, lines_received, expected_writes.size());
    $display("switch: reads accepted %0d, completed %0d", reads_taken, reads_done);
    $display("switch: grants %0d", grants_given);
    $display("switch: snoops sent %0d (RspI %0d, RspIGiveUp %0d, RspFwd %0d), %0d dropped with their grant ended",
             snoops_sent, rspi_count, giveup_count, forward_count, snoops_dropped);
    $display("switch: partial writes %0d, at the home %0d, in %0d lines (%0d poisoned), %0d RdOwn grants, %0d pool snoops",
             partial_taken, partial_landed, pool_received, poisoned_received, own_grants, pool_snoops_sent);
    $display("switch: owned pool lines at %0d quiesce points, fewest %0d (poisoned %0d), average %0.1f (poisoned %0.1f)",
             quiesce_points, owned_min, poisoned_min, real'(owned_at_quiesce) / quiesce_points,
             real'(poisoned_at_quiesce) / quiesce_points);
    $display("switch: pool lines written back by the quiesces %0d (%0d poisoned)", quiesce_writebacks, poisoned_writebacks);
    $display("switch: longest snoop to SnpData %0d mesh cycles (limit %0d)", snpdata_longest, snpdata_limit);
    $display("switch: %0d snoops, %0d RspFwd", snoops_sent, forward_count);
    if (writes_taken != lines_received) fail("a written line never reached the home");
    if (partial_taken != partial_landed) fail("a partial write never reached the home");
    if (reads_taken != reads_done) fail("a read never completed");
    if (trips_done != round_trips) fail($sformatf("stopped after %0d round trips", trips_done));
    if (errors == 0) $display("SWITCH PASS");
    else begin
      $error("%0d failures", errors);
      $display("SWITCH FAIL");
    end
    $finish;
  end

endmodule

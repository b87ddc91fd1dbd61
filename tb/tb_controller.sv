// Controller model: DMA requests and completion checks

/* verilator lint_off WIDTHEXPAND */
`timescale 1ns/1ps

module tb_controller
  import ioc_ref_pkg::*;
  import tb_pkg::*;
(
  input  logic         clk_io_g5,
  input  logic         clk_io_g4,
  input  logic         rst_io_n,
  input  logic         rst_mesh_n,
  input  logic         half,

  output logic         io_in_valid,
  input  logic         io_in_ready,
  output logic [127:0] io_in_hdr,
  output logic [511:0] io_in_data,
  output logic [63:0]  io_in_be,

  input  logic         io_out_valid,
  output logic         io_out_ready,
  input  logic [127:0] io_out_hdr,
  input  logic [511:0] io_out_data
);

  typedef struct packed {
    bit [127:0] header;
    data_t      data;
    be_t        be;
  } request_t;

  // settings that tests change
  int       ready_pct = 100;
  int       gap_pct;
  bit       pause;
  bit       closed;

  request_t send_queue[$];
  request_t current;
  bit       current_valid;

  // counts that tests read
  longint   cycle;
  int       writes_taken;
  int       zero_writes_taken;
  int       reads_taken;
  int       dropped_taken;
  int       beats_done;
  int       poisoned_beats;
  bit [9:0] next_tag;

  bit       last_valid;
  bit       last_ready;
  bit [127:0] last_header;
  data_t    last_data;
  int       io_reset_cycles;
  bit       reset_acted;     // the power-up reset has reached the io and mesh domains
  int       mesh_reset_cycles;

  function automatic void push(bit [127:0] header, data_t data, be_t be);
    request_t request;
    request.header = header;
    request.data   = data;
    request.be     = be;
    send_queue.push_back(request);
  endfunction

  function automatic void write(line_t line, data_t data, be_t be, bit ep);
    push(write_header({line, 6'(random32())}, ep), data, be);
  endfunction

  function automatic void read(bit [45:0] address, int length);
    push(read_header(address, length, next_tag, 16'(random32())), random_line(), 64'(random32()));
    next_tag++;
  endfunction

  function automatic void read_with_tag(bit [45:0] address, int length, bit [9:0] tag, bit [15:0] rid);
    push(read_header(address, length, tag, rid), '0, '0);
  endfunction

  function automatic int queued();
    return send_queue.size() + current_valid;
  endfunction

  function automatic bit done();
    return send_queue.size() == 0 && !current_valid && expected_count() == 0;
  endfunction

  // Record a request at the moment the IOC takes it
  function automatic void accept(request_t request);
    bit [1:0]  kind = request.header[1:0];
    bit [45:0] address = request.header[74:29];
    int        length = request.header[87:75];
    if (kind == KIND_WRITE) begin
      accept_write(address[45:6], request.data, request.be, request.header[2]);
      writes_taken++;
      if (request.be == '0) zero_writes_taken++;
    end else if (kind == KIND_READ && valid_read(address, length)) begin
      accept_read(address, length, request.header[12:3], request.header[28:13]);
      reads_taken++;
    end else
      dropped_taken++;
  endfunction

  function automatic void complete(bit [127:0] header, data_t data);
    string why;
    beats_done++;
    if (header[0]) poisoned_beats++;
    if (!check_completion(header, data, why)) error(why);
  endfunction

  // One io cycle, at the falling edge
  task automatic step();
    bit ready_now;
    cycle++;
    if (!current_valid && !pause && send_queue.size() != 0 && (gap_pct == 0 || !chance(gap_pct))) begin
      current = send_queue.pop_front();
      current_valid = 1;
    end
    io_in_valid = current_valid;
    io_in_hdr   = current.header;
    io_in_data  = current.data;
    io_in_be    = current.be;
    ready_now = ready_pct >= 100 || (ready_pct > 0 && chance(ready_pct));
    io_out_ready = ready_now;

    #0.010;
    io_reset_cycles   = rst_io_n === 1'b1 ? 0 : io_reset_cycles + 1;
    mesh_reset_cycles = rst_mesh_n === 1'b1 ? 0 : mesh_reset_cycles + 1;
    // Until the power-up reset has acted, the outputs hold whatever the flops
    // started with: judge nothing and take no beat before then
    if (io_reset_cycles > 3 && mesh_reset_cycles > 8) reset_acted = 1;
    if (!reset_acted) return;
    if (io_reset_cycles > 3 && (io_in_ready !== 1'b0 || io_out_valid !== 1'b0))
      error("io_in_ready or io_out_valid set during an io reset");
    if (mesh_reset_cycles > 8 && (io_in_ready !== 1'b0 || io_out_valid !== 1'b0))
      error("io_in_ready or io_out_valid set during a mesh reset");
    if (io_reset_cycles == 0 && mesh_reset_cycles == 0 && $isunknown({io_in_ready, io_out_valid}))
      error("io_in_ready or io_out_valid unknown");
    if (closed && io_in_ready !== 1'b0) error("io_in_ready set while the IOC is quiesced");

    // a beat that waits must not change
    if (last_valid && !last_ready && io_reset_cycles == 0 && mesh_reset_cycles == 0) begin
      if (io_out_valid !== 1'b1) error("io_out_valid dropped before its beat was taken");
      else if (io_out_hdr !== last_header || io_out_data !== last_data) error("completion beat changed while it waited");
    end
    last_valid  = io_out_valid === 1'b1;
    last_ready  = ready_now;
    last_header = io_out_hdr;
    last_data   = io_out_data;

    if (current_valid && io_in_ready === 1'b1) begin
      accept(current);
      current_valid = 0;
    end
    if (io_out_valid === 1'b1 && ready_now) complete(io_out_hdr, io_out_data);
  endtask

  // Every io output must change at a rising edge of the clock that the mode selects
  realtime last_edge;

  always @(posedge clk_io_g5) if (!half) last_edge = $realtime;
  always @(posedge clk_io_g4) if (half) last_edge = $realtime;

  always @(io_in_ready, io_out_valid)
    if ($realtime > 100.0 && $realtime != last_edge)
      error($sformatf("an io output changed away from a rising edge of %s", half ? "clk_io_g4" : "clk_io_g5"));

  initial begin
    io_in_valid  = 0;
    io_in_hdr    = 0;
    io_in_data   = 0;
    io_in_be     = 0;
    io_out_ready = 0;
    forever begin
      if (half) @(negedge clk_io_g4);
      else @(negedge clk_io_g5);
      step();
    end
  end

endmodule

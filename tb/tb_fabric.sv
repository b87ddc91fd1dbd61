// Fabric model: mesh stop, home and CPU agent

/* verilator lint_off WIDTHEXPAND */
`timescale 1ns/1ps

module tb_fabric
  import ioc_ref_pkg::*;
  import tb_pkg::*;
(
  input  logic         clk_mesh,
  input  logic         clk_mesh_half,
  input  logic         rst_mesh_n,
  input  logic         half,

  input  logic         mesh_req_valid,
  input  logic [2:0]   mesh_req_opcode,
  input  logic [39:0]  mesh_req_addr,
  input  logic [5:0]   mesh_req_tag,
  output logic         mesh_req_credit,

  output logic         mesh_snp_valid,
  output logic [1:0]   mesh_snp_opcode,
  output logic [39:0]  mesh_snp_addr,
  output logic [7:0]   mesh_snp_id,
  input  logic         mesh_snp_credit,

  input  logic         mesh_rsp_valid,
  input  logic [1:0]   mesh_rsp_opcode,
  input  logic [7:0]   mesh_rsp_id,
  output logic         mesh_rsp_credit,

  output logic         mesh_cmp_valid,
  output logic [1:0]   mesh_cmp_opcode,
  output logic [5:0]   mesh_cmp_tag,
  output logic [7:0]   mesh_cmp_id,
  input  logic         mesh_cmp_credit,

  input  logic         mesh_wdat_valid,
  input  logic [1:0]   mesh_wdat_opcode,
  input  logic [511:0] mesh_wdat_data,
  input  logic [3:0]   mesh_wdat_poison,
  input  logic [7:0]   mesh_wdat_id,
  output logic         mesh_wdat_credit,

  output logic         mesh_rdat_valid,
  output logic [511:0] mesh_rdat_data,
  output logic [3:0]   mesh_rdat_poison,
  output logic [5:0]   mesh_rdat_tag,
  output logic [7:0]   mesh_rdat_id,
  input  logic         mesh_rdat_credit
);

  // channel indexes
  localparam int REQ  = 0;
  localparam int RSP  = 1;
  localparam int WDAT = 2;
  localparam int SNP  = 0;
  localparam int CMP  = 1;
  localparam int RDAT = 2;
  localparam int INPUT_DEPTH = 4;

  // home request kinds
  localparam int KIND_RDCUR  = 0;
  localparam int KIND_RDOWN  = 1;
  localparam int KIND_INVOWN = 2;
  localparam int KIND_CPU_RD = 3;
  localparam int KIND_CPU_WR = 4;

  typedef struct packed {
    line_t    line;
    bit [7:0] id;
  } snp_msg_t;

  typedef struct packed {
    longint   deliver;
    bit [5:0] tag;
    bit [7:0] id;
  } cmp_msg_t;

  typedef struct packed {
    longint   deliver;
    data_t    data;
    poison_t  poison;
    bit [5:0] tag;
    bit [7:0] id;
  } rdat_msg_t;

  typedef struct packed {
    int       kind;
    bit [5:0] tag;
    longint   ready;
    int       cpu_id;
    poison_t  poison;
    data_t    data;
  } home_request_t;

  typedef struct packed {
    line_t  line;
    int     serial;
    bit     snooped;
    bit     forwarding;
    bit     written_back;
  } grant_t;

  typedef struct packed {
    longint  arrive;
    longint  sent;
    bit [1:0] opcode;
    bit [7:0] id;
    poison_t poison;
    data_t   data;
  } flight_t;

  // A recall of one grant, kept under the grant's write id until its response has arrived
  typedef struct packed {
    line_t  line;
    int     serial;
    longint sent;
    bit     delivered;
    bit     response_seen;
    bit     data_seen;
  } snoop_t;

  // settings that tests change
  int     latency_min = 32;
  int     latency_max = 32;
  int     latency_line[line_t];
  int     credit_delay_pct;
  int     cpu_latency = 4;
  int     tracker_depth = 64;
  bit     quiet;
  bit     withhold[3];
  int     wdat_transit;
  int     answer_delay_min;
  int     answer_delay_max;
  longint last_deliver[3];
  line_t  chase_lines[$];
  int     snoop_every;
  line_t  snoop_targets[$];
  int     cpu_write_every;
  line_t  cpu_write_targets[$];

  // credits
  int     depth_out[3] = '{16, 8, 16};
  int     ioc_credits[3];
  int     owed[3];
  int     stop_credits[3];
  int     snoop_credits_back;
  int     responses;

  // counts that tests read
  longint cycle;
  int     received[3];
  int     wbdata_count;
  int     wbdata_sent;
  int     recalls_dropped;
  int     snpdata_count;
  int     rdat_sent;
  int     rspfwd_count;
  int     giveup_count;
  int     rspi_count;
  int     rspi_waits;
  int     snoops_ahead;
  int     snoop_latency_max;

  // home
  data_t      memory[line_t];
  poison_t    memory_poison[line_t];
  home_request_t  line_queue[line_t][$];
  grant_t     grants[int];
  int         line_grant[line_t];
  int         grant_serial;
  int         next_write_id;
  snoop_t     snoops[int];
  int         forward_order[$];
  int         data_order[$];
  bit         tag_busy[64];
  line_t      tag_line[64];
  snp_msg_t   snp_queue[$];
  cmp_msg_t   cmp_queue[$];
  rdat_msg_t  rdat_queue[$];
  flight_t    wdat_flight[$];

  // CPU agent
  int         cpu_next;
  bit         cpu_forget[int];
  bit         cpu_done[int];
  data_t      cpu_data[int];
  poison_t    cpu_poison[int];

  bit         in_reset = 1;
  int         reset_cycles;

  function automatic data_t home_data(line_t line);
    if (memory.exists(line)) return memory[line];
    return initial_data(line);
  endfunction

  function automatic poison_t home_poison(line_t line);
    if (memory_poison.exists(line)) return memory_poison[line];
    return initial_poison(line);
  endfunction

  function automatic void drive_idle();
    mesh_req_credit  = 0;
    mesh_rsp_credit  = 0;
    mesh_wdat_credit = 0;
    mesh_snp_valid   = 0;
    mesh_snp_opcode  = 0;
    mesh_snp_addr    = 0;
    mesh_snp_id      = 0;
    mesh_cmp_valid   = 0;
    mesh_cmp_opcode  = 0;
    mesh_cmp_tag     = 0;
    mesh_cmp_id      = 0;
    mesh_rdat_valid  = 0;
    mesh_rdat_data   = 0;
    mesh_rdat_poison = 0;
    mesh_rdat_tag    = 0;
    mesh_rdat_id     = 0;
  endfunction

  // Reset the mesh stop's channel ends and forget everything the IOC held
  function automatic void reset_channels();
    line_t lines[$];
    for (int ch = 0; ch < 3; ch++) begin
      ioc_credits[ch]  = depth_out[ch];
      owed[ch]         = 0;
      stop_credits[ch] = INPUT_DEPTH;
      withhold[ch]     = 0;
    end
    snoop_credits_back = 0;
    responses = 0;
    snp_queue.delete();
    cmp_queue.delete();
    rdat_queue.delete();
    wdat_flight.delete();
    grants.delete();
    line_grant.delete();
    snoops.delete();
    forward_order.delete();
    data_order.delete();
    for (int t = 0; t < 64; t++) tag_busy[t] = 0;
    foreach (line_queue[line]) lines.push_back(line);
    foreach (lines[i]) begin
      for (int k = line_queue[lines[i]].size() - 1; k >= 0; k--)
        if (line_queue[lines[i]][k].kind < KIND_CPU_RD) line_queue[lines[i]].delete(k);
      if (line_queue[lines[i]].size() == 0) line_queue.delete(lines[i]);
    end
    lines.delete();
    reference::known_lines(lines);
    foreach (lines[i]) rebase(lines[i], home_data(lines[i]), home_poison(lines[i]));
    settle_after_mesh_reset();
  endfunction

  function automatic int latency_of(line_t line);
    if (latency_line.exists(line)) return latency_line[line];
    return random_range(latency_min, latency_max);
  endfunction

  // Answers may wait in the mesh, each channel keeping its order
  function automatic longint deliver_time(int ch);
    longint deliver = cycle + 1 + random_range(answer_delay_min, answer_delay_max);
    if (deliver < last_deliver[ch]) deliver = last_deliver[ch];
    last_deliver[ch] = deliver;
    return deliver;
  endfunction

  function automatic bit snoop_pending(line_t line);
    foreach (snoops[id])
      if (snoops[id].line == line && !snoops[id].response_seen) return 1;
    return 0;
  endfunction

  function automatic bit grant_queued(line_t line);
    if (!line_grant.exists(line)) return 0;
    foreach (cmp_queue[i])
      if (cmp_queue[i].id == line_grant[line]) return 1;
    foreach (rdat_queue[i])
      if (rdat_queue[i].id == line_grant[line]) return 1;
    return 0;
  endfunction

  // Write ids run from 1, so that no grant shares the id 0 of RdCur data
  function automatic int new_write_id();
    for (int n = 0; n < 255; n++) begin
      int id = 1 + (next_write_id + n) % 255;
      if (!grants.exists(id) && !snoops.exists(id)) begin
        next_write_id = (id + random_range(0, 7)) % 255;
        return id;
      end
    end
    error("home ran out of write ids");
    return 0;
  endfunction

  // Every write older than the newest one at the home must be at the home too, unless the IOC
  // still holds its line
  function automatic void check_write_order(string place);
    for (int i = 0; i < pending_count(); i++) begin
      pending_t entry = pending_entry(i);
      if (entry.index >= watermark()) break;
      if (!line_grant.exists(entry.line))
        error($sformatf("%s: write %0d to line %h is not visible, but the later write %0d is",
                        place, entry.index, entry.line, watermark()));
    end
  endfunction

  function automatic void write_memory(line_t line, data_t data, poison_t poison, string what);
    string why;
    memory[line] = data;
    memory_poison[line] = poison;
    if (!home_update(line, data, poison, why)) error($sformatf("%s: %s", what, why));
    check_write_order(what);
  endfunction

  function automatic void end_grant(int write_id);
    line_grant.delete(grants[write_id].line);
    grants.delete(write_id);
  endfunction

  // Look a key up before reading it, and never in the same expression: a simulator may read a
  // missing key of an associative array, and so insert it, although the lookup failed.
  function automatic bit grant_open(int write_id, int serial);
    if (!grants.exists(write_id)) return 0;
    return grants[write_id].serial == serial;
  endfunction

  function automatic bit grant_forwarding(int write_id);
    if (!grants.exists(write_id)) return 0;
    return grants[write_id].forwarding;
  endfunction

  // IOC requests
  function automatic void take_request(bit [2:0] opcode, line_t line, bit [5:0] tag);
    home_request_t request;
    if (opcode < OP_RDCUR || opcode > OP_INVOWN) begin
      error($sformatf("request with opcode %0d", opcode));
      return;
    end
    if (tag >= tracker_depth) error($sformatf("request tag %0d outside the tracker depth %0d", tag, tracker_depth));
    if (tag_busy[tag]) error($sformatf("request tag %0d reused before its answer (line %h, now line %h)", tag, tag_line[tag], line));
    tag_busy[tag] = 1;
    tag_line[tag] = line;
    if (opcode == OP_RDCUR) begin
      int position = take_open_read(line);
      if (position >= 0) begin
        for (int i = 0; i < pending_count(); i++) begin
          pending_t entry = pending_entry(i);
          if (entry.index >= position) break;
          if (!line_grant.exists(entry.line))
            error($sformatf("RdCur of line %h overtakes the earlier write %0d to line %h", line, entry.index, entry.line));
        end
      end
    end
    request.kind   = opcode == OP_RDCUR ? KIND_RDCUR : opcode == OP_RDOWN ? KIND_RDOWN : KIND_INVOWN;
    request.tag    = tag;
    request.ready  = cycle + latency_of(line);
    request.cpu_id = 0;
    request.poison = 0;
    request.data   = 0;
    line_queue[line].push_back(request);
  endfunction

  // Responses and SnpData carry the write id of the recalled grant. The channels are unordered,
  // so SnpData may reach the home before its RspFwd, but the k-th SnpData must still belong to
  // the k-th RspFwd. A recall that the grant's WbData has already ended takes RspI, which the
  // home drops.
  function automatic void take_response(bit [1:0] opcode, int write_id);
    snoop_t snoop;
    bit     live;
    responses++;
    if (!snoops.exists(write_id)) begin
      error($sformatf("response %0d with write id %0d, which no snoop recalls", opcode, write_id));
      return;
    end
    snoop = snoops[write_id];
    live = grant_open(write_id, snoop.serial);
    if (!snoop.delivered) error($sformatf("response for write id %0d before its snoop was sent", write_id));
    if (snoop.data_seen && opcode != OP_RSPFWD)
      error($sformatf("response %0d for write id %0d, which already sent SnpData", opcode, write_id));
    case (opcode)
      OP_RSPI: begin
        rspi_count++;
        // The WbData may still be on its way, so the home keeps the grant open until it arrives.
        // The IOC must have sent it by now, or it still held the line.
        if (live) begin
          rspi_waits++;
          if (!grants[write_id].written_back)
            error($sformatf("RspI for write id %0d of line %h, which the IOC still holds", write_id, snoop.line));
        end else
          recalls_dropped++;
        snoops.delete(write_id);
      end
      OP_RSPFWD: begin
        rspfwd_count++;
        if (data_order.size() != 0) begin
          if (data_order[0] != write_id)
            error($sformatf("RspFwd for write id %0d, but SnpData order gives write id %0d", write_id, data_order[0]));
          remove_id(data_order, write_id);
        end else begin
          if (!live || grant_forwarding(write_id))
            error($sformatf("RspFwd for write id %0d of line %h, whose grant has already ended", write_id, snoop.line));
          else
            grants[write_id].forwarding = 1;
          forward_order.push_back(write_id);
        end
        if (snoop.data_seen) snoops.delete(write_id);
        else snoops[write_id].response_seen = 1;
      end
      OP_RSPIGIVEUP: begin
        giveup_count++;
        if (!live || grant_forwarding(write_id))
          error($sformatf("RspIGiveUp for write id %0d of line %h, whose grant has already ended", write_id, snoop.line));
        else
          end_grant(write_id);
        snoops.delete(write_id);
        check_write_order("RspIGiveUp");
      end
      default: error($sformatf("response opcode %0d for write id %0d", opcode, write_id));
    endcase
  endfunction

  function automatic void remove_id(ref int ids[$], input int id);
    foreach (ids[i])
      if (ids[i] == id) begin
        ids.delete(i);
        return;
      end
  endfunction

  function automatic void take_data(bit [1:0] opcode, int id, data_t data, poison_t poison, longint sent);
    if (opcode == OP_WBDATA) begin
      wbdata_count++;
      if (!grants.exists(id)) begin
        error($sformatf("WbData with write id %0d, which has no open grant", id));
        return;
      end
      if (grant_forwarding(id)) begin
        error($sformatf("WbData with write id %0d after RspFwd ended that grant", id));
        return;
      end
      write_memory(grants[id].line, data, poison, $sformatf("WbData id %0d", id));
      end_grant(id);
    end else if (opcode == OP_SNPDATA) begin
      snoop_t snoop;
      int     latency;
      snpdata_count++;
      if (!snoops.exists(id)) begin
        error($sformatf("SnpData with write id %0d, which no snoop recalls", id));
        return;
      end
      snoop = snoops[id];
      if (snoop.data_seen) begin
        error($sformatf("second SnpData with write id %0d", id));
        return;
      end
      latency = int'(sent - snoop.sent);
      if (latency > snoop_latency_max) snoop_latency_max = latency;
      if (latency > 6) error($sformatf("SnpData for line %h left %0d mesh cycles after its snoop", snoop.line, latency));
      if (forward_order.size() != 0) begin
        if (forward_order[0] != id)
          error($sformatf("SnpData with write id %0d, but RspFwd order expects write id %0d", id, forward_order[0]));
        remove_id(forward_order, id);
      end else
        data_order.push_back(id);
      if (grant_open(id, snoop.serial)) begin
        write_memory(snoop.line, data, poison, $sformatf("SnpData with write id %0d", id));
        end_grant(id);
      end else
        error($sformatf("SnpData with write id %0d of line %h, whose grant has already ended", id, snoop.line));
      if (snoop.response_seen) snoops.delete(id);
      else snoops[id].data_seen = 1;
    end else
      error($sformatf("write data opcode %0d", opcode));
  endfunction

  // Serve the oldest request of each line once its time has come and the line is free
  function automatic void home_step();
    line_t lines[$];
    foreach (line_queue[line]) lines.push_back(line);
    foreach (lines[i]) begin
      line_t     line = lines[i];
      home_request_t head = line_queue[line][0];
      if (head.ready > cycle + 1) continue;
      // recall the line's grant for any later request, the IOC's own included
      if (line_grant.exists(line)) begin
        int     write_id = line_grant[line];
        grant_t grant = grants[write_id];
        if (!grant.snooped && !snoop_pending(line)) begin
          snoop_t   snoop;
          snp_msg_t message;
          snoop.line          = line;
          snoop.serial        = grant.serial;
          snoop.sent          = 0;
          snoop.delivered     = 0;
          snoop.response_seen = 0;
          snoop.data_seen     = 0;
          snoops[write_id] = snoop;
          grants[write_id].snooped = 1;
          message.line = line;
          message.id   = 8'(write_id);
          snp_queue.push_back(message);
        end
        continue;
      end
      void'(line_queue[line].pop_front());
      if (line_queue[line].size() == 0) line_queue.delete(line);
      case (head.kind)
        KIND_RDCUR, KIND_RDOWN: begin
          rdat_msg_t message;
          message.deliver = deliver_time(RDAT);
          message.data   = home_data(line);
          message.poison = home_poison(line);
          message.tag    = head.tag;
          message.id     = 0;
          if (head.kind == KIND_RDOWN) message.id = 8'(open_grant(line));
          rdat_queue.push_back(message);
        end
        KIND_INVOWN: begin
          cmp_msg_t message;
          message.deliver = deliver_time(CMP);
          message.tag = head.tag;
          message.id  = 8'(open_grant(line));
          cmp_queue.push_back(message);
        end
        KIND_CPU_RD: begin
          check_write_order($sformatf("CPU read of line %h", line));
          finish_cpu(head.cpu_id, home_data(line), home_poison(line));
        end
        KIND_CPU_WR: begin
          memory[line]        = head.data;
          memory_poison[line] = head.poison;
          external_write(line, head.data, head.poison);
          finish_cpu(head.cpu_id, head.data, head.poison);
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void finish_cpu(int id, data_t data, poison_t poison);
    if (cpu_forget.exists(id)) begin
      cpu_forget.delete(id);
      return;
    end
    cpu_data[id]   = data;
    cpu_poison[id] = poison;
    cpu_done[id]   = 1;
  endfunction

  // Background CPU traffic
  function automatic void cpu_agent();
    if (quiet) return;
    if (snoop_every > 0 && snoop_targets.size() != 0 && cycle % snoop_every == 0)
      cpu_forget[cpu_read(snoop_targets[random_range(0, snoop_targets.size() - 1)])] = 1;
    if (cpu_write_every > 0 && cpu_write_targets.size() != 0 && cycle % cpu_write_every == 0)
      cpu_forget[cpu_write(cpu_write_targets[random_range(0, cpu_write_targets.size() - 1)], random_line(),
                           chance(25) ? poison_t'(random32()) : 4'h0)] = 1;
  endfunction

  function automatic int open_grant(line_t line);
    grant_t grant;
    int     write_id = new_write_id();
    grant.line           = line;
    grant.serial         = grant_serial++;
    grant.snooped        = 0;
    grant.forwarding     = 0;
    grant.written_back   = 0;
    grants[write_id] = grant;
    line_grant[line] = write_id;
    return write_id;
  endfunction

  function automatic int cpu_request(line_t line, bit write, data_t data, poison_t poison);
    home_request_t request;
    request.kind   = write ? KIND_CPU_WR : KIND_CPU_RD;
    request.tag    = 0;
    request.ready  = cycle + cpu_latency;
    request.cpu_id = cpu_next;
    request.poison = poison;
    request.data   = data;
    line_queue[line].push_back(request);
    return cpu_next++;
  endfunction

  function automatic int cpu_read(line_t line);
    return cpu_request(line, 0, '0, '0);
  endfunction

  function automatic int cpu_write(line_t line, data_t data, poison_t poison);
    return cpu_request(line, 1, data, poison);
  endfunction

  task automatic cpu_wait(int id, int timeout, output data_t data, output poison_t poison);
    longint limit = cycle + timeout;
    while (!cpu_done.exists(id)) begin
      if (cycle > limit) begin
        error($sformatf("CPU request %0d not served after %0d mesh cycles", id, timeout));
        data = '0;
        poison = '0;
        return;
      end
      if (half) @(negedge clk_mesh_half);
      else @(negedge clk_mesh);
      #0.015;
    end
    data = cpu_data[id];
    poison = cpu_poison[id];
    cpu_done.delete(id);
    cpu_data.delete(id);
    cpu_poison.delete(id);
  endtask

  function automatic bit owns(line_t line);
    return line_grant.exists(line);
  endfunction

  function automatic int open_grants();
    return grants.num();
  endfunction

  function automatic bit idle();
    return grants.num() == 0 && snoops.num() == 0 && snp_queue.size() == 0 && cmp_queue.size() == 0 &&
           wdat_flight.size() == 0 &&
           rdat_queue.size() == 0 && ioc_requests_waiting() == 0;
  endfunction

  function automatic int ioc_requests_waiting();
    int count = 0;
    foreach (line_queue[line])
      for (int k = 0; k < line_queue[line].size(); k++)
        if (line_queue[line][k].kind < KIND_CPU_RD) count++;
    return count;
  endfunction

  // Check the state that a quiesced IOC must leave behind
  function automatic void check_quiesced(string place);
    for (int ch = 0; ch < 3; ch++)
      if (stop_credits[ch] != INPUT_DEPTH)
        error($sformatf("%s: the IOC holds %0d credits of input channel %0d", place, INPUT_DEPTH - stop_credits[ch], ch));
    if (grants.num() != 0) error($sformatf("%s: %0d grants still open", place, grants.num()));
    if (ioc_requests_waiting() != 0) error($sformatf("%s: %0d requests still at the home", place, ioc_requests_waiting()));
    if (snoops.num() != 0) error($sformatf("%s: %0d snoops unanswered", place, snoops.num()));
    for (int t = 0; t < 64; t++)
      if (tag_busy[t]) error($sformatf("%s: tag %0d still waits for its answer", place, t));
    if (pending_count() != 0)
      error($sformatf("%s: %0d writes never reached the home, first %0d to line %h", place, pending_count(),
                      pending_entry(0).index, pending_entry(0).line));
  endfunction

  // Compare the home's memory with every line the reference model knows
  function automatic void check_memory(string place);
    int    wrong = 0;
    line_t lines[$];
    reference::known_lines(lines);
    foreach (lines[i]) begin
      line_t  line = lines[i];
      state_t want = current(line);
      if (home_data(line) != want.data || home_poison(line) != want.poison) begin
        if (wrong < 4) error($sformatf("%s: line %h at the home differs from the reference (write %0d, poison %b against %b)",
                                       place, line, want.index, home_poison(line), want.poison));
        wrong++;
      end
    end
    if (wrong > 0) error($sformatf("%s: %0d lines differ", place, wrong));
  endfunction

  function automatic void clear_counts();
    for (int ch = 0; ch < 3; ch++) received[ch] = 0;
  endfunction

  // One mesh cycle, at the falling edge: drive, then look at what the IOC drives
  task automatic step();
    bit       give[3];
    bit       req_valid, rsp_valid, wdat_valid;
    bit [2:0] req_opcode;
    line_t    req_addr;
    bit [5:0] req_tag;
    bit [1:0] rsp_opcode, wdat_opcode;
    bit [7:0] rsp_id, wdat_id;
    data_t    wdat_data;
    poison_t  wdat_poison;
    bit       back[3];

    cycle++;
    if (rst_mesh_n !== 1'b1) begin
      if (!in_reset) begin
        note("mesh reset: the mesh stop's channel ends reset with it");
        reset_cycles = 0;
        reset_channels();
      end
      in_reset = 1;
      reset_cycles++;
      drive_idle();
      #0.010;
      if (reset_cycles > 3 && (mesh_snp_credit !== 1'b0 || mesh_cmp_credit !== 1'b0 || mesh_rdat_credit !== 1'b0))
        error("credit returned during a mesh reset");
      return;
    end
    in_reset = 0;

    // return credits for messages taken
    for (int ch = 0; ch < 3; ch++) begin
      give[ch] = 0;
      if (!quiet && !withhold[ch] && owed[ch] > 0 && (credit_delay_pct == 0 || !chance(credit_delay_pct))) begin
        give[ch] = 1;
        owed[ch]--;
      end
    end
    mesh_req_credit  = give[REQ];
    mesh_rsp_credit  = give[RSP];
    mesh_wdat_credit = give[WDAT];

    // send one message on each input channel that has a credit
    mesh_snp_valid = 0;
    if (!quiet && snp_queue.size() != 0 && stop_credits[SNP] > 0) begin
      snp_msg_t message = snp_queue.pop_front();
      stop_credits[SNP]--;
      mesh_snp_valid  = 1;
      mesh_snp_opcode = OP_SNPINV;
      mesh_snp_addr   = message.line;
      mesh_snp_id     = message.id;
      if (snoops.exists(message.id)) begin
        snoops[message.id].sent = cycle;
        snoops[message.id].delivered = 1;
        if (grant_queued(message.line)) snoops_ahead++;
      end
    end
    mesh_cmp_valid = 0;
    if (!quiet && cmp_queue.size() != 0 && cmp_queue[0].deliver <= cycle && stop_credits[CMP] > 0) begin
      cmp_msg_t message = cmp_queue.pop_front();
      stop_credits[CMP]--;
      mesh_cmp_valid  = 1;
      mesh_cmp_opcode = OP_GNTE;
      mesh_cmp_tag    = message.tag;
      mesh_cmp_id     = message.id;
      tag_busy[message.tag] = 0;
      // a snoop that came ahead of its grant hits when the grant arrives, so its SnpData bound counts from here
      if (snoops.exists(message.id)) begin
        if (snoops[message.id].delivered) snoops[message.id].sent = cycle;
      end
    end
    mesh_rdat_valid = 0;
    if (!quiet && rdat_queue.size() != 0 && rdat_queue[0].deliver <= cycle && stop_credits[RDAT] > 0) begin
      rdat_msg_t message = rdat_queue.pop_front();
      stop_credits[RDAT]--;
      mesh_rdat_valid  = 1;
      mesh_rdat_data   = message.data;
      mesh_rdat_poison = message.poison;
      mesh_rdat_tag    = message.tag;
      mesh_rdat_id     = message.id;
      tag_busy[message.tag] = 0;
      rdat_sent++;
      if (snoops.exists(message.id)) begin
        if (snoops[message.id].delivered) snoops[message.id].sent = cycle;
      end
    end

    #0.010;
    req_valid   = mesh_req_valid === 1'b1;
    req_opcode  = mesh_req_opcode;
    req_addr    = mesh_req_addr;
    req_tag     = mesh_req_tag;
    rsp_valid   = mesh_rsp_valid === 1'b1;
    rsp_opcode  = mesh_rsp_opcode;
    rsp_id      = mesh_rsp_id;
    wdat_valid  = mesh_wdat_valid === 1'b1;
    wdat_opcode = mesh_wdat_opcode;
    wdat_id     = mesh_wdat_id;
    wdat_data   = mesh_wdat_data;
    wdat_poison = mesh_wdat_poison;
    back[SNP]   = mesh_snp_credit === 1'b1;
    back[CMP]   = mesh_cmp_credit === 1'b1;
    back[RDAT]  = mesh_rdat_credit === 1'b1;
    if ($isunknown({mesh_req_valid, mesh_rsp_valid, mesh_wdat_valid, mesh_snp_credit, mesh_cmp_credit, mesh_rdat_credit}))
      error("a mesh valid or credit output is unknown");

    if (quiet && (req_valid || rsp_valid || wdat_valid || back[SNP] || back[CMP] || back[RDAT]))
      error("mesh output active in the mode-switch window");

    // credits that the IOC returns
    for (int ch = 0; ch < 3; ch++)
      if (back[ch]) begin
        stop_credits[ch]++;
        if (stop_credits[ch] > INPUT_DEPTH) begin
          error($sformatf("IOC returned a credit of input channel %0d that it did not hold", ch));
          stop_credits[ch] = INPUT_DEPTH;
        end
      end

    // credits that the IOC spends
    if (req_valid)  spend(REQ, "request");
    if (rsp_valid)  spend(RSP, "response");
    if (wdat_valid) spend(WDAT, "write data");
    if (wdat_valid && wdat_opcode == OP_WBDATA && ioc_credits[WDAT] < 4)
      error("WbData sent while only four write data credits remained");

    if (wdat_valid && wdat_opcode == OP_WBDATA) wbdata_sent++;
    if (wdat_valid && wdat_opcode == OP_WBDATA && grants.exists(wdat_id)) grants[wdat_id].written_back = 1;
    if (rsp_valid)  take_response(rsp_opcode, rsp_id);
    if (back[SNP]) begin
      snoop_credits_back++;
      if (snoop_credits_back > responses) error("snoop credit returned before its snoop was answered");
    end
    if (wdat_valid && wdat_opcode == OP_WBDATA && grants.exists(wdat_id))
      foreach (chase_lines[i])
        if (chase_lines[i] == grants[wdat_id].line) cpu_forget[cpu_read(chase_lines[i])] = 1;
    if (wdat_valid) begin
      flight_t flight;
      flight.arrive = cycle + wdat_transit;
      flight.sent   = cycle;
      flight.opcode = wdat_opcode;
      flight.id     = wdat_id;
      flight.poison = wdat_poison;
      flight.data   = wdat_data;
      wdat_flight.push_back(flight);
    end
    while (wdat_flight.size() != 0 && wdat_flight[0].arrive <= cycle) begin
      flight_t flight = wdat_flight.pop_front();
      take_data(flight.opcode, flight.id, flight.data, flight.poison, flight.sent);
    end
    if (req_valid)  take_request(req_opcode, req_addr, req_tag);

    for (int ch = 0; ch < 3; ch++) ioc_credits[ch] += give[ch];

    home_step();
    cpu_agent();
  endtask

  function automatic void spend(int ch, string what);
    received[ch]++;
    owed[ch]++;
    if (ioc_credits[ch] == 0) error($sformatf("IOC sent %s without a credit", what));
    else ioc_credits[ch]--;
  endfunction

  // Every mesh output must change at a rising edge of the clock that the mode selects
  realtime last_edge;

  always @(posedge clk_mesh) if (!half) last_edge = $realtime;
  always @(posedge clk_mesh_half) if (half) last_edge = $realtime;

  always @(mesh_req_valid, mesh_rsp_valid, mesh_wdat_valid, mesh_snp_credit, mesh_cmp_credit, mesh_rdat_credit)
    if ($realtime > 100.0 && $realtime != last_edge && !quiet)
      error($sformatf("a mesh output changed away from a rising edge of %s", half ? "clk_mesh_half" : "clk_mesh"));

  initial begin
    reset_channels();
    drive_idle();
    forever begin
      if (half) @(negedge clk_mesh_half);
      else @(negedge clk_mesh);
      step();
    end
  end

endmodule

// Flugelhorn-IOC line-level reference model

/* verilator lint_off WIDTHEXPAND */
`timescale 1ns/1ps

package ioc_ref_pkg;

  typedef bit [39:0]  line_t;
  typedef bit [511:0] data_t;
  typedef bit [63:0]  be_t;
  typedef bit [3:0]   poison_t;

  // request kinds
  localparam bit [1:0] KIND_WRITE = 2'd0;
  localparam bit [1:0] KIND_READ  = 2'd1;

  // fabric opcodes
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

  // A line's contents after the write with the given index (-1: before any write)
  typedef struct packed {
    int      index;
    poison_t poison;
    data_t   data;
  } state_t;

  typedef struct packed {
    int    index;
    bit    ep;
    be_t   be;
    data_t data;
  } write_t;

  typedef struct packed {
    int    index;
    line_t line;
  } pending_t;

  // One completion beat that the controller waits for
  typedef struct packed {
    int        id;
    line_t     line;
    int        position;
    bit [9:0]  tag;
    bit [15:0] rid;
    bit [45:0] address;
    bit [5:0]  count;
    bit        last;
  } beat_t;

  // A line of a read whose fabric request has not been seen yet
  typedef struct packed {
    line_t line;
    int    position;
    int    beat;
    bit    requested;
  } read_line_t;

  // The model's state is kept in static members, so that its methods are compiled once
  class reference;

    // Line states since the home's last external change of the line. Entry 0 is the base.
    static state_t     epoch[line_t][$];
    static write_t     write_log[line_t][$];
    static int         home_at[line_t];
    static int         home_last[line_t];

    // Writes accepted but not yet in the home's memory, in acceptance order
    static pending_t   pending[$];
    static int         writes_accepted;
    static int         home_watermark = -1;

    static beat_t      expected[$];
    static state_t     candidates[int][$];
    static int         next_beat_id;
    static read_line_t reads_open[$];

    // Contents of memory before any write
    static function data_t initial_data(line_t line);
      data_t     value;
      bit [31:0] x;
      x = line[31:0] ^ {line[39:32], 24'h3c96a5} ^ 32'h6a09e667;
      for (int word = 0; word < 16; word++) begin
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        x = x + 32'h9e3779b9;
        value[32*word +: 32] = x;
      end
      return value;
    endfunction

    // Lines with line address bits 31:28 equal to 5 start with poisoned chunks
    static function poison_t initial_poison(line_t line);
      bit [31:0] x;
      if (line[31:28] != 4'h5) return 4'h0;
      x = line[31:0] * 32'h2545f491;
      return x[19:16] | {3'b000, x[20] & ~|x[19:16]};
    endfunction

    static function bit [127:0] write_header(bit [45:0] address, bit ep);
      bit [127:0] header = '0;
      header[1:0]  = KIND_WRITE;
      header[2]    = ep;
      header[74:29] = address;
      return header;
    endfunction

    static function bit [127:0] read_header(bit [45:0] address, int length, bit [9:0] tag, bit [15:0] rid);
      bit [127:0] header = '0;
      header[1:0]   = KIND_READ;
      header[12:3]  = tag;
      header[28:13] = rid;
      header[74:29] = address;
      header[87:75] = length[12:0];
      return header;
    endfunction

    // Apply one write with the poison rules of the specification
    static function state_t apply(state_t state, write_t write);
      for (int chunk = 0; chunk < 4; chunk++) begin
        if (write.be[16*chunk +: 16] == 16'hffff) state.poison[chunk] = write.ep;
        else if (write.be[16*chunk +: 16] != 16'h0000 && write.ep) state.poison[chunk] = 1'b1;
      end
      for (int b = 0; b < 64; b++)
        if (write.be[b]) state.data[8*b +: 8] = write.data[8*b +: 8];
      state.index = write.index;
      return state;
    endfunction

    static function void touch(line_t line);
      state_t base;
      if (epoch.exists(line)) return;
      base.index  = -1;
      base.poison = initial_poison(line);
      base.data   = initial_data(line);
      epoch[line].push_back(base);
      home_at[line] = 0;
      home_last[line] = 0;
    endfunction

    // Line contents once every accepted write is visible
    static function state_t current(line_t line);
      touch(line);
      return epoch[line][epoch[line].size() - 1];
    endfunction

    // Line contents as a read at the given position must see them
    static function state_t state_before(line_t line, int position);
      touch(line);
      for (int i = epoch[line].size() - 1; i > 0; i--)
        if (epoch[line][i].index < position) return epoch[line][i];
      return epoch[line][0];
    endfunction

    static function void accept_write(line_t line, data_t data, be_t be, bit ep);
      write_t   write;
      pending_t entry;
      touch(line);
      write.index = writes_accepted;
      write.ep    = ep;
      write.be    = be;
      write.data  = data;
      writes_accepted++;
      write_log[line].push_back(write);
      epoch[line].push_back(apply(epoch[line][epoch[line].size() - 1], write));
      // A write without byte enables changes nothing that could be seen
      if (be != '0) begin
        entry.index = write.index;
        entry.line  = line;
        pending.push_back(entry);
      end
    endfunction

    // Split an accepted read into the beats that it must complete with
    static function void accept_read(bit [45:0] address, int length, bit [9:0] tag, bit [15:0] rid);
      bit [45:0]  last_byte = address + length - 1;
      line_t      first_line = address[45:6];
      line_t      last_line = last_byte[45:6];
      beat_t      beat;
      read_line_t open;
      for (line_t line = first_line; line <= last_line; line++) begin
        bit [45:0] start = (line == first_line) ? address : {line, 6'd0};
        bit [45:0] stop  = (line == last_line) ? last_byte : {line, 6'h3f};
        beat.id       = next_beat_id++;
        beat.line     = line;
        beat.position = writes_accepted;
        beat.tag      = tag;
        beat.rid      = rid;
        beat.address  = start;
        beat.count    = 6'(stop - start);
        beat.last     = (line == last_line);
        expected.push_back(beat);
        candidates[beat.id].push_back(current(line));
        open.line      = line;
        open.position  = writes_accepted;
        open.beat      = beat.id;
        open.requested = 0;
        reads_open.push_back(open);
      end
    endfunction

    static function bit valid_read(bit [45:0] address, int length);
      bit [45:0] last_byte = address + length - 1;
      return length >= 1 && length <= 4096 && last_byte[45:12] == address[45:12];
    endfunction

    static function bit beat_matches(state_t state, beat_t beat, bit [127:0] header, data_t data);
      int first_byte = beat.address[5:0];
      int last_byte  = first_byte + beat.count;
      bit ep = 0;
      for (int chunk = 0; chunk < 4; chunk++)
        if (state.poison[chunk] && 16*chunk + 15 >= first_byte && 16*chunk <= last_byte) ep = 1;
      if (header[0] != ep) return 0;
      for (int b = first_byte; b <= last_byte; b++)
        if (data[8*b +: 8] != state.data[8*b +: 8]) return 0;
      return 1;
    endfunction

    // Check one completion beat against the oldest expected one
    static function bit check_completion(bit [127:0] header, data_t data, output string why);
      beat_t beat;
      bit    matched = 0;
      why = "";
      if (expected.size() == 0) begin
        why = $sformatf("completion with no read outstanding (tag %0d address %h)", header[10:1], header[72:27]);
        return 0;
      end
      beat = expected.pop_front();
      for (int i = 0; i < reads_open.size(); i++)
        if (reads_open[i].beat == beat.id) begin
          reads_open.delete(i);
          break;
        end
      if (header[10:1] != beat.tag || header[26:11] != beat.rid || header[72:27] != beat.address ||
          header[78:73] != beat.count || header[79] != beat.last || header[127:80] != '0) begin
        why = $sformatf("completion header tag %0d rid %h address %h count %0d last %0d, expected tag %0d rid %h address %h count %0d last %0d",
                        header[10:1], header[26:11], header[72:27], header[78:73], header[79],
                        beat.tag, beat.rid, beat.address, beat.count, beat.last);
        candidates.delete(beat.id);
        return 0;
      end
      for (int i = 0; i < candidates[beat.id].size(); i++)
        if (beat_matches(candidates[beat.id][i], beat, header, data)) matched = 1;
      if (!matched) begin
        state_t want = candidates[beat.id][0];
        int     first_byte = beat.address[5:0];
        int     wrong = 0;
        for (int b = first_byte; b <= first_byte + beat.count; b++)
          if (data[8*b +: 8] != want.data[8*b +: 8]) wrong++;
        why = $sformatf("completion data of line %h (tag %0d): %0d of %0d bytes differ, ep %0d, line poison %b, after write %0d",
                        beat.line, beat.tag, wrong, beat.count + 1, header[0], want.poison, want.index);
      end
      candidates.delete(beat.id);
      return matched;
    endfunction

    // Drop every outstanding completion, as a reset of the controller side does. A dropped read
    // whose fabric request has not been seen yet stays listed, so that its request is not taken
    // for a later read's.
    static function void drop_completions();
      for (int i = reads_open.size() - 1; i >= 0; i--)
        if (reads_open[i].requested) reads_open.delete(i);
        else reads_open[i].beat = -1;
      expected.delete();
      candidates.delete();
    endfunction

    // Match data that reached the home against the line's states, which must only move forward
    static function bit home_update(line_t line, data_t data, poison_t poison, output string why);
      int first = -1;
      int last = -1;
      int newest;
      touch(line);
      why = "";
      for (int i = home_at[line]; i < epoch[line].size(); i++)
        if (epoch[line][i].data == data && epoch[line][i].poison == poison) begin
          if (first < 0) first = i;
          last = i;
        end
      if (first < 0) begin
        state_t want = epoch[line][epoch[line].size() - 1];
        int     wrong = 0;
        for (int b = 0; b < 64; b++)
          if (data[8*b +: 8] != want.data[8*b +: 8]) wrong++;
        why = $sformatf("line %h reached the home with data that no write sequence explains: %0d bytes and poison %b differ from the newest state (write %0d, poison %b), home was at write %0d",
                        line, wrong, poison, want.index, want.poison, epoch[line][home_at[line]].index);
        return 0;
      end
      // Equal data cannot tell these states apart, so the next data may still match the first of them, and only the
      // first counts for the order of writes; the writes up to the last are taken as at the home
      home_at[line] = first;
      home_last[line] = last;
      newest = epoch[line][last].index;
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].line == line && pending[i].index <= newest) pending.delete(i);
      if (epoch[line][first].index > home_watermark) home_watermark = epoch[line][first].index;
      return 1;
    endfunction

    // Start a new epoch for a line that another agent wrote at the home
    static function void external_write(line_t line, data_t data, poison_t poison);
      state_t base;
      int     base_index;
      touch(line);
      base_index  = epoch[line][home_last[line]].index;
      base.index  = base_index;
      base.poison = poison;
      base.data   = data;
      epoch[line].delete();
      epoch[line].push_back(base);
      home_at[line] = 0;
      home_last[line] = 0;
      for (int i = 0; i < write_log[line].size(); i++)
        if (write_log[line][i].index > base_index)
          epoch[line].push_back(apply(epoch[line][epoch[line].size() - 1], write_log[line][i]));
      // A read still outstanding may have been served after this write
      foreach (expected[i])
        if (expected[i].line == line && base_index < expected[i].position)
          candidates[expected[i].id].push_back(state_before(line, expected[i].position));
    endfunction

    // After a mesh reset the home's memory is the truth and every earlier write is settled
    static function void rebase(line_t line, data_t data, poison_t poison);
      state_t base;
      touch(line);
      base.index  = writes_accepted - 1;
      base.poison = poison;
      base.data   = data;
      epoch[line].delete();
      epoch[line].push_back(base);
      home_at[line] = 0;
      home_last[line] = 0;
    endfunction

    static function void settle_after_mesh_reset();
      pending.delete();
      reads_open.delete();
      drop_completions();
    endfunction

    // Find the position of an open read of the line, oldest first
    static function int take_open_read(line_t line);
      for (int i = 0; i < reads_open.size(); i++)
        if (reads_open[i].line == line && !reads_open[i].requested) begin
          int position = reads_open[i].position;
          if (reads_open[i].beat < 0) reads_open.delete(i);
          else reads_open[i].requested = 1;
          return position;
        end
      return -1;
    endfunction

    static function int expected_count();
      return expected.size();
    endfunction

    static function int pending_count();
      return pending.size();
    endfunction

    static function pending_t pending_entry(int i);
      return pending[i];
    endfunction

    static function int watermark();
      return home_watermark;
    endfunction

    static function void known_lines(output line_t lines[$]);
      lines.delete();
      foreach (epoch[line]) lines.push_back(line);
    endfunction

  endclass


  // Short names for the model's methods
  function automatic data_t initial_data(line_t line);
    return reference::initial_data(line);
  endfunction

  function automatic poison_t initial_poison(line_t line);
    return reference::initial_poison(line);
  endfunction

  function automatic bit [127:0] write_header(bit [45:0] address, bit ep);
    return reference::write_header(address, ep);
  endfunction

  function automatic bit [127:0] read_header(bit [45:0] address, int length, bit [9:0] tag, bit [15:0] rid);
    return reference::read_header(address, length, tag, rid);
  endfunction

  function automatic state_t current(line_t line);
    return reference::current(line);
  endfunction

  function automatic void accept_write(line_t line, data_t data, be_t be, bit ep);
    reference::accept_write(line, data, be, ep);
  endfunction

  function automatic void accept_read(bit [45:0] address, int length, bit [9:0] tag, bit [15:0] rid);
    reference::accept_read(address, length, tag, rid);
  endfunction

  function automatic bit valid_read(bit [45:0] address, int length);
    return reference::valid_read(address, length);
  endfunction

  function automatic bit check_completion(bit [127:0] header, data_t data, output string why);
    return reference::check_completion(header, data, why);
  endfunction

  function automatic void drop_completions();
    reference::drop_completions();
  endfunction

  function automatic bit home_update(line_t line, data_t data, poison_t poison, output string why);
    return reference::home_update(line, data, poison, why);
  endfunction

  function automatic void external_write(line_t line, data_t data, poison_t poison);
    reference::external_write(line, data, poison);
  endfunction

  function automatic void rebase(line_t line, data_t data, poison_t poison);
    reference::rebase(line, data, poison);
  endfunction

  function automatic void settle_after_mesh_reset();
    reference::settle_after_mesh_reset();
  endfunction

  function automatic int take_open_read(line_t line);
    return reference::take_open_read(line);
  endfunction

  function automatic int expected_count();
    return reference::expected_count();
  endfunction

  function automatic int pending_count();
    return reference::pending_count();
  endfunction

  function automatic pending_t pending_entry(int i);
    return reference::pending_entry(i);
  endfunction

  function automatic int watermark();
    return reference::watermark();
  endfunction

endpackage

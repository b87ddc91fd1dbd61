// Line tracker

module tracker #(
    parameter TRACKER_DEPTH = 64
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 count_rst_n,
    input  wire                 quiesce,

    // line requests in arrival order
    input  wire                 item_valid,
    input  wire [1:0]           item_kind,
    input  wire [39:0]          item_line,
    input  wire                 item_ep,
    input  wire                 item_token,
    input  wire [6:0]           item_slot,
    output wire                 item_ready,
    output wire                 write_committed,

    // snoop stage 2: partial-tag match
    input  wire [11:0]          snoop_ptag,
    output wire                 snoop_hit,
    output wire [5:0]           snoop_index,

    // snoop stage 3: macro read, stage 4: verdict
    input  wire                 snoop_read_valid,
    input  wire [5:0]           snoop_read_index,
    input  wire [7:0]           snoop_read_id,
    input  wire                 snoop_check_valid,
    input  wire [5:0]           snoop_check_index,
    input  wire [11:0]          snoop_check_ptag,
    input  wire [27:0]          snoop_check_tag,
    output wire [1:0]           snoop_verdict,

    // grants that reach an entry with a parked snoop, GntE and RdOwn data
    output wire                 park_grant_valid,
    output wire [5:0]           park_grant_index,
    output wire [7:0]           park_grant_id,
    input  wire                 park_grant_match,
    output wire                 park_fill_valid,
    output wire [5:0]           park_fill_index,
    output wire [7:0]           park_fill_id,
    input  wire                 park_fill_match,

    // fabric requests
    output wire                 req_valid,
    output wire [2:0]           req_opcode,
    output wire [39:0]          req_addr,
    output wire [5:0]           req_tag,
    input  wire                 req_ready,

    // full-line write leaving at commit
    output wire                 commit_wb_valid,
    output wire [3:0]           commit_wb_poison,
    output wire [7:0]           commit_wb_id,
    input  wire                 commit_wb_grant,

    // inbound buffer, commit port
    input  wire                 cmt_valid,
    output wire                 cmt_take,

    // fabric completions and read data
    input  wire                 cmp_valid,
    input  wire [5:0]           cmp_tag,
    input  wire [7:0]           cmp_id,
    output wire                 cmp_take,
    input  wire                 rdat_valid,
    input  wire [5:0]           rdat_tag,
    input  wire [7:0]           rdat_id,
    input  wire                 rdat_read,
    input  wire [6:0]           rdat_slot,
    output wire                 rdat_take,
    input  wire [5:0]           rdat_arrive_tag,
    output wire                 rdat_lookup_read,
    output wire [6:0]           rdat_lookup_slot,

    // line store operations
    output wire                 op_valid,
    output wire [1:0]           op_kind,
    output wire [5:0]           op_index,
    output wire                 op_ep,
    output wire [7:0]           op_id,
    input  wire                 op_ready,
    input  wire                 merge_done,
    input  wire                 evict_done,
    input  wire [5:0]           evict_index,
    output wire                 fill_valid,
    output wire [5:0]           fill_index,
    output wire                 fill_merge,
    output wire                 fill_ep,
    input  wire                 fill_ready,

    // read completions
    output wire                 rdat_fill_valid,
    output wire [6:0]           rdat_fill_slot,
    input  wire                 rdat_fill_ready,

    output wire [15:0]          lines_in_gray,
    output wire                 idle
);

    localparam D = TRACKER_DEPTH;

    localparam ITEM_TOKEN   = 2'd0;
    localparam ITEM_READ    = 2'd1;
    localparam ITEM_FULL    = 2'd2;
    localparam ITEM_PARTIAL = 2'd3;

    localparam STATE_REQUEST = 2'd0;
    localparam STATE_GRANTED = 2'd1;
    localparam STATE_OWNED   = 2'd2;
    localparam STATE_EVICT   = 2'd3;

    localparam OPCODE_RDCUR  = 3'd1;
    localparam OPCODE_RDOWN  = 3'd2;
    localparam OPCODE_INVOWN = 3'd3;

    localparam VERDICT_INVALID = 2'd0;
    localparam VERDICT_FORWARD = 2'd1;
    localparam VERDICT_GIVEUP  = 2'd2;
    localparam VERDICT_PARK    = 2'd3;

    localparam OP_MERGE = 2'd0;
    localparam OP_EVICT = 2'd1;
    localparam OP_SERVE = 2'd2;

    localparam QUEUE_DEPTH = 64;
    localparam OWNED_CAP   = 16;
    localparam LIST_SLOTS  = 20;
    localparam IDLE_AGE    = 3'd4;

    // pick the lowest set bit, with a prefix OR of logarithmic depth
    function automatic [63:0] first_one;
        input [63:0] vector;
        integer n;
        reg [63:0] below;
        begin
            below = vector << 1;
            for (n = 1; n < 64; n = n * 2) begin
                below = below | (below << n);
            end
            first_one = vector & ~below;
        end
    endfunction

    // index of a one-hot vector
    function automatic [5:0] encode;
        input [63:0] onehot;
        integer n;
        begin
            encode = 6'd0;
            for (n = 0; n < 64; n = n + 1) begin
                encode = encode | ({6{onehot[n]}} & n[5:0]);
            end
        end
    endfunction

    // an index that a snoop has matched and not yet decided
    function automatic locked;
        input [5:0] index;
        begin
            locked = (snoop_read_valid & (snoop_read_index == index)) | (snoop_check_valid & (snoop_check_index == index));
        end
    endfunction

    genvar k;
    integer q;
    integer a;
    integer a2;
    integer s;
    integer e;

    // entries
    reg  [D-1:0]  entry_valid;
    reg  [D-1:0]  entry_read;
    reg  [D-1:0]  entry_need_request;
    reg  [1:0]    entry_pending [0:D-1];
    wire [D-1:0]  entry_write_pending;
    wire [D-1:0]  entry_pending_room;
    reg  [D-1:0]  entry_write_full;
    reg  [D-1:0]  entry_parked;
    reg  [1:0]    entry_state [0:D-1];
    reg  [7:0]    entry_id [0:D-1];
    reg  [11:0]   entry_ptag [0:D-1];

    wire [D-1:0]  entry_owned;
    wire [D-1:0]  entry_granted;
    wire [D-1:0]  entry_evicting;
    wire [D-1:0]  lock;
    wire [D-1:0]  snoop_match;
    wire [D-1:0]  item_match;
    wire [63:0]   free_onehot;
    wire          free_any;
    wire [5:0]    free_index;

    // write side of every entry, one event of each kind a cycle
    wire [D-1:0]  ev_alloc;
    wire [D-1:0]  ev_attach;
    wire [D-1:0]  ev_free;
    wire [D-1:0]  ev_grant;
    wire [D-1:0]  ev_giveup;
    wire [D-1:0]  ev_park;
    wire [D-1:0]  ev_unpark;
    wire [D-1:0]  ev_owned;
    wire [D-1:0]  ev_evict;
    wire [D-1:0]  ev_sent;

    // input register and its skid
    reg                  a_valid;
    reg  [1:0]           a_kind;
    reg  [39:0]          a_line;
    reg                  a_ep;
    reg                  a_token;
    reg  [6:0]           a_slot;
    reg                  skid_valid;
    reg  [1:0]           skid_kind;
    reg  [39:0]          skid_line;
    reg                  skid_ep;
    reg                  skid_token;
    reg  [6:0]           skid_slot;
    wire                 item_take;
    wire                 a_move;

    // issue stage
    reg                  b_valid;
    reg  [1:0]           b_kind;
    reg  [39:0]          b_line;
    reg                  b_ep;
    reg                  b_token;
    reg  [6:0]           b_slot;
    reg  [D-1:0]         b_match;
    reg                  b_tag_wait;
    reg                  b_tag_known;
    reg                  b_tag_same;
    wire [D-1:0]         b_hit_vector;
    wire                 b_hit;
    wire [5:0]           b_index;
    wire                 b_entry_read;
    wire                 b_entry_owned;
    wire                 b_entry_pending;
    wire                 b_entry_locked;
    wire                 b_entry_ready;
    wire                 b_entry_full;
    wire                 b_entry_room;
    wire                 b_entry_evict;
    wire                 b_entry_idle;
    wire                 b_is_write;
    wire                 b_needs_queue;
    wire                 b_alloc;
    wire                 b_tag_request;
    wire                 b_tag_read;
    wire                 b_same;
    wire                 b_serve_request;
    wire                 b_serve;
    wire                 b_attach;
    wire                 b_alias;
    wire                 b_pass;
    wire                 b_done;
    wire [D-1:0]         b_match_next;

    // tag macro and its write buffer
    reg                  tag_buffer_valid;
    reg  [5:0]           tag_buffer_index;
    reg  [27:0]          tag_buffer_data;
    reg                  tag_bypass;
    reg  [27:0]          tag_bypass_data;
    wire                 tag_write_now;
    wire                 tag_buffer_free;
    wire                 tag_port_free;
    wire                 tag_read;
    wire [5:0]           tag_read_index;
    wire                 tag_enable;
    wire [5:0]           tag_address;
    wire [27:0]          tag_macro_data;
    wire [27:0]          tag_read_data;

    // repeated ownership requests
    reg  [1:0]           again_stage;
    reg  [5:0]           again_index;
    reg  [27:0]          again_tag;
    reg  [11:0]          again_ptag;
    reg                  again_full;
    wire [63:0]          again_onehot;
    wire                 again_pick;
    wire                 again_read;
    wire                 again_send;

    // commit queue
    reg  [1:0]           queue_type [0:QUEUE_DEPTH-1];
    reg                  queue_ep [0:QUEUE_DEPTH-1];
    reg  [5:0]           queue_index [0:QUEUE_DEPTH-1];
    reg  [6:0]           queue_write_pointer;
    reg  [6:0]           queue_read_pointer;
    reg                  commit_busy;
    wire                 queue_room;
    wire                 queue_push;
    wire [1:0]           queue_push_type;
    wire [5:0]           queue_push_index;
    wire                 queue_pop;
    reg                  head_valid;
    reg  [1:0]           head_type;
    reg                  head_ep;
    reg  [5:0]           head_index;
    wire [6:0]           next_pointer;
    wire                 next_pushed;
    wire                 next_stored;
    wire                 head_pushed;
    wire                 head_locked;
    wire                 head_ready;
    wire                 commit_token;
    wire                 commit_full;
    wire                 merge_request;
    wire                 merge_start;
    wire                 merge_first;

    // fabric inputs
    wire                 cmp_locked;
    wire                 cmp_go;
    wire                 cmp_parked;
    wire                 cmp_giveup;
    wire                 rdat_for_read;
    wire                 rdat_locked;
    wire                 rdat_parked;
    wire                 rdat_merge;
    wire                 rdat_giveup;
    wire                 rdat_fill_go;
    wire                 rdat_read_go;

    // owned lines, oldest first
    reg  [4:0]           list_used;
    reg  [LIST_SLOTS-1:0] list_valid;
    reg  [5:0]           list_index [0:LIST_SLOTS-1];
    reg  [2:0]           list_age [0:LIST_SLOTS-1];
    reg  [4:0]           owned_count;
    reg                  list_full;
    reg                  touch_valid;
    reg  [5:0]           touch_index;
    reg                  insert_valid;
    reg  [5:0]           insert_index;
    reg                  committed_q;
    reg  [6:0]           age_prescale;
    wire                 age_tick;
    wire                 list_insert;
    wire [5:0]           list_insert_index;
    wire                 list_touch;
    wire                 remove_snoop;
    wire                 remove_evict;
    wire                 remove_full;
    wire [5:0]           remove_snoop_index;
    wire [5:0]           remove_full_index;
    wire [LIST_SLOTS-1:0] list_hole;
    wire [LIST_SLOTS-1:0] list_shift;
    wire                 list_compact;
    wire [LIST_SLOTS-1:0] list_aged;
    wire [63:0]          aged_onehot;
    reg  [5:0]           aged_index;
    wire                 over_cap;

    // writeback
    reg                  evict_pick;
    reg  [5:0]           evict_candidate;
    wire                 evict_choice;
    wire [5:0]           evict_choice_index;
    wire                 head_due;
    wire                 evict_eligible;
    wire                 evict_request;
    wire                 evict_start;
    wire                 serve_grant;

    // snoop verdict
    wire                 check_held;
    wire                 check_entry;
    reg  [1:0]           check_state;
    reg                  check_pending;
    reg                  check_same_id;

    reg  [15:0]          lines_in_count;
    reg  [15:0]          lines_in_gray_count;
    wire [15:0]          lines_in_next;

    // state views
    generate
        for (k = 0; k < D; k = k + 1) begin : g_view
            assign entry_owned[k]   = entry_valid[k] & ~entry_read[k] & (entry_state[k] == STATE_OWNED);
            assign entry_granted[k] = entry_valid[k] & ~entry_read[k] & (entry_state[k] == STATE_GRANTED);
            assign entry_evicting[k] = entry_valid[k] & ~entry_read[k] & (entry_state[k] == STATE_EVICT);
            assign entry_write_pending[k] = (entry_pending[k] != 2'd0);
            assign entry_pending_room[k]  = (entry_pending[k] != 2'd3);
            assign lock[k]          = (snoop_read_valid & (snoop_read_index == k)) | (snoop_check_valid & (snoop_check_index == k));
            assign snoop_match[k]   = entry_valid[k] & (entry_ptag[k] == snoop_ptag);
            assign item_match[k]    = entry_valid[k] & (entry_ptag[k] == a_line[11:0]);
        end
    endgenerate

    // partial-tag match for the snoop
    assign snoop_hit   = |snoop_match;
    assign snoop_index = encode({{(64-D){1'b0}}, snoop_match});

    // free entry: a snooped index is kept until the snoop has decided
    assign free_onehot = first_one({{(64-D){1'b0}}, ~entry_valid & ~lock});
    assign free_any    = |free_onehot;
    assign free_index  = encode(free_onehot);

    // -------------------------------------------------------------------
    // issue stage

    assign b_hit_vector    = b_match & entry_valid;
    assign b_hit           = |b_hit_vector;
    assign b_index         = encode({{(64-D){1'b0}}, b_hit_vector});
    assign b_entry_read    = |(b_hit_vector & entry_read);
    assign b_entry_owned   = |(b_hit_vector & entry_owned);
    assign b_entry_pending = |(b_hit_vector & entry_write_pending);
    assign b_entry_locked  = |(b_hit_vector & lock);
    assign b_entry_full    = |(b_hit_vector & entry_write_full);
    assign b_entry_room    = |(b_hit_vector & entry_pending_room);
    assign b_entry_evict   = |(b_hit_vector & entry_evicting);
    assign b_entry_idle    = b_entry_owned & ~b_entry_pending;

    // An owned line with nothing pending takes any request for it. A line
    // with partial writes pending takes up to three of them, so that two
    // partial writes to one line do not hold up the stream behind them.
    assign b_entry_ready   = b_hit & ~b_entry_read & ~b_entry_locked & ~b_entry_evict &
                             (b_entry_idle | ((b_kind == ITEM_PARTIAL) & b_entry_pending & ~b_entry_full & b_entry_room));

    assign b_is_write    = (b_kind == ITEM_FULL) | (b_kind == ITEM_PARTIAL);
    assign b_needs_queue = (b_kind != ITEM_READ) | b_token;

    // a miss takes a free entry and sends its request
    assign b_alloc = b_valid & (b_kind != ITEM_TOKEN) & ~b_hit & free_any & req_ready & ~again_send &
                     (~b_is_write | tag_buffer_free) & (~b_needs_queue | queue_room);

    // a hit on an owned line reads the full tag first
    assign b_tag_request = b_valid & (b_kind != ITEM_TOKEN) & b_entry_ready & ~b_tag_known & ~b_tag_wait;
    assign b_same        = b_valid & b_entry_ready & b_tag_known & b_tag_same;
    assign b_alias       = b_valid & (b_kind != ITEM_TOKEN) & b_entry_ready & b_entry_idle & b_tag_known & ~b_tag_same;

    // the same line is read from the store, merged into or replaced
    assign b_serve_request = b_same & (b_kind == ITEM_READ) & (~b_token | queue_room);
    assign b_serve         = b_serve_request & serve_grant;
    assign b_attach        = b_same & b_is_write & queue_room;
    assign b_pass          = b_valid & (b_kind == ITEM_TOKEN) & queue_room;
    assign b_done          = b_alloc | b_serve | b_attach | b_pass;

    // The input takes a request whenever its skid is empty, so the ready
    // that goes back to the decoder is a register.
    assign item_ready = ~skid_valid;
    assign item_take  = item_valid & item_ready;
    assign a_move     = a_valid & (~b_valid | b_done);

    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid    <= 1'b0;
            a_kind     <= ITEM_TOKEN;
            a_line     <= 40'd0;
            a_ep       <= 1'b0;
            a_token    <= 1'b0;
            a_slot     <= 7'd0;
            skid_valid <= 1'b0;
            skid_kind  <= ITEM_TOKEN;
            skid_line  <= 40'd0;
            skid_ep    <= 1'b0;
            skid_token <= 1'b0;
            skid_slot  <= 7'd0;
        end else begin
            if (a_move & skid_valid) begin
                a_kind     <= skid_kind;
                a_line     <= skid_line;
                a_ep       <= skid_ep;
                a_token    <= skid_token;
                a_slot     <= skid_slot;
                skid_valid <= 1'b0;
            end else if (a_move | ~a_valid) begin
                a_valid <= item_take;
                a_kind  <= item_kind;
                a_line  <= item_line;
                a_ep    <= item_ep;
                a_token <= item_token;
                a_slot  <= item_slot;
            end else if (item_take) begin
                skid_valid <= 1'b1;
                skid_kind  <= item_kind;
                skid_line  <= item_line;
                skid_ep    <= item_ep;
                skid_token <= item_token;
                skid_slot  <= item_slot;
            end
        end
    end

    // an entry taken now for the same partial tag belongs to the next item too
    assign b_match_next = item_match | ({D{b_alloc & (b_line[11:0] == a_line[11:0])}} & free_onehot[D-1:0]);

    always @(posedge clk) begin
        if (!rst_n) begin
            b_valid     <= 1'b0;
            b_kind      <= ITEM_TOKEN;
            b_line      <= 40'd0;
            b_ep        <= 1'b0;
            b_token     <= 1'b0;
            b_slot      <= 7'd0;
            b_match     <= {D{1'b0}};
            b_tag_wait  <= 1'b0;
            b_tag_known <= 1'b0;
            b_tag_same  <= 1'b0;
        end else begin
            if (~b_valid | b_done) begin
                b_valid     <= a_valid;
                b_kind      <= a_kind;
                b_line      <= a_line;
                b_ep        <= a_ep;
                b_token     <= a_token;
                b_slot      <= a_slot;
                b_match     <= b_match_next;
                b_tag_wait  <= 1'b0;
                b_tag_known <= 1'b0;
                b_tag_same  <= 1'b0;
            end else if (b_tag_wait) begin
                b_tag_wait  <= 1'b0;
                b_tag_known <= 1'b1;
                b_tag_same  <= (tag_read_data == b_line[39:12]);
            end else if (b_tag_read) begin
                b_tag_wait <= 1'b1;
            end
        end
    end

    // -------------------------------------------------------------------
    // tag macro: snoop reads first, then the buffered write, then others

    assign tag_write_now   = tag_buffer_valid & ~snoop_read_valid;
    assign tag_buffer_free = ~tag_buffer_valid | tag_write_now;
    assign tag_port_free   = ~snoop_read_valid & ~tag_buffer_valid;
    assign again_read      = tag_port_free & again_pick;
    assign b_tag_read      = tag_port_free & ~again_pick & b_tag_request;
    assign tag_read        = snoop_read_valid | again_read | b_tag_read;
    assign tag_read_index  = snoop_read_valid ? snoop_read_index :
                             again_read       ? encode(again_onehot) :
                                                b_index;

    assign tag_enable  = tag_read | tag_write_now;
    assign tag_address = tag_write_now ? tag_buffer_index : tag_read_index;

    ram_1p_64x28 u_tag (
        .clk   (clk),
        .ce    (tag_enable),
        .we    (tag_write_now),
        .addr  (tag_address),
        .wdata (tag_buffer_data),
        .rdata (tag_macro_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_buffer_valid <= 1'b0;
            tag_buffer_index <= 6'd0;
            tag_buffer_data  <= 28'd0;
            tag_bypass       <= 1'b0;
            tag_bypass_data  <= 28'd0;
        end else begin
            if (b_alloc & b_is_write) begin
                tag_buffer_valid <= 1'b1;
                tag_buffer_index <= free_index;
                tag_buffer_data  <= b_line[39:12];
            end else if (tag_write_now) begin
                tag_buffer_valid <= 1'b0;
            end
            if (tag_read) begin
                tag_bypass      <= tag_buffer_valid & (tag_buffer_index == tag_read_index);
                tag_bypass_data <= tag_buffer_data;
            end
        end
    end

    assign tag_read_data = tag_bypass ? tag_bypass_data : tag_macro_data;

    // -------------------------------------------------------------------
    // ask again for lines given up to a snoop

    assign again_onehot = first_one({{(64-D){1'b0}}, entry_valid & entry_need_request});
    assign again_pick   = (again_stage == 2'd0) & (|again_onehot);
    assign again_send   = (again_stage == 2'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            again_stage <= 2'd0;
            again_index <= 6'd0;
            again_tag   <= 28'd0;
            again_ptag  <= 12'd0;
            again_full  <= 1'b0;
        end else begin
            case (again_stage)
                2'd0: begin
                    if (again_read) begin
                        again_stage <= 2'd1;
                        again_index <= tag_read_index;
                    end
                end
                2'd1: begin
                    again_stage <= 2'd2;
                    again_tag   <= tag_read_data;
                    again_ptag  <= entry_ptag[again_index];
                    again_full  <= entry_write_full[again_index];
                end
                default: begin
                    if (req_ready) begin
                        again_stage <= 2'd0;
                    end
                end
            endcase
        end
    end

    assign req_valid  = again_send | b_alloc;
    assign req_opcode = again_send ? (again_full ? OPCODE_INVOWN : OPCODE_RDOWN) :
                        (b_kind == ITEM_READ) ? OPCODE_RDCUR :
                        (b_kind == ITEM_FULL) ? OPCODE_INVOWN :
                                                OPCODE_RDOWN;
    assign req_addr   = again_send ? {again_tag, again_ptag} : b_line;
    assign req_tag    = again_send ? again_index : free_index;

    // -------------------------------------------------------------------
    // commit queue: one word for every inbound slot, in arrival order

    assign queue_room       = ((queue_write_pointer ^ queue_read_pointer) != 7'h40);
    assign queue_push       = b_pass | (b_alloc & b_needs_queue) | b_attach | (b_serve & b_token);
    assign queue_push_type  = b_is_write ? b_kind : ITEM_TOKEN;
    assign queue_push_index = b_alloc ? free_index : b_index;

    // Every word goes into the store, and the head register holds a copy of
    // the word at the read pointer, so that the commit decision starts from
    // flops. A pop only steps the read pointer and picks the next word.
    assign next_pointer = queue_read_pointer + 7'd1;
    assign next_pushed  = queue_push & (next_pointer == queue_write_pointer);
    assign next_stored  = (next_pointer != queue_write_pointer);
    assign head_pushed  = queue_push & (queue_read_pointer == queue_write_pointer);

    always @(posedge clk) begin
        if (!rst_n) begin
            for (q = 0; q < QUEUE_DEPTH; q = q + 1) begin
                queue_type[q]  <= 2'd0;
                queue_ep[q]    <= 1'b0;
                queue_index[q] <= 6'd0;
            end
            queue_write_pointer <= 7'd0;
            queue_read_pointer  <= 7'd0;
            head_valid          <= 1'b0;
            head_type           <= 2'd0;
            head_ep             <= 1'b0;
            head_index          <= 6'd0;
        end else begin
            if (queue_push) begin
                queue_type[queue_write_pointer[5:0]]  <= queue_push_type;
                queue_ep[queue_write_pointer[5:0]]    <= b_ep;
                queue_index[queue_write_pointer[5:0]] <= queue_push_index;
                queue_write_pointer <= queue_write_pointer + 7'd1;
            end
            if (queue_pop) begin
                queue_read_pointer <= next_pointer;
                head_valid         <= next_stored | next_pushed;
                if (next_pushed) begin
                    head_type  <= queue_push_type;
                    head_ep    <= b_ep;
                    head_index <= queue_push_index;
                end else begin
                    head_type  <= queue_type[next_pointer[5:0]];
                    head_ep    <= queue_ep[next_pointer[5:0]];
                    head_index <= queue_index[next_pointer[5:0]];
                end
            end else if (head_pushed) begin
                head_valid <= 1'b1;
                head_type  <= queue_push_type;
                head_ep    <= b_ep;
                head_index <= queue_push_index;
            end
        end
    end

    // commit at the head
    assign head_locked = locked(head_index);
    assign head_ready  = head_valid & cmt_valid & ~commit_busy & ~head_locked &
                         (entry_granted[head_index] | entry_owned[head_index]);

    assign commit_token  = head_valid & cmt_valid & ~commit_busy & (head_type == ITEM_TOKEN);
    assign commit_full   = head_ready & (head_type == ITEM_FULL) & commit_wb_grant;
    assign merge_request = head_ready & (head_type == ITEM_PARTIAL) & ~(entry_granted[head_index] & list_full);
    assign merge_start   = merge_request & op_ready;
    assign merge_first   = merge_start & entry_granted[head_index];

    assign commit_wb_valid  = head_ready & (head_type == ITEM_FULL);
    assign commit_wb_poison = {4{head_ep}};
    assign commit_wb_id     = entry_id[head_index];

    always @(posedge clk) begin
        if (!rst_n) begin
            commit_busy <= 1'b0;
        end else if (merge_start) begin
            commit_busy <= 1'b1;
        end else if (merge_done) begin
            commit_busy <= 1'b0;
        end
    end

    assign queue_pop       = commit_token | commit_full | merge_done | (rdat_fill_go & rdat_merge);
    assign cmt_take        = queue_pop;
    assign write_committed = commit_full | merge_done | (rdat_fill_go & rdat_merge);

    // -------------------------------------------------------------------
    // grants and data from the fabric

    assign cmp_locked = locked(cmp_tag);
    assign cmp_parked = entry_parked[cmp_tag];
    assign cmp_go     = cmp_valid & ~cmp_locked;
    assign cmp_giveup = cmp_go & cmp_parked & park_grant_match;
    assign cmp_take   = cmp_go;

    // A grant for an entry with a parked snoop answers the snoop. The entry
    // gives the grant up only when the snoop recalls this write id, and
    // keeps it otherwise.
    assign park_grant_valid = cmp_go & cmp_parked;
    assign park_grant_index = cmp_tag;
    assign park_grant_id    = cmp_id;

    assign rdat_for_read = rdat_read;

    // lookup for data arriving from the fabric
    assign rdat_lookup_read = entry_read[rdat_arrive_tag];
    assign rdat_lookup_slot = entry_id[rdat_arrive_tag][6:0];
    assign rdat_locked   = locked(rdat_tag);
    assign rdat_parked   = entry_parked[rdat_tag];
    assign rdat_merge    = head_valid & cmt_valid & ~commit_busy & (head_type == ITEM_PARTIAL) & (head_index == rdat_tag) & ~list_full;

    assign rdat_fill_valid = rdat_valid & rdat_for_read;
    assign rdat_fill_slot  = rdat_slot;
    assign rdat_read_go    = rdat_fill_valid & rdat_fill_ready;

    assign rdat_giveup  = rdat_valid & ~rdat_for_read & ~rdat_locked & rdat_parked & park_fill_match;
    assign fill_valid   = rdat_valid & ~rdat_for_read & ~rdat_locked & ~(rdat_parked & park_fill_match);
    assign fill_index   = rdat_tag;
    assign fill_merge   = rdat_merge;
    assign fill_ep      = head_ep;
    assign rdat_fill_go = fill_valid & fill_ready;

    assign rdat_take = rdat_read_go | rdat_giveup | rdat_fill_go;

    // RdOwn data for an entry with a parked snoop, dropped on a match
    assign park_fill_valid = rdat_giveup | (rdat_fill_go & rdat_parked);
    assign park_fill_index = rdat_tag;
    assign park_fill_id    = rdat_id;

    // -------------------------------------------------------------------
    // line store operations: merge first, then writeback, then a served read

    assign evict_request = evict_pick & evict_eligible;
    assign evict_start   = evict_request & ~merge_request & op_ready;
    assign serve_grant   = ~merge_request & ~evict_request & op_ready;

    assign op_valid = merge_request | evict_request | b_serve_request;
    assign op_kind  = merge_request ? OP_MERGE : evict_request ? OP_EVICT : OP_SERVE;
    assign op_index = merge_request ? head_index : evict_request ? evict_candidate : b_index;
    assign op_ep    = head_ep;
    assign op_id    = evict_request ? entry_id[evict_candidate] : {1'b0, b_slot};

    // -------------------------------------------------------------------
    // owned lines: cap, idle time and quiesce

    assign age_tick = (age_prescale == 7'h7f);

    // A line joins the list, and a merge restarts its idle time, a cycle
    // late. No snoop, writeback or full-line write can reach the line in
    // between, because each needs a cycle more to see the owned state.
    always @(posedge clk) begin
        if (!rst_n) begin
            touch_valid  <= 1'b0;
            touch_index  <= 6'd0;
            insert_valid <= 1'b0;
            insert_index <= 6'd0;
        end else begin
            touch_valid  <= merge_start;
            touch_index  <= head_index;
            insert_valid <= merge_first | (rdat_fill_go & rdat_merge);
            insert_index <= merge_first ? head_index : rdat_tag;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            age_prescale <= 7'd0;
        end else begin
            age_prescale <= age_prescale + 7'd1;
        end
    end

    assign list_insert        = insert_valid;
    assign list_insert_index  = insert_index;
    assign list_touch         = touch_valid;
    assign remove_snoop       = snoop_check_valid & (snoop_verdict == VERDICT_FORWARD);
    assign remove_snoop_index = snoop_check_index;
    assign remove_evict       = evict_start;
    assign remove_full        = commit_full & entry_owned[head_index];
    assign remove_full_index  = head_index;

    generate
        for (k = 0; k < LIST_SLOTS; k = k + 1) begin : g_list_hole
            assign list_hole[k]  = (k < list_used) & ~list_valid[k];
            assign list_aged[k]  = (k < list_used) & list_valid[k] & (list_age[k] == IDLE_AGE);
            if (k == 0) begin : g_first
                assign list_shift[k] = list_hole[k];
            end else begin : g_rest
                assign list_shift[k] = list_shift[k-1] | list_hole[k];
            end
        end
    endgenerate

    assign list_compact = |list_hole;
    assign aged_onehot  = first_one({{(64-LIST_SLOTS){1'b0}}, list_aged});

    always @(*) begin
        aged_index = 6'd0;
        for (a = 0; a < LIST_SLOTS; a = a + 1) begin
            aged_index = aged_index | ({6{aged_onehot[a]}} & list_index[a]);
        end
    end

    // Removed slots are cleared at once and squeezed out one a cycle, so the
    // head is the line owned longest whenever it is valid.
    reg                  slot_valid [0:LIST_SLOTS];
    reg  [5:0]           slot_index [0:LIST_SLOTS];
    reg  [2:0]           slot_age [0:LIST_SLOTS];
    wire [4:0]           list_kept;
    wire [2:0]           list_removed;

    always @(*) begin
        for (a2 = 0; a2 < LIST_SLOTS; a2 = a2 + 1) begin
            slot_valid[a2] = list_valid[a2] & (a2 < list_used) &
                            ~((remove_snoop & (list_index[a2] == remove_snoop_index)) |
                              (remove_evict & (list_index[a2] == evict_candidate)) |
                              (remove_full & (list_index[a2] == remove_full_index)));
            slot_index[a2] = list_index[a2];
            if (list_touch & (list_index[a2] == touch_index)) begin
                slot_age[a2] = 3'd0;
            end else if (age_tick & (list_age[a2] != IDLE_AGE)) begin
                slot_age[a2] = list_age[a2] + 3'd1;
            end else begin
                slot_age[a2] = list_age[a2];
            end
        end
        slot_valid[LIST_SLOTS] = 1'b0;
        slot_index[LIST_SLOTS] = 6'd0;
        slot_age[LIST_SLOTS]   = 3'd0;
    end

    assign list_kept    = list_used - {4'd0, list_compact};
    assign list_removed = {2'd0, remove_snoop} + {2'd0, remove_evict} + {2'd0, remove_full};

    always @(posedge clk) begin
        if (!rst_n) begin
            list_used   <= 5'd0;
            list_full   <= 1'b0;
            list_valid  <= {LIST_SLOTS{1'b0}};
            owned_count <= 5'd0;
            for (s = 0; s < LIST_SLOTS; s = s + 1) begin
                list_index[s] <= 6'd0;
                list_age[s]   <= 3'd0;
            end
        end else begin
            for (s = 0; s < LIST_SLOTS; s = s + 1) begin
                if (list_insert & ({27'd0, list_kept} == s)) begin
                    list_valid[s] <= 1'b1;
                    list_index[s] <= list_insert_index;
                    list_age[s]   <= 3'd0;
                end else if (list_shift[s]) begin
                    list_valid[s] <= slot_valid[s+1];
                    list_index[s] <= slot_index[s+1];
                    list_age[s]   <= slot_age[s+1];
                end else begin
                    list_valid[s] <= slot_valid[s];
                    list_index[s] <= slot_index[s];
                    list_age[s]   <= slot_age[s];
                end
            end
            list_used   <= list_kept + {4'd0, list_insert};
            // leave room for an insert on its way and one decided now
            list_full   <= (list_kept + {4'd0, list_insert}) >= (LIST_SLOTS - 2);
            owned_count <= owned_count + {4'd0, list_insert} - {2'd0, list_removed};
        end
    end

    // pick a line to write back: an alias first, then the oldest, then an idle one
    assign over_cap        = (owned_count > OWNED_CAP);
    // The choice is registered and checked again when it is started, because
    // the owned list and the entry state are too far apart for one cycle.
    assign head_due           = (over_cap | quiesce) & list_valid[0] & (list_used != 5'd0);
    assign evict_choice       = b_alias | head_due | (|aged_onehot);
    assign evict_choice_index = b_alias  ? b_index :
                                head_due ? list_index[0] :
                                           aged_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            evict_pick      <= 1'b0;
            evict_candidate <= 6'd0;
        end else begin
            evict_pick      <= evict_choice & ~evict_start;
            evict_candidate <= evict_choice_index;
        end
    end
    assign evict_eligible  = entry_owned[evict_candidate] & ~entry_write_pending[evict_candidate] & ~locked(evict_candidate) &
                             ~((b_attach | b_serve_request) & (b_index == evict_candidate));

    // -------------------------------------------------------------------
    // snoop verdict from the entry and the full tag

    // The state and the write id are read in stage 3, while the macros are
    // read. The lock keeps them unchanged until the verdict.
    always @(posedge clk) begin
        if (!rst_n) begin
            check_state   <= STATE_REQUEST;
            check_pending <= 1'b0;
            check_same_id <= 1'b0;
        end else if (snoop_read_valid) begin
            check_state   <= entry_state[snoop_read_index];
            check_pending <= entry_write_pending[snoop_read_index];
            check_same_id <= (entry_id[snoop_read_index] == snoop_read_id);
        end
    end

    // Stage 4 hits only a write entry that is still valid and still has the
    // snoop's partial tag, because the entry matched in stage 2 may have been
    // freed since.
    assign check_held  = entry_valid[snoop_check_index] & ~entry_read[snoop_check_index] &
                         (entry_ptag[snoop_check_index] == snoop_check_ptag);
    assign check_entry = snoop_check_valid & check_held & (tag_read_data == snoop_check_tag);

    // A snoop with another write id recalls a grant already written back.
    assign snoop_verdict = ~check_entry                    ? VERDICT_INVALID :
                           (check_state == STATE_REQUEST)  ? VERDICT_PARK :
                           ~check_same_id                  ? VERDICT_INVALID :
                           (check_state == STATE_OWNED)    ? VERDICT_FORWARD :
                           (check_state == STATE_GRANTED)  ? VERDICT_GIVEUP :
                                                             VERDICT_INVALID;

    // -------------------------------------------------------------------
    // entry updates

    generate
        for (k = 0; k < D; k = k + 1) begin : g_event
            wire at_head  = (head_index == k);
            wire at_check = (snoop_check_index == k);
            wire at_cmp   = (cmp_tag == k);
            wire at_rdat  = (rdat_tag == k);

            assign ev_alloc[k]  = b_alloc & free_onehot[k];
            assign ev_attach[k] = b_attach & b_hit_vector[k];
            assign ev_free[k]   = (rdat_read_go & at_rdat) |
                                  (commit_full & at_head) |
                                  (evict_done & (evict_index == k)) |
                                  (check_entry & at_check & (snoop_verdict == VERDICT_FORWARD) & ~check_pending);
            assign ev_grant[k]  = ((cmp_go & ~cmp_giveup & at_cmp) | (rdat_fill_go & ~rdat_merge & at_rdat));
            assign ev_giveup[k] = (cmp_giveup & at_cmp) | (rdat_giveup & at_rdat) |
                                  (check_entry & at_check & (snoop_verdict == VERDICT_GIVEUP)) |
                                  (check_entry & at_check & (snoop_verdict == VERDICT_FORWARD) & check_pending);
            assign ev_park[k]   = check_entry & at_check & (snoop_verdict == VERDICT_PARK);
            assign ev_unpark[k] = (park_grant_valid & at_cmp) | (park_fill_valid & at_rdat);
            assign ev_owned[k]  = (merge_start & at_head) | (rdat_fill_go & rdat_merge & at_rdat);
            assign ev_evict[k]  = evict_start & (evict_candidate == k);
            assign ev_sent[k]   = again_send & req_ready & (again_index == k);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid         <= {D{1'b0}};
            entry_read          <= {D{1'b0}};
            entry_need_request  <= {D{1'b0}};
            entry_write_full    <= {D{1'b0}};
            entry_parked        <= {D{1'b0}};
            for (e = 0; e < D; e = e + 1) begin
                entry_state[e]   <= STATE_REQUEST;
                entry_pending[e] <= 2'd0;
                entry_id[e]      <= 8'd0;
                entry_ptag[e]    <= 12'd0;
            end
        end else begin
            for (e = 0; e < D; e = e + 1) begin
                if (ev_alloc[e]) begin
                    entry_valid[e]         <= 1'b1;
                    entry_read[e]          <= (b_kind == ITEM_READ);
                    entry_need_request[e]  <= 1'b0;
                    entry_pending[e]       <= {1'b0, b_is_write};
                    entry_write_full[e]    <= (b_kind == ITEM_FULL);
                    entry_parked[e]        <= 1'b0;
                    entry_state[e]         <= STATE_REQUEST;
                    entry_id[e]            <= {1'b0, b_slot};
                    entry_ptag[e]          <= b_line[11:0];
                end else if (ev_free[e]) begin
                    entry_valid[e]         <= 1'b0;
                    entry_need_request[e]  <= 1'b0;
                    entry_pending[e]       <= 2'd0;
                    entry_parked[e]        <= 1'b0;
                end else begin
                    entry_pending[e] <= entry_pending[e] + {1'b0, ev_attach[e]} - {1'b0, ev_owned[e]};
                    if (ev_attach[e]) begin
                        entry_write_full[e] <= (b_kind == ITEM_FULL);
                    end
                    if (ev_grant[e]) begin
                        entry_state[e] <= STATE_GRANTED;
                        entry_id[e]    <= (cmp_go & ({26'd0, cmp_tag} == e)) ? cmp_id : rdat_id;
                    end
                    if (ev_giveup[e]) begin
                        entry_state[e]        <= STATE_REQUEST;
                        entry_need_request[e] <= 1'b1;
                        entry_parked[e]       <= 1'b0;
                    end
                    if (ev_park[e]) begin
                        entry_parked[e] <= 1'b1;
                    end
                    if (ev_unpark[e]) begin
                        entry_parked[e] <= 1'b0;
                    end
                    if (ev_owned[e]) begin
                        entry_state[e] <= STATE_OWNED;
                        if (rdat_fill_go & rdat_merge) begin
                            entry_id[e] <= rdat_id;
                        end
                    end
                    if (ev_evict[e]) begin
                        entry_state[e] <= STATE_EVICT;
                    end
                    if (ev_sent[e]) begin
                        entry_need_request[e] <= 1'b0;
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------
    // write lines made visible, in Gray for the register side

    always @(posedge clk) begin
        if (!rst_n) begin
            committed_q <= 1'b0;
        end else begin
            committed_q <= write_committed;
        end
    end

    // The count is cleared only at power-on, so that a mesh reset loses no
    // count on its way to the register file.
    assign lines_in_next = lines_in_count + {15'd0, committed_q};

    always @(posedge clk) begin
        if (!count_rst_n) begin
            lines_in_count      <= 16'd0;
            lines_in_gray_count <= 16'd0;
        end else begin
            lines_in_count      <= lines_in_next;
            lines_in_gray_count <= lines_in_next ^ (lines_in_next >> 1);
        end
    end

    assign lines_in_gray = lines_in_gray_count;

    assign idle = (entry_valid == {D{1'b0}}) & ~a_valid & ~b_valid & ~head_valid & ~tag_buffer_valid &
                  (again_stage == 2'd0) & ~commit_busy;

endmodule

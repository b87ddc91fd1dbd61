// Inbound request decoder

module req_dec (
    input  wire         clk,
    input  wire         rst_n,

    // inbound buffer, issue port
    input  wire         iss_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // reserved header bits are ignored
    input  wire [127:0] iss_hdr,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         iss_take,
    input  wire [7:0]   iss_count,

    // outbound buffer reservation, with the completion header of the line
    input  wire         rsv_ready,
    input  wire [6:0]   rsv_slot,
    output wire         rsv_take,
    output wire [127:0] rsv_hdr,
    output reg          mark_drop,

    // chunks that hold valid bytes, kept by slot
    output wire         info_write,
    output wire [5:0]   info_row,
    output wire [3:0]   info_chunks,
    input  wire         info_free,

    // line requests to the tracker
    output reg          item_valid,
    output reg  [1:0]   item_kind,
    output reg  [39:0]  item_line,
    output reg          item_ep,
    output reg          item_token,
    output reg  [6:0]   item_slot,
    input  wire         item_ready,

    // a write became visible
    input  wire         write_committed,

    // io reset handshake
    input  wire         hs_req,
    output reg          hs_ack,

    output reg          bad_request_toggle,
    output wire         idle
);

    localparam ITEM_TOKEN   = 2'd0;
    localparam ITEM_READ    = 2'd1;
    localparam ITEM_FULL    = 2'd2;
    localparam ITEM_PARTIAL = 2'd3;

    localparam HS_IDLE = 2'd0;
    localparam HS_WAIT = 2'd1;
    localparam HS_MARK = 2'd2;
    localparam HS_DONE = 2'd3;

    // header skid, so that the take is a register
    reg          skid_valid;
    reg          skid_drop;
    reg  [1:0]   skid_kind;
    reg          skid_ep;
    reg  [9:0]   skid_tag;
    reg  [15:0]  skid_rid;
    reg  [45:0]  skid_addr;
    reg          skid_full;
    reg          skid_bad;
    reg  [11:0]  skid_end;

    // header register
    reg          head_valid;
    reg          head_drop;
    reg  [1:0]   head_kind;
    reg          head_ep;
    reg  [9:0]   head_tag;
    reg  [15:0]  head_rid;
    reg  [45:0]  head_addr;
    reg          head_full;
    reg          head_bad;
    reg  [11:0]  head_end;

    // read being split into lines
    reg          split_valid;
    reg          split_token;
    reg          split_drop;
    reg  [39:0]  split_line;
    reg  [5:0]   split_last;
    reg  [5:0]   split_offset;
    reg  [5:0]   split_end;
    reg  [9:0]   split_tag;
    reg  [15:0]  split_rid;

    reg  [7:0]   writes_pending;
    reg  [7:0]   drop_count;
    reg  [1:0]   hs_state;
    reg  [2:0]   hs_wait;

    wire         hs_req_sync;
    wire         marking;
    wire         item_free;
    wire [12:0]  load_end;
    wire         load_bad;
    wire         head_read;
    wire         head_write;
    wire         split_last_line;
    wire         split_emit;
    wire         split_free;
    wire         head_act;
    wire         head_emit;
    wire         head_start_split;
    wire         head_load;
    wire         head_free;
    wire         take_drop;
    wire [5:0]   line_offset;
    wire [5:0]   line_end;
    wire [5:0]   line_count;
    wire [3:0]   line_chunks;
    wire         write_emit;

    // io reset handshake: wait for the write pointer to settle, then mark
    sync_bit u_hs_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (hs_req),
        .q     (hs_req_sync)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            hs_state  <= HS_IDLE;
            hs_wait   <= 3'd0;
            hs_ack    <= 1'b0;
            mark_drop <= 1'b0;
        end else begin
            mark_drop <= 1'b0;
            case (hs_state)
                HS_IDLE: begin
                    if (hs_req_sync) begin
                        hs_state <= HS_WAIT;
                        hs_wait  <= 3'd4;
                    end
                end
                HS_WAIT: begin
                    hs_wait <= hs_wait - 3'd1;
                    if (hs_wait == 3'd0) begin
                        hs_state  <= HS_MARK;
                    end
                end
                HS_MARK: begin
                    hs_state  <= HS_DONE;
                    hs_ack    <= 1'b1;
                    mark_drop <= 1'b1;
                end
                default: begin
                    if (!hs_req_sync) begin
                        hs_state <= HS_IDLE;
                        hs_ack   <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Nothing is taken or reserved while marking, so that the count and the
    // drop flags cover exactly the requests accepted before the reset.
    assign marking = (hs_state == HS_MARK);

    // Decode the header as it is taken. A read may not be empty or cross a
    // 4 KB boundary.
    assign load_end   = {1'b0, iss_hdr[40:29]} + iss_hdr[87:75] - 13'd1;
    assign load_bad   = iss_hdr[1] | (~iss_hdr[1] & iss_hdr[0] & ((iss_hdr[87:75] == 13'd0) | load_end[12]));
    assign head_read  = (head_kind == 2'd1);
    assign head_write = (head_kind == 2'd0);

    // split a read into lines, one a cycle, each with its reserved slot
    assign item_free       = ~item_valid | item_ready;
    assign split_last_line = (split_line[5:0] == split_last);
    assign split_emit      = split_valid & item_free & ~marking & (split_drop | (rsv_ready & info_free));
    assign split_free      = ~split_valid | (split_emit & (split_last_line | split_drop));

    assign line_offset = split_token ? split_offset : 6'd0;
    assign line_end    = split_last_line ? split_end : 6'd63;
    assign line_count  = line_end - line_offset;
    assign line_chunks = (4'b1111 << line_offset[5:4]) & (4'b1111 >> (2'd3 - line_end[5:4]));

    assign rsv_take = split_emit & ~split_drop;

    // Write the completion header into the slot as it is reserved. Bit 0 is
    // ep, which the buffer adds when the data arrives.
    assign rsv_hdr = {48'd0, split_last_line, line_count, split_line, line_offset, split_rid, split_tag, 1'b0};

    // keep the valid chunks for the poison check at fill
    assign info_write  = rsv_take;
    assign info_row    = rsv_slot[5:0];
    assign info_chunks = line_chunks;

    // a read starts only when every earlier write is visible
    assign head_act         = head_valid & ~marking;
    assign head_emit        = head_act & ~split_valid & item_free & (head_bad | head_write | (head_read & head_drop));
    assign head_start_split = head_act & split_free & head_read & ~head_bad & ~head_drop & (writes_pending == 8'd0);
    assign write_emit       = head_emit & head_write;

    assign iss_take  = iss_valid & ~marking & ~skid_valid;
    assign take_drop = (drop_count != 8'd0);
    assign head_free = ~head_valid | head_emit | head_start_split;
    assign head_load = head_free & ~marking & (skid_valid | iss_take);

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_valid  <= 1'b0;
            skid_drop   <= 1'b0;
            skid_kind   <= 2'd0;
            skid_ep     <= 1'b0;
            skid_tag    <= 10'd0;
            skid_rid    <= 16'd0;
            skid_addr   <= 46'd0;
            skid_full   <= 1'b0;
            skid_bad    <= 1'b0;
            skid_end    <= 12'd0;
            head_valid  <= 1'b0;
            head_drop   <= 1'b0;
            head_kind   <= 2'd0;
            head_ep     <= 1'b0;
            head_tag    <= 10'd0;
            head_rid    <= 16'd0;
            head_addr   <= 46'd0;
            head_full   <= 1'b0;
            head_bad    <= 1'b0;
            head_end    <= 12'd0;
            drop_count  <= 8'd0;
        end else begin
            if (head_load & skid_valid) begin
                head_valid <= 1'b1;
                head_drop  <= skid_drop;
                head_kind  <= skid_kind;
                head_ep    <= skid_ep;
                head_tag   <= skid_tag;
                head_rid   <= skid_rid;
                head_addr  <= skid_addr;
                head_full  <= skid_full;
                head_bad   <= skid_bad;
                head_end   <= skid_end;
            end else if (head_load) begin
                head_valid <= 1'b1;
                head_drop  <= take_drop;
                head_kind  <= iss_hdr[1:0];
                head_ep    <= iss_hdr[2];
                head_tag   <= iss_hdr[12:3];
                head_rid   <= iss_hdr[28:13];
                head_addr  <= iss_hdr[74:29];
                head_full  <= iss_hdr[126];
                head_bad   <= load_bad;
                head_end   <= load_end[11:0];
            end else if (head_emit | head_start_split) begin
                head_valid <= 1'b0;
            end else if (marking) begin
                head_drop <= 1'b1;
            end
            if (head_load & skid_valid) begin
                skid_valid <= iss_take;
            end else if (iss_take & ~head_load) begin
                skid_valid <= 1'b1;
            end else if (marking) begin
                skid_drop <= 1'b1;
            end
            if (iss_take & ~(head_load & ~skid_valid)) begin
                skid_drop <= take_drop;
                skid_kind <= iss_hdr[1:0];
                skid_ep   <= iss_hdr[2];
                skid_tag  <= iss_hdr[12:3];
                skid_rid  <= iss_hdr[28:13];
                skid_addr <= iss_hdr[74:29];
                skid_full <= iss_hdr[126];
                skid_bad  <= load_bad;
                skid_end  <= load_end[11:0];
            end
            if (marking) begin
                drop_count <= iss_count;
            end else if (iss_take & take_drop) begin
                drop_count <= drop_count - 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            split_valid  <= 1'b0;
            split_token  <= 1'b0;
            split_drop   <= 1'b0;
            split_line   <= 40'd0;
            split_last   <= 6'd0;
            split_offset <= 6'd0;
            split_end    <= 6'd0;
            split_tag    <= 10'd0;
            split_rid    <= 16'd0;
        end else begin
            if (head_start_split) begin
                split_valid  <= 1'b1;
                split_token  <= 1'b1;
                split_drop   <= 1'b0;
                split_line   <= head_addr[45:6];
                split_last   <= head_end[11:6];
                split_offset <= head_addr[5:0];
                split_end    <= head_end[5:0];
                split_tag    <= head_tag;
                split_rid    <= head_rid;
            end else if (split_emit) begin
                split_valid <= ~(split_last_line | split_drop);
                split_token <= 1'b0;
                split_line  <= split_line + 40'd1;
            end else if (marking & split_valid) begin
                // a read already reserved and issued in part stops here
                split_drop  <= 1'b1;
                split_valid <= split_token;
            end
        end
    end

    // line requests
    always @(posedge clk) begin
        if (!rst_n) begin
            item_valid <= 1'b0;
            item_kind  <= ITEM_TOKEN;
            item_line  <= 40'd0;
            item_ep    <= 1'b0;
            item_token <= 1'b0;
            item_slot  <= 7'd0;
        end else begin
            if (split_emit) begin
                item_valid <= 1'b1;
                item_kind  <= split_drop ? ITEM_TOKEN : ITEM_READ;
                item_line  <= split_line;
                item_ep    <= 1'b0;
                item_token <= split_token;
                item_slot  <= rsv_slot;
            end else if (head_emit) begin
                item_valid <= 1'b1;
                item_kind  <= head_write ? (head_full ? ITEM_FULL : ITEM_PARTIAL) : ITEM_TOKEN;
                item_line  <= head_addr[45:6];
                item_ep    <= head_ep;
                item_token <= 1'b1;
            end else if (item_ready) begin
                item_valid <= 1'b0;
            end
        end
    end

    // count writes not yet visible
    always @(posedge clk) begin
        if (!rst_n) begin
            writes_pending <= 8'd0;
        end else begin
            writes_pending <= writes_pending + {7'd0, write_emit} - {7'd0, write_committed};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bad_request_toggle <= 1'b0;
        end else if (head_emit & head_bad) begin
            bad_request_toggle <= ~bad_request_toggle;
        end
    end

    assign idle = ~skid_valid & ~head_valid & ~split_valid & ~item_valid & (writes_pending == 8'd0);

endmodule

// Line store and merge loop

module merge #(
    parameter TRACKER_DEPTH = 64
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // snoop read, which always has the port
    input  wire                 snoop_read_valid,
    input  wire [5:0]           snoop_read_index,
    output wire [511:0]         snoop_line_data,
    output wire [3:0]           snoop_line_poison,

    // line reads for merges, writebacks and served reads
    input  wire                 op_valid,
    input  wire [1:0]           op_kind,
    input  wire [5:0]           op_index,
    input  wire                 op_ep,
    input  wire [7:0]           op_id,
    output wire                 op_ready,

    // fill from the fabric, alone or merged with the write at the commit head
    input  wire                 fill_valid,
    input  wire [5:0]           fill_index,
    input  wire                 fill_merge,
    input  wire                 fill_ep,
    input  wire [511:0]         rdat_data,
    input  wire [3:0]           rdat_poison,
    output wire                 fill_ready,

    // write at the commit head
    input  wire [511:0]         cmt_data,
    input  wire [63:0]          cmt_be,
    output wire                 merge_done,

    // writeback of an owned line
    output wire                 evict_valid,
    output wire [511:0]         evict_data,
    output wire [3:0]           evict_poison,
    output wire [7:0]           evict_id,
    input  wire                 evict_grant,
    output wire                 evict_done,
    output wire [5:0]           evict_index,

    // read served from an owned line
    output wire                 serve_valid,
    output wire [511:0]         serve_data,
    output wire [3:0]           serve_poison,
    output wire [6:0]           serve_slot,

    output wire                 idle
);

    localparam OP_MERGE = 2'd0;
    localparam OP_EVICT = 2'd1;
    localparam OP_SERVE = 2'd2;

    // read in flight
    reg                  pending_valid;
    reg  [1:0]           pending_kind;
    reg  [5:0]           pending_index;
    reg                  pending_ep;
    reg  [7:0]           pending_id;

    // registered line
    reg                  line_valid;
    reg  [1:0]           line_kind;
    reg  [5:0]           line_index;
    reg                  line_ep;
    reg  [7:0]           line_id;
    reg  [3:0]           line_poison_q;
    wire [511:0]         line_data;

    // write holding register
    reg                  write_valid;
    reg  [5:0]           write_index;
    wire [511:0]         write_data;

    reg  [3:0]           poison [0:TRACKER_DEPTH-1];

    wire [511:0]         macro_data;
    wire                 write_now;
    wire                 op_fire;
    wire                 write_free;
    wire                 line_merge;
    wire                 line_merge_go;
    wire                 line_done;
    wire                 fill_go;
    wire [511:0]         merge_base;
    wire [3:0]           merge_base_poison;
    wire                 merge_ep;
    wire [511:0]         merge_data;
    wire [3:0]           merge_poison;
    wire [511:0]         write_next;
    wire [3:0]           poison_next;
    wire [5:0]           poison_index;
    wire                 poison_load;
    wire [511:0]         capture_data;
    wire                 macro_enable;
    wire [5:0]           macro_address;
    reg  [5:0]           snoop_index_q;
    reg                  read_turn;
    wire                 snoop_forward_merge;
    wire                 snoop_forward_write;
    wire                 line_forward_write;
    wire [63:0]          chunk_full;
    wire [3:0]           chunk_any;
    wire [3:0]           chunk_full_all;
    integer              i;
    genvar               k;

    // Port order: the snoop read, then the held write, except in the cycle
    // after a line read was kept waiting by it. Fills keep the held write
    // busy at line rate, and a writeback or merge would wait for ever.
    assign op_ready   = ~snoop_read_valid & (~write_valid | read_turn) & ~pending_valid & ~line_valid;
    assign op_fire    = op_valid & op_ready;
    assign write_now  = write_valid & ~snoop_read_valid & ~read_turn;
    assign write_free = ~write_valid | write_now;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_turn <= 1'b0;
        end else begin
            read_turn <= op_valid & write_valid & ~read_turn & ~pending_valid & ~line_valid;
        end
    end

    assign macro_enable  = snoop_read_valid | write_now | op_fire;
    assign macro_address = snoop_read_valid ? snoop_read_index :
                           write_now        ? write_index :
                                              op_index;

    ram_1p_64x256 u_line_lo (
        .clk   (clk),
        .ce    (macro_enable),
        .we    (write_now),
        .addr  (macro_address),
        .wdata (write_data[255:0]),
        .rdata (macro_data[255:0])
    );

    ram_1p_64x256 u_line_hi (
        .clk   (clk),
        .ce    (macro_enable),
        .we    (write_now),
        .addr  (macro_address),
        .wdata (write_data[511:256]),
        .rdata (macro_data[511:256])
    );

    // read in flight, one at a time
    always @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_kind  <= 2'd0;
            pending_index <= 6'd0;
            pending_ep    <= 1'b0;
            pending_id    <= 8'd0;
        end else begin
            pending_valid <= op_fire;
            if (op_fire) begin
                pending_kind  <= op_kind;
                pending_index <= op_index;
                pending_ep    <= op_ep;
                pending_id    <= op_id;
            end
        end
    end

    // Register the macro output. A write held for the same line is newer than
    // what the macro returned, so it is taken instead.
    assign line_forward_write = write_valid & (write_index == pending_index);
    assign capture_data       = line_forward_write ? write_data : macro_data;

    gated_register #(
        .WIDTH (512)
    ) u_line_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (pending_valid),
        .d       (capture_data),
        .q       (line_data)
    );

    assign line_merge    = line_valid & (line_kind == OP_MERGE);
    assign line_merge_go = line_merge & write_free;
    assign line_done     = line_merge_go |
                           (line_valid & (line_kind == OP_EVICT) & evict_grant) |
                           (line_valid & (line_kind == OP_SERVE));

    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid    <= 1'b0;
            line_kind     <= 2'd0;
            line_index    <= 6'd0;
            line_ep       <= 1'b0;
            line_id       <= 8'd0;
            line_poison_q <= 4'd0;
        end else begin
            if (pending_valid) begin
                line_valid    <= 1'b1;
                line_kind     <= pending_kind;
                line_index    <= pending_index;
                line_ep       <= pending_ep;
                line_id       <= pending_id;
                line_poison_q <= poison[pending_index];
            end else if (line_done) begin
                line_valid <= 1'b0;
            end
        end
    end

    // merge bytes and poison into the line or into the fill
    assign fill_go           = fill_valid & write_free & ~line_merge;
    assign fill_ready        = write_free & ~line_merge;
    assign merge_base        = line_merge ? line_data : rdat_data;
    assign merge_base_poison = line_merge ? line_poison_q : rdat_poison;
    assign merge_ep          = line_merge ? line_ep : fill_ep;

    generate
        for (k = 0; k < 64; k = k + 1) begin : g_byte
            assign merge_data[8*k+7:8*k] = cmt_be[k] ? cmt_data[8*k+7:8*k] : merge_base[8*k+7:8*k];
            assign chunk_full[k]         = cmt_be[k];
        end
        for (k = 0; k < 4; k = k + 1) begin : g_chunk
            assign chunk_any[k]      = |cmt_be[16*k+15:16*k];
            assign chunk_full_all[k] = &chunk_full[16*k+15:16*k];
        end
    endgenerate

    // A poisoned write poisons every chunk it touches; a clean one clears only
    // the chunks it covers completely.
    assign merge_poison = ({4{merge_ep}} & chunk_any) | (merge_base_poison & ~({4{~merge_ep}} & chunk_full_all));

    assign write_next  = (line_merge | fill_merge) ? merge_data : rdat_data;
    assign poison_next = (line_merge | fill_merge) ? merge_poison : rdat_poison;
    assign poison_load = line_merge_go | fill_go;
    assign poison_index = line_merge ? line_index : fill_index;

    gated_register #(
        .WIDTH (512)
    ) u_write_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (poison_load),
        .d       (write_next),
        .q       (write_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_index <= 6'd0;
            for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
                poison[i] <= 4'd0;
            end
        end else begin
            if (poison_load) begin
                write_valid <= 1'b1;
                write_index <= poison_index;
                poison[poison_index] <= poison_next;
            end else if (write_now) begin
                write_valid <= 1'b0;
            end
        end
    end

    assign merge_done = line_merge_go;

    // snoop data: a merge finishing now, else the held write, else the macro
    always @(posedge clk) begin
        if (!rst_n) begin
            snoop_index_q <= 6'd0;
        end else if (snoop_read_valid) begin
            snoop_index_q <= snoop_read_index;
        end
    end

    assign snoop_forward_merge = line_merge_go & (line_index == snoop_index_q);
    assign snoop_forward_write = write_valid & (write_index == snoop_index_q);
    assign snoop_line_data     = snoop_forward_merge ? merge_data :
                                 snoop_forward_write ? write_data :
                                                       macro_data;
    assign snoop_line_poison   = snoop_forward_merge ? merge_poison : poison[snoop_index_q];

    // writeback and served read
    assign evict_valid  = line_valid & (line_kind == OP_EVICT);
    assign evict_data   = line_data;
    assign evict_poison = line_poison_q;
    assign evict_id     = line_id;
    assign evict_done   = evict_valid & evict_grant;
    assign evict_index  = line_index;

    assign serve_valid  = line_valid & (line_kind == OP_SERVE);
    assign serve_data   = line_data;
    assign serve_poison = line_poison_q;
    assign serve_slot   = line_id[6:0];

    assign idle = ~pending_valid & ~line_valid & ~write_valid;

endmodule

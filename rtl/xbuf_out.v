// Outbound crossing buffer

module xbuf_out (
    // write side, mesh clock
    input  wire         wclk,
    input  wire         wrst_n,
    output wire         rsv_ready,
    input  wire         rsv_take,
    output wire [6:0]   rsv_slot,
    input  wire [127:0] rsv_hdr,
    input  wire         fill_en,
    input  wire [6:0]   fill_slot,
    input  wire         fill_ep,
    input  wire [511:0] fill_data,
    input  wire         mark_drop,
    output wire         w_empty,

    // read side, io clock
    input  wire         rclk,
    input  wire         rrst_n,
    output wire         rd_valid,
    output wire [127:0] rd_hdr,
    output wire [511:0] rd_data,
    input  wire         rd_take
);

    genvar k;

    // write side, mesh clock
    reg  [7:0]   reserve_pointer;
    reg  [7:0]   publish_pointer;
    reg  [7:0]   publish_gray;
    reg  [127:0] reserved;
    reg  [127:0] filled;
    reg  [127:0] drop;
    reg  [127:0] poisoned;
    wire [7:0]   reserve_pointer_next;
    wire [7:0]   publish_pointer_next;
    wire         publish;
    wire [127:0] reserve_select;
    wire [127:0] fill_select;
    wire [127:0] publish_select;
    wire [7:0]   freed_gray_sync;
    reg  [7:0]   freed_convert;
    reg  [7:0]   freed_binary;

    // read side, io clock
    wire [7:0]   publish_gray_sync;
    reg  [7:0]   publish_convert;
    reg  [7:0]   published_binary;
    reg  [7:0]   read_pointer;
    reg  [7:0]   read_gray;
    reg          read_valid;
    reg          read_drop;
    reg          read_poisoned;
    wire [7:0]   read_pointer_step;
    wire [7:0]   read_pointer_next;
    wire         drop_here;
    wire         drop_after;
    wire         poisoned_here;
    wire         poisoned_after;
    wire         read_available;
    wire         read_enable;
    wire [127:0] stored_hdr;
    integer      i;
    integer      j;

    // reserve slots in request order
    assign reserve_pointer_next = reserve_pointer + {7'd0, rsv_take};

    // pass the filled head on, one slot a cycle
    assign publish              = filled[publish_pointer[6:0]];
    assign publish_pointer_next = publish_pointer + {7'd0, publish};

    // decode the slot that each operation touches
    generate
        for (k = 0; k < 128; k = k + 1) begin : g_select
            assign reserve_select[k] = rsv_take & (reserve_pointer[6:0] == k);
            assign fill_select[k]    = fill_en & (fill_slot == k);
            assign publish_select[k] = publish & (publish_pointer[6:0] == k);
        end
    endgenerate

    always @(posedge wclk) begin
        if (!wrst_n) begin
            reserve_pointer <= 8'd0;
            publish_pointer <= 8'd0;
            publish_gray    <= 8'd0;
        end else begin
            reserve_pointer <= reserve_pointer_next;
            publish_pointer <= publish_pointer_next;
            publish_gray    <= publish_pointer_next ^ (publish_pointer_next >> 1);
        end
    end

    // track each slot from reserve to publish
    always @(posedge wclk) begin
        if (!wrst_n) begin
            reserved <= 128'd0;
            filled   <= 128'd0;
        end else begin
            reserved <= (reserved | reserve_select) & ~publish_select;
            filled   <= (filled | fill_select) & ~publish_select;
        end
    end

    // A drop flag is cleared when its slot is reserved, and a mark in the same
    // cycle covers that slot too. The flags have no reset: the read side may
    // still be reading published slots while the write side is in reset.
    always @(posedge wclk) begin
        drop <= (drop & ~reserve_select) | ({128{mark_drop}} & (reserved | reserve_select));
    end

    // Keep the ep bit of each completion apart from its header, which is
    // written at reservation, before the data and its poison are known. The
    // flags have no reset, for the same reason as the drop flags.
    always @(posedge wclk) begin
        poisoned <= (poisoned & ~fill_select) | ({128{fill_ep}} & fill_select);
    end

    // bring the freed pointer over from the io side
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_freed_sync
            sync_bit u_sync (
                .clk   (wclk),
                .rst_n (1'b1),
                .d     (read_gray[k]),
                .q     (freed_gray_sync[k])
            );
        end
    endgenerate

    always @(*) begin
        freed_convert[7] = freed_gray_sync[7];
        for (i = 6; i >= 0; i = i - 1) begin
            freed_convert[i] = freed_convert[i+1] ^ freed_gray_sync[i];
        end
    end

    always @(posedge wclk) begin
        if (!wrst_n) begin
            freed_binary <= 8'd0;
        end else begin
            freed_binary <= freed_convert;
        end
    end

    // full when the reserve pointer is a whole lap ahead of the freed one
    assign rsv_ready = (reserve_pointer ^ freed_binary) != 8'h80;
    assign rsv_slot  = reserve_pointer[6:0];
    assign w_empty   = (reserve_pointer == freed_binary);

    // bring the publish pointer over from the mesh side
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_publish_sync
            sync_bit u_sync (
                .clk   (rclk),
                .rst_n (1'b1),
                .d     (publish_gray[k]),
                .q     (publish_gray_sync[k])
            );
        end
    endgenerate

    always @(*) begin
        publish_convert[7] = publish_gray_sync[7];
        for (j = 6; j >= 0; j = j - 1) begin
            publish_convert[j] = publish_convert[j+1] ^ publish_gray_sync[j];
        end
    end

    // Read the macros whenever a published slot is waiting. The enable leaves
    // out rd_take, which arrives late from the controller port, so a held
    // beat is read again each cycle and a take may read an unpublished slot
    // whose word is then not valid.
    assign read_pointer_step = read_pointer + 8'd1;
    assign read_pointer_next = rd_take ? read_pointer_step : read_pointer;
    assign read_available    = rd_take ? (read_pointer_step != published_binary) : (read_pointer != published_binary);
    assign read_enable       = (read_pointer != published_binary);
    assign drop_here         = drop[read_pointer[6:0]];
    assign drop_after        = drop[read_pointer_step[6:0]];
    assign poisoned_here     = poisoned[read_pointer[6:0]];
    assign poisoned_after    = poisoned[read_pointer_step[6:0]];

    // The drop and ep flags are mesh flops read like macro words: a flag is
    // stable from publish until the slot is reserved or filled again. Both
    // candidates are read ahead, so that the late rd_take only selects.
    always @(posedge rclk) begin
        if (!rrst_n) begin
            published_binary <= 8'd0;
            read_pointer     <= 8'd0;
            read_gray        <= 8'd0;
            read_valid       <= 1'b0;
            read_drop        <= 1'b0;
            read_poisoned    <= 1'b0;
        end else begin
            published_binary <= publish_convert;
            read_pointer     <= read_pointer_next;
            read_gray        <= read_pointer_next ^ (read_pointer_next >> 1);
            read_valid       <= read_available;
            if (read_available) begin
                read_drop     <= rd_take ? drop_after : drop_here;
                read_poisoned <= rd_take ? poisoned_after : poisoned_here;
            end
        end
    end

    assign rd_valid = read_valid;
    assign rd_hdr   = {stored_hdr[127] | read_drop, stored_hdr[126:1], stored_hdr[0] | read_poisoned};

    // storage
    ram_2clk_128x64 u_hdr0 (
        .wclk  (wclk),
        .wen   (rsv_take),
        .waddr (reserve_pointer[6:0]),
        .wdata (rsv_hdr[63:0]),
        .rclk  (rclk),
        .ren   (read_enable),
        .raddr (read_pointer_next[6:0]),
        .rdata (stored_hdr[63:0])
    );

    ram_2clk_128x64 u_hdr1 (
        .wclk  (wclk),
        .wen   (rsv_take),
        .waddr (reserve_pointer[6:0]),
        .wdata (rsv_hdr[127:64]),
        .rclk  (rclk),
        .ren   (read_enable),
        .raddr (read_pointer_next[6:0]),
        .rdata (stored_hdr[127:64])
    );

    ram_2clk_128x64 u_data0 (
        .wclk  (wclk),
        .wen   (fill_en),
        .waddr (fill_slot),
        .wdata (fill_data[63:0]),
        .rclk  (rclk),
        .ren   (read_enable),
        .raddr (read_pointer_next[6:0]),
        .rdata (rd_data[63:0])
    );

    ram_2clk_128x64 u_data1 (
        .wclk  (wclk),
        .wen   (fill_en),
        .waddr (fill_slot),
        .wdata (fill_data[127:64]),
        .rclk  (rclk),
        .ren   (read_enable),
        .raddr (read_pointer_next[6:0]),
        .rdata (rd_data[127:64])
    );

    ram_2clk_128x64 u_data2 (
        .wclk  (wclk),
        .wen   (fill_en),
        .waddr (fill_slot),
        .wdata (fill_data[191:128]),
        .rclk  (rclk),
        .ren   (read_enable),
        .raddr (read_pointer_next[6:0]),
        .rdata (rd_data[191:128])
    );

    ram_2clk_128x64 u_data3 (
        .wclk  (wclk),
        .wen   (fill_en),
        .waddr (fill_slot),
        .wdata (fill_data[255:192]),
        .rclk  (rclk),
        .ren   (read_enable),
        .raddr (read_pointer_next[6:0]),
        .rdata (rd_data[255:192])
    );

    ram_2clk_128x64 u_data4 (
        .wclk  (wclk),
        .wen   (fill_en),
        .waddr (fill_slot),
        .wdata (fill_data[319:256]),
        .rclk  (rclk),
        .ren   (read_enable),
        .raddr (read_pointer_next[6:0]),
        .rdata (rd_data[319:256])
    );

    ram_2clk_128x64 u_data5 (
        .wclk  (wclk),
        .wen   (fill_en),
        .waddr (fill_slot),
        .wdata (fill_data[383:320]),
        .rclk  (rclk),
        .ren   (read_enable),
        .raddr (read_pointer_next[6:0]),
        .rdata (rd_data[383:320])
    );

    ram_2clk_128x64 u_data6 (
        .wclk  (wclk),
        .wen   (fill_en),
        .waddr (fill_slot),
        .wdata (fill_data[447:384]),
        .rclk  (rclk),
        .ren   (read_enable),
        .raddr (read_pointer_next[6:0]),
        .rdata (rd_data[447:384])
    );

    ram_2clk_128x64 u_data7 (
        .wclk  (wclk),
        .wen   (fill_en),
        .waddr (fill_slot),
        .wdata (fill_data[511:448]),
        .rclk  (rclk),
        .ren   (read_enable),
        .raddr (read_pointer_next[6:0]),
        .rdata (rd_data[511:448])
    );

endmodule

// Inbound crossing buffer

module xbuf_in (
    // write side, io clock
    input  wire         wclk,
    input  wire         wrst_n,
    input  wire         wr_en,
    input  wire [127:0] wr_hdr,
    input  wire [511:0] wr_data,
    input  wire [63:0]  wr_be,
    output wire [7:0]   wr_space,
    output wire         w_empty,

    // read side, mesh clock
    input  wire         rclk,
    input  wire         rrst_n,
    output wire         iss_valid,
    output wire [127:0] iss_hdr,
    output wire [6:0]   iss_slot,
    input  wire         iss_take,
    output wire         cmt_valid,
    output wire [511:0] cmt_data,
    output wire [63:0]  cmt_be,
    output wire [6:0]   cmt_slot,
    input  wire         cmt_take,
    output wire [7:0]   iss_count
);

    genvar k;

    // write side, io clock
    reg  [7:0] write_pointer;
    reg  [7:0] write_gray;
    wire [7:0] write_pointer_next;
    wire [7:0] freed_gray_sync;
    reg  [7:0] freed_binary;
    reg  [7:0] freed_convert;

    // read side, mesh clock
    wire [7:0] write_gray_sync;
    reg  [7:0] write_convert;
    reg  [7:0] written_binary;
    reg  [7:0] issue_pointer;
    reg  [7:0] commit_pointer;
    reg  [7:0] commit_gray;
    reg        issue_valid;
    reg        commit_valid;
    wire [7:0] issue_pointer_next;
    wire [7:0] commit_pointer_next;
    wire       issue_available;
    wire       commit_available;
    wire       issue_read;
    wire       commit_read;
    integer    i;
    integer    j;

    // advance on every write
    assign write_pointer_next = write_pointer + {7'd0, wr_en};

    always @(posedge wclk) begin
        if (!wrst_n) begin
            write_pointer <= 8'd0;
            write_gray    <= 8'd0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Bring the freed pointer over from the mesh side. The pointer chains have
    // no reset, because both ends of the buffer reset together and flush them.
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_freed_sync
            sync_bit u_sync (
                .clk   (wclk),
                .rst_n (1'b1),
                .d     (commit_gray[k]),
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

    // report free slots and emptiness as the writer sees them
    assign wr_space = 8'd128 - (write_pointer - freed_binary);
    assign w_empty  = (write_pointer == freed_binary);

    // bring the write pointer over from the io side
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_write_sync
            sync_bit u_sync (
                .clk   (rclk),
                .rst_n (1'b1),
                .d     (write_gray[k]),
                .q     (write_gray_sync[k])
            );
        end
    endgenerate

    always @(*) begin
        write_convert[7] = write_gray_sync[7];
        for (j = 6; j >= 0; j = j - 1) begin
            write_convert[j] = write_convert[j+1] ^ write_gray_sync[j];
        end
    end

    // step the issue and commit pointers
    assign issue_pointer_next  = issue_pointer + {7'd0, iss_take};
    assign commit_pointer_next = commit_pointer + {7'd0, cmt_take};

    // The commit limit is the issue pointer before this edge, so a slot can
    // commit from the cycle after its issue.
    assign issue_available  = (issue_pointer_next != written_binary);
    assign commit_available = (commit_pointer_next != issue_pointer);

    // read the macros at the next pointer only when a new word is due
    assign issue_read  = (iss_take | ~issue_valid) & issue_available;
    assign commit_read = (cmt_take | ~commit_valid) & commit_available;

    always @(posedge rclk) begin
        if (!rrst_n) begin
            written_binary <= 8'd0;
            issue_pointer  <= 8'd0;
            commit_pointer <= 8'd0;
            commit_gray    <= 8'd0;
            issue_valid    <= 1'b0;
            commit_valid   <= 1'b0;
        end else begin
            written_binary <= write_convert;
            issue_pointer  <= issue_pointer_next;
            commit_pointer <= commit_pointer_next;
            commit_gray    <= commit_pointer_next ^ (commit_pointer_next >> 1);
            issue_valid    <= issue_available;
            commit_valid   <= commit_available;
        end
    end

    assign iss_valid = issue_valid;
    assign iss_slot  = issue_pointer[6:0];
    assign cmt_valid = commit_valid;
    assign cmt_slot  = commit_pointer[6:0];
    assign iss_count = written_binary - issue_pointer;

    // storage

    ram_2clk_128x64 u_hdr0 (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_hdr[63:0]),
        .rclk  (rclk),
        .ren   (issue_read),
        .raddr (issue_pointer_next[6:0]),
        .rdata (iss_hdr[63:0])
    );

    ram_2clk_128x64 u_hdr1 (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_hdr[127:64]),
        .rclk  (rclk),
        .ren   (issue_read),
        .raddr (issue_pointer_next[6:0]),
        .rdata (iss_hdr[127:64])
    );

    ram_2clk_128x64 u_be (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_be),
        .rclk  (rclk),
        .ren   (commit_read),
        .raddr (commit_pointer_next[6:0]),
        .rdata (cmt_be)
    );

    ram_2clk_128x64 u_data0 (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_data[63:0]),
        .rclk  (rclk),
        .ren   (commit_read),
        .raddr (commit_pointer_next[6:0]),
        .rdata (cmt_data[63:0])
    );

    ram_2clk_128x64 u_data1 (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_data[127:64]),
        .rclk  (rclk),
        .ren   (commit_read),
        .raddr (commit_pointer_next[6:0]),
        .rdata (cmt_data[127:64])
    );

    ram_2clk_128x64 u_data2 (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_data[191:128]),
        .rclk  (rclk),
        .ren   (commit_read),
        .raddr (commit_pointer_next[6:0]),
        .rdata (cmt_data[191:128])
    );

    ram_2clk_128x64 u_data3 (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_data[255:192]),
        .rclk  (rclk),
        .ren   (commit_read),
        .raddr (commit_pointer_next[6:0]),
        .rdata (cmt_data[255:192])
    );

    ram_2clk_128x64 u_data4 (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_data[319:256]),
        .rclk  (rclk),
        .ren   (commit_read),
        .raddr (commit_pointer_next[6:0]),
        .rdata (cmt_data[319:256])
    );

    ram_2clk_128x64 u_data5 (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_data[383:320]),
        .rclk  (rclk),
        .ren   (commit_read),
        .raddr (commit_pointer_next[6:0]),
        .rdata (cmt_data[383:320])
    );

    ram_2clk_128x64 u_data6 (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_data[447:384]),
        .rclk  (rclk),
        .ren   (commit_read),
        .raddr (commit_pointer_next[6:0]),
        .rdata (cmt_data[447:384])
    );

    ram_2clk_128x64 u_data7 (
        .wclk  (wclk),
        .wen   (wr_en),
        .waddr (write_pointer[6:0]),
        .wdata (wr_data[511:448]),
        .rclk  (rclk),
        .ren   (commit_read),
        .raddr (commit_pointer_next[6:0]),
        .rdata (cmt_data[511:448])
    );

endmodule

// Controller request receiver

module io_rx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         buf_rst_n,
    input  wire         quiesce,
    input  wire         hs_ack,

    // controller to IOC
    input  wire         io_in_valid,
    output wire         io_in_ready,
    input  wire [127:0] io_in_hdr,
    input  wire [511:0] io_in_data,
    input  wire [63:0]  io_in_be,

    // inbound buffer write side
    output wire         wr_en,
    output wire [127:0] wr_hdr,
    output wire [511:0] wr_data,
    output wire [63:0]  wr_be,
    input  wire [7:0]   wr_space,
    input  wire         w_empty,

    // outbound buffer read side holds a beat
    input  wire         out_pending,

    // io reset handshake and status
    output wire         hs_req,
    output wire         hs_open,
    output wire         idle
);

    wire         quiesce_sync;
    wire         ack_sync;
    wire         accept;
    wire         handshake_reset_n;
    wire         room;
    reg          ready;
    reg          beat_valid;
    reg  [127:0] beat_hdr;
    reg  [511:0] beat_data;
    reg  [63:0]  beat_be;
    reg          request;
    reg          open;
    reg          acknowledged;
    reg  [1:0]   close_wait;
    reg          idle_level;

    // synchronize the levels from the other domains
    sync_bit u_sync_quiesce (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (quiesce),
        .q     (quiesce_sync)
    );

    sync_bit u_sync_ack (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (hs_ack),
        .q     (ack_sync)
    );

    assign accept = io_in_valid & io_in_ready;

    // Hold the accepted beat for one cycle and write it. Its valid follows the
    // buffer reset alone, so a beat accepted as an io reset starts is still
    // written.
    always @(posedge clk) begin
        if (!buf_rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_hdr  <= io_in_hdr;
            beat_data <= io_in_data;
            beat_be   <= io_in_be;
        end
    end

    assign wr_en   = beat_valid;
    assign wr_hdr  = beat_hdr;
    assign wr_data = beat_data;
    assign wr_be   = beat_be;

    // Open a handshake after an io reset and after a buffer reset. A new
    // request waits until the acknowledge of the last one has fallen.
    assign handshake_reset_n = rst_n & buf_rst_n;

    // Close the handshake once the outbound buffer has been emptied after the
    // acknowledge. Completions published before the mesh side marked its drops
    // carry no drop flag, and they can reach this side up to five cycles after
    // the publish, so the check waits three cycles past the acknowledge.
    always @(posedge clk) begin
        if (!handshake_reset_n) begin
            request      <= 1'b0;
            open         <= 1'b1;
            acknowledged <= 1'b0;
            close_wait   <= 2'd0;
        end else begin
            if (open & ~request & ~acknowledged & ~ack_sync) begin
                request <= 1'b1;
            end
            if (request & ack_sync) begin
                request      <= 1'b0;
                acknowledged <= 1'b1;
                close_wait   <= 2'd3;
            end
            if (close_wait != 2'd0) begin
                close_wait <= close_wait - 2'd1;
            end
            if (acknowledged & (close_wait == 2'd0) & ~out_pending) begin
                open <= 1'b0;
            end
        end
    end

    assign hs_req  = request;
    assign hs_open = open;

    // Keep three slots in hand: the beat being written, the beat accepted in
    // this cycle and the one that the next ready can accept.
    assign room = (wr_space > 8'd2);

    always @(posedge clk) begin
        if (!handshake_reset_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ~quiesce_sync & ~open & room;
        end
    end

    // drop ready in the first cycle of either reset
    assign io_in_ready = ready & rst_n & buf_rst_n;

    // report idle only once quiesce has stopped the port
    always @(posedge clk) begin
        if (!buf_rst_n) begin
            idle_level <= 1'b0;
        end else begin
            idle_level <= quiesce_sync & ~ready & ~beat_valid & w_empty;
        end
    end

    assign idle = idle_level;

endmodule

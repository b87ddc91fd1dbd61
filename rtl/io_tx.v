// Controller completion sender

module io_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         buf_rst_n,
    input  wire         hs_open,

    // outbound buffer read side
    input  wire         rd_valid,
    input  wire [127:0] rd_hdr,
    input  wire [511:0] rd_data,
    output wire         rd_take,

    // IOC to controller
    output wire         io_out_valid,
    input  wire         io_out_ready,
    output wire [127:0] io_out_hdr,
    output wire [511:0] io_out_data,

    output wire [15:0]  lines_out_gray
);

    wire         running;
    wire         discard;
    wire         space;
    wire         load;
    wire         sent;
    wire [15:0]  count_next;
    reg          out_valid;
    reg  [127:0] out_hdr;
    reg  [511:0] out_data;
    reg  [15:0]  count;
    reg  [15:0]  count_gray;

    assign running = rst_n & buf_rst_n;

    // drop beats while the handshake is open and beats marked for drop
    assign discard = hs_open | rd_hdr[127];
    assign space   = ~out_valid | io_out_ready;
    assign load    = rd_valid & ~discard & space;
    assign rd_take = running & rd_valid & (discard | space);

    always @(posedge clk) begin
        if (!running) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= load | (out_valid & ~io_out_ready);
        end
    end

    always @(posedge clk) begin
        if (load) begin
            out_hdr  <= {1'b0, rd_hdr[126:0]};
            out_data <= rd_data;
        end
    end

    // withdraw a held beat in the first cycle of either reset
    assign io_out_valid = out_valid & running;
    assign io_out_hdr   = out_hdr;
    assign io_out_data  = out_data;

    // Count the beats sent. The count is cleared only when the io and buffer
    // resets are both asserted (power-on), so that a reset of one domain
    // loses no count on its way to the register file.
    assign sent       = io_out_valid & io_out_ready;
    assign count_next = count + {15'd0, sent};

    always @(posedge clk) begin
        if (!rst_n & !buf_rst_n) begin
            count      <= 16'd0;
            count_gray <= 16'd0;
        end else begin
            count      <= count_next;
            count_gray <= count_next ^ (count_next >> 1);
        end
    end

    assign lines_out_gray = count_gray;

endmodule

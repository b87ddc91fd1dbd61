// Read completion fill

module cpl_gen (
    input  wire         clk,
    input  wire         rst_n,

    // chunks that hold valid bytes of a read line, written when its slot is reserved
    input  wire         info_write,
    input  wire [5:0]   info_row,
    input  wire [3:0]   info_chunks,
    input  wire [5:0]   query_row,
    output wire         query_free,

    // fabric data for a read line
    input  wire         rdat_fill_valid,
    input  wire [6:0]   rdat_fill_slot,
    input  wire [511:0] rdat_data,
    input  wire [3:0]   rdat_poison,
    output wire         rdat_fill_ready,

    // read served from an owned line, which goes first
    input  wire         serve_valid,
    input  wire [6:0]   serve_slot,
    input  wire [511:0] serve_data,
    input  wire [3:0]   serve_poison,

    // outbound buffer fill port
    output wire         fill_en,
    output wire [6:0]   fill_slot,
    output wire         fill_ep,
    output wire [511:0] fill_data
);

    genvar k;

    reg  [3:0]  chunks [0:63];
    reg  [63:0] busy;
    wire [63:0] set_busy;
    wire [63:0] clear_busy;
    wire [3:0]  poison;
    integer     i;

    // one row for each slot modulo 64
    generate
        for (k = 0; k < 64; k = k + 1) begin : g_row
            assign set_busy[k]   = info_write & (info_row == k);
            assign clear_busy[k] = fill_en & (fill_slot[5:0] == k);
        end
    endgenerate

    // a row is busy from reserve to fill, so slot s+64 waits for slot s
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 64'd0;
            for (i = 0; i < 64; i = i + 1) begin
                chunks[i] <= 4'd0;
            end
        end else begin
            busy <= (busy & ~clear_busy) | set_busy;
            if (info_write) begin
                chunks[info_row] <= info_chunks;
            end
        end
    end

    assign query_free = ~busy[query_row];

    // pick the source
    assign rdat_fill_ready = ~serve_valid;
    assign fill_en         = serve_valid | rdat_fill_valid;
    assign fill_slot       = serve_valid ? serve_slot : rdat_fill_slot;
    assign fill_data       = serve_valid ? serve_data : rdat_data;
    assign poison          = serve_valid ? serve_poison : rdat_poison;

    // poisoned when a chunk that holds a valid byte is poisoned
    assign fill_ep = |(chunks[fill_slot[5:0]] & poison);

endmodule

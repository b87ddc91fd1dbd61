// Read completion builder

module cpl_gen #(
    parameter INFO_BITS = 83
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // completion fields of a read line, written when its slot is reserved
    input  wire                 info_write,
    input  wire [5:0]           info_row,
    input  wire [INFO_BITS-1:0] info_data,
    input  wire [5:0]           query_row,
    output wire                 query_free,

    // fabric data for a read line
    input  wire                 rdat_fill_valid,
    input  wire [6:0]           rdat_fill_slot,
    input  wire [511:0]         rdat_data,
    input  wire [3:0]           rdat_poison,
    output wire                 rdat_fill_ready,

    // read served from an owned line, which goes first
    input  wire                 serve_valid,
    input  wire [6:0]           serve_slot,
    input  wire [511:0]         serve_data,
    input  wire [3:0]           serve_poison,

    // outbound buffer fill port, registered next to the buffer
    output reg                  fill_en,
    output reg  [6:0]           fill_slot,
    output wire [127:0]         fill_hdr,
    output wire [511:0]         fill_data
);

    genvar k;

    wire [INFO_BITS-1:0] info_in;
    wire [INFO_BITS-1:0] info_store [0:63];
    reg  [63:0]          busy;
    wire [63:0]          set_busy;
    wire [63:0]          clear_busy;
    wire                 fill_next;
    wire [6:0]           slot_next;
    wire [INFO_BITS-1:0] info;
    wire [3:0]           poison;
    wire [3:0]           valid_chunks;
    wire                 ep;
    reg  [79:0]          fill_fields;

    // One row for each slot modulo 64. Each row loads through its own clock
    // gate, and the reset value goes in through the shared input.
    assign info_in = rst_n ? info_data : {INFO_BITS{1'b0}};

    generate
        for (k = 0; k < 64; k = k + 1) begin : g_row
            wire                 gated_clk;
            reg  [INFO_BITS-1:0] word;

            clock_gate u_gate (
                .clk     (clk),
                .en      ((info_write & (info_row == k)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= info_in;
            end

            assign info_store[k] = word;
            assign set_busy[k]   = info_write & (info_row == k);
            assign clear_busy[k] = fill_next & (slot_next[5:0] == k);
        end
    endgenerate

    // a row is busy from reserve to fill, so slot s+64 waits for slot s
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 64'd0;
        end else begin
            busy <= (busy & ~clear_busy) | set_busy;
        end
    end

    assign query_free = ~busy[query_row];

    // pick the source
    assign rdat_fill_ready = ~serve_valid;
    assign fill_next       = serve_valid | rdat_fill_valid;
    assign slot_next       = serve_valid ? serve_slot : rdat_fill_slot;
    assign info            = info_store[slot_next[5:0]];
    assign poison          = serve_valid ? serve_poison : rdat_poison;

    // poisoned when a chunk that holds a valid byte is poisoned
    assign valid_chunks = info[82:79];
    assign ep           = |(valid_chunks & poison);

    // Register the fill. The row read is a wide multiplexer, and the outbound
    // macros sit in the row south of the mesh logic.
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_en     <= 1'b0;
            fill_slot   <= 7'd0;
            fill_fields <= 80'd0;
        end else begin
            fill_en <= fill_next;
            if (fill_next) begin
                fill_slot   <= slot_next;
                fill_fields <= {info[78:0], ep};
            end
        end
    end

    gated_register #(
        .WIDTH (512)
    ) u_fill_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (fill_next),
        .d       (serve_valid ? serve_data : rdat_data),
        .q       (fill_data)
    );

    // last, count, address, requester id and PCIe tag are stored in place
    assign fill_hdr = {48'd0, fill_fields};

endmodule

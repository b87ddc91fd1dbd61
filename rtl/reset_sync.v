// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    reg [1:0] meta;
    reg [1:0] hold;

    // assert asynchronously, release through two stages
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 2'b00;
        end else begin
            meta <= {meta[0], 1'b1};
        end
    end

    // Retime both edges, so that the domain enters reset on a clock edge as well.
    always @(posedge clk) begin
        hold <= {hold[0], meta[1]};
    end

    assign rst_out_n = hold[1];

endmodule

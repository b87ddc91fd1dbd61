// Clock-gated data register

module gated_register #(
    parameter WIDTH = 512
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             load,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    wire gated_clk;

    // run the clock on a load, and through reset so that the register clears
    clock_gate u_gate (
        .clk     (clk),
        .en      (load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            q <= {WIDTH{1'b0}};
        end else begin
            q <= d;
        end
    end

endmodule

// Clock gate

module clock_gate (
    input  wire clk,
    input  wire en,
    input  wire scan_en,
    output wire gclk
);

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (en),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule

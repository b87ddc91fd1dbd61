// Simulation models of the kit cells used in the RTL

/* verilator lint_off DECLFILENAME */

module NAND2x2_ASAP7_75t_L (
    input  wire A,
    input  wire B,
    output wire Y
);

    assign Y = ~(A & B);

endmodule

module NAND3x2_ASAP7_75t_L (
    input  wire A,
    input  wire B,
    input  wire C,
    output wire Y
);

    assign Y = ~(A & B & C);

endmodule

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // latch the enable while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// Glitch-free clock switch

module clock_mux (
    input  wire clk_a,
    input  wire clk_b,
    input  wire clk_t,
    input  wire por_n,
    input  wire sel_b,
    input  wire scan_mode,
    output wire clk_out,
    output wire on_a,
    output wire on_b
);

    wire select_in_a;
    wire b_on_in_a;
    wire select_in_b;
    wire a_on_in_b;
    reg  enable_a;
    reg  enable_b;
    wire gate_enable_a;
    wire gate_enable_b;
    wire gated_a_n;
    wire gated_b_n;
    wire gated_t_n;

    // synchronize the select and the other enable into clk_a
    sync_bit u_sync_sel_a (
        .clk   (clk_a),
        .rst_n (por_n),
        .d     (sel_b),
        .q     (select_in_a)
    );

    sync_bit u_sync_on_b (
        .clk   (clk_a),
        .rst_n (por_n),
        .d     (enable_b),
        .q     (b_on_in_a)
    );

    // synchronize the select and the other enable into clk_b
    sync_bit u_sync_sel_b (
        .clk   (clk_b),
        .rst_n (por_n),
        .d     (sel_b),
        .q     (select_in_b)
    );

    sync_bit u_sync_on_a (
        .clk   (clk_b),
        .rst_n (por_n),
        .d     (enable_a),
        .q     (a_on_in_b)
    );

    // Change each enable on its clock's falling edge. Power-on leaves clk_a on,
    // because the domain needs its clock to pass through reset.
    always @(negedge clk_a or negedge por_n) begin
        if (!por_n) begin
            enable_a <= 1'b1;
        end else begin
            enable_a <= ~select_in_a & ~b_on_in_a;
        end
    end

    always @(negedge clk_b or negedge por_n) begin
        if (!por_n) begin
            enable_b <= 1'b0;
        end else begin
            enable_b <= select_in_b & ~a_on_in_b;
        end
    end

    assign on_a = enable_a;
    assign on_b = enable_b;

    // force both mission sources off in scan
    assign gate_enable_a = enable_a & ~scan_mode;
    assign gate_enable_b = enable_b & ~scan_mode;

    // gate each source and combine
    NAND2x2_ASAP7_75t_L u_gate_a (
        .A (clk_a),
        .B (gate_enable_a),
        .Y (gated_a_n)
    );

    NAND2x2_ASAP7_75t_L u_gate_b (
        .A (clk_b),
        .B (gate_enable_b),
        .Y (gated_b_n)
    );

    NAND2x2_ASAP7_75t_L u_gate_t (
        .A (clk_t),
        .B (scan_mode),
        .Y (gated_t_n)
    );

    NAND3x2_ASAP7_75t_L u_gate_out (
        .A (gated_a_n),
        .B (gated_b_n),
        .C (gated_t_n),
        .Y (clk_out)
    );

endmodule

// Fabric input channels

module fab_rx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // completion channel
    input  wire         mesh_cmp_valid,
    input  wire [5:0]   mesh_cmp_tag,
    input  wire [7:0]   mesh_cmp_id,
    output reg          mesh_cmp_credit,

    // read data channel
    input  wire         mesh_rdat_valid,
    input  wire [511:0] mesh_rdat_data,
    input  wire [3:0]   mesh_rdat_poison,
    input  wire [5:0]   mesh_rdat_tag,
    input  wire [7:0]   mesh_rdat_id,
    output reg          mesh_rdat_credit,

    // what the tracker keeps for the arriving tag: a read line and its slot
    input  wire         rdat_lookup_read,
    input  wire [6:0]   rdat_lookup_slot,

    // completion buffer head
    output wire         cmp_valid,
    output wire [5:0]   cmp_tag,
    output wire [7:0]   cmp_id,
    input  wire         cmp_take,

    // read data buffer head
    output wire         rdat_valid,
    output wire [511:0] rdat_data,
    output wire [3:0]   rdat_poison,
    output wire [5:0]   rdat_tag,
    output wire [7:0]   rdat_id,
    output wire         rdat_read,
    output wire [6:0]   rdat_slot,
    input  wire         rdat_take,

    // traffic seen while a mode switch is pending
    input  wire         switch_pending,
    input  wire         mesh_snp_valid,
    input  wire         mesh_req_credit,
    input  wire         mesh_rsp_credit,
    input  wire         mesh_wdat_credit,
    output reg          switch_traffic_toggle,

    output wire         idle
);

    localparam RDAT_BITS = 538;

    genvar k;

    reg  [13:0]          cmp_store [0:3];
    reg  [2:0]           cmp_write_pointer;
    reg  [2:0]           cmp_read_pointer;
    reg  [2:0]           rdat_write_pointer;
    reg  [2:0]           rdat_read_pointer;
    wire [RDAT_BITS-1:0] rdat_in;
    wire [RDAT_BITS-1:0] rdat_store [0:3];
    wire [RDAT_BITS-1:0] rdat_head;
    wire                 traffic;
    integer              i;

    // Completion buffer, four deep to match the mesh stop's credits. The
    // pointers carry a wrap bit, so a take only steps its pointer.
    always @(posedge clk) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                cmp_store[i] <= 14'd0;
            end
            cmp_write_pointer <= 3'd0;
            cmp_read_pointer  <= 3'd0;
            mesh_cmp_credit   <= 1'b0;
        end else begin
            if (mesh_cmp_valid) begin
                cmp_store[cmp_write_pointer[1:0]] <= {mesh_cmp_tag, mesh_cmp_id};
                cmp_write_pointer <= cmp_write_pointer + 3'd1;
            end
            if (cmp_take) begin
                cmp_read_pointer <= cmp_read_pointer + 3'd1;
            end
            mesh_cmp_credit <= cmp_take;
        end
    end

    assign cmp_valid = (cmp_write_pointer != cmp_read_pointer);
    assign cmp_tag   = cmp_store[cmp_read_pointer[1:0]][13:8];
    assign cmp_id    = cmp_store[cmp_read_pointer[1:0]][7:0];

    // Read data buffer. The slot of a read line is looked up as the data
    // arrives, which keeps the lookup off the path to the outbound buffer.
    // The reset value is loaded through the shared input.
    assign rdat_in = rst_n ? {rdat_lookup_read, rdat_lookup_slot, mesh_rdat_tag, mesh_rdat_id, mesh_rdat_poison, mesh_rdat_data} :
                             {RDAT_BITS{1'b0}};

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_rdat
            wire gated_clk;
            reg  [RDAT_BITS-1:0] word;

            clock_gate u_gate (
                .clk     (clk),
                .en      ((mesh_rdat_valid & (rdat_write_pointer[1:0] == k)) | ~rst_n),
                .scan_en (scan_en),
                .gclk    (gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= rdat_in;
            end

            assign rdat_store[k] = word;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            rdat_write_pointer <= 3'd0;
            rdat_read_pointer  <= 3'd0;
            mesh_rdat_credit   <= 1'b0;
        end else begin
            if (mesh_rdat_valid) begin
                rdat_write_pointer <= rdat_write_pointer + 3'd1;
            end
            if (rdat_take) begin
                rdat_read_pointer <= rdat_read_pointer + 3'd1;
            end
            mesh_rdat_credit <= rdat_take;
        end
    end

    assign rdat_head   = rdat_store[rdat_read_pointer[1:0]];
    assign rdat_valid  = (rdat_write_pointer != rdat_read_pointer);
    assign rdat_data   = rdat_head[511:0];
    assign rdat_poison = rdat_head[515:512];
    assign rdat_id     = rdat_head[523:516];
    assign rdat_tag    = rdat_head[529:524];
    assign rdat_slot   = rdat_head[536:530];
    assign rdat_read   = rdat_head[537];

    // flag anything from the mesh stop while the clocks may be switching
    assign traffic = mesh_snp_valid | mesh_cmp_valid | mesh_rdat_valid | mesh_req_credit | mesh_rsp_credit | mesh_wdat_credit;

    always @(posedge clk) begin
        if (!rst_n) begin
            switch_traffic_toggle <= 1'b0;
        end else if (switch_pending & traffic) begin
            switch_traffic_toggle <= ~switch_traffic_toggle;
        end
    end

    assign idle = ~cmp_valid & ~rdat_valid;

endmodule

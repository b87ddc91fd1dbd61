// Snoop pipeline

module snoop (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // snoop channel
    input  wire         mesh_snp_valid,
    input  wire [39:0]  mesh_snp_addr,
    input  wire [7:0]   mesh_snp_id,

    // partial-tag match in the tracker
    output wire [11:0]  match_ptag,
    input  wire         match_hit,
    input  wire [5:0]   match_index,

    // macro reads at the matching index
    output wire         read_valid,
    output wire [5:0]   read_index,
    output wire [7:0]   read_id,

    // full-tag check and the tracker's verdict
    output wire         check_valid,
    output wire [5:0]   check_index,
    output wire [11:0]  check_ptag,
    output wire [27:0]  check_tag,
    input  wire [1:0]   verdict,

    // line store data with any merge in flight folded in
    input  wire [511:0] line_data,
    input  wire [3:0]   line_poison,

    // grants that reach an entry with a parked snoop, GntE and RdOwn data
    input  wire         park_grant_valid,
    input  wire [5:0]   park_grant_index,
    input  wire [7:0]   park_grant_id,
    output wire         park_grant_match,
    input  wire         park_fill_valid,
    input  wire [5:0]   park_fill_index,
    input  wire [7:0]   park_fill_id,
    output wire         park_fill_match,

    // responses
    output wire         rsp_push,
    output wire [1:0]   rsp_push_opcode,
    output wire [7:0]   rsp_push_id,
    output wire         snoop_data_valid,
    output wire [511:0] snoop_data,
    output wire [3:0]   snoop_poison,
    output wire [7:0]   snoop_id,

    output wire         idle
);

    localparam VERDICT_INVALID = 2'd0;
    localparam VERDICT_FORWARD = 2'd1;
    localparam VERDICT_GIVEUP  = 2'd2;
    localparam VERDICT_PARK    = 2'd3;

    localparam RSP_I      = 2'd1;
    localparam RSP_FWD    = 2'd2;
    localparam RSP_GIVEUP = 2'd3;

    // stage 1: input register
    reg         s1_valid;
    reg  [39:0] s1_addr;
    reg  [7:0]  s1_id;

    // stage 2: partial-tag match
    reg         s2_valid;
    reg         s2_hit;
    reg  [5:0]  s2_index;
    reg  [11:0] s2_ptag;
    reg  [27:0] s2_tag;
    reg  [7:0]  s2_id;

    // stage 3: macro read
    reg         s3_valid;
    reg         s3_hit;
    reg  [5:0]  s3_index;
    reg  [11:0] s3_ptag;
    reg  [27:0] s3_tag;
    reg  [7:0]  s3_id;

    // stage 4: verdict and data capture
    reg         s4_respond;
    reg  [1:0]  s4_opcode;
    reg         s4_forward;
    reg  [7:0]  s4_id;
    reg  [3:0]  s4_poison;

    // parked snoops
    reg  [3:0]  park_valid;
    reg  [3:0]  park_ready;
    reg  [3:0]  park_giveup;
    reg  [5:0]  park_index [0:3];
    reg  [7:0]  park_id [0:3];

    wire [1:0]  s3_verdict;
    wire        s3_park;
    wire        s3_respond;
    wire [1:0]  s3_opcode;
    wire [3:0]  park_free;
    wire [3:0]  park_alloc;
    wire [3:0]  park_waiting;
    wire [3:0]  grant_here;
    wire [3:0]  grant_same_id;
    wire [3:0]  fill_here;
    wire [3:0]  fill_same_id;
    wire [3:0]  park_release;
    wire        release_any;
    wire        release_giveup;
    wire [7:0]  release_id;
    integer     i;
    genvar      k;

    // stage 1
    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_addr  <= 40'd0;
            s1_id    <= 8'd0;
        end else begin
            s1_valid <= mesh_snp_valid;
            if (mesh_snp_valid) begin
                s1_addr <= mesh_snp_addr;
                s1_id   <= mesh_snp_id;
            end
        end
    end

    assign match_ptag = s1_addr[11:0];

    // stage 2
    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_hit   <= 1'b0;
            s2_index <= 6'd0;
            s2_ptag  <= 12'd0;
            s2_tag   <= 28'd0;
            s2_id    <= 8'd0;
        end else begin
            s2_valid <= s1_valid;
            s2_hit   <= s1_valid & match_hit;
            if (s1_valid) begin
                s2_index <= match_index;
                s2_ptag  <= s1_addr[11:0];
                s2_tag   <= s1_addr[39:12];
                s2_id    <= s1_id;
            end
        end
    end

    assign read_valid = s2_hit;
    assign read_index = s2_index;
    assign read_id    = s2_id;

    // stage 3
    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_hit   <= 1'b0;
            s3_index <= 6'd0;
            s3_ptag  <= 12'd0;
            s3_tag   <= 28'd0;
            s3_id    <= 8'd0;
        end else begin
            s3_valid <= s2_valid;
            s3_hit   <= s2_hit;
            if (s2_valid) begin
                s3_index <= s2_index;
                s3_ptag  <= s2_ptag;
                s3_tag   <= s2_tag;
                s3_id    <= s2_id;
            end
        end
    end

    assign check_valid = s3_hit;
    assign check_index = s3_index;
    assign check_ptag  = s3_ptag;
    assign check_tag   = s3_tag;

    // stage 4: answer now unless the snoop waits for a grant
    assign s3_verdict = s3_hit ? verdict : VERDICT_INVALID;
    assign s3_park    = s3_valid & (s3_verdict == VERDICT_PARK);
    assign s3_respond = s3_valid & (s3_verdict != VERDICT_PARK);
    assign s3_opcode  = (s3_verdict == VERDICT_FORWARD) ? RSP_FWD :
                        (s3_verdict == VERDICT_GIVEUP)  ? RSP_GIVEUP :
                                                          RSP_I;

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_respond <= 1'b0;
            s4_opcode  <= 2'd0;
            s4_forward <= 1'b0;
            s4_id      <= 8'd0;
            s4_poison  <= 4'd0;
        end else begin
            s4_respond <= s3_respond;
            s4_forward <= s3_respond & (s3_verdict == VERDICT_FORWARD);
            if (s3_valid) begin
                s4_opcode <= s3_opcode;
                s4_id     <= s3_id;
                s4_poison <= line_poison;
            end
        end
    end

    gated_register #(
        .WIDTH (512)
    ) u_s4_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (s3_hit),
        .d       (line_data),
        .q       (snoop_data)
    );

    assign snoop_data_valid = s4_forward;
    assign snoop_poison     = s4_poison;
    assign snoop_id         = s4_id;

    // park in the first free place; four snoops at most are inside
    assign park_free  = ~park_valid;
    assign park_alloc = {4{s3_park}} & park_free & ~(park_free - 4'd1) ;

    // Compare each waiting snoop with a grant arriving for its entry. The
    // home keeps one snoop at most on a line, so one place at most is at
    // the index.
    assign park_waiting = park_valid & ~park_ready;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_place
            assign grant_here[k]    = park_waiting[k] & (park_index[k] == park_grant_index);
            assign grant_same_id[k] = park_id[k] == park_grant_id;
            assign fill_here[k]     = park_waiting[k] & (park_index[k] == park_fill_index);
            assign fill_same_id[k]  = park_id[k] == park_fill_id;
        end
    endgenerate

    assign park_grant_match = |(grant_here & grant_same_id);
    assign park_fill_match  = |(fill_here & fill_same_id);

    // release one parked snoop whose grant has come, when stage 4 is quiet
    assign park_release   = {4{~s4_respond}} & (park_valid & park_ready) & ~((park_valid & park_ready) - 4'd1);
    assign release_any    = |park_release;
    assign release_giveup = |(park_release & park_giveup);
    assign release_id     = ({8{park_release[0]}} & park_id[0]) |
                            ({8{park_release[1]}} & park_id[1]) |
                            ({8{park_release[2]}} & park_id[2]) |
                            ({8{park_release[3]}} & park_id[3]);

    always @(posedge clk) begin
        if (!rst_n) begin
            park_valid  <= 4'd0;
            park_ready  <= 4'd0;
            park_giveup <= 4'd0;
            for (i = 0; i < 4; i = i + 1) begin
                park_index[i] <= 6'd0;
                park_id[i]    <= 8'd0;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (park_alloc[i]) begin
                    park_valid[i]  <= 1'b1;
                    park_ready[i]  <= 1'b0;
                    park_giveup[i] <= 1'b0;
                    park_index[i]  <= s3_index;
                    park_id[i]     <= s3_id;
                end else if (park_release[i]) begin
                    park_valid[i] <= 1'b0;
                    park_ready[i] <= 1'b0;
                end else if (park_grant_valid & grant_here[i]) begin
                    park_ready[i]  <= 1'b1;
                    park_giveup[i] <= grant_same_id[i];
                end else if (park_fill_valid & fill_here[i]) begin
                    park_ready[i]  <= 1'b1;
                    park_giveup[i] <= fill_same_id[i];
                end
            end
        end
    end

    assign rsp_push        = s4_respond | release_any;
    assign rsp_push_opcode = s4_respond ? s4_opcode : release_giveup ? RSP_GIVEUP : RSP_I;
    assign rsp_push_id     = s4_respond ? s4_id : release_id;

    assign idle = ~s1_valid & ~s2_valid & ~s3_valid & ~s4_respond & (park_valid == 4'd0);

endmodule

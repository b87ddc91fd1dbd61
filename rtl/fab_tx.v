// Fabric output channels

module fab_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         count_rst_n,
    input  wire         scan_en,

    // requests from the tracker
    input  wire         req_valid,
    input  wire [2:0]   req_opcode,
    input  wire [39:0]  req_addr,
    input  wire [5:0]   req_tag,
    output wire         req_ready,

    // snoop responses
    input  wire         rsp_push,
    input  wire [1:0]   rsp_push_opcode,
    input  wire [7:0]   rsp_push_id,

    // snoop data, never held back
    input  wire         snoop_data_valid,
    input  wire [511:0] snoop_data,
    input  wire [3:0]   snoop_poison,
    input  wire [7:0]   snoop_id,

    // writeback of an owned line
    input  wire         evict_valid,
    input  wire [511:0] evict_data,
    input  wire [3:0]   evict_poison,
    input  wire [7:0]   evict_id,
    output wire         evict_grant,

    // writeback of a full-line write at commit
    input  wire         commit_valid,
    input  wire [511:0] commit_data,
    input  wire [3:0]   commit_poison,
    input  wire [7:0]   commit_id,
    output wire         commit_grant,

    // fabric ports
    output reg          mesh_req_valid,
    output reg  [2:0]   mesh_req_opcode,
    output reg  [39:0]  mesh_req_addr,
    output reg  [5:0]   mesh_req_tag,
    input  wire         mesh_req_credit,
    output reg          mesh_snp_credit,
    output reg          mesh_rsp_valid,
    output reg  [1:0]   mesh_rsp_opcode,
    output reg  [7:0]   mesh_rsp_id,
    input  wire         mesh_rsp_credit,
    output reg          mesh_wdat_valid,
    output reg  [1:0]   mesh_wdat_opcode,
    output wire [511:0] mesh_wdat_data,
    output reg  [3:0]   mesh_wdat_poison,
    output reg  [7:0]   mesh_wdat_id,
    input  wire         mesh_wdat_credit,

    output wire [15:0]  snoops_gray,
    output wire         idle
);

    localparam REQ_DEPTH  = 5'd16;
    localparam RSP_DEPTH  = 4'd8;
    localparam WDAT_DEPTH = 5'd16;
    localparam SNOOP_KEEP = 5'd4;

    reg  [4:0]   req_credits;
    reg  [3:0]   rsp_credits;
    reg  [4:0]   wdat_credits;
    reg  [9:0]   rsp_queue [0:3];
    reg  [1:0]   rsp_write_pointer;
    reg  [1:0]   rsp_read_pointer;
    reg  [2:0]   rsp_count;
    reg  [15:0]  snoop_count;
    reg  [15:0]  snoop_gray_count;
    wire         req_send;
    wire         rsp_send;
    wire         rsp_direct;
    wire         rsp_queued;
    wire         rsp_store;
    wire         writeback_open;
    wire         wdat_send;
    wire [511:0] wdat_next;
    wire [15:0]  snoop_count_next;
    integer      i;

    // Step a credit count. The send decision comes late in the cycle, so both
    // neighbours of the count are formed first and the send only selects.
    function automatic [4:0] step_count;
        input [4:0] count;
        input       send;
        input       credit;
        begin
            case ({send, credit})
                2'b10:   step_count = count - 5'd1;
                2'b01:   step_count = count + 5'd1;
                default: step_count = count;
            endcase
        end
    endfunction

    // request channel
    assign req_ready = (req_credits != 5'd0);
    assign req_send  = req_valid & req_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            mesh_req_valid  <= 1'b0;
            mesh_req_opcode <= 3'd0;
            mesh_req_addr   <= 40'd0;
            mesh_req_tag    <= 6'd0;
            req_credits     <= REQ_DEPTH;
        end else begin
            mesh_req_valid <= req_send;
            if (req_send) begin
                mesh_req_opcode <= req_opcode;
                mesh_req_addr   <= req_addr;
                mesh_req_tag    <= req_tag;
            end
            req_credits <= step_count(req_credits, req_send, mesh_req_credit);
        end
    end

    // Send a response at once when nothing is queued, so that RspFwd leaves
    // with its SnpData, and queue it for a credit otherwise. At most four
    // snoops are inside at a time, so the queue never overflows.
    assign rsp_direct = rsp_push & (rsp_count == 3'd0) & (rsp_credits != 4'd0);
    assign rsp_queued = (rsp_count != 3'd0) & (rsp_credits != 4'd0);
    assign rsp_send   = rsp_direct | rsp_queued;
    assign rsp_store  = rsp_push & ~rsp_direct;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                rsp_queue[i] <= 10'd0;
            end
            rsp_write_pointer <= 2'd0;
            rsp_read_pointer  <= 2'd0;
            rsp_count         <= 3'd0;
            rsp_credits       <= RSP_DEPTH;
            mesh_rsp_valid    <= 1'b0;
            mesh_rsp_opcode   <= 2'd0;
            mesh_rsp_id       <= 8'd0;
            mesh_snp_credit   <= 1'b0;
        end else begin
            if (rsp_store) begin
                rsp_queue[rsp_write_pointer] <= {rsp_push_opcode, rsp_push_id};
                rsp_write_pointer <= rsp_write_pointer + 2'd1;
            end
            if (rsp_queued) begin
                rsp_read_pointer <= rsp_read_pointer + 2'd1;
                mesh_rsp_opcode  <= rsp_queue[rsp_read_pointer][9:8];
                mesh_rsp_id      <= rsp_queue[rsp_read_pointer][7:0];
            end else if (rsp_direct) begin
                mesh_rsp_opcode <= rsp_push_opcode;
                mesh_rsp_id     <= rsp_push_id;
            end
            rsp_count       <= rsp_count + {2'd0, rsp_store} - {2'd0, rsp_queued};
            rsp_credits     <= rsp_credits - {3'd0, rsp_send} + {3'd0, mesh_rsp_credit};
            mesh_rsp_valid  <= rsp_send;
            mesh_snp_credit <= rsp_send;
        end
    end

    // Snoop data takes the slot whenever it comes. Writebacks go only while
    // more than the snoop reserve is left, and the owned-line one goes first.
    assign writeback_open = (wdat_credits > SNOOP_KEEP) & ~snoop_data_valid;
    assign evict_grant    = writeback_open & evict_valid;
    assign commit_grant   = writeback_open & ~evict_valid & commit_valid;
    assign wdat_send      = snoop_data_valid | evict_grant | commit_grant;

    assign wdat_next = snoop_data_valid ? snoop_data :
                       evict_valid      ? evict_data :
                                          commit_data;

    gated_register #(
        .WIDTH (512)
    ) u_wdat_data (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (wdat_send),
        .d       (wdat_next),
        .q       (mesh_wdat_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            mesh_wdat_valid  <= 1'b0;
            mesh_wdat_opcode <= 2'd0;
            mesh_wdat_poison <= 4'd0;
            mesh_wdat_id     <= 8'd0;
            wdat_credits     <= WDAT_DEPTH;
        end else begin
            mesh_wdat_valid <= wdat_send;
            if (wdat_send) begin
                mesh_wdat_opcode <= snoop_data_valid ? 2'd2 : 2'd1;
                mesh_wdat_poison <= snoop_data_valid ? snoop_poison :
                                    evict_valid      ? evict_poison :
                                                       commit_poison;
                mesh_wdat_id     <= snoop_data_valid ? snoop_id :
                                    evict_valid      ? evict_id :
                                                       commit_id;
            end
            wdat_credits <= step_count(wdat_credits, wdat_send, mesh_wdat_credit);
        end
    end

    // Count the responses sent, in Gray for the register side. The count is
    // cleared only at power-on, so that a mesh reset loses no count on its
    // way to the register file.
    assign snoop_count_next = snoop_count + {15'd0, mesh_rsp_valid};

    always @(posedge clk) begin
        if (!count_rst_n) begin
            snoop_count      <= 16'd0;
            snoop_gray_count <= 16'd0;
        end else begin
            snoop_count      <= snoop_count_next;
            snoop_gray_count <= snoop_count_next ^ (snoop_count_next >> 1);
        end
    end

    assign snoops_gray = snoop_gray_count;

    assign idle = (req_credits == REQ_DEPTH) & (rsp_credits == RSP_DEPTH) & (wdat_credits == WDAT_DEPTH) &
                  (rsp_count == 3'd0) & ~mesh_req_valid & ~mesh_rsp_valid & ~mesh_wdat_valid;

endmodule

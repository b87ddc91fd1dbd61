// Flugelhorn-IOC top level

module ioc #(
    parameter TRACKER_DEPTH = 64
) (
    // clocks
    input  wire         clk_mesh,
    input  wire         clk_mesh_half,
    input  wire         clk_io_g5,
    input  wire         clk_io_g4,
    input  wire         clk_reg,
    input  wire         tclk,

    // resets
    input  wire         rst_mesh_n,
    input  wire         rst_io_n,
    input  wire         rst_reg_n,

    // scan
    input  wire         scan_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out,

    // controller to IOC
    input  wire         io_in_valid,
    output wire         io_in_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] io_in_hdr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [511:0] io_in_data,
    input  wire [63:0]  io_in_be,

    // IOC to controller
    output wire         io_out_valid,
    input  wire         io_out_ready,
    output wire [127:0] io_out_hdr,
    output wire [511:0] io_out_data,

    // fabric request
    output wire         mesh_req_valid,
    output wire [2:0]   mesh_req_opcode,
    output wire [39:0]  mesh_req_addr,
    output wire [5:0]   mesh_req_tag,
    input  wire         mesh_req_credit,

    // fabric snoop
    input  wire         mesh_snp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   mesh_snp_opcode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [39:0]  mesh_snp_addr,
    input  wire [7:0]   mesh_snp_id,
    output wire         mesh_snp_credit,

    // fabric snoop response
    output wire         mesh_rsp_valid,
    output wire [1:0]   mesh_rsp_opcode,
    output wire [7:0]   mesh_rsp_id,
    input  wire         mesh_rsp_credit,

    // fabric completion
    input  wire         mesh_cmp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   mesh_cmp_opcode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [5:0]   mesh_cmp_tag,
    input  wire [7:0]   mesh_cmp_id,
    output wire         mesh_cmp_credit,

    // fabric write data
    output wire         mesh_wdat_valid,
    output wire [1:0]   mesh_wdat_opcode,
    output wire [511:0] mesh_wdat_data,
    output wire [3:0]   mesh_wdat_poison,
    output wire [7:0]   mesh_wdat_id,
    input  wire         mesh_wdat_credit,

    // fabric read data
    input  wire         mesh_rdat_valid,
    input  wire [511:0] mesh_rdat_data,
    input  wire [3:0]   mesh_rdat_poison,
    input  wire [5:0]   mesh_rdat_tag,
    input  wire [7:0]   mesh_rdat_id,
    output wire         mesh_rdat_credit,

    // register port
    input  wire         reg_req,
    input  wire         reg_wr,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata
);

    // ---------------------------------------------------------------------
    // clocks and resets

    wire         por_n;
    wire         mode_sel;
    wire         mesh_clk;
    wire         io_clk;
    wire         reg_clk;
    wire         mesh_on_b;
    wire         io_on_b;
    wire         mesh_rst_n;
    wire         io_rst_n;
    wire         reg_rst_n;
    wire         buf_rst_n;
    wire         count_rst_n;

    // low only while all three resets are low, as at power-on
    assign por_n = rst_mesh_n | rst_io_n | rst_reg_n;

    clock_mux u_mesh_ckmux (
        .clk_a     (clk_mesh),
        .clk_b     (clk_mesh_half),
        .clk_t     (tclk),
        .por_n     (por_n),
        .sel_b     (mode_sel),
        .scan_mode (scan_mode),
        .clk_out   (mesh_clk),
        .on_a      (),
        .on_b      (mesh_on_b)
    );

    clock_mux u_io_ckmux (
        .clk_a     (clk_io_g5),
        .clk_b     (clk_io_g4),
        .clk_t     (tclk),
        .por_n     (por_n),
        .sel_b     (mode_sel),
        .scan_mode (scan_mode),
        .clk_out   (io_clk),
        .on_a      (),
        .on_b      (io_on_b)
    );

    // The second source is never selected, but it clocks the switch's own
    // synchronizer flops on that side.
    clock_mux u_reg_ckmux (
        .clk_a     (clk_reg),
        .clk_b     (clk_reg),
        .clk_t     (tclk),
        .por_n     (por_n),
        .sel_b     (1'b0),
        .scan_mode (scan_mode),
        .clk_out   (reg_clk),
        .on_a      (),
        .on_b      ()
    );

    reset_sync u_mesh_rst (
        .clk       (mesh_clk),
        .rst_in_n  (rst_mesh_n),
        .rst_out_n (mesh_rst_n)
    );

    reset_sync u_io_rst (
        .clk       (io_clk),
        .rst_in_n  (rst_io_n),
        .rst_out_n (io_rst_n)
    );

    reset_sync u_reg_rst (
        .clk       (reg_clk),
        .rst_in_n  (rst_reg_n),
        .rst_out_n (reg_rst_n)
    );

    // The io sides of both buffers belong to the mesh reset. The io reset
    // never moves their pointers.
    reset_sync u_buf_rst (
        .clk       (io_clk),
        .rst_in_n  (rst_mesh_n),
        .rst_out_n (buf_rst_n)
    );

    // power-on reset of the mesh event counters
    reset_sync u_count_rst (
        .clk       (mesh_clk),
        .rst_in_n  (por_n),
        .rst_out_n (count_rst_n)
    );

    // scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // ---------------------------------------------------------------------
    // io side

    wire         quiesce;
    wire         switch_pending;
    wire         hs_req;
    wire         hs_ack;
    wire         hs_open;
    wire         io_idle;
    wire [127:0] rx_hdr;
    wire         xin_wr_en;
    wire [127:0] xin_wr_hdr;
    wire [511:0] xin_wr_data;
    wire [63:0]  xin_wr_be;
    wire [7:0]   xin_wr_space;
    wire         xin_w_empty;
    wire         xout_rd_valid;
    wire [127:0] xout_rd_hdr;
    wire [511:0] xout_rd_data;
    wire         xout_rd_take;
    wire [15:0]  lines_out_gray;

    // Bit 126 of the buffered header tells the issue side that every byte
    // enable is set, because the enables are read only at commit.
    assign rx_hdr = {1'b0, &io_in_be, io_in_hdr[125:0]};

    io_rx u_io_rx (
        .clk         (io_clk),
        .rst_n       (io_rst_n),
        .buf_rst_n   (buf_rst_n),
        .quiesce     (quiesce),
        .hs_ack      (hs_ack),
        .io_in_valid (io_in_valid),
        .io_in_ready (io_in_ready),
        .io_in_hdr   (rx_hdr),
        .io_in_data  (io_in_data),
        .io_in_be    (io_in_be),
        .wr_en       (xin_wr_en),
        .wr_hdr      (xin_wr_hdr),
        .wr_data     (xin_wr_data),
        .wr_be       (xin_wr_be),
        .wr_space    (xin_wr_space),
        .w_empty     (xin_w_empty),
        .out_pending (xout_rd_valid),
        .hs_req      (hs_req),
        .hs_open     (hs_open),
        .idle        (io_idle)
    );

    io_tx u_io_tx (
        .clk            (io_clk),
        .rst_n          (io_rst_n),
        .buf_rst_n      (buf_rst_n),
        .hs_open        (hs_open),
        .rd_valid       (xout_rd_valid),
        .rd_hdr         (xout_rd_hdr),
        .rd_data        (xout_rd_data),
        .rd_take        (xout_rd_take),
        .io_out_valid   (io_out_valid),
        .io_out_ready   (io_out_ready),
        .io_out_hdr     (io_out_hdr),
        .io_out_data    (io_out_data),
        .lines_out_gray (lines_out_gray)
    );

    // ---------------------------------------------------------------------
    // crossing buffers

    wire         iss_valid;
    wire [127:0] iss_hdr;
    wire         iss_take;
    wire [7:0]   iss_count;
    wire         cmt_valid;
    wire [511:0] cmt_data;
    wire [63:0]  cmt_be;
    wire         cmt_take;
    wire         rsv_ready;
    wire         rsv_take;
    wire [6:0]   rsv_slot;
    wire [127:0] rsv_hdr;
    wire         fill_en;
    wire [6:0]   fill_slot;
    wire         xout_fill_ep;
    wire [511:0] fill_data;
    wire         mark_drop;
    wire         xout_w_empty;

    xbuf_in u_ib_xbuf (
        .wclk      (io_clk),
        .wrst_n    (buf_rst_n),
        .wr_en     (xin_wr_en),
        .wr_hdr    (xin_wr_hdr),
        .wr_data   (xin_wr_data),
        .wr_be     (xin_wr_be),
        .wr_space  (xin_wr_space),
        .w_empty   (xin_w_empty),
        .rclk      (mesh_clk),
        .rrst_n    (mesh_rst_n),
        .iss_valid (iss_valid),
        .iss_hdr   (iss_hdr),
        .iss_slot  (),
        .iss_take  (iss_take),
        .cmt_valid (cmt_valid),
        .cmt_data  (cmt_data),
        .cmt_be    (cmt_be),
        .cmt_slot  (),
        .cmt_take  (cmt_take),
        .iss_count (iss_count)
    );

    xbuf_out u_ob_xbuf (
        .wclk      (mesh_clk),
        .wrst_n    (mesh_rst_n),
        .rsv_ready (rsv_ready),
        .rsv_take  (rsv_take),
        .rsv_slot  (rsv_slot),
        .rsv_hdr   (rsv_hdr),
        .fill_en   (fill_en),
        .fill_slot (fill_slot),
        .fill_ep   (xout_fill_ep),
        .fill_data (fill_data),
        .mark_drop (mark_drop),
        .w_empty   (xout_w_empty),
        .rclk      (io_clk),
        .rrst_n    (buf_rst_n),
        .rd_valid  (xout_rd_valid),
        .rd_hdr    (xout_rd_hdr),
        .rd_data   (xout_rd_data),
        .rd_take   (xout_rd_take)
    );

    // ---------------------------------------------------------------------
    // mesh side

    wire                 quiesce_mesh;
    wire                 switch_pending_mesh;
    wire                 item_valid;
    wire [1:0]           item_kind;
    wire [39:0]          item_line;
    wire                 item_ep;
    wire                 item_token;
    wire [6:0]           item_slot;
    wire                 info_write;
    wire [5:0]           info_row;
    wire [3:0]           info_chunks;
    wire                 info_free;
    wire                 item_ready;
    wire                 write_committed;
    wire                 bad_request_toggle;
    wire                 req_dec_idle;

    wire [11:0]          snoop_ptag;
    wire                 snoop_hit;
    wire [5:0]           snoop_index;
    wire                 snoop_read_valid;
    wire [5:0]           snoop_read_index;
    wire [7:0]           snoop_read_id;
    wire                 snoop_check_valid;
    wire [5:0]           snoop_check_index;
    wire [11:0]          snoop_check_ptag;
    wire [27:0]          snoop_check_tag;
    wire [1:0]           snoop_verdict;
    wire                 park_grant_valid;
    wire [5:0]           park_grant_index;
    wire [7:0]           park_grant_id;
    wire                 park_grant_match;
    wire                 park_fill_valid;
    wire [5:0]           park_fill_index;
    wire [7:0]           park_fill_id;
    wire                 park_fill_match;
    wire [511:0]         snoop_line_data;
    wire [3:0]           snoop_line_poison;
    wire                 rsp_push;
    wire [1:0]           rsp_push_opcode;
    wire [7:0]           rsp_push_id;
    wire                 snoop_data_valid;
    wire [511:0]         snoop_data;
    wire [3:0]           snoop_poison;
    wire [7:0]           snoop_id;
    wire                 snoop_idle;

    wire                 req_valid;
    wire [2:0]           req_opcode;
    wire [39:0]          req_addr;
    wire [5:0]           req_tag;
    wire                 req_ready;
    wire                 commit_wb_valid;
    wire [3:0]           commit_wb_poison;
    wire [7:0]           commit_wb_id;
    wire                 commit_wb_grant;

    wire                 cmp_valid;
    wire [5:0]           cmp_tag;
    wire [7:0]           cmp_id;
    wire                 cmp_take;
    wire                 rdat_valid;
    wire [511:0]         rdat_data;
    wire [3:0]           rdat_poison;
    wire [5:0]           rdat_tag;
    wire [7:0]           rdat_id;
    wire                 rdat_read;
    wire [6:0]           rdat_slot;
    wire                 rdat_lookup_read;
    wire [6:0]           rdat_lookup_slot;
    wire                 rdat_take;
    wire                 switch_traffic_toggle;
    wire                 fab_rx_idle;

    wire                 op_valid;
    wire [1:0]           op_kind;
    wire [5:0]           op_index;
    wire                 op_ep;
    wire [7:0]           op_id;
    wire                 op_ready;
    wire                 merge_done;
    wire                 evict_valid;
    wire [511:0]         evict_data;
    wire [3:0]           evict_poison;
    wire [7:0]           evict_id;
    wire                 evict_grant;
    wire                 evict_done;
    wire [5:0]           evict_index;
    wire                 fill_valid;
    wire [5:0]           fill_index;
    wire                 fill_merge;
    wire                 fill_ep;
    wire                 fill_ready;
    wire                 serve_valid;
    wire [511:0]         serve_data;
    wire [3:0]           serve_poison;
    wire [6:0]           serve_slot;
    wire                 merge_idle;

    wire                 rdat_fill_valid;
    wire [6:0]           rdat_fill_slot;
    wire                 rdat_fill_ready;

    wire [15:0]          lines_in_gray;
    wire [15:0]          snoops_gray;
    wire                 tracker_idle;
    wire                 fab_tx_idle;
    reg                  mesh_idle;

    sync_bit u_quiesce_sync (
        .clk   (mesh_clk),
        .rst_n (1'b1),
        .d     (quiesce),
        .q     (quiesce_mesh)
    );

    sync_bit u_switch_sync (
        .clk   (mesh_clk),
        .rst_n (1'b1),
        .d     (switch_pending),
        .q     (switch_pending_mesh)
    );

    req_dec u_req_dec (
        .clk                (mesh_clk),
        .rst_n              (mesh_rst_n),
        .iss_valid          (iss_valid),
        .iss_hdr            (iss_hdr),
        .iss_take           (iss_take),
        .iss_count          (iss_count),
        .rsv_ready          (rsv_ready),
        .rsv_slot           (rsv_slot),
        .rsv_take           (rsv_take),
        .rsv_hdr            (rsv_hdr),
        .mark_drop          (mark_drop),
        .info_write         (info_write),
        .info_row           (info_row),
        .info_chunks        (info_chunks),
        .info_free          (info_free),
        .item_valid         (item_valid),
        .item_kind          (item_kind),
        .item_line          (item_line),
        .item_ep            (item_ep),
        .item_token         (item_token),
        .item_slot          (item_slot),
        .item_ready         (item_ready),
        .write_committed    (write_committed),
        .hs_req             (hs_req),
        .hs_ack             (hs_ack),
        .bad_request_toggle (bad_request_toggle),
        .idle               (req_dec_idle)
    );

    tracker #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_tracker (
        .clk               (mesh_clk),
        .rst_n             (mesh_rst_n),
        .count_rst_n       (count_rst_n),
        .quiesce           (quiesce_mesh),
        .item_valid        (item_valid),
        .item_kind         (item_kind),
        .item_line         (item_line),
        .item_ep           (item_ep),
        .item_token        (item_token),
        .item_slot         (item_slot),
        .item_ready        (item_ready),
        .write_committed   (write_committed),
        .snoop_ptag        (snoop_ptag),
        .snoop_hit         (snoop_hit),
        .snoop_index       (snoop_index),
        .snoop_read_valid  (snoop_read_valid),
        .snoop_read_index  (snoop_read_index),
        .snoop_read_id     (snoop_read_id),
        .snoop_check_valid (snoop_check_valid),
        .snoop_check_index (snoop_check_index),
        .snoop_check_ptag  (snoop_check_ptag),
        .snoop_check_tag   (snoop_check_tag),
        .snoop_verdict     (snoop_verdict),
        .park_grant_valid  (park_grant_valid),
        .park_grant_index  (park_grant_index),
        .park_grant_id     (park_grant_id),
        .park_grant_match  (park_grant_match),
        .park_fill_valid   (park_fill_valid),
        .park_fill_index   (park_fill_index),
        .park_fill_id      (park_fill_id),
        .park_fill_match   (park_fill_match),
        .req_valid         (req_valid),
        .req_opcode        (req_opcode),
        .req_addr          (req_addr),
        .req_tag           (req_tag),
        .req_ready         (req_ready),
        .commit_wb_valid   (commit_wb_valid),
        .commit_wb_poison  (commit_wb_poison),
        .commit_wb_id      (commit_wb_id),
        .commit_wb_grant   (commit_wb_grant),
        .cmt_valid         (cmt_valid),
        .cmt_take          (cmt_take),
        .cmp_valid         (cmp_valid),
        .cmp_tag           (cmp_tag),
        .cmp_id            (cmp_id),
        .cmp_take          (cmp_take),
        .rdat_valid        (rdat_valid),
        .rdat_tag          (rdat_tag),
        .rdat_id           (rdat_id),
        .rdat_read         (rdat_read),
        .rdat_slot         (rdat_slot),
        .rdat_take         (rdat_take),
        .rdat_arrive_tag   (mesh_rdat_tag),
        .rdat_lookup_read  (rdat_lookup_read),
        .rdat_lookup_slot  (rdat_lookup_slot),
        .op_valid          (op_valid),
        .op_kind           (op_kind),
        .op_index          (op_index),
        .op_ep             (op_ep),
        .op_id             (op_id),
        .op_ready          (op_ready),
        .merge_done        (merge_done),
        .evict_done        (evict_done),
        .evict_index       (evict_index),
        .fill_valid        (fill_valid),
        .fill_index        (fill_index),
        .fill_merge        (fill_merge),
        .fill_ep           (fill_ep),
        .fill_ready        (fill_ready),
        .rdat_fill_valid   (rdat_fill_valid),
        .rdat_fill_slot    (rdat_fill_slot),
        .rdat_fill_ready   (rdat_fill_ready),
        .lines_in_gray     (lines_in_gray),
        .idle              (tracker_idle)
    );

    merge #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_merge (
        .clk               (mesh_clk),
        .rst_n             (mesh_rst_n),
        .scan_en           (scan_en),
        .snoop_read_valid  (snoop_read_valid),
        .snoop_read_index  (snoop_read_index),
        .snoop_line_data   (snoop_line_data),
        .snoop_line_poison (snoop_line_poison),
        .op_valid          (op_valid),
        .op_kind           (op_kind),
        .op_index          (op_index),
        .op_ep             (op_ep),
        .op_id             (op_id),
        .op_ready          (op_ready),
        .fill_valid        (fill_valid),
        .fill_index        (fill_index),
        .fill_merge        (fill_merge),
        .fill_ep           (fill_ep),
        .rdat_data         (rdat_data),
        .rdat_poison       (rdat_poison),
        .fill_ready        (fill_ready),
        .cmt_data          (cmt_data),
        .cmt_be            (cmt_be),
        .merge_done        (merge_done),
        .evict_valid       (evict_valid),
        .evict_data        (evict_data),
        .evict_poison      (evict_poison),
        .evict_id          (evict_id),
        .evict_grant       (evict_grant),
        .evict_done        (evict_done),
        .evict_index       (evict_index),
        .serve_valid       (serve_valid),
        .serve_data        (serve_data),
        .serve_poison      (serve_poison),
        .serve_slot        (serve_slot),
        .idle              (merge_idle)
    );

    snoop u_snoop (
        .clk              (mesh_clk),
        .rst_n            (mesh_rst_n),
        .scan_en          (scan_en),
        .mesh_snp_valid   (mesh_snp_valid),
        .mesh_snp_addr    (mesh_snp_addr),
        .mesh_snp_id      (mesh_snp_id),
        .match_ptag       (snoop_ptag),
        .match_hit        (snoop_hit),
        .match_index      (snoop_index),
        .read_valid       (snoop_read_valid),
        .read_index       (snoop_read_index),
        .read_id          (snoop_read_id),
        .check_valid      (snoop_check_valid),
        .check_index      (snoop_check_index),
        .check_ptag       (snoop_check_ptag),
        .check_tag        (snoop_check_tag),
        .verdict          (snoop_verdict),
        .line_data        (snoop_line_data),
        .line_poison      (snoop_line_poison),
        .park_grant_valid (park_grant_valid),
        .park_grant_index (park_grant_index),
        .park_grant_id    (park_grant_id),
        .park_grant_match (park_grant_match),
        .park_fill_valid  (park_fill_valid),
        .park_fill_index  (park_fill_index),
        .park_fill_id     (park_fill_id),
        .park_fill_match  (park_fill_match),
        .rsp_push         (rsp_push),
        .rsp_push_opcode  (rsp_push_opcode),
        .rsp_push_id      (rsp_push_id),
        .snoop_data_valid (snoop_data_valid),
        .snoop_data       (snoop_data),
        .snoop_poison     (snoop_poison),
        .snoop_id         (snoop_id),
        .idle             (snoop_idle)
    );

    fab_rx u_fab_rx (
        .clk                   (mesh_clk),
        .rst_n                 (mesh_rst_n),
        .scan_en               (scan_en),
        .mesh_cmp_valid        (mesh_cmp_valid),
        .mesh_cmp_tag          (mesh_cmp_tag),
        .mesh_cmp_id           (mesh_cmp_id),
        .mesh_cmp_credit       (mesh_cmp_credit),
        .mesh_rdat_valid       (mesh_rdat_valid),
        .mesh_rdat_data        (mesh_rdat_data),
        .mesh_rdat_poison      (mesh_rdat_poison),
        .mesh_rdat_tag         (mesh_rdat_tag),
        .mesh_rdat_id          (mesh_rdat_id),
        .mesh_rdat_credit      (mesh_rdat_credit),
        .rdat_lookup_read      (rdat_lookup_read),
        .rdat_lookup_slot      (rdat_lookup_slot),
        .cmp_valid             (cmp_valid),
        .cmp_tag               (cmp_tag),
        .cmp_id                (cmp_id),
        .cmp_take              (cmp_take),
        .rdat_valid            (rdat_valid),
        .rdat_data             (rdat_data),
        .rdat_poison           (rdat_poison),
        .rdat_tag              (rdat_tag),
        .rdat_id               (rdat_id),
        .rdat_read             (rdat_read),
        .rdat_slot             (rdat_slot),
        .rdat_take             (rdat_take),
        .switch_pending        (switch_pending_mesh),
        .mesh_snp_valid        (mesh_snp_valid),
        .mesh_req_credit       (mesh_req_credit),
        .mesh_rsp_credit       (mesh_rsp_credit),
        .mesh_wdat_credit      (mesh_wdat_credit),
        .switch_traffic_toggle (switch_traffic_toggle),
        .idle                  (fab_rx_idle)
    );

    fab_tx u_fab_tx (
        .clk              (mesh_clk),
        .rst_n            (mesh_rst_n),
        .count_rst_n      (count_rst_n),
        .scan_en          (scan_en),
        .req_valid        (req_valid),
        .req_opcode       (req_opcode),
        .req_addr         (req_addr),
        .req_tag          (req_tag),
        .req_ready        (req_ready),
        .rsp_push         (rsp_push),
        .rsp_push_opcode  (rsp_push_opcode),
        .rsp_push_id      (rsp_push_id),
        .snoop_data_valid (snoop_data_valid),
        .snoop_data       (snoop_data),
        .snoop_poison     (snoop_poison),
        .snoop_id         (snoop_id),
        .evict_valid      (evict_valid),
        .evict_data       (evict_data),
        .evict_poison     (evict_poison),
        .evict_id         (evict_id),
        .evict_grant      (evict_grant),
        .commit_valid     (commit_wb_valid),
        .commit_data      (cmt_data),
        .commit_poison    (commit_wb_poison),
        .commit_id        (commit_wb_id),
        .commit_grant     (commit_wb_grant),
        .mesh_req_valid   (mesh_req_valid),
        .mesh_req_opcode  (mesh_req_opcode),
        .mesh_req_addr    (mesh_req_addr),
        .mesh_req_tag     (mesh_req_tag),
        .mesh_req_credit  (mesh_req_credit),
        .mesh_snp_credit  (mesh_snp_credit),
        .mesh_rsp_valid   (mesh_rsp_valid),
        .mesh_rsp_opcode  (mesh_rsp_opcode),
        .mesh_rsp_id      (mesh_rsp_id),
        .mesh_rsp_credit  (mesh_rsp_credit),
        .mesh_wdat_valid  (mesh_wdat_valid),
        .mesh_wdat_opcode (mesh_wdat_opcode),
        .mesh_wdat_data   (mesh_wdat_data),
        .mesh_wdat_poison (mesh_wdat_poison),
        .mesh_wdat_id     (mesh_wdat_id),
        .mesh_wdat_credit (mesh_wdat_credit),
        .snoops_gray      (snoops_gray),
        .idle             (fab_tx_idle)
    );

    cpl_gen u_cpl_gen (
        .clk             (mesh_clk),
        .rst_n           (mesh_rst_n),
        .info_write      (info_write),
        .info_row        (info_row),
        .info_chunks     (info_chunks),
        .query_row       (rsv_slot[5:0]),
        .query_free      (info_free),
        .rdat_fill_valid (rdat_fill_valid),
        .rdat_fill_slot  (rdat_fill_slot),
        .rdat_data       (rdat_data),
        .rdat_poison     (rdat_poison),
        .rdat_fill_ready (rdat_fill_ready),
        .serve_valid     (serve_valid),
        .serve_slot      (serve_slot),
        .serve_data      (serve_data),
        .serve_poison    (serve_poison),
        .fill_en         (fill_en),
        .fill_slot       (fill_slot),
        .fill_ep         (xout_fill_ep),
        .fill_data       (fill_data)
    );

    // Quiesced on the mesh side: nothing held or in flight, every credit home
    // and the outbound buffer drained as its writer sees it.
    always @(posedge mesh_clk) begin
        if (!mesh_rst_n) begin
            mesh_idle <= 1'b0;
        end else begin
            mesh_idle <= req_dec_idle & tracker_idle & merge_idle & snoop_idle & fab_rx_idle & fab_tx_idle &
                         xout_w_empty & ~iss_valid & ~cmt_valid & (iss_count == 8'd0);
        end
    end

    // ---------------------------------------------------------------------
    // register file

    localparam [31:0] DEPTH_WORD = TRACKER_DEPTH;

    wire [6:0] param_depth;

    assign param_depth = DEPTH_WORD[6:0];

    regs u_regs (
        .clk                   (reg_clk),
        .rst_n                 (reg_rst_n),
        .por_n                 (por_n),
        .reg_req               (reg_req),
        .reg_wr                (reg_wr),
        .reg_addr              (reg_addr),
        .reg_wdata             (reg_wdata),
        .reg_ack               (reg_ack),
        .reg_rdata             (reg_rdata),
        .quiesce               (quiesce),
        .mode_sel              (mode_sel),
        .switch_pending        (switch_pending),
        .mesh_idle             (mesh_idle),
        .io_idle               (io_idle),
        .mesh_on_b             (mesh_on_b),
        .io_on_b               (io_on_b),
        .lines_in_gray         (lines_in_gray),
        .snoops_gray           (snoops_gray),
        .lines_out_gray        (lines_out_gray),
        .bad_request_toggle    (bad_request_toggle),
        .switch_traffic_toggle (switch_traffic_toggle),
        .mesh_in_reset         (~mesh_rst_n),
        .io_in_reset           (~io_rst_n),
        .param_depth           (param_depth)
    );

endmodule

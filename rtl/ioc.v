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
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // controller to IOC
    input  wire         io_in_valid,
    output wire         io_in_ready,
    input  wire [127:0] io_in_hdr,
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
    input  wire [1:0]   mesh_snp_opcode,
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
    input  wire [1:0]   mesh_cmp_opcode,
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

endmodule

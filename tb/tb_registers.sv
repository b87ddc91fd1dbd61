// Register port driver

`timescale 1ns/1ps

module tb_registers
  import tb_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_wr,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int     timeout = 64;
  longint cycle;
  int     reset_cycles;
  bit     last_ack;

  // Make one access starting at the next falling edge and leave reg_req set for a following one
  task automatic start(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data);
    @(negedge clk_reg);
    reg_req   = 1;
    reg_wr    = write;
    reg_addr  = address;
    reg_wdata = data;
    for (int n = 0; ; n++) begin
      #0.010;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        return;
      end
      if (n > timeout) begin
        error($sformatf("register access to %h not acknowledged", address));
        read_data = '0;
        return;
      end
      @(negedge clk_reg);
    end
  endtask

  task automatic stop();
    @(negedge clk_reg);
    reg_req = 0;
    reg_wr  = 0;
  endtask

  task automatic write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    start(1, address, data, unused);
    stop();
  endtask

  task automatic read(bit [7:0] address, output bit [31:0] data);
    start(0, address, 0, data);
    stop();
  endtask

  realtime last_edge;

  always @(posedge clk_reg) last_edge = $realtime;

  always @(reg_ack)
    if ($realtime > 100.0 && $realtime != last_edge) error("reg_ack changed away from a rising edge of clk_reg");

  // Check the handshake in every reg cycle
  initial begin
    reg_req   = 0;
    reg_wr    = 0;
    reg_addr  = 0;
    reg_wdata = 0;
    forever begin
      @(negedge clk_reg);
      #0.010;
      cycle++;
      reset_cycles = rst_reg_n === 1'b1 ? 0 : reset_cycles + 1;
      if (reset_cycles > 3 && reg_ack !== 1'b0) error("reg_ack set during a register reset");
      if (reset_cycles == 0 && cycle > 16) begin
        if ($isunknown(reg_ack)) error("reg_ack unknown");
        if (reg_ack === 1'b1 && reg_req !== 1'b1) error("reg_ack without a request");
        if (reg_ack === 1'b1 && last_ack) error("reg_ack set in two cycles in a row");
      end
      last_ack = reg_ack === 1'b1;
    end
  end

endmodule

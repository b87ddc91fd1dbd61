// Testbench clocks and resets

`timescale 1ns/1ps

module tb_clocks (
  output logic clk_mesh,
  output logic clk_mesh_half,
  output logic clk_io_g5,
  output logic clk_io_g4,
  output logic clk_reg,
  output logic tclk,
  output logic rst_mesh_n,
  output logic rst_io_n,
  output logic rst_reg_n
);

  function automatic real period_plusarg();
    real period = 1.176;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real mesh_period = period_plusarg();

  // The mesh period comes from the run's plusargs, so its delay is not a constant
  /* verilator lint_off ZERODLY */
  initial begin
    clk_mesh = 0;
    forever #(mesh_period / 2.0) clk_mesh = ~clk_mesh;
  end
  /* verilator lint_on ZERODLY */

  // Divide the half-rate mesh clock from the full one, so that their rising edges line up
  initial clk_mesh_half = 0;
  always @(posedge clk_mesh) clk_mesh_half <= ~clk_mesh_half;

  initial begin
    clk_io_g5 = 0;
    #0.137;
    forever #0.5 clk_io_g5 = ~clk_io_g5;
  end

  initial begin
    clk_io_g4 = 0;
    #0.137;
    forever #1.0 clk_io_g4 = ~clk_io_g4;
  end

  initial begin
    clk_reg = 0;
    #0.411;
    forever #5.0 clk_reg = ~clk_reg;
  end

  initial begin
    tclk = 0;
    forever #5.0 tclk = ~tclk;
  end

  // Hold all three resets for some cycles of clk_reg and release them together at a falling
  // edge. The resets stay unknown until the call and fall just after it, so that the
  // asynchronous resets see an edge.
  task automatic power_up(int reg_cycles);
    #0.050;
    rst_mesh_n = 0;
    rst_io_n = 0;
    rst_reg_n = 0;
    repeat (reg_cycles) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_mesh_n = 1;
    rst_io_n = 1;
    rst_reg_n = 1;
  endtask

endmodule

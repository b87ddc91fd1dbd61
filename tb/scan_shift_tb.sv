// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 300;
  localparam int MAX_LENGTH = 4096;

  logic        tclk;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  tb_clocks clocks (.tclk(tclk), .clk_mesh(), .clk_mesh_half(), .clk_io_g5(), .clk_io_g4(), .clk_reg(),
                    .rst_mesh_n(), .rst_io_n(), .rst_reg_n());

  ioc dut (
    .clk_mesh         (1'b0),
    .clk_mesh_half    (1'b0),
    .clk_io_g5        (1'b0),
    .clk_io_g4        (1'b0),
    .clk_reg          (1'b0),
    .tclk             (tclk),
    .rst_mesh_n       (1'b1),
    .rst_io_n         (1'b1),
    .rst_reg_n        (1'b1),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .io_in_valid      (1'b0),
    .io_in_ready      (),
    .io_in_hdr        (128'd0),
    .io_in_data       (512'd0),
    .io_in_be         (64'd0),
    .io_out_valid     (),
    .io_out_ready     (1'b0),
    .io_out_hdr       (),
    .io_out_data      (),
    .mesh_req_valid   (),
    .mesh_req_opcode  (),
    .mesh_req_addr    (),
    .mesh_req_tag     (),
    .mesh_req_credit  (1'b0),
    .mesh_snp_valid   (1'b0),
    .mesh_snp_opcode  (2'd0),
    .mesh_snp_addr    (40'd0),
    .mesh_snp_id      (8'd0),
    .mesh_snp_credit  (),
    .mesh_rsp_valid   (),
    .mesh_rsp_opcode  (),
    .mesh_rsp_id      (),
    .mesh_rsp_credit  (1'b0),
    .mesh_cmp_valid   (1'b0),
    .mesh_cmp_opcode  (2'd0),
    .mesh_cmp_tag     (6'd0),
    .mesh_cmp_id      (8'd0),
    .mesh_cmp_credit  (),
    .mesh_wdat_valid  (),
    .mesh_wdat_opcode (),
    .mesh_wdat_data   (),
    .mesh_wdat_poison (),
    .mesh_wdat_id     (),
    .mesh_wdat_credit (1'b0),
    .mesh_rdat_valid  (1'b0),
    .mesh_rdat_data   (512'd0),
    .mesh_rdat_poison (4'd0),
    .mesh_rdat_tag    (6'd0),
    .mesh_rdat_id     (8'd0),
    .mesh_rdat_credit (),
    .reg_req          (1'b0),
    .reg_wr           (1'b0),
    .reg_addr         (8'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (),
    .reg_rdata        ()
  );

  int    length[CHAINS];
  string domain[CHAINS];
  bit    pattern[CHAINS][PATTERN_BITS];
  int    matched[CHAINS];
  int    wrong[CHAINS];
  int    unknown[CHAINS];
  int    failures;

  // Read the chain lengths from the chain list that the layout wrote
  task automatic read_chains(string path);
    int    file;
    string text;
    int    index, chain_length, found;
    string chain_domain;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open the chain list %s", path);
      $finish;
    end
    while ($fgets(text, file)) begin
      if ($sscanf(text, "chain %d %s %d", index, chain_domain, chain_length) == 3) begin
        if (index >= 0 && index < CHAINS) begin
          length[index] = chain_length;
          domain[index] = chain_domain;
          found++;
        end
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $error("the chain list %s names %0d chains, not %0d", path, found, CHAINS);
      $finish;
    end
  endtask

  // Give each chain its own pattern: a walking one, a run of each value, then pseudo-random bits
  function automatic void make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      for (int i = 0; i < PATTERN_BITS; i++) begin
        if (i < 32) pattern[k][i] = (i == k);
        else if (i < 64) pattern[k][i] = 1'b0;
        else if (i < 96) pattern[k][i] = 1'b1;
        else pattern[k][i] = $urandom_range(0, 1);
      end
    end
  endfunction

  initial begin
    string chain_file;
    int    longest;
    int    cycles;

    if (!$value$plusargs("chains=%s", chain_file)) chain_file = "build/pnr/scan_chains.txt";
    read_chains(chain_file);
    make_patterns();
    foreach (length[k]) if (length[k] > longest) longest = length[k];
    if (longest > MAX_LENGTH) begin
      $error("a chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
    cycles = longest + PATTERN_BITS;
    $display("scan: %0d chains read from %s, longest %0d flops, shifting %0d tclk cycles",
             CHAINS, chain_file, longest, cycles);

    // At each falling edge take the bit that entered a chain's length earlier, then drive the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tclk);
      for (int k = 0; k < CHAINS; k++) begin
        automatic int sent = cycle - length[k];
        if (sent >= 0 && sent < PATTERN_BITS) begin
          automatic logic want = pattern[k][sent] ^ length[k][0];
          if ($isunknown(scan_out[k])) unknown[k]++;
          else if (scan_out[k] !== want) wrong[k]++;
          else matched[k]++;
        end
        scan_in[k] = cycle < PATTERN_BITS ? pattern[k][cycle] : 1'b0;
      end
      if (cycle % 256 == 255) $display("scan: %0d cycles shifted", cycle + 1);
    end

    for (int k = 0; k < CHAINS; k++) begin
      automatic bit passed = matched[k] == PATTERN_BITS;
      $display("scan: chain %0d (%s, %0d flops): %0d of %0d bits right, %0d wrong, %0d unknown %s",
               k, domain[k], length[k], matched[k], PATTERN_BITS, wrong[k], unknown[k], passed ? "PASS" : "FAIL");
      if (!passed) failures++;
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else begin
      $error("%0d of %0d chains did not shift their pattern", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule

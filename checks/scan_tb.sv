`timescale 1ns/1ps

// scan_in changes and scan_out is sampled on the falling edge of the 25 MHz shift clock
module scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 40.0;
  localparam int EXTRA = 100;

  int length[CHAINS];
  bit inverted[CHAINS];
  bit pattern[CHAINS][$];
  int errors[CHAINS];
  int unknowns[CHAINS];
  int checked[CHAINS];

  initial begin
    string level;
    string chains;
    int file;
    int longest;
    int failed;

    clk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("level=%s", level))
      level = "design";
    if (!$value$plusargs("chains=%s", chains))
      $fatal(1, "scan: no chain table given (+chains=FILE)");
    file = $fopen(chains, "r");
    if (file == 0)
      $fatal(1, "scan: %s: chain table missing", chains);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d", length[c], inverted[c]) != 2)
        $fatal(1, "scan: %s: no row for chain %0d", chains, c);
      if (length[c] > longest)
        longest = length[c];
    end
    $fclose(file);
    $display("scan: %s: %0d chains, longest %0d flops, %0d shift cycles", level, CHAINS, longest,
             longest + EXTRA);

    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < longest + EXTRA; k++)
        pattern[c].push_back(1'($urandom));

    // bit k enters before rising edge k and leaves a chain of length L after edge k + L - 1
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];
    for (int k = 0; k < longest + EXTRA - 1; k++) begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c] - 1) begin
          checked[c]++;
          if ($isunknown(scan_out[c]))
            unknowns[c]++;
          else if (scan_out[c] !== (pattern[c][k - length[c] + 1] ^ inverted[c]))
            errors[c]++;
        end
        scan_in[c] = pattern[c][k + 1];
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: %s chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown", level, c, length[c],
               checked[c], errors[c], unknowns[c]);
      if (errors[c] != 0 || unknowns[c] != 0 || checked[c] < EXTRA)
        failed++;
    end
    if (failed == 0) begin
      $display("scan: %s: PASS, every chain returns its pattern after its length", level);
    end else begin
      $display("scan: %s: FAIL, %0d of %0d chains", level, failed, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule

module scan_tile_tb;

  logic clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift #(.CHAINS(4)) u_shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rld_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_id(2'd0),
    .cfg_load(1'b0),
    .cfg_coef(144'd0),
    .cfg_mode(1'b0),
    .in_valid(1'b0),
    .in_row(5'd0),
    .in_group(3'd0),
    .in_taps(112'd0),
    .y_out(),
    .y_lanes(64'd0),
    .cmp_pixel(16'd0),
    .out_pixel(),
    .out_valid()
  );

endmodule

module scan_top_tb;

  logic clk;
  logic [21:0] scan_in;
  logic [21:0] scan_out;

  scan_shift #(.CHAINS(22)) u_shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks shift together, since every chain holds flops of one domain
  rld_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .win_tdata(64'd0),
    .win_tvalid(1'b0),
    .win_tready(),
    .win_tlast(1'b0),
    .cmp_tdata(64'd0),
    .cmp_tvalid(1'b0),
    .cmp_tready(),
    .cmp_tlast(1'b0),
    .out_tdata(),
    .out_tvalid(),
    .out_tready(1'b0),
    .out_tlast(),
    .paddr(12'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(),
    .pready(),
    .pslverr(),
    .irq(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

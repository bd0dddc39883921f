// ---------------------------------------------------------------------------
// scan_shift_tb.sv: pattern flush through every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD_NS = 5.0;
  localparam int  EXTRA_BITS = 64;
  localparam int  REPORTED = 5;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open. In shift every scan flip-flop takes SI and every clock gate is held
  // open by scan_en, so nothing that they drive reaches a chain.
`ifdef LEVEL_TOP
  komarno_rcp dut (
    .clk_core   (clk),
    .clk_cfg    (clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  rcp_tile dut (
    .clk_core  (clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // Shift clock, falling edge first so that each bit is set up half a period ahead
  initial begin
    clk = 1'b1;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    int longest;
    int total;
    int failed;
    int value;
    bit expected;
    bit next_bit;

    // chain lengths and polarities from the stitched netlist
    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $display("scan_shift_tb: no length for chain %0d", chain);
        failed++;
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: no polarity for chain %0d", chain);
        failed++;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (failed != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // The bit that leaves a chain of length L at falling edge t entered at falling edge t - L.
    total = 2 * longest + EXTRA_BITS;
    for (int t = 0; t < total; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain]) begin
          expected = pattern[chain][t - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED) begin
              $display("scan_shift_tb: chain %0d bit %0d is %b, expected %b", chain, t - length[chain],
                       scan_out[chain], expected);
            end
          end
        end
        next_bit = 1'($urandom_range(0, 1));
        pattern[chain].push_back(next_bit);
        scan_in[chain] = next_bit;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FIGURE scan_chain_%0d_bits_checked %0d", chain, checked[chain]);
      $display("FIGURE scan_chain_%0d_mismatches %0d", chain, mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < longest) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

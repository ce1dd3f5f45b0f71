// Scan shift through every chain of a stitched netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Functional inputs rest while the chains shift.
  dismon dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(16'h0000),
    .s_axis_tuser(2'b00),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_disp_tdata(),
    .m_axis_disp_tuser(),
    .m_axis_disp_tlast(),
    .m_axis_disp_tvalid(),
    .m_axis_disp_tready(1'b1),
    .m_axis_rpt_tdata(),
    .m_axis_rpt_tlast(),
    .m_axis_rpt_tvalid(),
    .m_axis_rpt_tready(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each line of the chain file is {inverted, length} for one chain, from the netlist trace.
  logic [35:0] chain_file [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH * 2];
  int errors [CHAINS];
  int early [CHAINS];
  int compared [CHAINS];
  int pattern_bits = 256;
  int longest = 0;
  string chain_path;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Bits from a 32-bit LFSR per chain, seeded apart so that no two chains carry the same stream
  initial begin
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    for (int c = 0; c < CHAINS; c++)
      chain_file[c] = 'x;
    $readmemh(chain_path, chain_file);
    for (int c = 0; c < CHAINS; c++) begin
      if ((^chain_file[c]) === 1'bx) begin
        $display("SCAN SHIFT FAIL: %s has no entry for chain %0d", chain_path, c);
        $finish;
      end
      length[c] = chain_file[c][31:0];
      inverted[c] = chain_file[c][32];
      if (length[c] < 1 || length[c] + pattern_bits > MAX_LENGTH * 2) begin
        $display("SCAN SHIFT FAIL: chain %0d has length %0d, outside what the harness holds", c, length[c]);
        $finish;
      end
      longest = (length[c] > longest) ? length[c] : longest;
      state = 32'h9e3779b9 ^ (32'h01000193 * (c + 1));
      for (int k = 0; k < MAX_LENGTH * 2; k++) begin
        pattern[c][k] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);
      end
    end

    // Shift: the falling edge after k rising edges samples scan_out and drives bit k. A chain of
    // length L shows bit k - L then, and nothing known before its Lth edge, since every flop
    // starts unknown.
    for (int k = 0; k <= longest + pattern_bits; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k < length[c]) begin
          if (scan_out[c] === 1'b0 || scan_out[c] === 1'b1) begin
            early[c]++;
            if (early[c] == 1)
              $display("chain %0d: scan_out is %b after %0d edges, before the chain length %0d", c, scan_out[c], k,
                       length[c]);
          end
        end else if (k < length[c] + pattern_bits) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][k - length[c]] ^ inverted[c])) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("chain %0d: scan_out is %b after %0d edges, expected %b", c, scan_out[c], k,
                       pattern[c][k - length[c]] ^ inverted[c]);
          end
        end
        scan_in[c] = pattern[c][k];
      end
      @(posedge clk);
      @(negedge clk);
    end

    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("chain %2d: %4d flops, %0s, %0d bits compared, %0d wrong, %0d known before the length: %s", c,
                 length[c], inverted[c] ? "inverted" : "not inverted", compared[c], errors[c], early[c],
                 (errors[c] == 0 && early[c] == 0 && compared[c] == pattern_bits) ? "ok" : "FAIL");
        if (errors[c] != 0 || early[c] != 0 || compared[c] != pattern_bits)
          failed++;
      end
      if (failed == 0)
        $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, pattern_bits);
      else
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// scan_flush_tb.sv  Shift test of every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 32768;
  localparam int MARGIN     = 8;
  localparam int PATTERN    = 256;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                clk_shift = 1'b0;
  logic                rst_core_n = 1'b1;
  logic                rst_apb_n = 1'b1;
  logic                scan_mode = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  // Both clock ports come from one 100 MHz tester clock
  always #5 clk_shift = ~clk_shift;

  bfr dut (
    .clk_core      (clk_shift),
    .clk_apb       (clk_shift),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .rpt_tvalid    (1'b0),
    .rpt_tready    (),
    .rpt_tdata     (64'd0),
    .rpt_tlast     (1'b0),
    .rpt_tid       (3'd0),
    .pcd_req_valid (1'b0),
    .pcd_req_ready (),
    .pcd_req_user  (3'd0),
    .pcd_req_addr  (8'd0),
    .pcd_rsp_valid (),
    .pcd_rsp_ready (1'b0),
    .pcd_rsp_data  (),
    .pcd_rsp_user  (),
    .pcd_rsp_addr  (),
    .pcd_rsp_err   (),
    .pcd_rsp_seq   (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .apb_irq       (),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  logic [31:0] lengths [CHAINS];
  int          longest;
  string       length_file;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Per chain: a walking one, alternating bits, a walking one in every fourth
  // bit, a pseudo-random run from a chain's own seed, then zeros to drain
  logic        stimulus [CHAINS][MAX_CYCLES];
  int          total_cycles;

  task automatic build_stimulus();
    int t;
    logic [15:0] lfsr;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < MAX_CYCLES; i++) begin
        stimulus[c][i] = 1'b0;
      end
      t = 0;
      stimulus[c][t] = 1'b1;
      t += longest + MARGIN;
      for (int i = 0; i < PATTERN / 4; i++) begin
        stimulus[c][t] = i[0];
        t++;
      end
      for (int i = 0; i < PATTERN / 4; i++) begin
        stimulus[c][t] = (i % 4) == (c % 4);
        t++;
      end
      lfsr = 16'hACE1 ^ 16'(c * 16'h3F1);
      for (int i = 0; i < PATTERN; i++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stimulus[c][t] = lfsr[0];
        t++;
      end
      total_cycles = t + longest + MARGIN;
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic [CHAINS-1:0] polarity;
  int                measured [CHAINS];
  int                mismatches [CHAINS];
  int                failures;
  string             output_sense;

  function automatic logic expected(int c, int t);
    int index;
    index = t - int'(lengths[c]) + 1;
    if (index < 0) begin
      return polarity[c];
    end
    return stimulus[c][index] ^ polarity[c];
  endfunction

  initial begin
    failures = 0;
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("FAIL scan flush: no +lengths=FILE given");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      lengths[c] = '0;
    end
    $readmemh(length_file, lengths);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] == 0 || lengths[c] > MAX_CYCLES / 4) begin
        $display("FAIL chain %0d: no usable length in %s", c, length_file);
        failures++;
      end
      if (int'(lengths[c]) > longest) begin
        longest = int'(lengths[c]);
      end
    end
    if (failures != 0) begin
      $display("SCAN FLUSH FAIL");
      $finish;
    end
    build_stimulus();

    // Flush of zeros
    // Each SDFH stage inverts, so the flushed level at scan_out is learned
    // here and later compared against the parity of the chain length
    repeat (longest + MARGIN) @(negedge clk_shift);
    polarity = scan_out;
    repeat (MARGIN) begin
      @(negedge clk_shift);
      for (int c = 0; c < CHAINS; c++) begin
        if ($isunknown(scan_out[c]) || scan_out[c] !== polarity[c]) begin
          $display("FAIL chain %0d: scan_out not steady after a flush of zeros", c);
          failures++;
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      measured[c] = 0;
      mismatches[c] = 0;
    end

    // Shift and compare
    for (int t = 0; t < total_cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stimulus[c][t];
      end
      @(posedge clk_shift);
      @(negedge clk_shift);
      for (int c = 0; c < CHAINS; c++) begin
        if (measured[c] == 0 && t < longest + MARGIN && scan_out[c] !== polarity[c]) begin
          measured[c] = t + 1;
        end
        if (scan_out[c] !== expected(c, t)) begin
          if (mismatches[c] < 4) begin
            $display("  chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected(c, t));
          end
          mismatches[c]++;
        end
      end
    end

    // Results
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && measured[c] == int'(lengths[c])) begin
        output_sense = "true";
        if (polarity[c]) begin
          output_sense = "inverted";
        end
        $display("PASS chain %0d: length %0d, %0d bits compared, output %s", c, lengths[c], total_cycles,
                 output_sense);
      end else begin
        $display("FAIL chain %0d: length %0d listed, %0d measured, %0d of %0d bits wrong", c, lengths[c],
                 measured[c], mismatches[c], total_cycles);
        failures++;
      end
      if (polarity[c] != lengths[c][0]) begin
        $display("  chain %0d: output polarity differs from the parity of its length", c);
      end
    end
    $display("SCAN FLUSH %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL scan flush: watchdog");
    $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule

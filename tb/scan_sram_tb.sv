// ----------------------------------------------------------------------------
// scan_sram_tb.sv  SRAM clock pins during scan shift
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_sram_tb;

  localparam int CHAINS = 16;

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

  logic                rpt_tvalid = 1'b0;
  logic [63:0]         rpt_tdata = '0;
  logic                rpt_tlast = 1'b0;
  logic [2:0]          rpt_tid = '0;
  logic                pcd_req_valid = 1'b0;
  logic [2:0]          pcd_req_user = '0;
  logic [7:0]          pcd_req_addr = '0;
  logic                pcd_rsp_ready = 1'b0;
  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [11:0]         apb_paddr = '0;
  logic [31:0]         apb_pwdata = '0;

  // Both clock ports come from one 100 MHz tester clock
  always #5 clk_shift = ~clk_shift;

  bfr dut (
    .clk_core      (clk_shift),
    .clk_apb       (clk_shift),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .rpt_tid       (rpt_tid),
    .pcd_req_valid (pcd_req_valid),
    .pcd_req_ready (),
    .pcd_req_user  (pcd_req_user),
    .pcd_req_addr  (pcd_req_addr),
    .pcd_rsp_valid (),
    .pcd_rsp_ready (pcd_rsp_ready),
    .pcd_rsp_data  (),
    .pcd_rsp_user  (),
    .pcd_rsp_addr  (),
    .pcd_rsp_err   (),
    .pcd_rsp_seq   (),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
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
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic randomize_inputs();
    scan_in       = CHAINS'($urandom);
    rpt_tvalid    = 1'($urandom);
    rpt_tdata     = {$urandom, $urandom};
    rpt_tlast     = 1'($urandom);
    rpt_tid       = 3'($urandom);
    pcd_req_valid = 1'($urandom);
    pcd_req_user  = 3'($urandom);
    pcd_req_addr  = 8'($urandom);
    pcd_rsp_ready = 1'($urandom);
    apb_psel      = 1'($urandom);
    apb_penable   = 1'($urandom);
    apb_pwrite    = 1'($urandom);
    apb_paddr     = 12'($urandom);
    apb_pwdata    = $urandom;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Inputs change on the falling edge, half a period away from the shift
  // edge. The probes read ce_in 1 ns ahead of each shift edge, once it has
  // settled, and report when shifting has ended.
  int    shift_cycles;
  bit    shifting = 1'b0;
  bit    done = 1'b0;
  event  sample;

  always begin
    #4ns;
    if (shifting) begin
      -> sample;
    end
    #6ns;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", shift_cycles) || shift_cycles <= 0) begin
      $display("FAIL scan sram: no +cycles=N given");
      $finish;
    end
    randomize_inputs();
    shifting = 1'b1;
    repeat (shift_cycles) begin
      @(negedge clk_shift);
      randomize_inputs();
    end
    shifting = 1'b0;
    done = 1'b1;
    #1ns;
    $display("SCAN SRAM DONE cycles %0d", shift_cycles);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Probe at each macro's pins
// ----------------------------------------------------------------------------
module scan_sram_probe (
  input logic clk,
  input logic ce_in
);

  int    edges = 0;
  int    high_edges = 0;
  int    unknown_edges = 0;
  int    high_cycles = 0;
  int    unknown_cycles = 0;
  logic  ce_settled = 1'bx;

  always @(scan_sram_tb.sample) begin
    ce_settled = ce_in;
    if (ce_in === 1'b1) begin
      high_cycles++;
    end else if (ce_in !== 1'b0) begin
      unknown_cycles++;
    end
  end

  // Both the settled value and the value at the edge count, so that a
  // zero-delay race between the chain and the gate can't hide an access
  always @(posedge clk) begin
    if (scan_sram_tb.shifting) begin
      edges++;
      if (ce_settled !== 1'b0 || ce_in !== 1'b0) begin
        if (high_edges + unknown_edges == 0) begin
          $display("  first edge with ce_in %b at %0d ns in %m", ce_settled, $time);
        end
        if (ce_settled === 1'b1 || ce_in === 1'b1) begin
          high_edges++;
        end else begin
          unknown_edges++;
        end
      end
    end
  end

  initial begin
    wait (scan_sram_tb.done);
    $display("SRAM %m edges %0d high %0d unknown %0d cycles high %0d unknown %0d", edges, high_edges,
             unknown_edges, high_cycles, unknown_cycles);
  end

endmodule

bind fakeram_256x64 scan_sram_probe u_scan_probe (.clk(clk), .ce_in(ce_in));
bind fakeram_256x128 scan_sram_probe u_scan_probe (.clk(clk), .ce_in(ce_in));

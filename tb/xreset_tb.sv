// ----------------------------------------------------------------------------
// xreset_tb.sv  Control outputs known after minimum resets
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module xreset_tb;

  localparam realtime CORE_HALF = 0.345ns;
  localparam realtime APB_HALF  = 2.5ns;
  localparam int      RESET_CYCLES = 2;
  localparam int      WATCH_CYCLES = 64;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic          clk_core = 1'b0;
  logic          clk_apb = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_apb_n = 1'b0;

  wire           rpt_tready;
  wire           pcd_req_ready;
  wire           pcd_rsp_valid;
  wire           pcd_rsp_err;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           apb_irq;
  wire  [15:0]   scan_out;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(APB_HALF) clk_apb = ~clk_apb;

  // Idle inputs, functional mode
  bfr dut (
    .clk_core      (clk_core),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .rpt_tvalid    (1'b0),
    .rpt_tready    (rpt_tready),
    .rpt_tdata     (64'd0),
    .rpt_tlast     (1'b0),
    .rpt_tid       (3'd0),
    .pcd_req_valid (1'b0),
    .pcd_req_ready (pcd_req_ready),
    .pcd_req_user  (3'd0),
    .pcd_req_addr  (8'd0),
    .pcd_rsp_valid (pcd_rsp_valid),
    .pcd_rsp_ready (1'b1),
    .pcd_rsp_data  (),
    .pcd_rsp_user  (),
    .pcd_rsp_addr  (),
    .pcd_rsp_err   (pcd_rsp_err),
    .pcd_rsp_seq   (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Watched outputs
  // --------------------------------------------------------------------------
  wire [3:0]  core_controls = {rpt_tready, pcd_req_ready, pcd_rsp_valid, pcd_rsp_err};
  wire [2:0]  apb_controls  = {apb_pready, apb_pslverr, apb_irq};
  string      core_names [4] = '{"rpt_tready", "pcd_req_ready", "pcd_rsp_valid", "pcd_rsp_err"};
  string      apb_names [3]  = '{"apb_pready", "apb_pslverr", "apb_irq"};

  int         unknown_core [4];
  int         unknown_apb [3];
  int         unknown_scan [16];
  bit         watch_core = 1'b0;
  bit         watch_apb = 1'b0;
  string      phase = "both resets from X";

  always @(negedge clk_core) begin
    if (watch_core) begin
      for (int i = 0; i < 4; i++) begin
        if ($isunknown(core_controls[3 - i])) begin
          if (unknown_core[i] == 0) begin
            $display("  %s unknown at %0t (%s)", core_names[i], $time, phase);
          end
          unknown_core[i]++;
        end
      end
    end
    // Chains end in either clock domain, so scan_out waits for both resets
    if (watch_core && watch_apb) begin
      for (int i = 0; i < 16; i++) begin
        if ($isunknown(scan_out[i])) begin
          if (unknown_scan[i] == 0) begin
            $display("  scan_out[%0d] unknown at %0t (%s)", i, $time, phase);
          end
          unknown_scan[i]++;
        end
      end
    end
  end

  always @(negedge clk_apb) begin
    if (watch_apb) begin
      for (int i = 0; i < 3; i++) begin
        if ($isunknown(apb_controls[2 - i])) begin
          if (unknown_apb[i] == 0) begin
            $display("  %s unknown at %0t (%s)", apb_names[i], $time, phase);
          end
          unknown_apb[i]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Each reset is held for exactly its minimum width from time 0, while every
  // register of the netlist starts unknown. Outputs are watched from the
  // release of each reset on.
  task automatic release_core();
    repeat (RESET_CYCLES) @(posedge clk_core);
    #0.1ns rst_core_n = 1'b1;
    watch_core = 1'b1;
  endtask

  task automatic release_apb();
    repeat (RESET_CYCLES) @(posedge clk_apb);
    #0.1ns rst_apb_n = 1'b1;
    watch_apb = 1'b1;
  endtask

  int failures;

  initial begin
    fork
      release_core();
      release_apb();
    join
    repeat (WATCH_CYCLES) @(posedge clk_apb);

    phase = "core reset alone";
    @(posedge clk_core);
    #0.1ns rst_core_n = 1'b0;
    release_core();
    repeat (WATCH_CYCLES) @(posedge clk_apb);

    phase = "APB reset alone";
    @(posedge clk_apb);
    #0.1ns rst_apb_n = 1'b0;
    release_apb();
    repeat (WATCH_CYCLES) @(posedge clk_apb);

    // Results
    failures = 0;
    for (int i = 0; i < 4; i++) begin
      if (unknown_core[i] == 0) begin
        $display("PASS %s known after reset", core_names[i]);
      end else begin
        $display("FAIL %s unknown in %0d clk_core cycles after reset", core_names[i], unknown_core[i]);
        failures++;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (unknown_apb[i] == 0) begin
        $display("PASS %s known after reset", apb_names[i]);
      end else begin
        $display("FAIL %s unknown in %0d clk_apb cycles after reset", apb_names[i], unknown_apb[i]);
        failures++;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (unknown_scan[i] == 0) begin
        $display("PASS scan_out[%0d] known after reset", i);
      end else begin
        $display("FAIL scan_out[%0d] unknown in %0d clk_core cycles after reset", i, unknown_scan[i]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("XRESET FAIL: %0d outputs unknown after reset", failures);
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule

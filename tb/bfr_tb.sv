// ----------------------------------------------------------------------------
// bfr_tb.sv  Self-checking top-level testbench of the resolver
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfr_tb;

  import bfr_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int    APB_BOUND        = 40;        // clk_apb cycles for one transfer
  localparam int    BEAT_BOUND       = 40000;     // clk_core cycles for one beat
  localparam int    IDLE_BOUND       = 60000;     // clk_core cycles for a barrier
  localparam int    PENDING_LIMIT    = 40000;
  localparam int    BATCH_LIMIT      = 2048;
  localparam real   WATCHDOG_NS      = 400000.0;
  localparam real   APB_HALF_NS      = 2.5;
  localparam real   LANE_CYCLE_LIMIT = 34.0;      // clk_core cycles per tone per lane

  // Inputs change a short time after their clock edge. A value driven on the edge itself
  // reaches the flip-flops of that edge in some simulators and not in others.
  localparam real   DRIVE_SKEW       = 0.1;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core      = 1'b0;
  logic         clk_apb       = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic         rst_apb_n     = 1'b1;

  logic         rpt_tvalid    = 1'b0;
  wire          rpt_tready;
  logic [63:0]  rpt_tdata     = '0;
  logic         rpt_tlast     = 1'b0;
  logic [2:0]   rpt_tid       = '0;

  logic         pcd_req_valid = 1'b0;
  wire          pcd_req_ready;
  logic [2:0]   pcd_req_user  = '0;
  logic [7:0]   pcd_req_addr  = '0;
  wire          pcd_rsp_valid;
  logic         pcd_rsp_ready = 1'b0;
  wire  [127:0] pcd_rsp_data;
  wire  [2:0]   pcd_rsp_user;
  wire  [7:0]   pcd_rsp_addr;
  wire          pcd_rsp_err;
  wire  [3:0]   pcd_rsp_seq;

  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;

  logic         scan_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

  bfr dut (
    .clk_core      (clk_core),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_apb_n     (rst_apb_n),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (rpt_tready),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .rpt_tid       (rpt_tid),
    .pcd_req_valid (pcd_req_valid),
    .pcd_req_ready (pcd_req_ready),
    .pcd_req_user  (pcd_req_user),
    .pcd_req_addr  (pcd_req_addr),
    .pcd_rsp_valid (pcd_rsp_valid),
    .pcd_rsp_ready (pcd_rsp_ready),
    .pcd_rsp_data  (pcd_rsp_data),
    .pcd_rsp_user  (pcd_rsp_user),
    .pcd_rsp_addr  (pcd_rsp_addr),
    .pcd_rsp_err   (pcd_rsp_err),
    .pcd_rsp_seq   (pcd_rsp_seq),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks, failure and random numbers
  // ==========================================================================
  real     core_period = 0.69;
  real     core_half   = 0.345;
  longint  cycle       = 0;
  bit      failed      = 1'b0;
  string   test_name   = "workload";
  int      seed        = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.69;
    core_half = core_period / 2.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  // The APB clock starts at an odd offset so that its edges drift against clk_core
  initial begin
    #(1.37);
    forever #(APB_HALF_NS) clk_apb = ~clk_apb;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns, core cycle %0d)", reason, test_name, $realtime, cycle);
      $finish;
    end
  endfunction

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] random_main   = 32'h2545F491;
  logic [31:0] random_stream = 32'h9E3779B9;
  logic [31:0] random_port   = 32'h7F4A7C15;

  function automatic int random_below(input int limit);
    return int'(xorshift(random_main) % limit);
  endfunction

  // ==========================================================================
  // Expected block state, kept from the traffic the bench applies
  // ==========================================================================
  int          lanes = 0;
  logic [3:0]  staging_cfg    [8];
  logic [31:0] staging_lo     [8];
  logic [31:0] staging_hi     [8];
  logic [3:0]  committed_cfg  [8];
  logic [31:0] committed_lo   [8];
  logic [31:0] committed_hi   [8];
  logic [15:0] irq_enable;
  logic [7:0]  err_status;
  logic [7:0]  done_status;
  logic [7:0]  map_valid;
  logic [5:0]  map_start      [8];
  logic [5:0]  map_end        [8];
  logic [3:0]  map_seq        [8];
  int          predicted_count[8];

  // Open packet on the stream
  bit          packet_open;
  logic [63:0] packet_header;
  int          packet_user;
  int          packet_count;
  int          packet_expected;
  bit          packet_bad;
  logic [3:0]  packet_cfg;
  logic [31:0] packet_lo;
  logic [31:0] packet_hi;
  logic [63:0] packet_data [$];
  bit          last_packet_good;

  // Last good report of each user
  logic [63:0] stored_beat [$];
  int          good_first  [8];
  int          good_count  [8];
  logic [3:0]  good_cfg    [8];
  logic [31:0] good_lo     [8];
  logic [31:0] good_hi     [8];
  bit          good_fresh  [8];

  // Expected map words by user and sequence number
  logic [127:0] expected_word  [8*16*192];
  bit           expected_known [8*16*192];

  function automatic int slot(input int user, input int seq_value, input int addr);
    return (user * 16 + seq_value) * 192 + addr;
  endfunction

  // Completions seen at the precoder port
  logic [3:0]  seen_seq       [8];
  int          observed_count [8];
  longint      completion_cycles [$];

  typedef struct packed {
    logic [2:0]   user;
    logic [7:0]   addr;
    logic [3:0]   seq;
    logic [127:0] data;
  } observation_t;

  typedef struct packed {
    logic [2:0] user;
    logic [7:0] addr;
    int         tag;
  } request_t;

  observation_t pending_observations [$];
  int           observations_checked = 0;

  function automatic void forget_user_seq(input int user, input int seq_value);
    for (int addr = 0; addr < 192; addr++)
      expected_known[slot(user, seq_value, addr)] = 1'b0;
  endfunction

  function automatic void shadow_core_reset();
    for (int user = 0; user < 8; user++) begin
      staging_cfg[user] = '0;
      staging_lo[user] = '0;
      staging_hi[user] = '0;
      committed_cfg[user] = '0;
      committed_lo[user] = '0;
      committed_hi[user] = '0;
      map_start[user] = '0;
      map_end[user] = '0;
      map_seq[user] = '0;
      predicted_count[user] = 0;
      seen_seq[user] = '0;
      observed_count[user] = 0;
      good_fresh[user] = 1'b0;
      good_count[user] = 0;
    end
    for (int index = 0; index < 8 * 16 * 192; index++)
      expected_known[index] = 1'b0;
    irq_enable = '0;
    err_status = '0;
    done_status = '0;
    map_valid = '0;
    packet_open = 1'b0;
    packet_data.delete();
    stored_beat.delete();
    pending_observations.delete();
  endfunction

  // Register writes that succeeded
  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data);
    int user;
    if (addr == ADDR_ERR_STATUS)
      err_status &= ~data[7:0];
    else if (addr == ADDR_DONE)
      done_status &= ~data[7:0];
    else if (addr == ADDR_IRQ_ENABLE)
      irq_enable = data[15:0];
    else if (addr == ADDR_COMMIT) begin
      for (user = 0; user < 8; user++)
        if (data[user]) begin
          committed_cfg[user] = staging_cfg[user];
          committed_lo[user] = staging_lo[user];
          committed_hi[user] = staging_hi[user];
        end
    end
    else if (addr >= 12'h100 && addr < 12'h180) begin
      user = int'(addr[6:4]);
      case (addr[3:2])
        2'd0: staging_cfg[user] = data[3:0];
        2'd1: staging_lo[user] = data;
        2'd2: staging_hi[user] = data;
        default: ;
      endcase
    end
  endfunction

  function automatic logic [31:0] shadow_read(input logic [11:0] addr);
    int user;
    logic [31:0] value;
    value = '0;
    user = int'(addr[6:4]);
    if (!address_mapped(addr))
      return '0;
    if (addr == ADDR_ID)
      value = {ID_CODE, 12'h000, 4'(lanes)};
    else if (addr == ADDR_ERR_STATUS)
      value[7:0] = err_status;
    else if (addr == ADDR_DONE)
      value[7:0] = done_status;
    else if (addr == ADDR_IRQ_ENABLE)
      value[15:0] = irq_enable;
    else if (addr == ADDR_MAP_VALID)
      value[7:0] = map_valid;
    else if (addr[11:8] == 4'h1) begin
      case (addr[3:2])
        2'd0: value[3:0] = staging_cfg[user];
        2'd1: value = staging_lo[user];
        2'd2: value = staging_hi[user];
        default: begin
          value[5:0] = map_start[user];
          value[13:8] = map_end[user];
          value[19:16] = map_seq[user];
          value[24] = map_valid[user];
        end
      endcase
    end
    else if (addr[11:8] == 4'h2) begin
      case (addr[3:2])
        2'd0: value[3:0] = committed_cfg[user];
        2'd1: value = committed_lo[user];
        default: value = committed_hi[user];
      endcase
    end
    return value;
  endfunction

  function automatic bit register_writable(input logic [11:0] addr);
    if (addr == ADDR_ERR_STATUS || addr == ADDR_DONE || addr == ADDR_IRQ_ENABLE || addr == ADDR_COMMIT)
      return 1;
    return addr >= 12'h100 && addr < 12'h180 && addr[3:2] != 2'b11;
  endfunction

  // Report outcome, decided when its last beat is taken
  function automatic void finish_packet();
    int user;
    user = packet_user;
    last_packet_good = !packet_bad;
    if (packet_bad) begin
      err_status[user] = 1'b1;
      return;
    end
    done_status[user] = 1'b1;
    map_valid[user] = 1'b1;
    map_start[user] = packet_header[5:0];
    map_end[user] = packet_header[11:6];
    map_seq[user] = map_seq[user] + 4'd1;
    predicted_count[user]++;
    forget_user_seq(user, int'(map_seq[user]));
    good_first[user] = stored_beat.size();
    good_count[user] = packet_data.size();
    good_cfg[user] = packet_cfg;
    good_lo[user] = packet_lo;
    good_hi[user] = packet_hi;
    good_fresh[user] = 1'b1;
    foreach (packet_data[index])
      stored_beat.push_back(packet_data[index]);
  endfunction

  function automatic void predict_beat(input int tid, input logic [63:0] data, input bit last);
    if (!packet_open) begin
      packet_header = data;
      packet_user = tid;
      packet_count = 1;
      packet_cfg = committed_cfg[tid];
      packet_lo = committed_lo[tid];
      packet_hi = committed_hi[tid];
      packet_bad = !header_good(data, committed_cfg[tid]);
      packet_expected = report_beats(data);
      packet_data.delete();
      packet_data.push_back(data);
      if (last) begin
        packet_bad = 1'b1;
        finish_packet();
      end
      else
        packet_open = 1'b1;
    end
    else begin
      packet_count++;
      packet_data.push_back(data);
      if (last) begin
        if (packet_count != packet_expected)
          packet_bad = 1'b1;
        packet_open = 1'b0;
        finish_packet();
      end
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  request_t outstanding [$];

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    shadow_core_reset();
  endtask

  // Requests still inside the port are dropped by the reset
  task automatic core_reset_release();
    rst_core_n = 1'b1;
    outstanding.delete();
  endtask

  // The resets fall just after time 0, so that every asynchronous clear sees an edge
  task automatic reset_all();
    #(0.05);
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    shadow_core_reset();
    repeat (4) @(posedge clk_apb);
    #(0.3);
    core_reset_release();
    #(1.1);
    rst_apb_n = 1'b1;
    repeat (8) @(posedge clk_apb);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  int apb_longest = 0;
  bit dummy_slverr;
  bit dummy_aborted;

  // One transfer at a time, run by the master process below
  int          apb_requests = 0;
  int          apb_served   = 0;
  bit          apb_request_now;
  bit          apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_result_rdata;
  bit          apb_result_slverr;
  bit          apb_result_aborted;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    apb_request_now = 1'b0;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_requests++;
    wait (apb_served == apb_requests);
    rdata = apb_result_rdata;
    slverr = apb_result_slverr;
    aborted = apb_result_aborted;
  endtask

  // Setup phase from this instant, for accesses right after a reset
  task automatic apb_transfer_now(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  output logic [31:0] rdata, output bit slverr, output bit aborted);
    apb_request_now = 1'b1;
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_requests++;
    wait (apb_served == apb_requests);
    rdata = apb_result_rdata;
    slverr = apb_result_slverr;
    aborted = apb_result_aborted;
  endtask

  // Drives the bus right after a clk_apb edge, unless a run asks for the current instant
  initial forever begin : apb_master
    int waited;
    wait (apb_served != apb_requests);
    if (!apb_request_now)
      @(posedge clk_apb);
    apb_result_aborted = 1'b0;
    apb_result_rdata = '0;
    apb_result_slverr = 1'b0;
    apb_psel <= #(DRIVE_SKEW) 1'b1;
    apb_penable <= #(DRIVE_SKEW) 1'b0;
    apb_pwrite <= #(DRIVE_SKEW) apb_request_write;
    apb_paddr <= #(DRIVE_SKEW) apb_request_addr;
    apb_pwdata <= #(DRIVE_SKEW) apb_request_wdata;
    @(posedge clk_apb);
    if (rst_apb_n !== 1'b1)
      apb_result_aborted = 1'b1;
    else begin
      apb_penable <= #(DRIVE_SKEW) 1'b1;
      waited = 0;
      forever begin
        @(posedge clk_apb);
        waited++;
        if (rst_apb_n !== 1'b1) begin
          apb_result_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1)
          break;
        if (waited > APB_BOUND)
          fail($sformatf("APB %s of 0x%03h did not end within %0d cycles", apb_request_write ? "write" : "read",
                         apb_request_addr, APB_BOUND));
      end
      if (waited > apb_longest)
        apb_longest = waited;
      apb_result_rdata = apb_prdata;
      apb_result_slverr = apb_pslverr === 1'b1;
      if (!apb_result_aborted && $isunknown({apb_prdata, apb_pslverr}))
        fail($sformatf("APB transfer of 0x%03h ended with unknown prdata or pslverr", apb_request_addr));
    end
    apb_psel <= #(DRIVE_SKEW) 1'b0;
    apb_penable <= #(DRIVE_SKEW) 1'b0;
    if (apb_request_write && !apb_result_aborted && !apb_result_slverr)
      shadow_write(apb_request_addr, apb_request_wdata);
    apb_served++;
  end

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;

    // Queued beats are taken first, so that the block sees case records in file order
    stream_flush();
    apb_transfer(1'b1, addr, data, rdata, slverr, aborted);
    if (!address_mapped(addr) && !slverr)
      fail($sformatf("APB write of unmapped 0x%03h ended without pslverr", addr));
    if (address_mapped(addr) && slverr)
      fail($sformatf("APB write of 0x%03h ended with pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_transfer(1'b0, addr, '0, data, slverr, aborted);
    if (address_mapped(addr) == slverr)
      fail($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", addr, slverr, !address_mapped(addr)));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    apb_read(ADDR_ID, data);
    if (data[31:16] !== ID_CODE || data[15:4] !== 12'h000)
      fail($sformatf("ID reads 0x%08h", data));
    lanes = int'(data[3:0]);
    if (lanes < 2 || lanes > 5)
      fail($sformatf("ID gives %0d lanes, outside 2 to 5", lanes));
  endtask

  // ==========================================================================
  // Report stream master
  // ==========================================================================
  int  stream_gap_percent = 0;
  int  beats_sent         = 0;
  int  packet_beat_index  = 0;
  int  reset_at_beat      = -1;
  bit  stream_now         = 1'b0;

  // An instant clear of both clocks' edges
  task automatic between_edges();
    @(posedge clk_apb);
    #(1.0);
    @(posedge clk_core);
    #(0.2);
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    #(core_period * cycles);
    core_reset_release();
  endtask

  // Beats queued for the stream master process below
  typedef struct packed {
    logic [2:0]  tid;
    logic        last;
    logic [63:0] data;
  } beat_t;

  beat_t beat_queue [$];
  int    beats_queued = 0;

  task automatic send_beat(input int tid, input logic [63:0] data, input bit last);
    beat_t beat;
    beat.tid = 3'(tid);
    beat.last = last;
    beat.data = data;
    beat_queue.push_back(beat);
    beats_queued++;
  endtask

  task automatic stream_flush();
    wait (beats_sent == beats_queued);
  endtask

  initial forever begin : stream_master
    int waited;
    beat_t beat;

    // A beat that follows an idle stream starts right after a clk_core edge
    if (beats_sent == beats_queued) begin
      wait (beats_sent != beats_queued);
      if (!stream_now)
        @(posedge clk_core);
      stream_now = 1'b0;
    end
    beat = beat_queue.pop_front();
    while (stream_gap_percent > 0 && int'(xorshift(random_stream) % 100) < stream_gap_percent) begin
      rpt_tvalid <= #(DRIVE_SKEW) 1'b0;
      @(posedge clk_core);
    end
    rpt_tvalid <= #(DRIVE_SKEW) 1'b1;
    rpt_tid <= #(DRIVE_SKEW) beat.tid;
    rpt_tdata <= #(DRIVE_SKEW) beat.data;
    rpt_tlast <= #(DRIVE_SKEW) beat.last;

    // Reset in a cycle in which the beat would be taken
    if (reset_at_beat == packet_beat_index) begin
      reset_at_beat = -1;
      #(core_half / 2.0);
      while (rpt_tready !== 1'b1) begin
        @(posedge clk_core);
        #(core_half / 2.0);
      end
      core_reset_pulse(5);
    end

    waited = 0;
    forever begin
      @(posedge clk_core);
      if (rpt_tready === 1'b1 && rst_core_n === 1'b1)
        break;
      waited++;
      if (waited > BEAT_BOUND)
        fail($sformatf("stream beat %0d of user %0d not taken within %0d cycles", packet_beat_index, beat.tid,
                       BEAT_BOUND));
    end
    if (beats_sent + 1 == beats_queued) begin
      rpt_tvalid <= #(DRIVE_SKEW) 1'b0;
      rpt_tlast <= #(DRIVE_SKEW) 1'b0;
    end
    packet_beat_index = beat.last ? 0 : packet_beat_index + 1;
    predict_beat(int'(beat.tid), beat.data, beat.last);
    beats_sent++;
  end

  // ==========================================================================
  // Precoder port: requester, response checker and observations
  // ==========================================================================
  request_t request_queue [$];
  bit       request_active = 1'b0;
  request_t request_current;
  int       request_gap_percent = 0;
  bit       ready_random = 1'b0;
  int       ready_run = 0;
  bit       ready_level = 1'b1;

  localparam int POLL_OFF    = 0;
  localparam int POLL_SWEEP  = 1;
  localparam int POLL_HAMMER = 2;
  int       poll_mode = POLL_OFF;
  int       poll_count = 0;
  int       hammer_user = 0;
  int       hammer_tone = 0;

  longint   requests_accepted = 0;
  longint   responses_seen = 0;
  int       reset_edges = 0;

  // Batch of directed reads
  int           batch_size = 0;
  int           batch_received = 0;
  logic [2:0]   batch_user [BATCH_LIMIT];
  logic [7:0]   batch_addr [BATCH_LIMIT];
  logic [127:0] batch_data [BATCH_LIMIT];
  bit           batch_err  [BATCH_LIMIT];
  logic [3:0]   batch_seq  [BATCH_LIMIT];
  longint       batch_request_first;
  longint       batch_request_last;
  longint       batch_response_first;
  longint       batch_response_last;

  // Triples read while a map is rebuilt
  int           hammer_triples = 0;
  int           hammer_mixed = 0;
  logic [3:0]   hammer_seq [3];
  bit           hammer_err [3];
  bit           hammer_seq_changed = 1'b0;
  logic [3:0]   hammer_first_seq;
  bit           hammer_started = 1'b0;

  function automatic request_t next_poll();
    request_t request;
    request.tag = -1;
    if (poll_mode == POLL_HAMMER) begin
      request.user = 3'(hammer_user);
      request.addr = 8'(3 * hammer_tone + poll_count % 3);
    end
    else begin
      request.user = 3'(poll_count % 8);
      request.addr = 8'(xorshift(random_port) % 192);
    end
    poll_count++;
    return request;
  endfunction

  function automatic void check_observation(input observation_t item);
    int user;
    int seq_value;
    int addr;
    user = int'(item.user);
    seq_value = int'(item.seq);
    addr = int'(item.addr);
    if (expected_known[slot(user, seq_value, addr)]) begin
      observations_checked++;
      if (item.data !== expected_word[slot(user, seq_value, addr)])
        fail($sformatf("precoder word user %0d addr %0d seq %0d is %032h, expected %032h",
                       user, addr, seq_value, item.data, expected_word[slot(user, seq_value, addr)]));
    end
    else if (pending_observations.size() < PENDING_LIMIT)
      pending_observations.push_back(item);
  endfunction

  function automatic void take_response();
    request_t expected;
    observation_t item;
    int user;
    int delta;
    int word;
    if (outstanding.size() == 0)
      fail("precoder response without an outstanding request");
    expected = outstanding.pop_front();
    responses_seen++;
    if ($isunknown({pcd_rsp_data, pcd_rsp_user, pcd_rsp_addr, pcd_rsp_err, pcd_rsp_seq}))
      fail("precoder response with unknown bits");
    if (pcd_rsp_user !== expected.user || pcd_rsp_addr !== expected.addr)
      fail($sformatf("precoder response for user %0d addr %0d, expected user %0d addr %0d (out of order or lost)",
                     pcd_rsp_user, pcd_rsp_addr, expected.user, expected.addr));
    if (pcd_rsp_err && pcd_rsp_data !== '0)
      fail($sformatf("precoder error response for user %0d addr %0d carries data", pcd_rsp_user, pcd_rsp_addr));
    if (!pcd_rsp_err && expected.addr >= 8'd192)
      fail($sformatf("precoder read of addr %0d beyond the map answered without err", expected.addr));
    user = int'(pcd_rsp_user);

    // A response taken on the first edge of a core reset belongs to the maps before it
    if (rst_core_n !== 1'b1)
      return;

    // Completions
    if (pcd_rsp_seq != seen_seq[user]) begin
      delta = int'(4'(pcd_rsp_seq - seen_seq[user]));
      observed_count[user] += delta;
      seen_seq[user] = pcd_rsp_seq;
      completion_cycles.push_back(cycle);
      if (observed_count[user] > predicted_count[user])
        fail($sformatf("user %0d shows %0d map completions, but only %0d good reports were sent",
                       user, observed_count[user], predicted_count[user]));
    end

    if (!pcd_rsp_err) begin
      item.user = pcd_rsp_user;
      item.addr = pcd_rsp_addr;
      item.seq = pcd_rsp_seq;
      item.data = pcd_rsp_data;
      check_observation(item);
    end

    // Directed reads
    if (expected.tag >= 0) begin
      batch_data[expected.tag] = pcd_rsp_data;
      batch_err[expected.tag] = pcd_rsp_err;
      batch_seq[expected.tag] = pcd_rsp_seq;
      if (batch_received == 0)
        batch_response_first = cycle;
      batch_response_last = cycle;
      batch_received++;
    end

    // Triples of one tone
    word = int'(pcd_rsp_addr) - 3 * hammer_tone;
    if (expected.tag < 0 && poll_mode == POLL_HAMMER && user == hammer_user && word >= 0 && word < 3) begin
      hammer_seq[word] = pcd_rsp_seq;
      hammer_err[word] = pcd_rsp_err;
      if (!hammer_started) begin
        hammer_started = 1'b1;
        hammer_first_seq = pcd_rsp_seq;
      end
      else if (pcd_rsp_seq != hammer_first_seq)
        hammer_seq_changed = 1'b1;
      if (word == 2) begin
        hammer_triples++;
        if (hammer_seq[0] != hammer_seq[2] || hammer_err[0] != hammer_err[1] || hammer_err[1] != hammer_err[2])
          hammer_mixed++;
      end
    end
  endfunction

  function automatic bit next_ready();
    if (!ready_random)
      return 1'b1;
    if (ready_run == 0) begin
      ready_level = ~ready_level;
      case (xorshift(random_port) % 4)
        0: ready_run = 1;
        1: ready_run = 1 + int'(xorshift(random_port) % 3);
        2: ready_run = 1 + int'(xorshift(random_port) % 8);
        default: ready_run = 1 + int'(xorshift(random_port) % 24);
      endcase
    end
    ready_run--;
    return ready_level;
  endfunction

  always @(posedge clk_core) begin : precoder_port
    // Response cleared from the second edge in reset
    if (rst_core_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 2 && pcd_rsp_valid === 1'b1)
        fail("pcd_rsp_valid high in core reset");
    end
    else
      reset_edges = 0;

    // Request handshake
    if (pcd_req_valid && pcd_req_ready === 1'b1) begin
      outstanding.push_back(request_current);
      requests_accepted++;
      if (request_current.tag >= 0) begin
        if (request_current.tag == 0)
          batch_request_first = cycle;
        batch_request_last = cycle;
      end
      request_active = 1'b0;
    end

    // Response handshake
    if (pcd_rsp_valid === 1'b1 && pcd_rsp_ready)
      take_response();

    // Next request
    if (!request_active) begin
      if (request_gap_percent == 0 || int'(xorshift(random_port) % 100) >= request_gap_percent) begin
        if (request_queue.size() > 0) begin
          request_current = request_queue.pop_front();
          request_active = 1'b1;
        end
        else if (poll_mode != POLL_OFF) begin
          request_current = next_poll();
          request_active = 1'b1;
        end
      end
    end
    pcd_req_valid <= #(DRIVE_SKEW) request_active;
    pcd_req_user <= #(DRIVE_SKEW) request_current.user;
    pcd_req_addr <= #(DRIVE_SKEW) request_current.addr;
    pcd_rsp_ready <= #(DRIVE_SKEW) next_ready();
  end

  // Port rules
  stream_closed_in_reset: assert property (@(posedge clk_core) rst_core_n !== 1'b1 |-> !(rpt_tvalid && rpt_tready))
    else fail("stream beat taken while rst_core_n is low");

  request_closed_in_reset: assert property (@(posedge clk_core) rst_core_n !== 1'b1 |->
      !(pcd_req_valid && pcd_req_ready))
    else fail("precoder request taken while rst_core_n is low");

  // From a random power-up state the ready flip-flops clear on the first clock edge
  stream_ready_low_in_reset: assert property (@(posedge clk_core) rst_core_n !== 1'b1 && cycle >= 2 |->
      rpt_tready !== 1'b1)
    else fail("rpt_tready high while rst_core_n is low");

  request_ready_low_in_reset: assert property (@(posedge clk_core) rst_core_n !== 1'b1 && cycle >= 2 |->
      pcd_req_ready !== 1'b1)
    else fail("pcd_req_ready high while rst_core_n is low");

  response_held: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1)
      pcd_rsp_valid === 1'b1 && !pcd_rsp_ready |=>
      pcd_rsp_valid === 1'b1 && $stable({pcd_rsp_data, pcd_rsp_user, pcd_rsp_addr, pcd_rsp_err, pcd_rsp_seq}))
    else fail("precoder response dropped or changed before its handshake");

  // Known outputs once out of reset
  always @(posedge clk_apb)
    if (rst_apb_n === 1'b1 && rst_core_n === 1'b1 && cycle > 40)
      if ($isunknown({apb_pready, apb_irq}))
        fail("apb_pready or apb_irq unknown after reset");

  always @(posedge clk_core)
    if (rst_core_n === 1'b1 && cycle > 40)
      if ($isunknown({rpt_tready, pcd_req_ready, pcd_rsp_valid}))
        fail("rpt_tready, pcd_req_ready or pcd_rsp_valid unknown after reset");

  // Directed reads of the batch arrays
  task automatic batch_clear();
    batch_size = 0;
  endtask

  task automatic batch_add(input int user, input int addr);
    if (batch_size >= BATCH_LIMIT)
      fail("bench batch overflow");
    batch_user[batch_size] = 3'(user);
    batch_addr[batch_size] = 8'(addr);
    batch_size++;
  endtask

  task automatic batch_run();
    request_t request;
    int waited;
    batch_received = 0;
    for (int index = 0; index < batch_size; index++) begin
      request.user = batch_user[index];
      request.addr = batch_addr[index];
      request.tag = index;
      request_queue.push_back(request);
    end
    waited = 0;
    while (batch_received < batch_size) begin
      @(posedge clk_core);
      waited++;
      if (waited > 8 * batch_size + 4000)
        fail($sformatf("precoder port gave %0d of %0d responses", batch_received, batch_size));
    end
  endtask

  task automatic read_word(input int user, input int addr, output logic [127:0] data,
                           output bit err, output logic [3:0] seq_value);
    batch_clear();
    batch_add(user, addr);
    batch_run();
    data = batch_data[0];
    err = batch_err[0];
    seq_value = batch_seq[0];
  endtask

  // ==========================================================================
  // Barrier: wait for idle, then check maps and registers
  // ==========================================================================
  logic [167:0] word_records     [$];
  logic [167:0] register_records [$];
  bit           full_map_reads = 1'b0;
  int           barriers_done = 0;
  int           barrier_event_mark = -1;

  // Register and map state printed ahead of a barrier failure
  task automatic report_state();
    logic [31:0] data;
    logic [31:0] info;
    apb_transfer(1'b0, ADDR_ERR_STATUS, '0, data, dummy_slverr, dummy_aborted);
    $display("state: ERR_STATUS %02h (expected %02h)", data[7:0], err_status);
    apb_transfer(1'b0, ADDR_DONE, '0, data, dummy_slverr, dummy_aborted);
    $display("state: DONE_STATUS %02h (expected %02h)", data[7:0], done_status);
    for (int user = 0; user < 8; user++) begin
      apb_transfer(1'b0, map_info_addr(user), '0, info, dummy_slverr, dummy_aborted);
      $display("state: user %0d MAP_INFO %08h, expected valid %0d start %0d end %0d seq %0d, good reports %0d",
               user, info, map_valid[user], map_start[user], map_end[user], map_seq[user], predicted_count[user]);
    end
  endtask

  task automatic wait_idle();
    int rounds;
    bit complete;
    int user;
    rounds = 0;
    forever begin
      batch_clear();
      for (user = 0; user < 8; user++)
        batch_add(user, 0);
      batch_run();
      complete = 1'b1;
      for (user = 0; user < 8; user++)
        if (batch_seq[user] != map_seq[user])
          complete = 1'b0;
      if (complete)
        break;
      rounds++;
      if (rounds * 40 > IDLE_BOUND) begin
        report_state();
        for (user = 0; user < 8; user++)
          if (batch_seq[user] != map_seq[user])
            fail($sformatf("barrier: user %0d map seq %0d, expected %0d after its good reports",
                           user, batch_seq[user], map_seq[user]));
      end
      repeat (40) @(posedge clk_core);
    end
    repeat (64) @(posedge clk_core);
  endtask

  int irq_high_checks = 0;

  task automatic check_irq();
    logic expected;
    repeat (6) @(posedge clk_apb);
    expected = |((err_status & irq_enable[7:0]) | (done_status & irq_enable[15:8]));
    if (expected)
      irq_high_checks++;
    if (apb_irq !== expected)
      fail($sformatf("apb_irq is %b, expected %b (ERR_STATUS %02h, DONE_STATUS %02h, IRQ_ENABLE %04h)",
                     apb_irq, expected, err_status, done_status, irq_enable));
  endtask

  function automatic bit range_known(input int user);
    int seq_value;
    seq_value = int'(map_seq[user]);
    for (int addr = 3 * int'(map_start[user]); addr <= 3 * int'(map_end[user]) + 2; addr++)
      if (!expected_known[slot(user, seq_value, addr)])
        return 0;
    return 1;
  endfunction

  task automatic barrier_checks();
    int user;
    int addr;
    int first;
    int last;
    int seq_value;
    int word_count;
    bit have_words [8];
    logic [31:0] data;
    logic [167:0] record;

    // Status and map registers
    apb_expect(ADDR_ERR_STATUS, shadow_read(ADDR_ERR_STATUS), "ERR_STATUS");
    apb_expect(ADDR_DONE, shadow_read(ADDR_DONE), "DONE_STATUS");
    apb_expect(ADDR_MAP_VALID, shadow_read(ADDR_MAP_VALID), "MAP_VALID");
    for (user = 0; user < 8; user++)
      apb_expect(map_info_addr(user), shadow_read(map_info_addr(user)), $sformatf("MAP_INFO of user %0d", user));
    apb_expect(ADDR_IRQ_ENABLE, shadow_read(ADDR_IRQ_ENABLE), "IRQ_ENABLE");

    // Register values from the model
    foreach (register_records[index]) begin
      record = register_records[index];
      apb_read(record[43:32], data);
      if (data !== record[31:0])
        fail($sformatf("register 0x%03h reads 0x%08h, the model expects 0x%08h", record[43:32], data, record[31:0]));
    end
    check_irq();

    // Map words from the model
    for (user = 0; user < 8; user++)
      have_words[user] = 1'b0;
    batch_clear();
    foreach (word_records[index]) begin
      record = word_records[index];
      user = int'(record[138:136]);
      addr = int'(record[135:128]);
      have_words[user] = 1'b1;
      if (addr < 192) begin
        expected_word[slot(user, int'(map_seq[user]), addr)] = record[127:0];
        expected_known[slot(user, int'(map_seq[user]), addr)] = 1'b1;
      end
      batch_add(user, addr);
    end
    word_count = batch_size;

    // Words known from the sent reports
    for (user = 0; user < 8; user++)
      if (!have_words[user] && map_valid[user] && range_known(user)) begin
        first = 3 * int'(map_start[user]);
        last = 3 * int'(map_end[user]) + 2;
        if (full_map_reads)
          for (addr = first; addr <= last; addr++)
            batch_add(user, addr);
        else begin
          batch_add(user, first);
          batch_add(user, last);
          repeat (4)
            batch_add(user, first + random_below(last - first + 1));
        end
      end

    // Words outside the valid range
    for (user = 0; user < 8; user++) begin
      if (map_valid[user]) begin
        first = 3 * int'(map_start[user]);
        last = 3 * int'(map_end[user]) + 2;
        if (first > 0) begin
          batch_add(user, first - 1);
          batch_add(user, random_below(first));
        end
        if (last < 191) begin
          batch_add(user, last + 1);
          batch_add(user, last + 1 + random_below(191 - last));
        end
      end
      else begin
        batch_add(user, 0);
        batch_add(user, random_below(192));
      end
      batch_add(user, 192 + random_below(64));
    end
    batch_run();

    for (int index = 0; index < batch_size; index++) begin
      user = int'(batch_user[index]);
      addr = int'(batch_addr[index]);
      seq_value = int'(map_seq[user]);
      if (batch_seq[index] != map_seq[user])
        fail($sformatf("precoder read user %0d addr %0d: seq %0d, expected %0d",
                       user, addr, batch_seq[index], map_seq[user]));
      if (index < word_count || addr < 192 && map_valid[user] &&
          addr >= 3 * int'(map_start[user]) && addr <= 3 * int'(map_end[user]) + 2) begin
        if (batch_err[index])
          fail($sformatf("precoder read user %0d addr %0d inside the map answered with err", user, addr));
        if (index < word_count && batch_data[index] !== expected_word[slot(user, seq_value, addr)])
          fail($sformatf("map word user %0d addr %0d is %032h, the model expects %032h",
                         user, addr, batch_data[index], expected_word[slot(user, seq_value, addr)]));
      end
      else if (!batch_err[index])
        fail($sformatf("precoder read user %0d addr %0d outside the map answered without err", user, addr));
    end

    // Words seen during traffic
    begin
      observation_t waiting [$];
      waiting = pending_observations;
      pending_observations.delete();
      foreach (waiting[index])
        if (expected_known[slot(int'(waiting[index].user), int'(waiting[index].seq), int'(waiting[index].addr))])
          check_observation(waiting[index]);
    end

    word_records.delete();
    register_records.delete();
    barriers_done++;
  endtask

  int barriers_requested = 0;

  task automatic barrier();
    stream_flush();
    barriers_requested++;
    wait (barriers_done == barriers_requested);
  endtask

  initial forever begin : barrier_process
    wait (barriers_done != barriers_requested);
    wait_idle();
    if (barrier_event_mark < 0)
      barrier_event_mark = completion_cycles.size();
    barrier_checks();
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [167:0] case_records [0:CASE_DEPTH-1];

  function automatic string case_path(input string name, input int part);
    if (part == 0)
      return {"tests/cases/", name, ".hex"};
    return $sformatf("tests/cases/%s_%0d.hex", name, part);
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_part(input string path);
    for (int index = 0; index < CASE_DEPTH; index++)
      case_records[index] = '0;
    $readmemh(path, case_records);
  endtask

  task automatic run_case(input string name);
    logic [167:0] record;
    int kind;
    int part;
    bit done;
    part = 0;
    if (!file_exists(case_path(name, 0)))
      fail($sformatf("case file %s is missing", case_path(name, 0)));
    while (file_exists(case_path(name, part))) begin
      load_part(case_path(name, part));
      done = 1'b0;
      for (int index = 0; index < CASE_DEPTH && !done; index++) begin
        record = case_records[index];
        kind = int'(record[167:164]);
        case (kind)
          KIND_END:      done = 1'b1;
          KIND_APB:      apb_write(record[43:32], record[31:0]);
          KIND_BEAT:     send_beat(int'(record[70:68]), record[63:0], record[64]);
          KIND_WORD:     word_records.push_back(record);
          KIND_REGISTER: register_records.push_back(record);
          KIND_BARRIER:  barrier();
          default:       fail($sformatf("%s record %0d has kind %0d", case_path(name, part), index, kind));
        endcase
      end
      part++;
    end
    if (word_records.size() > 0 || register_records.size() > 0)
      barrier();
    $display("case %s: %0d beats, %0d barriers, %0d words seen in traffic checked", name, beats_sent,
             barriers_done, observations_checked);
  endtask

  // ==========================================================================
  // Library of good reports taken from the cases
  // ==========================================================================
  localparam int LIBRARY_LIMIT = 48;
  int           library_size = 0;
  logic [3:0]   library_cfg   [LIBRARY_LIMIT];
  logic [31:0]  library_lo    [LIBRARY_LIMIT];
  logic [31:0]  library_hi    [LIBRARY_LIMIT];
  int           library_first [LIBRARY_LIMIT];
  int           library_count [LIBRARY_LIMIT];
  int           library_word_first [LIBRARY_LIMIT];
  int           library_start [LIBRARY_LIMIT];
  int           library_end   [LIBRARY_LIMIT];
  logic [63:0]  library_beat  [$];
  logic [127:0] library_word  [$];

  logic [127:0] scan_word [8][192];
  bit           scan_have [8][192];

  task automatic scan_barrier();
    int first;
    int last;
    bit complete;
    logic [63:0] header;
    for (int user = 0; user < 8; user++) begin
      if (good_fresh[user] && library_size < LIBRARY_LIMIT) begin
        header = stored_beat[good_first[user]];
        first = 3 * header_start(header);
        last = 3 * header_end(header) + 2;
        complete = 1'b1;
        for (int addr = first; addr <= last; addr++)
          if (!scan_have[user][addr])
            complete = 1'b0;
        if (complete) begin
          library_cfg[library_size] = good_cfg[user];
          library_lo[library_size] = good_lo[user];
          library_hi[library_size] = good_hi[user];
          library_first[library_size] = library_beat.size();
          library_count[library_size] = good_count[user];
          library_word_first[library_size] = library_word.size();
          library_start[library_size] = header_start(header);
          library_end[library_size] = header_end(header);
          for (int index = 0; index < good_count[user]; index++)
            library_beat.push_back(stored_beat[good_first[user] + index]);
          for (int addr = first; addr <= last; addr++)
            library_word.push_back(scan_word[user][addr]);
          library_size++;
        end
      end
      good_fresh[user] = 1'b0;
      for (int addr = 0; addr < 192; addr++)
        scan_have[user][addr] = 1'b0;
    end
  endtask

  // Reads a case without the block and keeps each good report whose whole map the case gives
  task automatic scan_case(input string name);
    logic [167:0] record;
    int kind;
    int part;
    bit done;
    int user;
    int addr;
    shadow_core_reset();
    for (user = 0; user < 8; user++)
      for (addr = 0; addr < 192; addr++)
        scan_have[user][addr] = 1'b0;
    part = 0;
    while (file_exists(case_path(name, part))) begin
      load_part(case_path(name, part));
      done = 1'b0;
      for (int index = 0; index < CASE_DEPTH && !done; index++) begin
        record = case_records[index];
        kind = int'(record[167:164]);
        case (kind)
          KIND_END:  done = 1'b1;
          KIND_APB:  shadow_write(record[43:32], record[31:0]);
          KIND_BEAT: predict_beat(int'(record[70:68]), record[63:0], record[64]);
          KIND_WORD: begin
            user = int'(record[138:136]);
            addr = int'(record[135:128]);
            if (addr < 192) begin
              scan_word[user][addr] = record[127:0];
              scan_have[user][addr] = 1'b1;
            end
          end
          KIND_BARRIER: scan_barrier();
          default: ;
        endcase
      end
      part++;
    end
    scan_barrier();
    shadow_core_reset();
  endtask

  task automatic build_library(input string first_choice);
    string names [6];
    int name_count;
    name_count = 6;
    names[0] = first_choice;
    names[1] = "smoke";
    names[2] = "codebooks";
    names[3] = "mixed";
    names[4] = "commit";
    names[5] = "workload";
    for (int index = 0; index < name_count; index++)
      if (file_exists(case_path(names[index], 0)))
        scan_case(names[index]);
    if (library_size == 0)
      fail("no case in tests/cases gives a good report with its whole map");
    $display("library: %0d good reports from the cases", library_size);
  endtask

  // Configure the user if needed, then send one library report (variant 0 good, 1 short, 2 long, 3 bad header)
  task automatic send_entry(input int entry, input int user, input int variant);
    int count;
    int first;
    logic [63:0] data;
    if (committed_cfg[user] != library_cfg[entry] || committed_lo[user] != library_lo[entry] ||
        committed_hi[user] != library_hi[entry]) begin
      apb_write(user_cfg_addr(user), {28'h0, library_cfg[entry]});
      apb_write(seg_lo_addr(user), library_lo[entry]);
      apb_write(seg_hi_addr(user), library_hi[entry]);
      apb_write(ADDR_COMMIT, 32'(1) << user);
    end
    count = library_count[entry];
    first = library_first[entry];
    if (variant == 1 && count < 3)
      variant = 3;
    for (int index = 0; index < count; index++) begin
      data = library_beat[first + index];
      if (variant == 3 && index == 0)
        data[40] = 1'b1;
      if (variant == 1 && index == count - 1)
        break;
      send_beat(user, data, index == count - 1 && variant != 2 || variant == 1 && index == count - 2);
    end
    if (variant == 2)
      send_beat(user, 64'hFEED_0000_0000_0000 | 64'(user), 1'b1);
    stream_flush();
    if (last_packet_good)
      for (int index = 0; index < 3 * (library_end[entry] - library_start[entry] + 1); index++) begin
        expected_word[slot(user, int'(map_seq[user]), 3 * library_start[entry] + index)] =
          library_word[library_word_first[entry] + index];
        expected_known[slot(user, int'(map_seq[user]), 3 * library_start[entry] + index)] = 1'b1;
      end
  endtask

  // Packet for a user, with random payload
  task automatic send_raw_packet(input int user, input logic [63:0] header, input int beats);
    send_beat(user, header, beats == 1);
    for (int index = 1; index < beats; index++)
      send_beat(user, {xorshift(random_main), xorshift(random_main)}, index == beats - 1);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_workload();
    real report_cycles;
    int events;
    ready_random = 1'b0;
    stream_gap_percent = 0;
    poll_mode = POLL_SWEEP;
    completion_cycles.delete();
    run_case("workload");
    events = barrier_event_mark < 0 ? completion_cycles.size() : barrier_event_mark;
    if (events < 10)
      fail($sformatf("the workload gave %0d map completions, too few for steady state", events));
    report_cycles = real'(completion_cycles[events - 1] - completion_cycles[7]) / real'(events - 8);
    $display("FIGURE report_cycles %0.1f", report_cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("workload: %0d completions, %0.2f cycles per tone per lane", events, report_cycles * lanes / 64.0);
    if (report_cycles * lanes / 64.0 > LANE_CYCLE_LIMIT)
      fail($sformatf("throughput: %0.1f cycles per report at %0d lanes is over %0.0f cycles per tone per lane",
                     report_cycles, lanes, LANE_CYCLE_LIMIT));
  endtask

  task automatic test_case_file(input string name);
    poll_mode = POLL_SWEEP;
    run_case(name);
  endtask

  // Find two library reports that share a tone
  task automatic pick_pair(output int entry_a, output int entry_b, output int tone);
    entry_a = 0;
    entry_b = 0;
    tone = library_start[0];
    for (int a = 0; a < library_size; a++)
      for (int b = 0; b < library_size; b++)
        if (a != b && library_start[a] <= library_end[b] && library_start[b] <= library_end[a]) begin
          entry_a = a;
          entry_b = b;
          tone = library_start[a] > library_start[b] ? library_start[a] : library_start[b];
          return;
        end
  endtask

  // A tone read across a rebuild shows the new seq and the new words
  task automatic rebuild_reads();
    int entry_a;
    int entry_b;
    int tone;
    int user;
    logic [127:0] data [3];
    bit err [3];
    logic [3:0] seq_value [3];
    logic [3:0] seq_a;
    user = 7;
    pick_pair(entry_a, entry_b, tone);
    send_entry(entry_a, user, 0);
    wait_idle();
    seq_a = map_seq[user];
    read_word(user, 3 * tone, data[0], err[0], seq_value[0]);
    if (err[0] || seq_value[0] != seq_a)
      fail($sformatf("first word of tone %0d: err %0d seq %0d, expected 0 and %0d", tone, err[0], seq_value[0], seq_a));
    send_entry(entry_b, user, 0);
    wait_idle();
    read_word(user, 3 * tone + 1, data[1], err[1], seq_value[1]);
    read_word(user, 3 * tone + 2, data[2], err[2], seq_value[2]);
    if (seq_value[1] == seq_value[0] || seq_value[2] != seq_value[1] || err[1] || err[2])
      fail($sformatf("tone read across a rebuild: seq %0d then %0d %0d, expected a change", seq_value[0],
                     seq_value[1], seq_value[2]));
    read_word(user, 3 * tone, data[0], err[0], seq_value[0]);
    if (seq_value[0] != seq_value[1] || err[0])
      fail("tone reread after the rebuild is not whole");

    // Continuous triples while the same user is rebuilt again
    hammer_user = user;
    hammer_tone = tone;
    hammer_triples = 0;
    hammer_mixed = 0;
    hammer_started = 1'b0;
    hammer_seq_changed = 1'b0;
    poll_mode = POLL_HAMMER;
    send_entry(entry_a, user, 0);
    wait_idle();
    poll_mode = POLL_SWEEP;
    if (!hammer_seq_changed)
      fail("continuous tone reads never saw the seq change of a rebuild");
    $display("rebuild reads: tone %0d of user %0d, %0d triples, %0d of them across a change", tone, user,
             hammer_triples, hammer_mixed);
  endtask

  task automatic test_mixed();
    poll_mode = POLL_SWEEP;
    run_case("mixed");
    rebuild_reads();
    barrier();
  endtask

  task automatic test_errors();
    poll_mode = POLL_SWEEP;
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_00FF);
    run_case("errors");
    if (irq_high_checks == 0)
      fail("apb_irq was never expected high in the errors case");

    // Interrupt from a header with tlast, masked, unmasked and cleared
    send_raw_packet(6, make_header(0, 0, 4'h1), 1);
    barrier();
    if (apb_irq !== 1'b1)
      fail("apb_irq low with an enabled error bit");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_00BF);
    check_irq();
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0040);
    check_irq();
    apb_write(ADDR_ERR_STATUS, 32'h0000_0040);
    check_irq();
    if (apb_irq !== 1'b0)
      fail("apb_irq high after its error bit was cleared");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_FF00);
    check_irq();
    barrier();
  endtask

  task automatic test_backpressure();
    int user;
    int entry;
    longint request_span;
    longint response_span;
    ready_random = 1'b1;
    stream_gap_percent = 30;
    request_gap_percent = 20;
    poll_mode = POLL_SWEEP;
    run_case("smoke");
    reset_all();
    run_case("mixed");
    for (int round = 0; round < 6; round++) begin
      entry = random_below(library_size);
      send_entry(entry, random_below(8), 0);
    end
    full_map_reads = 1'b1;
    barrier();
    full_map_reads = 1'b0;

    // One word a cycle while ready is held
    user = -1;
    for (int candidate = 0; candidate < 8; candidate++)
      if (map_valid[candidate] && user < 0)
        user = candidate;
    if (user < 0)
      fail("no valid map for the rate measurement");
    ready_random = 1'b0;
    request_gap_percent = 0;
    poll_mode = POLL_OFF;
    repeat (20) @(posedge clk_core);
    batch_clear();
    for (int addr = 0; addr < 192; addr++)
      batch_add(user, addr);
    batch_run();
    request_span = batch_request_last - batch_request_first + 1;
    response_span = batch_response_last - batch_response_first + 1;
    $display("precoder rate: 192 requests in %0d cycles, 192 responses in %0d cycles", request_span, response_span);
    if (request_span != 192 || response_span != 192)
      fail("the precoder port does not carry one word per cycle while pcd_rsp_ready is held high");
    for (int addr = 0; addr < 192; addr++)
      if (batch_err[addr] == (addr >= 3 * int'(map_start[user]) && addr <= 3 * int'(map_end[user]) + 2))
        fail($sformatf("rate measurement: user %0d addr %0d err %0d", user, addr, batch_err[addr]));
    poll_mode = POLL_SWEEP;
    barrier();
  endtask

  // Long report for a user set up for codebook 3, reset at one beat of it
  task automatic reset_in_report(input int beat);
    apb_write(user_cfg_addr(6), 32'h7);
    apb_write(seg_lo_addr(6), 32'h0);
    apb_write(seg_hi_addr(6), 32'h0);
    apb_write(ADDR_COMMIT, 32'h40);
    reset_at_beat = beat;
    send_raw_packet(6, make_header(0, 63, 4'h7), 209);
    stream_flush();
    if (reset_at_beat >= 0)
      fail($sformatf("reset at beat %0d was never applied", beat));
    barrier();
    if (err_status != 8'h40)
      fail("the rest of a report cut by a core reset was not dropped as a bad report");
    send_entry(random_below(library_size), 2, 0);
    barrier();
  endtask

  task automatic wait_both_handshakes(input real offset);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk_core);
      #(DRIVE_SKEW + 0.01);
      if (pcd_req_valid && pcd_req_ready === 1'b1 && rpt_tvalid && rpt_tready === 1'b1)
        break;
      waited++;
      if (waited > 20000)
        fail("no cycle with both a request and a beat handshake pending");
    end
    #(offset - DRIVE_SKEW - 0.01);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    int trial;
    int pulse_errors;
    ready_random = 1'b0;
    poll_mode = POLL_SWEEP;
    pulse_errors = 0;

    // Reset during stream beats
    reset_in_report(0);
    reset_in_report(1);
    reset_in_report(100);
    reset_in_report(208);

    // Reset in the cycle of a handshake on both ports and in the cycle after one
    for (trial = 0; trial < 2; trial++) begin
      apb_write(user_cfg_addr(6), 32'h7);
      apb_write(ADDR_COMMIT, 32'h40);
      fork
        send_raw_packet(6, make_header(0, 63, 4'h7), 209);
        begin
          repeat (30) @(posedge clk_core);
          wait_both_handshakes(trial == 0 ? DRIVE_SKEW + 0.1 : core_period - 0.05);
          core_reset_assert();
          #(core_period * 4 + 0.13);
          core_reset_release();
        end
      join
      barrier();
    end

    // Requests and responses pair up after the resets
    poll_mode = POLL_OFF;
    repeat (200) @(posedge clk_core);
    if (outstanding.size() != 0 || request_active)
      fail($sformatf("%0d precoder requests without a response", outstanding.size()));
    poll_mode = POLL_SWEEP;

    // Reset during an APB write: pslverr, no late effect
    fork
      begin
        apb_transfer(1'b1, user_cfg_addr(2), 32'h5, data, slverr, aborted);
        if (!slverr)
          fail("APB write during a core reset ended without pslverr");
      end
      begin
        while (apb_psel !== 1'b1)
          #(0.05);
        #(1.0);
        core_reset_assert();
        #(core_period * 60);
        core_reset_release();
      end
    join
    repeat (20) @(posedge clk_apb);
    apb_expect(user_cfg_addr(2), 32'h0, "USER_CFG write cut by a core reset");

    // APB read while the core is held in reset
    core_reset_assert();
    repeat (2) @(posedge clk_apb);
    apb_transfer(1'b0, ADDR_ID, '0, data, slverr, aborted);
    if (!slverr)
      fail("APB read while the core is in reset ended without pslverr");
    core_reset_release();
    repeat (20) @(posedge clk_apb);

    // An access on each port in the first cycle after a reset
    core_reset_assert();
    #(core_period * 10);
    between_edges();
    fork
      core_reset_release();
      begin
        stream_now = 1'b1;
        send_raw_packet(1, make_header(0, 0, 4'h1), 3);
      end
      apb_transfer_now(1'b1, ADDR_IRQ_ENABLE, 32'h0202, data, slverr, aborted);
    join
    $display("write of IRQ_ENABLE in the first APB cycle after a core reset: pslverr %0d", slverr);
    barrier();

    // Short core reset pulses with a write pending
    for (int width = 1; width <= 3; width++)
      for (int phase = 0; phase < 8; phase++) begin
        logic [31:0] value;
        value = 32'h5A00_0000 | 32'(width * 16 + phase);
        fork
          begin
            apb_transfer(1'b1, seg_lo_addr(3), value, data, slverr, aborted);
          end
          begin
            while (apb_psel !== 1'b1)
          #(0.05);
            #(3.1 * phase + 0.05);
            core_reset_pulse(width);
          end
        join
        repeat (12) @(posedge clk_apb);
        apb_read(seg_lo_addr(3), data);
        if (slverr && data != 32'h0)
          fail($sformatf("write ended with pslverr around a %0d-cycle core reset, yet SEG_LO reads 0x%08h", width, data));
        if (!slverr && data != 32'h0 && data != value)
          fail($sformatf("SEG_LO reads 0x%08h after a %0d-cycle core reset", width, data));
        staging_lo[3] = data;
        pulse_errors += slverr;
        apb_write(seg_lo_addr(3), ~value);
        apb_expect(seg_lo_addr(3), ~value, "SEG_LO after a short core reset");
      end
    $display("short core resets: %0d of 24 pending writes ended with pslverr, longest APB transfer %0d cycles",
             pulse_errors, apb_longest);
    send_entry(random_below(library_size), 5, 0);
    barrier();

    // Short core resets while tones pass the back end. Offsets 9 cycles apart step through the
    // phases of the 8-cycle tone interval at four lanes. The report after each reset must
    // resolve as if nothing had been cut.
    for (int width = 1; width <= 2; width++)
      for (int offset = 0; offset < 8; offset++) begin
        apb_write(user_cfg_addr(6), 32'h7);
        apb_write(ADDR_COMMIT, 32'h40);
        send_raw_packet(6, make_header(0, 63, 4'h7), 209);
        stream_flush();
        repeat (40 + 9 * offset) @(posedge clk_core);
        #(DRIVE_SKEW);
        core_reset_pulse(width);
        repeat (8) @(posedge clk_apb);
        send_entry(random_below(library_size), 2, 0);
        barrier();
      end
  endtask

  // Two core resets close together. The first pulse starts from 10 clk_apb cycles before the
  // setup phase of a pending write to 4 cycles after it, at four points within the cycle.
  localparam int  PAIR_EARLIEST = -10;
  localparam int  PAIR_LATEST   = 4;
  localparam real APB_PERIOD_NS = 2.0 * APB_HALF_NS;

  task automatic test_core_reset_pair();
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    bit          slverr;
    bit          read_slverr;
    bit          aborted;
    real         start_ns;
    real         first_ns;
    real         second_ns;
    real         ready_ns;
    int          refused;
    int          taken;
    int          cleared;
    poll_mode = POLL_OFF;
    addr = seg_lo_addr(4);
    refused = 0;
    taken = 0;
    cleared = 0;

    for (int spacing = 2; spacing <= 8; spacing++)
      for (int offset = PAIR_EARLIEST; offset <= PAIR_LATEST; offset++)
        for (int step = 0; step < 4; step++) begin
          value = {8'hB5, 8'(spacing), 8'(offset - PAIR_EARLIEST), 8'(step)};
          @(posedge clk_apb);
          start_ns = $realtime + (1 - PAIR_EARLIEST) * APB_PERIOD_NS + DRIVE_SKEW;
          first_ns = start_ns + offset * APB_PERIOD_NS + 0.5 + 1.25 * step;
          second_ns = first_ns + spacing * APB_PERIOD_NS;

          // Write with its setup phase at start_ns, resets of two core cycles each
          fork
            begin
              repeat (-PAIR_EARLIEST) @(posedge clk_apb);
              apb_transfer(1'b1, addr, value, data, slverr, aborted);
              ready_ns = $realtime;
            end
            begin
              #(first_ns - $realtime);
              core_reset_pulse(2);
              #(second_ns - $realtime);
              core_reset_pulse(2);
            end
          join

          // Read back once the core is ready again
          repeat (16) @(posedge clk_apb);
          apb_transfer(1'b0, addr, '0, data, read_slverr, aborted);
          if (read_slverr)
            fail($sformatf("read of SEG_LO after a core reset pair ended with pslverr"));

          // A write that ended with pslverr has no effect. One that ended normally has taken
          // effect, and only a reset that the APB side could not yet see at apb_pready clears it.
          if (slverr && data !== 32'h0)
            fail($sformatf("core resets %0d clk_apb cycles apart, first at %0.2f cycles from the setup phase: write of 0x%08h ended with pslverr, yet SEG_LO reads 0x%08h",
                           spacing, (first_ns - start_ns) / APB_PERIOD_NS, value, data));
          if (!slverr && data !== value &&
              (data !== 32'h0 || second_ns < ready_ns - 4 * APB_PERIOD_NS))
            fail($sformatf("core resets %0d clk_apb cycles apart, first at %0.2f cycles from the setup phase: write of 0x%08h ended normally, yet SEG_LO reads 0x%08h",
                           spacing, (first_ns - start_ns) / APB_PERIOD_NS, value, data));
          staging_lo[4] = data;
          refused += slverr;
          taken += !slverr && data === value;
          cleared += !slverr && data !== value;
        end

    // First transfer after a core reset, its setup phase just after the given edge of clk_apb
    for (int edges = 0; edges < 10; edges++) begin
      core_reset_assert();
      #(core_period * 4);
      @(posedge clk_apb);
      #(0.3);
      core_reset_release();
      repeat (edges) @(posedge clk_apb);
      apb_transfer_now(1'b0, ADDR_ID, '0, data, slverr, aborted);
      if (edges < 6 && !slverr)
        fail($sformatf("read with its setup phase before edge %0d of clk_apb after a core reset ended without pslverr",
                       edges + 1));
      if (edges >= 7 && slverr)
        fail($sformatf("read with its setup phase after edge %0d of clk_apb after a core reset ended with pslverr",
                       edges));
      if (slverr && data !== 32'h0)
        fail($sformatf("read that ended with pslverr returned 0x%08h", data));
      if (!slverr && data !== shadow_read(ADDR_ID))
        fail($sformatf("ID reads 0x%08h after a core reset", data));
      repeat (12) @(posedge clk_apb);
    end

    $display("core reset pairs: %0d writes ended with pslverr, %0d took effect, %0d were cleared by the second reset",
             refused, taken, cleared);
    if (refused == 0 || taken == 0)
      fail("the core reset pairs did not produce both outcomes of a write");
    barrier();
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    ready_random = 1'b0;
    poll_mode = POLL_SWEEP;
    apb_write(ADDR_IRQ_ENABLE, 32'hFF00);

    // Reset during a transfer while a report is in flight
    send_entry(random_below(library_size), 4, 0);
    fork
      apb_transfer(1'b0, ADDR_ID, '0, data, slverr, aborted);
      begin
        while (apb_penable !== 1'b1)
          #(0.05);
        #(1.3);
        rst_apb_n = 1'b0;
        #(3 * 2 * APB_HALF_NS);
      end
    join
    if (!aborted)
      fail("bench: the APB transfer was not cut by the reset");
    fork
      begin
        rst_apb_n = 1'b1;
      end
      begin
        apb_transfer_now(1'b0, ADDR_ID, '0, data, slverr, aborted);
        if (slverr || data !== {ID_CODE, 12'h000, 4'(lanes)})
          fail($sformatf("first APB read after an APB reset: 0x%08h pslverr %0d", data, slverr));
      end
    join
    barrier();
    if (apb_irq !== 1'b1)
      fail("apb_irq low with an enabled done bit");

    // Reset in idle clears apb_irq, which then follows the core again
    @(posedge clk_apb);
    #(1.1);
    rst_apb_n = 1'b0;
    repeat (2) @(posedge clk_apb);
    repeat (3) begin
      @(posedge clk_apb);
      if (apb_irq !== 1'b0)
        fail("apb_irq not cleared by the APB reset");
    end
    #(0.7);
    rst_apb_n = 1'b1;
    repeat (8) @(posedge clk_apb);
    if (apb_irq !== 1'b1)
      fail("apb_irq did not return after the APB reset");

    // Reset during a write of an unchanged value, with a second report in flight
    send_entry(random_below(library_size), 1, 0);
    fork
      apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'hFF00, data, slverr, aborted);
      begin
        while (apb_psel !== 1'b1)
          #(0.05);
        #(6.1);
        rst_apb_n = 1'b0;
        #(2 * 2 * APB_HALF_NS + 0.4);
      end
    join
    fork
      rst_apb_n = 1'b1;
      apb_transfer_now(1'b1, ADDR_DONE, 32'h0000_0010, data, slverr, aborted);
    join
    if (slverr || aborted)
      fail("first APB write after an APB reset failed");
    barrier();

    // Scan capture with scan_en 0, in which each synchronizer passes its reset port straight through
    @(posedge clk_apb);
    #(1.2);
    scan_mode = 1'b1;
    apb_expect(ADDR_ID, {ID_CODE, 12'h000, 4'(lanes)}, "ID in scan mode");
    send_entry(random_below(library_size), 3, 0);
    barrier();
    if (apb_irq !== 1'b1)
      fail("apb_irq low in scan mode with an enabled done bit");

    @(posedge clk_apb);
    #(1.1);
    rst_apb_n = 1'b0;
    repeat (2) begin
      @(posedge clk_apb);
      #(0.1);
      if (apb_irq !== 1'b0 || apb_pready !== 1'b0)
        fail("APB reset in scan mode left apb_irq or apb_pready high");
    end
    fork
      rst_apb_n = 1'b1;
      apb_transfer_now(1'b0, ADDR_IRQ_ENABLE, '0, data, slverr, aborted);
    join
    if (slverr || aborted || data !== 32'h0000_FF00)
      fail($sformatf("first APB read after an APB reset in scan mode: 0x%08h pslverr %0d", data, slverr));
    repeat (8) @(posedge clk_apb);
    if (apb_irq !== 1'b1)
      fail("apb_irq did not return after an APB reset in scan mode");

    @(posedge clk_core);
    #(DRIVE_SKEW);
    core_reset_assert();
    #(0.1);
    if (rpt_tready !== 1'b0 || pcd_req_ready !== 1'b0)
      fail("rpt_tready or pcd_req_ready high during a core reset in scan mode");
    apb_transfer(1'b0, ADDR_ID, '0, data, slverr, aborted);
    if (!slverr)
      fail("APB read during a core reset in scan mode ended without pslverr");
    core_reset_release();
    repeat (8) @(posedge clk_apb);
    apb_expect(ADDR_MAP_VALID, 32'h0, "MAP_VALID after a core reset in scan mode");
    send_entry(random_below(library_size), 3, 0);
    barrier();
    @(posedge clk_apb);
    #(1.2);
    scan_mode = 1'b0;
    apb_expect(ADDR_MAP_VALID, 32'h0000_0008, "MAP_VALID after scan mode");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] far [8];
    logic [11:0] addr;
    int entry;
    int count;
    poll_mode = POLL_SWEEP;

    // Reset values
    for (int index = 0; index < 1024; index++) begin
      addr = 12'(4 * index);
      if (address_mapped(addr))
        apb_expect(addr, shadow_read(addr), "reset value");
    end

    // Staging, committed copies and COMMIT
    for (int user = 0; user < 8; user++) begin
      apb_write(user_cfg_addr(user), 32'hFFFF_FFF0 | 32'(user + 8));
      apb_write(seg_lo_addr(user), 32'h1234_5600 | 32'(user));
      apb_write(seg_hi_addr(user), 32'hA5C3_0000 | 32'(user << 8));
    end
    apb_write(ADDR_COMMIT, 32'h0000_0020);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);

    // Every byte address up to 0x2FF and some beyond: unlisted or unaligned ones read 0 with
    // pslverr, and writes to them or to read-only registers change nothing
    count = 0;
    for (int index = 0; index < 12'h300; index++) begin
      addr = 12'(index);
      if (!address_mapped(addr)) begin
        apb_read(addr, data);
        if (data !== 32'h0)
          fail($sformatf("unmapped 0x%03h reads 0x%08h", addr, data));
        apb_write(addr, 32'h5A5A_5A5A);
        count++;
      end else if (!register_writable(addr))
        apb_write(addr, 32'h5A5A_5A5A);
    end
    far = '{12'h300, 12'h310, 12'h500, 12'h800, 12'h90C, 12'hA04, 12'hFFC, 12'hFFF};
    foreach (far[index]) begin
      apb_read(far[index], data);
      if (data !== 32'h0)
        fail($sformatf("unmapped 0x%03h reads 0x%08h", far[index], data));
      apb_write(far[index], 32'h5A5A_5A5A);
    end
    $display("registers: %0d unmapped addresses below 0x300 read and written", count);
    for (int index = 0; index < 1024; index++) begin
      addr = 12'(4 * index);
      if (address_mapped(addr))
        apb_expect(addr, shadow_read(addr), "after staging writes and a commit of user 5");
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0000);

    // Writes to read-only registers have no effect
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_MAP_VALID, 32'hFF);
    apb_write(map_info_addr(2), 32'hFFFF_FFFF);
    apb_write(ADDR_COMMITTED + 12'h010, 32'hF);
    apb_write(ADDR_COMMITTED + 12'h054, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, shadow_read(ADDR_ID), "ID after a write");
    apb_expect(ADDR_MAP_VALID, 32'h0, "MAP_VALID after a write");
    apb_expect(map_info_addr(2), 32'h0, "MAP_INFO after a write");
    apb_expect(ADDR_COMMITTED + 12'h010, shadow_read(ADDR_COMMITTED + 12'h010), "committed USER_CFG after a write");
    apb_expect(ADDR_COMMITTED + 12'h054, shadow_read(ADDR_COMMITTED + 12'h054), "committed SEG_LO after a write");
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT");

    // Error bits: disabled users
    apb_write(user_cfg_addr(1), 32'h0);
    apb_write(user_cfg_addr(3), 32'h0);
    apb_write(ADDR_COMMIT, 32'h0000_000A);
    send_raw_packet(1, make_header(0, 0, 4'h1), 3);
    send_raw_packet(3, make_header(0, 0, 4'h1), 3);
    barrier();

    // Done bits, MAP_VALID and MAP_INFO from good reports
    entry = random_below(library_size);
    send_entry(entry, 0, 0);
    send_entry((entry + 1) % library_size, 6, 0);
    barrier();

    // Staging differs from the committed copy: the report uses the committed one
    apb_write(user_cfg_addr(0), {28'h0, library_cfg[entry] ^ 4'b0110});
    send_entry(entry, 0, 0);
    barrier();
    send_raw_packet(0, make_header(0, 0, library_cfg[entry] ^ 4'b0110), 2);
    barrier();

    // Interrupt enables and write-one-to-clear
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0008);
    check_irq();
    apb_write(ADDR_ERR_STATUS, 32'h0000_0000);
    check_irq();
    apb_write(ADDR_ERR_STATUS, 32'h0000_0002);
    apb_expect(ADDR_ERR_STATUS, shadow_read(ADDR_ERR_STATUS), "ERR_STATUS after clearing bit 1");
    check_irq();
    apb_write(ADDR_ERR_STATUS, 32'h0000_0008);
    check_irq();
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_4000);
    check_irq();
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0100);
    check_irq();
    apb_write(ADDR_DONE, 32'hFFFF_FFFE);
    apb_expect(ADDR_DONE, shadow_read(ADDR_DONE), "DONE_STATUS after clearing all other bits");
    check_irq();
    apb_write(ADDR_DONE, 32'h0000_0001);
    check_irq();
    barrier();
  endtask

  task automatic test_random();
    int entry;
    int user;
    int variant;
    ready_random = 1'b1;
    stream_gap_percent = 25;
    request_gap_percent = 15;
    poll_mode = POLL_SWEEP;
    for (int round = 0; round < 40; round++) begin
      entry = random_below(library_size);
      user = random_below(8);
      variant = random_below(100) < 15 ? 1 + random_below(3) : 0;
      send_entry(entry, user, variant);
      if (random_below(100) < 12)
        apb_write(ADDR_ERR_STATUS, 32'(random_below(256)));
      if (random_below(100) < 12)
        apb_write(ADDR_IRQ_ENABLE, 32'(random_below(65536)));
      if (random_below(100) < 15)
        barrier();
    end
    full_map_reads = 1'b1;
    barrier();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      random_main = random_main ^ 32'(seed * 32'h9E3779B9);
      random_stream = random_stream ^ 32'(seed * 32'h85EBCA6B);
      random_port = random_port ^ 32'(seed * 32'hC2B2AE35);
    end
    reset_all();
    read_lanes();
    case (test_name)
      "mixed", "backpressure", "random": build_library("mixed");
      "core_reset", "apb_reset", "registers": build_library("smoke");
      default: ;
    endcase
    case (test_name)
      "workload":        test_workload();
      "codebooks":       test_case_file("codebooks");
      "mixed":           test_mixed();
      "errors":          test_errors();
      "commit":          test_case_file("commit");
      "smoke":           test_case_file("smoke");
      "backpressure":    test_backpressure();
      "core_reset":      test_core_reset();
      "core_reset_pair": test_core_reset_pair();
      "apb_reset":       test_apb_reset();
      "registers":       test_registers();
      "random":          test_random();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    poll_mode = POLL_OFF;
    repeat (100) @(posedge clk_core);
    if (outstanding.size() != 0 || request_queue.size() != 0)
      fail($sformatf("%0d precoder requests never answered", outstanding.size() + request_queue.size()));
    $display("%s: %0d beats, %0d requests, %0d responses, %0d traffic words checked, %0d core cycles",
             test_name, beats_sent, requests_accepted, responses_seen, observations_checked, cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// bfr_pcd.sv  Precoder read port
// ----------------------------------------------------------------------------
module bfr_pcd (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_async_n,

  input  logic          pcd_req_valid,
  output logic          pcd_req_ready,
  input  logic [2:0]    pcd_req_user,
  input  logic [7:0]    pcd_req_addr,

  output logic          pcd_rsp_valid,
  input  logic          pcd_rsp_ready,
  output logic [127:0]  pcd_rsp_data,
  output logic [2:0]    pcd_rsp_user,
  output logic [7:0]    pcd_rsp_addr,
  output logic          pcd_rsp_err,
  output logic [3:0]    pcd_rsp_seq,

  input  logic [7:0]    map_valid,
  input  logic [47:0]   map_start,
  input  logic [47:0]   map_end,
  input  logic [31:0]   map_seq,

  output logic          rd_en,
  output logic [2:0]    rd_user,
  output logic [7:0]    rd_addr,
  input  logic [127:0]  rd_data,
  input  logic          rd_valid
);

  // Eight credits cover the loop from ready through the check, the three read
  // cycles and the FIFO back to the release, so a request is taken every cycle.
  // The FIFO pointers wrap, so the depth stays a power of two.
  localparam int DEPTH        = 8;
  localparam int POINTER      = $clog2(DEPTH);
  localparam int READ_LATENCY = 3;

  typedef struct packed {
    logic       err;
    logic [3:0] seq;
    logic [2:0] user;
    logic [7:0] addr;
  } response_tag_t;

  // ----------------------------------------------------------------------------
  // Request register and map check
  // ----------------------------------------------------------------------------
  logic          request_valid;
  logic [2:0]    request_user;
  logic [7:0]    request_addr;

  logic [5:0]    range_start;
  logic [5:0]    range_end;
  logic [6:0]    request_tone;
  logic          in_map;

  logic          check_valid;
  response_tag_t check_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pcd_req_valid && pcd_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_user <= pcd_req_user;
    request_addr <= pcd_req_addr;
  end

  // 3*start <= addr <= 3*end+2 is checked as start <= addr/3 <= end, which
  // is shorter than the two products and also refuses every address above 191
  always_comb begin
    range_start  = map_start[6*request_user +: 6];
    range_end    = map_end[6*request_user +: 6];
    request_tone = 7'(request_addr / 8'd3);
    in_map       = map_valid[request_user] && ({1'b0, range_start} <= request_tone) && (request_tone <= {1'b0, range_end});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      rd_en       <= 1'b0;
    end else begin
      check_valid <= request_valid;
      rd_en       <= request_valid && in_map;
    end
  end

  always_ff @(posedge clk) begin
    check_tag.err  <= !in_map;
    check_tag.seq  <= map_seq[4*request_user +: 4];
    check_tag.user <= request_user;
    check_tag.addr <= request_addr;
  end

  assign rd_user = check_tag.user;
  assign rd_addr = check_tag.addr;

  // ----------------------------------------------------------------------------
  // Tags waiting for the map read
  // ----------------------------------------------------------------------------
  logic          pending_valid [READ_LATENCY];
  response_tag_t pending_tag   [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        pending_valid[i] <= 1'b0;
      end
    end else begin
      pending_valid[0] <= check_valid;
      for (int i = 1; i < READ_LATENCY; i++) begin
        pending_valid[i] <= pending_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_tag[0] <= check_tag;
    for (int i = 1; i < READ_LATENCY; i++) begin
      pending_tag[i] <= pending_tag[i-1];
    end
  end

  // An error response skips the read, and the map's bank select then gives zero data
  assert property (@(posedge clk) disable iff (!rst_n)
    pending_valid[READ_LATENCY-1] |-> (rd_valid == !pending_tag[READ_LATENCY-1].err));

  // ----------------------------------------------------------------------------
  // Response FIFO
  // ----------------------------------------------------------------------------
  logic [127:0]        fifo_data [DEPTH];
  response_tag_t       fifo_tag  [DEPTH];
  logic [POINTER-1:0]  write_pointer;
  logic [POINTER-1:0]  read_pointer;
  logic                fifo_write;
  logic                fifo_empty;
  logic                fifo_last;
  logic                output_load;
  logic                fifo_pop;

  assign fifo_write = pending_valid[READ_LATENCY-1];
  assign fifo_last  = (read_pointer + 1'b1 == write_pointer);

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_data[write_pointer] <= rd_data;
      fifo_tag[write_pointer]  <= pending_tag[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (fifo_write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (fifo_pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Empty flag kept in a register, because the pop comes late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_empty <= 1'b1;
    end else if (fifo_write && !fifo_pop) begin
      fifo_empty <= 1'b0;
    end else if (fifo_pop && !fifo_write) begin
      fifo_empty <= fifo_last;
    end
  end

  // ----------------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------------
  // pcd_rsp_ready goes straight to the load enable, so a word leaves every
  // cycle while it is held. The data register also loads while the FIFO is
  // empty, to keep the empty flag off its wide enable.
  assign output_load = !pcd_rsp_valid || pcd_rsp_ready;
  assign fifo_pop    = output_load && !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcd_rsp_valid <= 1'b0;
    end else if (output_load) begin
      pcd_rsp_valid <= !fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      pcd_rsp_data <= fifo_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {pcd_rsp_err, pcd_rsp_seq, pcd_rsp_user, pcd_rsp_addr} <= '0;
    end else if (fifo_pop) begin
      {pcd_rsp_err, pcd_rsp_seq, pcd_rsp_user, pcd_rsp_addr} <= fifo_tag[read_pointer];
    end
  end

  // ----------------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------------
  // The request of the current cycle is not known yet, because the valid input
  // only reaches a flip-flop. Ready therefore reserves a credit for it whenever
  // ready is high, and the request register settles the count a cycle later.
  logic             released;
  logic [POINTER:0] reserved;
  logic [POINTER:0] reserved_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= fifo_pop;
    end
  end

  assign reserved_next = reserved + request_valid - released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      pcd_req_ready <= 1'b0;
    end else begin
      pcd_req_ready <= ({1'b0, reserved_next} + pcd_req_ready) < (POINTER+2)'(DEPTH);
    end
  end

endmodule

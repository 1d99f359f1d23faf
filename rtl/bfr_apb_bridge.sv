// ----------------------------------------------------------------------------
// bfr_apb_bridge.sv  APB3 slave with handshake into the core clock
// ----------------------------------------------------------------------------
module bfr_apb_bridge (
  // APB side
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        core_rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        irq_core,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_slverr
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_BUSY,
    APB_DONE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  // ==========================================================================
  // APB side
  // ==========================================================================
  apb_state_t  apb_state;
  logic        core_ready_apb;
  logic        ack_apb;
  logic        request;
  logic        reset_seen;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        irq_sync;
  logic [2:0]  ready_history;
  logic        core_ready;
  logic        access;
  logic        launch;
  logic        finish;
  logic        abort;

  // Core response, held by the handshake
  logic        ack;
  logic [31:0] hold_rdata;
  logic        hold_slverr;

  // Core reset as seen by clk_apb
  // The synchronized reset passes two more flops so that the state, request
  // and pready flops all see it change on one edge.
  bfr_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (clk_apb),
    .d   (core_rst_apb_n),
    .q   (core_ready_apb)
  );

  bfr_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_apb),
    .d   (ack),
    .q   (ack_apb)
  );

  // Core taken as ready after four samples out of reset
  // The core side arms on reset_seen, which falls on the first of these samples. By the first
  // launch its fall has reached the core, so a core reset that this side has not yet seen
  // cannot be followed by arming on the old reset_seen. This holds while clk_core is at least
  // as fast as clk_apb.
  always_ff @(posedge clk_apb) begin
    ready_history <= {ready_history[1:0], core_ready_apb};
  end

  assign core_ready = core_ready_apb && &ready_history;

  // Transfer control
  assign access = apb_state == APB_IDLE && apb_psel && apb_penable;
  assign launch = access && core_ready && !ack_apb;
  assign finish = apb_state == APB_BUSY && core_ready && ack_apb;
  assign abort  = !core_ready && (apb_state == APB_BUSY || access);

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (abort) begin
      apb_state   <= APB_DONE;
      request     <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (finish) begin
      apb_state   <= APB_DONE;
      request     <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= hold_slverr;
      apb_prdata  <= hold_rdata;
    end else if (launch) begin
      apb_state   <= APB_BUSY;
      request     <= 1'b1;
    end else if (apb_state == APB_DONE) begin
      apb_state   <= APB_IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Request fields, stable while the request is up
  always_ff @(posedge clk_apb) begin
    if (launch) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  // Core reset seen with the request line down
  // Tells the core side that the APB side has dropped every request raised
  // before it saw the reset. Kept free of the APB reset, so that a core reset
  // that falls inside an APB reset is still passed on.
  always_ff @(posedge clk_apb) begin
    reset_seen <= !core_ready_apb && !request;
  end

  // Interrupt
  bfr_sync #(.WIDTH(1)) u_irq_sync (
    .clk (clk_apb),
    .d   (irq_core),
    .q   (irq_sync)
  );

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_sync;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================
  core_state_t core_state;
  logic        request_core;
  logic        reset_seen_core;
  logic        armed;
  logic        start;

  // Request synchronizer without reset
  bfr_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_core)
  );

  bfr_sync #(.WIDTH(1)) u_reset_seen_sync (
    .clk (clk_core),
    .d   (reset_seen),
    .q   (reset_seen_core)
  );

  // Arming after a core reset
  // A request line that is high after a core reset may belong to a transfer
  // that the APB side has ended with an error, or will end once it sees the
  // reset. Requests are therefore taken only after the line has been seen low
  // while the APB side reports the reset.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (reset_seen_core && !request_core) begin
      armed <= 1'b1;
    end
  end

  assign start = core_state == CORE_IDLE && armed && request_core;

  // Handshake
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      reg_req    <= 1'b0;
      ack        <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (start) begin
            reg_req    <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          reg_req <= 1'b0;
          if (reg_ack) begin
            ack        <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        default: begin
          if (!request_core) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields into the core clock
  always_ff @(posedge clk_core) begin
    if (start) begin
      reg_write <= hold_write;
      reg_addr  <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  // Response fields, held until the request drops
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_ACCESS && reg_ack) begin
      hold_rdata  <= reg_rdata;
      hold_slverr <= reg_slverr;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// bfr.sv  Beamforming feedback resolver top level
// ----------------------------------------------------------------------------
module bfr
  import bfr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic          clk_core,
  input  logic          clk_apb,
  input  logic          rst_core_n,
  input  logic          rst_apb_n,

  // Report stream
  input  logic          rpt_tvalid,
  output logic          rpt_tready,
  input  logic [63:0]   rpt_tdata,
  input  logic          rpt_tlast,
  input  logic [2:0]    rpt_tid,

  // Precoder port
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

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,

  // Scan
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_apb_n;

  bfr_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  bfr_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  bfr_reset_sync u_rst_core_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_apb_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // APB bridge and registers
  // --------------------------------------------------------------------------
  logic          reg_req;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          reg_slverr;
  logic          irq;

  logic [7:0]    cfg_enable;
  logic [15:0]   cfg_codebook;
  logic [7:0]    cfg_bw;
  logic [511:0]  cfg_segmask;

  logic [7:0]    err_event;
  logic [7:0]    done_event;
  logic [7:0]    map_valid;
  logic [47:0]   map_start;
  logic [47:0]   map_end;
  logic [31:0]   map_seq;

  bfr_apb_bridge u_bridge (
    .clk_apb        (clk_apb),
    .apb_rst_n      (apb_rst_n),
    .core_rst_apb_n (core_rst_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .irq_core       (irq),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_slverr     (reg_slverr)
  );

  bfr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_slverr   (reg_slverr),
    .cfg_enable   (cfg_enable),
    .cfg_codebook (cfg_codebook),
    .cfg_bw       (cfg_bw),
    .cfg_segmask  (cfg_segmask),
    .err_event    (err_event),
    .done_event   (done_event),
    .map_valid    (map_valid),
    .map_start    (map_start),
    .map_end      (map_end),
    .map_seq      (map_seq),
    .irq          (irq)
  );

  // --------------------------------------------------------------------------
  // Ingress and report buffers
  // --------------------------------------------------------------------------
  logic          wr_en;
  logic [2:0]    wr_user;
  logic [7:0]    wr_addr;
  logic [63:0]   wr_data;

  logic [7:0]    buf_full;
  logic [7:0]    buf_release;
  logic [47:0]   desc_start;
  logic [47:0]   desc_end;
  logic [15:0]   desc_codebook;
  logic [511:0]  desc_segmask;

  logic          rbuf_rd_en;
  logic [2:0]    rbuf_rd_user;
  logic [7:0]    rbuf_rd_addr;
  logic [63:0]   rbuf_rd_data;
  logic          rbuf_rd_valid;

  bfr_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rst_async_n   (core_rst_n),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (rpt_tready),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .rpt_tid       (rpt_tid),
    .cfg_enable    (cfg_enable),
    .cfg_codebook  (cfg_codebook),
    .cfg_bw        (cfg_bw),
    .cfg_segmask   (cfg_segmask),
    .wr_en         (wr_en),
    .wr_user       (wr_user),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .buf_full      (buf_full),
    .buf_release   (buf_release),
    .desc_start    (desc_start),
    .desc_end      (desc_end),
    .desc_codebook (desc_codebook),
    .desc_segmask  (desc_segmask),
    .err_event     (err_event)
  );

  bfr_rbuf u_rbuf (
    .clk      (clk_core),
    .wr_en    (wr_en),
    .wr_user  (wr_user),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (rbuf_rd_en),
    .rd_user  (rbuf_rd_user),
    .rd_addr  (rbuf_rd_addr),
    .rd_data  (rbuf_rd_data),
    .rd_valid (rbuf_rd_valid)
  );

  // --------------------------------------------------------------------------
  // Unpacker and lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0] lane_load;
  tone_tag_t        load_tag;
  tone_angles_t     load_angles;
  logic             unpack_busy;

  bfr_unpack #(
    .LANES (LANES)
  ) u_unpack (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .buf_full      (buf_full),
    .desc_start    (desc_start),
    .desc_end      (desc_end),
    .desc_codebook (desc_codebook),
    .desc_segmask  (desc_segmask),
    .buf_release   (buf_release),
    .rd_en         (rbuf_rd_en),
    .rd_user       (rbuf_rd_user),
    .rd_addr       (rbuf_rd_addr),
    .rd_data       (rbuf_rd_data),
    .rd_valid      (rbuf_rd_valid),
    .lane_load     (lane_load),
    .tone_tag      (load_tag),
    .tone_angles   (load_angles),
    .busy          (unpack_busy)
  );

  logic [LANES-1:0] lane_valid;
  tone_tag_t        lane_tag [LANES];
  tone_mat_t        lane_mat [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    bfr_lane #(
      .LANE (j)
    ) u_lane (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .load      (lane_load[j]),
      .tag_in    (load_tag),
      .angles_in (load_angles),
      .out_valid (lane_valid[j]),
      .out_tag   (lane_tag[j]),
      .out_mat   (lane_mat[j])
    );
  end

  // Lane outputs, at most one valid a cycle
  logic      tone_valid;
  tone_tag_t tone_tag;
  tone_mat_t tone_mat;

  always_comb begin
    tone_valid = 1'b0;
    tone_tag   = '0;
    tone_mat   = '0;
    for (int j = 0; j < LANES; j++) begin
      tone_valid = tone_valid | lane_valid[j];
      tone_tag   = tone_tag | (lane_tag[j] & {$bits(tone_tag_t){lane_valid[j]}});
      tone_mat   = tone_mat | (lane_mat[j] & {$bits(tone_mat_t){lane_valid[j]}});
    end
  end

  // --------------------------------------------------------------------------
  // Segment phase back end
  // --------------------------------------------------------------------------
  logic          pm_wr_en;
  logic [2:0]    pm_wr_user;
  logic [7:0]    pm_wr_addr;
  logic [127:0]  pm_wr_data;

  logic        head_valid;
  tone_tag_t   head_tag;
  logic        head_start;
  logic [1:0]  read_group;
  logic [95:0] read_data;
  logic        read_release;
  logic        theta_valid;
  logic        theta_column;
  logic [11:0] theta;
  logic        update_valid;
  logic [3:0]  update_entry;
  logic [11:0] update_delta;
  logic        clear_valid;
  logic [2:0]  clear_user;
  logic [3:0]  read_entry;
  logic [11:0] read_phase;
  logic        rotated_valid;
  logic [1:0]  rotated_group;
  logic [95:0] rotated_data;
  tone_tag_t   rotated_tag;

  bfr_tone_fifo #(
    .LANES (LANES)
  ) u_fifo (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .tone_valid   (tone_valid),
    .tone_tag     (tone_tag),
    .tone_mat     (tone_mat),
    .head_valid   (head_valid),
    .head_tag     (head_tag),
    .head_start   (head_start),
    .read_group   (read_group),
    .read_data    (read_data),
    .read_release (read_release)
  );

  bfr_edge u_edge (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tone_valid   (tone_valid),
    .tone_tag     (tone_tag),
    .tone_mat     (tone_mat),
    .theta_valid  (theta_valid),
    .theta_column (theta_column),
    .theta        (theta)
  );

  bfr_phase_acc u_acc (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .update_valid (update_valid),
    .update_entry (update_entry),
    .update_delta (update_delta),
    .clear_valid  (clear_valid),
    .clear_user   (clear_user),
    .read_entry   (read_entry),
    .read_phase   (read_phase)
  );

  bfr_col_rot u_rot (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_tag     (head_tag),
    .head_start   (head_start),
    .read_group   (read_group),
    .read_data    (read_data),
    .read_release (read_release),
    .theta_valid  (theta_valid),
    .theta_column (theta_column),
    .theta        (theta),
    .update_valid (update_valid),
    .update_entry (update_entry),
    .update_delta (update_delta),
    .clear_valid  (clear_valid),
    .clear_user   (clear_user),
    .read_entry   (read_entry),
    .read_phase   (read_phase),
    .out_valid    (rotated_valid),
    .out_group    (rotated_group),
    .out_data     (rotated_data),
    .out_tag      (rotated_tag)
  );

  bfr_merge u_merge (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .in_valid     (rotated_valid),
    .in_group     (rotated_group),
    .in_data      (rotated_data),
    .in_tag       (rotated_tag),
    .pm_wr_en     (pm_wr_en),
    .pm_wr_user   (pm_wr_user),
    .pm_wr_addr   (pm_wr_addr),
    .pm_wr_data   (pm_wr_data),
    .map_valid    (map_valid),
    .map_start    (map_start),
    .map_end      (map_end),
    .map_seq      (map_seq),
    .done_event   (done_event)
  );

  // --------------------------------------------------------------------------
  // Precoder maps and port
  // --------------------------------------------------------------------------
  logic          pmap_rd_en;
  logic [2:0]    pmap_rd_user;
  logic [7:0]    pmap_rd_addr;
  logic [127:0]  pmap_rd_data;
  logic          pmap_rd_valid;

  bfr_pmap u_pmap (
    .clk        (clk_core),
    .pm_wr_en   (pm_wr_en),
    .pm_wr_user (pm_wr_user),
    .pm_wr_addr (pm_wr_addr),
    .pm_wr_data (pm_wr_data),
    .rd_en      (pmap_rd_en),
    .rd_user    (pmap_rd_user),
    .rd_addr    (pmap_rd_addr),
    .rd_data    (pmap_rd_data),
    .rd_valid   (pmap_rd_valid)
  );

  bfr_pcd u_pcd (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rst_async_n   (core_rst_n),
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
    .map_valid     (map_valid),
    .map_start     (map_start),
    .map_end       (map_end),
    .map_seq       (map_seq),
    .rd_en         (pmap_rd_en),
    .rd_user       (pmap_rd_user),
    .rd_addr       (pmap_rd_addr),
    .rd_data       (pmap_rd_data),
    .rd_valid      (pmap_rd_valid)
  );

endmodule

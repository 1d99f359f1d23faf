// ----------------------------------------------------------------------------
// bfr_ingress.sv  Report stream slave, header check and buffer writes
// ----------------------------------------------------------------------------
module bfr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,

  input  logic         rpt_tvalid,
  output logic         rpt_tready,
  input  logic [63:0]  rpt_tdata,
  input  logic         rpt_tlast,
  input  logic [2:0]   rpt_tid,

  input  logic [7:0]   cfg_enable,
  input  logic [15:0]  cfg_codebook,
  input  logic [7:0]   cfg_bw,
  input  logic [511:0] cfg_segmask,

  output logic         wr_en,
  output logic [2:0]   wr_user,
  output logic [7:0]   wr_addr,
  output logic [63:0]  wr_data,

  output logic [7:0]   buf_full,
  output logic [47:0]  desc_start,
  output logic [47:0]  desc_end,
  output logic [15:0]  desc_codebook,
  output logic [511:0] desc_segmask,
  input  logic [7:0]   buf_release,

  output logic [7:0]   err_event
);

  // --------------------------------------------------------------------------
  // Payload size of a report in units of two bits
  // --------------------------------------------------------------------------
  function automatic logic [12:0] payload_pairs(input logic [6:0] tones, input logic [1:0] codebook);
    case (codebook)
      2'd0:    return 13'(tones) * 13'd39;
      2'd1:    return 13'(tones) * 13'd65;
      2'd2:    return 13'(tones) * 13'd78;
      default: return 13'(tones) * 13'd104;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Boundary skid buffer
  // --------------------------------------------------------------------------
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic [2:0]  head_tid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [2:0]  skid_tid;
  logic        head_take;
  logic        head_open;
  logic        accept;
  logic        skid_valid_next;

  assign accept    = rpt_tvalid & rpt_tready;
  assign head_open = head_take | ~head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_open)
        head_valid <= skid_valid | accept;
      skid_valid <= skid_valid_next;
    end
  end

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_open)
      skid_valid_next = 1'b0;
    else if (accept)
      skid_valid_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (head_open && (skid_valid || accept)) begin
      head_data <= skid_valid ? skid_data : rpt_tdata;
      head_last <= skid_valid ? skid_last : rpt_tlast;
      head_tid  <= skid_valid ? skid_tid : rpt_tid;
    end
    if (accept && !head_open) begin
      skid_data <= rpt_tdata;
      skid_last <= rpt_tlast;
      skid_tid  <= rpt_tid;
    end
  end

  // The asynchronous clear closes the port as soon as a core reset is asserted, before any clock edge.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n)
      rpt_tready <= 1'b0;
    else
      rpt_tready <= ~skid_valid_next;
  end

  // --------------------------------------------------------------------------
  // Buffer states and beat hand-off
  // --------------------------------------------------------------------------
  logic [7:0] buf_filling;
  logic       in_report;
  logic       head_is_header;
  logic       head_user_empty;

  assign head_is_header  = ~in_report;
  assign head_user_empty = ~buf_filling[head_tid] & ~buf_full[head_tid];
  assign head_take       = head_valid & (in_report | head_user_empty);

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_report <= 1'b0;
    else if (head_take)
      in_report <= ~head_last;
  end

  // --------------------------------------------------------------------------
  // Header stage
  // --------------------------------------------------------------------------
  logic        s1_valid;
  logic        s1_header;
  logic        s1_last;
  logic [63:0] s1_data;
  logic [2:0]  s1_tid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= head_take;
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      s1_header <= head_is_header;
      s1_last   <= head_last;
      s1_data   <= head_data;
      s1_tid    <= head_tid;
    end
  end

  // Header fields
  logic [5:0] field_start;
  logic [5:0] field_end;
  logic [1:0] field_codebook;
  logic [1:0] field_bandwidth;
  logic       field_grouping;
  logic       mode_ok;
  logic       header_ok;

  assign field_start     = s1_data[5:0];
  assign field_end       = s1_data[11:6];
  assign field_codebook  = s1_data[13:12];
  assign field_bandwidth = s1_data[15:14];
  assign field_grouping  = s1_data[16];

  assign mode_ok = cfg_bw[s1_tid] ? (field_bandwidth == 2'd2 &&  field_grouping)
                                  : (field_bandwidth == 2'd0 && !field_grouping);

  assign header_ok = (s1_data[63:23] == '0)
                   & (s1_data[19:17] == 3'd7)
                   & (s1_data[22:20] == 3'd1)
                   & (field_start <= field_end)
                   & mode_ok
                   & (field_codebook == cfg_codebook[2*s1_tid +: 2])
                   & cfg_enable[s1_tid];

  // Report fields
  logic        header_bad;
  logic [6:0]  report_tones;
  logic [1:0]  report_codebook;
  logic [12:0] report_pairs;
  logic [7:0]  report_words;

  always_ff @(posedge clk) begin
    if (s1_valid && s1_header) begin
      header_bad      <= ~header_ok;
      report_tones    <= {1'b0, field_end} - {1'b0, field_start} + 7'd1;
      report_codebook <= field_codebook;
    end
  end

  // The count settles three cycles after the header, in time for the second payload beat.
  always_ff @(posedge clk) begin
    report_pairs <= payload_pairs(report_tones, report_codebook);
    report_words <= report_pairs[12:5] + 8'(report_pairs[4:0] != 5'd0);
  end

  // Descriptor capture
  always_ff @(posedge clk) begin
    for (int user = 0; user < 8; user++) begin
      if (s1_valid && s1_header && s1_tid == 3'(user)) begin
        desc_start[6*user +: 6]      <= field_start;
        desc_end[6*user +: 6]        <= field_end;
        desc_codebook[2*user +: 2]   <= field_codebook;
        desc_segmask[64*user +: 64]  <= cfg_segmask[64*user +: 64];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write stage and beat count
  // --------------------------------------------------------------------------
  logic s2_header;
  logic s2_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_en <= 1'b0;
    else
      wr_en <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      wr_data   <= s1_data;
      wr_addr   <= s1_header ? 8'd0 : wr_addr + 8'd1;
      wr_user   <= s1_header ? s1_tid : wr_user;
      s2_header <= s1_header;
      s2_last   <= s1_last;
    end
  end

  logic report_bad;
  logic at_count;
  logic report_end;
  logic report_good;

  // A good report has at least two payload beats, so the first one is never at the count.
  assign at_count    = (wr_addr == report_words) & (wr_addr != 8'd1);
  assign report_end  = wr_en & s2_last;
  assign report_good = ~s2_header & ~report_bad & at_count;

  always_ff @(posedge clk) begin
    if (wr_en) begin
      if (s2_header)
        report_bad <= header_bad;
      else if (at_count)
        report_bad <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer state update
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_filling <= '0;
      buf_full    <= '0;
      err_event   <= '0;
    end else begin
      err_event <= '0;
      for (int user = 0; user < 8; user++) begin
        if (head_take && head_is_header && head_tid == 3'(user))
          buf_filling[user] <= 1'b1;
        if (report_end && wr_user == 3'(user)) begin
          buf_filling[user] <= 1'b0;
          buf_full[user]    <= report_good;
          err_event[user]   <= ~report_good;
        end
        if (buf_release[user])
          buf_full[user] <= 1'b0;
      end
    end
  end

endmodule

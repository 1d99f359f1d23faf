// ----------------------------------------------------------------------------
// bfr_unpack.sv  Report buffer reader, angle unpacker and lane feed
// ----------------------------------------------------------------------------
module bfr_unpack
  import bfr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       buf_full,
  input  logic [47:0]      desc_start,
  input  logic [47:0]      desc_end,
  input  logic [15:0]      desc_codebook,
  input  logic [511:0]     desc_segmask,
  output logic [7:0]       buf_release,

  output logic             rd_en,
  output logic [2:0]       rd_user,
  output logic [7:0]       rd_addr,
  input  logic [63:0]      rd_data,
  input  logic             rd_valid,

  output logic [LANES-1:0] lane_load,
  output tone_tag_t        tone_tag,
  output tone_angles_t     tone_angles,
  output logic             busy
);

  // --------------------------------------------------------------------------
  // Codebook layout
  // --------------------------------------------------------------------------
  function automatic int psi_width(input int codebook);
    case (codebook)
      0:       return 2;
      1:       return 4;
      2:       return 5;
      default: return 7;
    endcase
  endfunction

  function automatic int phi_width(input int codebook);
    return psi_width(codebook) + 2;
  endfunction

  function automatic bit code_is_psi(input int code);
    return (code >= 7 && code < 14) || code >= 20;
  endfunction

  function automatic int code_width(input int codebook, input int code);
    return code_is_psi(code) ? psi_width(codebook) : phi_width(codebook);
  endfunction

  function automatic int code_start(input int codebook, input int code);
    int position;
    position = 0;
    for (int previous = 0; previous < code; previous++)
      position += code_width(codebook, previous);
    return position;
  endfunction

  function automatic logic [7:0] payload_words(input logic [5:0] span, input logic [1:0] codebook);
    logic [6:0]  tones;
    logic [13:0] bits;
    tones = {1'b0, span} + 7'd1;
    case (codebook)
      2'd0:    bits = 14'(tones) * 14'd78;
      2'd1:    bits = 14'(tones) * 14'd130;
      2'd2:    bits = 14'(tones) * 14'd156;
      default: bits = 14'(tones) * 14'd208;
    endcase
    bits = bits + 14'd63;
    return bits[13:6];
  endfunction

  // Bits per tone in units of two bits
  function automatic logic [6:0] tone_pairs(input logic [1:0] codebook);
    case (codebook)
      2'd0:    return 7'd39;
      2'd1:    return 7'd65;
      2'd2:    return 7'd78;
      default: return 7'd104;
    endcase
  endfunction

  typedef struct packed {
    logic [2:0]  user;
    logic [5:0]  ru_start;
    logic [5:0]  ru_end;
    logic [1:0]  codebook;
    logic [63:0] segmask;
  } report_t;

  // --------------------------------------------------------------------------
  // Buffer pick, round robin
  // --------------------------------------------------------------------------
  logic [7:0] claimed;
  logic [2:0] read_user;
  logic [7:0] candidates;
  logic [2:0] rr_pointer;
  logic       pick_found;
  logic [2:0] pick_user;
  logic       pick;

  assign candidates = buf_full & ~claimed;

  always_comb begin
    pick_found = 1'b0;
    pick_user  = rr_pointer;
    for (int step = 0; step < 8; step++) begin
      if (!pick_found && candidates[3'(rr_pointer + 3'(step))]) begin
        pick_found = 1'b1;
        pick_user  = 3'(rr_pointer + 3'(step));
      end
    end
  end

  // A buffer stays claimed until the ingress has seen its release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed    <= '0;
      rr_pointer <= '0;
    end else begin
      for (int user = 0; user < 8; user++)
        claimed[user] <= (pick && pick_user == 3'(user)) | (claimed[user] & buf_full[user]);
      if (pick)
        rr_pointer <= pick_user + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Report contexts
  // --------------------------------------------------------------------------
  report_t    contexts [2];
  logic       context_push;
  logic       context_write;
  logic       context_read;
  logic [1:0] context_count;
  logic       context_pop;
  report_t    head;

  assign head = contexts[context_read];

  // The context is copied a cycle after the pick, from the registered user, to keep the arbiter off the wide select.
  always_ff @(posedge clk) begin
    if (context_push) begin
      contexts[context_write].user     <= read_user;
      contexts[context_write].ru_start <= desc_start[6*read_user +: 6];
      contexts[context_write].ru_end   <= desc_end[6*read_user +: 6];
      contexts[context_write].codebook <= desc_codebook[2*read_user +: 2];
      contexts[context_write].segmask  <= desc_segmask[64*read_user +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_push  <= 1'b0;
      context_write <= 1'b0;
      context_read  <= 1'b0;
      context_count <= '0;
    end else begin
      context_push <= pick;
      if (context_push)
        context_write <= ~context_write;
      if (context_pop)
        context_read <= ~context_read;
      context_count <= context_count + 2'(context_push) - 2'(context_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer reads
  // --------------------------------------------------------------------------
  logic       read_active;
  logic [7:0] read_addr;
  logic [5:0] read_start;
  logic [5:0] read_end;
  logic [1:0] read_codebook;
  logic [7:0] read_words;
  logic [3:0] allocated;
  logic       issue;
  logic       last_issue;
  logic [2:0] popped;
  logic       extract;

  // Allocated counts ring slots taken by words read or in flight.
  assign issue      = read_active & ~allocated[3];
  assign last_issue = issue & (read_addr == read_words);
  assign pick       = pick_found & (~read_active | last_issue) & (context_count != 2'd2) & ~context_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active   <= 1'b0;
      read_user     <= '0;
      read_addr     <= '0;
      read_start    <= '0;
      read_end      <= '0;
      read_codebook <= '0;
    end else if (pick) begin
      read_active   <= 1'b1;
      read_user     <= pick_user;
      read_addr     <= 8'd1;
      read_start    <= desc_start[6*pick_user +: 6];
      read_end      <= desc_end[6*pick_user +: 6];
      read_codebook <= desc_codebook[2*pick_user +: 2];
    end else if (issue) begin
      read_active   <= ~last_issue;
      read_addr     <= read_addr + 8'd1;
    end
  end

  // The word count lags the pick by a cycle, which the first read (address 1) never needs.
  always_ff @(posedge clk) begin
    read_words <= payload_words(read_end - read_start, read_codebook);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en       <= 1'b0;
      rd_user     <= '0;
      rd_addr     <= '0;
      buf_release <= '0;
      allocated   <= '0;
    end else begin
      rd_en       <= issue;
      buf_release <= last_issue ? 8'(1) << read_user : 8'd0;
      if (issue) begin
        rd_user <= read_user;
        rd_addr <= read_addr;
      end
      allocated <= allocated + 4'(issue) - (extract ? 4'(popped) : 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Word ring
  // --------------------------------------------------------------------------
  logic [63:0] ring [8];
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic [3:0]  available;
  logic [4:0]  offset_pairs;
  logic        arrive;

  // A read issued just before a core reset still returns its word after it, so only words owed are taken.
  assign arrive = rd_valid & (allocated != available);

  always_ff @(posedge clk) begin
    if (arrive)
      ring[write_slot] <= rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      available  <= '0;
    end else begin
      if (arrive)
        write_slot <= write_slot + 3'd1;
      available <= available + 4'(arrive) - (extract ? 4'(popped) : 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Tone extraction
  // --------------------------------------------------------------------------
  logic         first_pending;
  logic [5:0]   tone_position;
  logic [5:0]   position;
  logic         tone_last;
  logic [7:0]   end_pairs;
  logic [2:0]   whole_words;
  logic [2:0]   touched_words;
  logic         out_valid;
  logic         taken;
  logic [255:0] window;
  logic [207:0] shifted;

  assign position      = first_pending ? head.ru_start : tone_position;
  assign tone_last     = position == head.ru_end;
  assign end_pairs     = {3'd0, offset_pairs} + {1'b0, tone_pairs(head.codebook)};
  assign whole_words   = end_pairs[7:5];
  assign touched_words = whole_words + 3'(end_pairs[4:0] != 5'd0);
  assign popped        = tone_last ? touched_words : whole_words;
  assign extract       = (context_count != 2'd0) & (available >= 4'(touched_words)) & (~out_valid | taken);
  assign context_pop   = extract & tone_last;

  // A tone spans at most four words at every codebook and offset.
  always_comb begin
    for (int word = 0; word < 4; word++)
      window[64*word +: 64] = ring[3'(read_slot + 3'(word))];
  end

  assign shifted = 208'(window >> {offset_pairs, 1'b0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
      tone_position <= '0;
      read_slot     <= '0;
      offset_pairs  <= '0;
    end else if (extract) begin
      first_pending <= tone_last;
      tone_position <= position + 6'd1;
      read_slot     <= read_slot + popped;
      offset_pairs  <= tone_last ? 5'd0 : end_pairs[4:0];
    end
  end

  // --------------------------------------------------------------------------
  // Code to table index
  // --------------------------------------------------------------------------
  tone_angles_t decoded [4];

  for (genvar codebook = 0; codebook < 4; codebook++) begin : g_codebook
    for (genvar code = 0; code < 26; code++) begin : g_code
      localparam int WIDTH = code_width(codebook, code);
      localparam int START = code_start(codebook, code);
      localparam int SHIFT = (code_is_psi(code) ? 7 : 9) - WIDTH;
      assign decoded[codebook][code] = angle_t'({shifted[START +: WIDTH], 1'b1}) << SHIFT;
    end
  end

  // --------------------------------------------------------------------------
  // Lane feed
  // --------------------------------------------------------------------------
  logic [4:0] slot_count;
  logic [4:0] slot_next;
  logic       out_valid_next;

  assign taken          = |lane_load;
  assign slot_next      = slot_count + 5'd1;
  assign out_valid_next = extract | (out_valid & ~taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      out_valid  <= 1'b0;
      lane_load  <= '0;
    end else begin
      slot_count <= slot_next;
      out_valid  <= out_valid_next;
      for (int lane = 0; lane < LANES; lane++)
        lane_load[lane] <= out_valid_next & (slot_next == 5'(32 * lane / LANES));
    end
  end

  always_ff @(posedge clk) begin
    if (extract) begin
      tone_tag.user      <= head.user;
      tone_tag.pos       <= position;
      tone_tag.first     <= first_pending;
      tone_tag.seg_start <= head.segmask[position] & ~first_pending;
      tone_tag.last      <= tone_last;
      tone_tag.ru_start  <= head.ru_start;
      tone_tag.ru_end    <= head.ru_end;
    end
  end

  // The upper two bits of a psi index are always 0 and get no register.
  for (genvar code = 0; code < 26; code++) begin : g_angle
    localparam int BITS = code_is_psi(code) ? 8 : 10;
    logic [BITS-1:0] index;

    always_ff @(posedge clk) begin
      if (extract)
        index <= decoded[head.codebook][code][BITS-1:0];
    end

    assign tone_angles[code] = angle_t'(index);
  end

  assign busy = read_active | (context_count != 2'd0) | out_valid;

endmodule

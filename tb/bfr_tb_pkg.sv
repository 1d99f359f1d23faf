// ----------------------------------------------------------------------------
// bfr_tb_pkg.sv  Testbench constants and report header functions
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package bfr_tb_pkg;

  // Case records
  localparam int CASE_DEPTH    = 16384;
  localparam int KIND_END      = 0;
  localparam int KIND_APB      = 1;
  localparam int KIND_BEAT     = 2;
  localparam int KIND_WORD     = 3;
  localparam int KIND_REGISTER = 4;
  localparam int KIND_BARRIER  = 5;

  // Register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DONE       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_MAP_VALID  = 12'h014;
  localparam logic [11:0] ADDR_COMMIT     = 12'h018;
  localparam logic [11:0] ADDR_STAGING    = 12'h100;
  localparam logic [11:0] ADDR_COMMITTED  = 12'h200;
  localparam logic [15:0] ID_CODE         = 16'hBF01;

  function automatic logic [11:0] user_cfg_addr(input int user);
    return ADDR_STAGING + 12'(16 * user);
  endfunction

  function automatic logic [11:0] seg_lo_addr(input int user);
    return ADDR_STAGING + 12'(16 * user + 4);
  endfunction

  function automatic logic [11:0] seg_hi_addr(input int user);
    return ADDR_STAGING + 12'(16 * user + 8);
  endfunction

  function automatic logic [11:0] map_info_addr(input int user);
    return ADDR_STAGING + 12'(16 * user + 12);
  endfunction

  // Decoded addresses
  function automatic bit address_mapped(input logic [11:0] addr);
    if (addr[1:0] != 2'b00)
      return 0;
    if (addr == ADDR_ID || addr == ADDR_ERR_STATUS || addr == ADDR_DONE ||
        addr == ADDR_IRQ_ENABLE || addr == ADDR_MAP_VALID || addr == ADDR_COMMIT)
      return 1;
    if (addr >= 12'h100 && addr < 12'h180)
      return 1;
    if (addr >= 12'h200 && addr < 12'h280 && addr[3:2] != 2'b11)
      return 1;
    return 0;
  endfunction

  // Report header fields
  function automatic int header_start(input logic [63:0] header);
    return int'(header[5:0]);
  endfunction

  function automatic int header_end(input logic [63:0] header);
    return int'(header[11:6]);
  endfunction

  function automatic int bits_per_tone(input logic [1:0] codebook);
    case (codebook)
      2'd0:    return 13 * (2 + 4);
      2'd1:    return 13 * (4 + 6);
      2'd2:    return 13 * (5 + 7);
      default: return 13 * (7 + 9);
    endcase
  endfunction

  // Beats of a good report with this header, header beat included
  function automatic int report_beats(input logic [63:0] header);
    int tones;
    int bits;
    tones = header_end(header) - header_start(header) + 1;
    if (tones < 1)
      return 1;
    bits = tones * bits_per_tone(header[13:12]);
    return 1 + (bits + 63) / 64;
  endfunction

  // Header check against the committed USER_CFG (enable, codebook, bandwidth mode)
  function automatic bit header_good(input logic [63:0] header, input logic [3:0] config_word);
    logic       bandwidth_mode;
    bit         legal_band;
    bandwidth_mode = header[15:14] == 2'd2;
    legal_band = (header[15:14] == 2'd0 && !header[16]) || (header[15:14] == 2'd2 && header[16]);
    if (header[63:23] != '0)
      return 0;
    if (header[19:17] != 3'd7 || header[22:20] != 3'd1)
      return 0;
    if (header[5:0] > header[11:6])
      return 0;
    if (!legal_band)
      return 0;
    if (!config_word[0])
      return 0;
    if (header[13:12] != config_word[2:1])
      return 0;
    if (bandwidth_mode != config_word[3])
      return 0;
    return 1;
  endfunction

  // Good header for the given tone range and USER_CFG
  function automatic logic [63:0] make_header(input int first_tone, input int last_tone,
                                              input logic [3:0] config_word);
    logic [63:0] header;
    header = '0;
    header[5:0] = 6'(first_tone);
    header[11:6] = 6'(last_tone);
    header[13:12] = config_word[2:1];
    header[15:14] = config_word[3] ? 2'd2 : 2'd0;
    header[16] = config_word[3];
    header[19:17] = 3'd7;
    header[22:20] = 3'd1;
    return header;
  endfunction

endpackage

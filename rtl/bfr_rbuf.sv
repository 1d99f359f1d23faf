// ----------------------------------------------------------------------------
// bfr_rbuf.sv  Report buffers, one 256x64 SRAM per user
// ----------------------------------------------------------------------------
module bfr_rbuf (
  input  logic        clk,

  input  logic        wr_en,
  input  logic [2:0]  wr_user,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic [2:0]  rd_user,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_valid
);

  localparam int USERS = 8;

  logic [63:0]      sram_rdata [USERS];
  logic [63:0]      capture    [USERS];
  logic             read_issued;
  logic [2:0]       read_user;
  logic [USERS-1:0] select;
  logic             select_valid;
  logic [63:0]      selected;

  // Banks with their channel capture registers
  for (genvar u = 0; u < USERS; u++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = wr_en && (wr_user == 3'(u));
    assign read_hit  = rd_en && (rd_user == 3'(u));

    bfr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (write_hit || read_hit),
      .we    (write_hit),
      .addr  (write_hit ? wr_addr : rd_addr),
      .wdata (wr_data),
      .rdata (sram_rdata[u])
    );

    always_ff @(posedge clk) begin
      capture[u] <= sram_rdata[u];
    end
  end

  // One-hot bank select, aligned with the capture registers
  always_ff @(posedge clk) begin
    read_issued  <= rd_en;
    read_user    <= rd_user;
    select_valid <= read_issued;
    for (int u = 0; u < USERS; u++) begin
      select[u] <= read_issued && (read_user == 3'(u));
    end
  end

  // AND-OR bank select
  always_comb begin
    selected = '0;
    for (int u = 0; u < USERS; u++) begin
      selected = selected | (capture[u] & {64{select[u]}});
    end
  end

  always_ff @(posedge clk) begin
    rd_data  <= selected;
    rd_valid <= select_valid;
  end

endmodule

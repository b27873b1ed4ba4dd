// ==================================================================
// kvp_wbuf.sv    Ping-pong weight buffer of one slice
// ==================================================================

module kvp_wbuf (
  input  logic                  clk,
  input  logic                  scan_en,

  // Weight lane
  input  logic                  wgt_valid,
  input  logic [63:0]           wgt_data,

  // Half controls
  input  logic [1:0]            buffer_ce,
  input  logic [1:0]            buffer_we,
  input  logic [1:0][7:0]       buffer_addr,

  // Read word for the shadow registers
  input  logic                  load_half,
  output logic [63:0]           load_word
);

  logic [63:0]        write_data;
  logic [1:0][63:0]   read_data;

  always_ff @(posedge clk) begin
    if (wgt_valid) begin
      write_data <= wgt_data;
    end
  end

  // ------------------------------------------------------------------
  // Halves
  // ------------------------------------------------------------------

  kvp_sram_256x64 u_half_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_ce[0]),
    .we      (buffer_we[0]),
    .addr    (buffer_addr[0]),
    .wdata   (write_data),
    .rdata   (read_data[0])
  );

  kvp_sram_256x64 u_half_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_ce[1]),
    .we      (buffer_we[1]),
    .addr    (buffer_addr[1]),
    .wdata   (write_data),
    .rdata   (read_data[1])
  );

  assign load_word = read_data[load_half];

endmodule

// ==================================================================
// kvp_sram_128x64.sv    128 x 64 single-port SRAM with registered read
// ==================================================================

module kvp_sram_128x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [6:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic          macro_clk;
  logic          read_pending;
  logic [63:0]   macro_rdata;

  // Macro and clock gate
  kvp_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule

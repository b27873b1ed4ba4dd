// ==================================================================
// kvp_rf_64x64.sv    64 x 64 two-port register file, registered read
// ==================================================================

module kvp_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,

  // Read port
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // Write port
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic        read_clk;
  logic        write_clk;
  logic        read_pending;
  logic [63:0] macro_rdata;

  // Macro and clock gates
  kvp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  kvp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rdata)
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_pending <= ren;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule

// ==================================================================
// fakeram7_128x64.sv    Behavioural model of the 128 x 64 SRAM macro
// ==================================================================

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // A write replaces the word, where the kit's own model ORs it into the
  // old contents. A write also reads, so rd_out shows the word before it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule

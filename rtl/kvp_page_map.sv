// ==================================================================
// kvp_page_map.sv    Logical to physical page table
// ==================================================================

module kvp_page_map
  import kvp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Lookup port a
  input  logic                        lk_a_valid,
  input  logic [LPAGE_W-1:0]          lk_a_lpage,
  output logic [PPAGE_W-1:0]          lk_a_ppage,
  output logic                        lk_a_mapped,

  // Lookup port b
  input  logic                        lk_b_valid,
  input  logic [LPAGE_W-1:0]          lk_b_lpage,
  output logic [PPAGE_W-1:0]          lk_b_ppage,
  output logic                        lk_b_mapped,

  // Register access, entry format {valid, ppage}
  input  logic                        map_write,
  input  logic [LPAGE_W-1:0]          map_index,
  input  logic [PPAGE_W:0]            map_wdata,
  output logic [PPAGE_W:0]            map_rdata
);

  logic [LPAGES-1:0]                  entry_valid;
  logic [LPAGES-1:0][PPAGE_W-1:0]     entry_ppage;

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------

  // rst_n is the top's first stage. The table keeps its own stages, in
  // step with the fourth stage of kvp_csr, so the reset of its 256 entry
  // bits starts beside them and only after the register port has closed.
  logic map_rst_second;
  logic map_rst_hold;
  logic map_rst_n;

  always_ff @(posedge clk) begin
    map_rst_second <= rst_n;
    map_rst_hold   <= map_rst_second;
    map_rst_n      <= map_rst_hold;
  end

  // ------------------------------------------------------------------
  // Table
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!map_rst_n) begin
      entry_valid <= '0;
      entry_ppage <= '0;
    end else if (map_write) begin
      entry_valid[map_index] <= map_wdata[PPAGE_W];
      entry_ppage[map_index] <= map_wdata[PPAGE_W-1:0];
    end
  end

  assign map_rdata = {entry_valid[map_index], entry_ppage[map_index]};

  // ------------------------------------------------------------------
  // Lookups
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!map_rst_n) begin
      lk_a_mapped <= 1'b0;
      lk_b_mapped <= 1'b0;
    end else begin
      if (lk_a_valid) begin
        lk_a_mapped <= entry_valid[lk_a_lpage];
      end
      if (lk_b_valid) begin
        lk_b_mapped <= entry_valid[lk_b_lpage];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lk_a_valid) begin
      lk_a_ppage <= entry_ppage[lk_a_lpage];
    end
    if (lk_b_valid) begin
      lk_b_ppage <= entry_ppage[lk_b_lpage];
    end
  end

endmodule

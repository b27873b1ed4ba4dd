// ==================================================================
// ICGx1_ASAP7_75t_R.sv    Behavioural model of the kit clock gate
// ==================================================================

// Function taken from the cell's Liberty statetable: the enable latch is
// transparent while CLK is low and holds ENA | SE, and GCLK is CLK & IQ.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

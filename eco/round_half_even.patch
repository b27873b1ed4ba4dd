# ==================================================================
# round_half_even.patch    ECO element rounding, half to even
# ==================================================================
--- a/rtl/kvp_quant_round.sv
+++ b/rtl/kvp_quant_round.sv
@@ -31,18 +31,21 @@
   end
 
   // ------------------------------------------------------------------
-  // Round half away from zero
+  // Round half to even
   // ------------------------------------------------------------------
 
   // The scale keeps every magnitude below 2^(shift+7), so the kept bits
-  // fit seven bits and only a round-up to 128 needs the clamp.
+  // fit seven bits and only a round-up to 128 needs the clamp. A tie
+  // (round bit set, no bit below it) rounds up only from an odd level.
   always_comb begin
     for (int column = 0; column < TILE_COLUMNS; column++) begin
       logic [MAGNITUDE_W:0] aligned;
+      logic                 sticky;
       logic [7:0]           rounded;
       logic [7:0]           level;
       aligned = {magnitude[column], 1'b0} >> shift;
-      rounded = {1'b0, aligned[7:1]} + 8'(aligned[0]);
+      sticky  = |({magnitude[column], 1'b0} & ~({(MAGNITUDE_W + 1){1'b1}} << shift));
+      rounded = {1'b0, aligned[7:1]} + 8'(aligned[0] & (sticky | aligned[1]));
       if (rounded[7]) begin
         level = 8'd127;
       end else begin

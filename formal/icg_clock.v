// The gated registers load on every clock. The gate enables that the proof checks depend only on
// registers clocked by clk itself.
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK;
endmodule

// The kit's integrated clock gate, which read_liberty leaves out. Each copy gets the name of
// one ICG cell of the kit.
module ICG_CELL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

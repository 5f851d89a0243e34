// Behaviour of the clock gate cell for the proof: enable latched while the clock is low
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
  reg enable;
  always @*
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

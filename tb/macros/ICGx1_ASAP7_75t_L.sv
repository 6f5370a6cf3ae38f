// the LVT flavour gates the clock exactly as the RVT one does
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule

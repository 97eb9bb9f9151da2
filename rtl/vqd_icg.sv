// Integrated clock gate with a scan test enable.
module vqd_icg (
  input  logic clk,
  input  logic en,
  input  logic se,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (en),
    .SE   (se),
    .GCLK (gclk)
  );

endmodule

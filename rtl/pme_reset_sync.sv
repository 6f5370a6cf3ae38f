module pme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first;
  logic second;

  // the first stage is the only kind of flop in the design with an asynchronous reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second <= first;
  end

  assign reset = !second;

endmodule

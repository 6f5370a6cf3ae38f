module pme_event_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule

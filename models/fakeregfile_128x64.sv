// Behavioural model of the 128x64 1R1W register-file macro.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [0:127];
  logic        write_now;
  logic [6:0]  write_addr_now;

  // READ PORT
  // A read and a write of one address on the same edge is undefined in the
  // macro. The model returns the inverted stored word there, so that a
  // missing forward shows as a wrong record in a two-state simulation.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (write_now && write_addr_now == raddr_in)
        rdata_out <= ~memory[raddr_in];
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

  assign write_now = wen_in;
  assign write_addr_now = waddr_in;

endmodule

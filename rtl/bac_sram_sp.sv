// Queue configuration bank: one 128x64 single-port macro.
module bac_sram_sp (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule

// Port control of the four queue configuration banks.
module bac_top_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lookup_valid,
  input  logic [3:0][6:0] lookup_row,
  input  logic [3:0]      access_bank,
  input  logic [6:0]      access_row,
  input  logic            access_write,
  input  logic [63:0]     access_data,
  output logic [3:0]      bank_enable,
  output logic [3:0]      bank_write,
  output logic [3:0][6:0] bank_address,
  output logic [63:0]     bank_write_data,
  output logic            init_done
);

  logic [6:0] init_row_q;
  logic       init_done_q;
  logic       init_active;

  // INITIALIZATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row_q <= '0;
      init_done_q <= 1'b0;
    end
    else if (!init_done_q) begin
      init_row_q <= init_row_q + 7'd1;
      if (init_row_q == 7'd127)
        init_done_q <= 1'b1;
    end
  end

  assign init_active = rst_n && !init_done_q;
  assign init_done = init_done_q;

  // BANK PORTS
  // A register access owns its bank for the cycle, and the steering issues
  // no enqueue to that slice then.
  for (genvar bank = 0; bank < 4; bank++) begin : bank_port
    assign bank_enable[bank] = init_active || access_bank[bank] || lookup_valid[bank];
    assign bank_write[bank] = init_active || (access_bank[bank] && access_write);
    assign bank_address[bank] = init_active ? init_row_q : access_bank[bank] ? access_row : lookup_row[bank];
  end

  assign bank_write_data = init_active ? '0 : access_data;

endmodule

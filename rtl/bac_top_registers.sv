// Register port, register file and indirect access to the configuration banks.
module bac_top_registers #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         clk,
  input  logic                         register_clk,
  input  logic                         rst_n,
  input  logic                         pin_rst_n,
  input  logic                         reg_req,
  input  logic                         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  reg_addr,    // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,
  input  logic                         operational,
  input  logic                         config_init_done,
  input  logic [31:0]                  now,
  input  logic [31:0]                  ecc_corrected_count,
  input  logic [31:0]                  ecc_uncorrectable_count,
  input  logic [31:0]                  deq_error_count,
  input  logic [19:0]                  shared_used,
  input  logic [NUM_CLASSES-1:0][19:0] class_used,
  input  logic [NUM_CLASSES-1:0][31:0] class_drops,
  input  logic [NUM_CLASSES-1:0][31:0] class_spills,
  input  logic [3:0][23:0]             bucket_tokens,
  input  logic [3:0][15:0]             bucket_credits,
  input  logic [3:0][63:0]             config_read_data,
  output logic [3:0]                   access_bank,
  output logic [6:0]                   access_row,
  output logic                         access_write,
  output logic [63:0]                  access_data,
  output logic [3:0]                   tick_shift,
  output logic                         park_enable,
  output logic [7:0]                   ecc_inject,
  output logic [19:0]                  shared_limit,
  output logic [NUM_CLASSES-1:0][19:0] class_limit,
  output logic [NUM_CLASSES-1:0][3:0]  class_age_exponent,
  output logic [3:0][15:0]             bucket_rate,
  output logic [3:0][15:0]             bucket_depth,
  output logic                         register_seen,
  output logic                         register_busy,
  output logic                         register_config
);

  // ADDRESSES (word index, byte address / 4)
  localparam logic [9:0] ADDRESS_ID                = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL           = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS            = 10'h002;
  localparam logic [9:0] ADDRESS_ECC_INJECT        = 10'h003;
  localparam logic [9:0] ADDRESS_TIME              = 10'h004;
  localparam logic [9:0] ADDRESS_ECC_CORRECTED     = 10'h005;
  localparam logic [9:0] ADDRESS_ECC_UNCORRECTABLE = 10'h006;
  localparam logic [9:0] ADDRESS_DEQ_ERRORS        = 10'h007;
  localparam logic [9:0] ADDRESS_CFG_INDEX         = 10'h008;
  localparam logic [9:0] ADDRESS_CFG_DATA_LO       = 10'h009;
  localparam logic [9:0] ADDRESS_CFG_DATA_HI       = 10'h00A;
  localparam logic [9:0] ADDRESS_CFG_COMMAND       = 10'h00B;
  localparam logic [9:0] ADDRESS_SHARED_LIMIT      = 10'h00C;
  localparam logic [9:0] ADDRESS_SHARED_USED       = 10'h00D;
  localparam logic [9:0] ADDRESS_CLASS_BASE        = 10'h040;
  localparam logic [9:0] ADDRESS_COUNTER_BASE      = 10'h080;
  localparam logic [9:0] ADDRESS_BUCKET_BASE       = 10'h0C0;

  localparam logic [31:0] BLOCK_ID = 32'h42414301;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_INIT,
    CONFIG_ACCESS,
    CONFIG_DONE,
    ACKNOWLEDGE,
    SETTLE
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        seen_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [3:0]  access_bank_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  logic [3:0]                   tick_shift_q;
  logic                         park_enable_q;
  logic [7:0]                   ecc_inject_q;
  logic [8:0]                   config_index_q;
  logic [31:0]                  config_low_q;
  logic [31:0]                  config_high_q;
  logic                         config_rejected_q;
  logic [19:0]                  shared_limit_q;
  logic [NUM_CLASSES-1:0][19:0] class_limit_q;
  logic [NUM_CLASSES-1:0][3:0]  class_age_q;
  logic [3:0][15:0]             bucket_rate_q;
  logic [3:0][15:0]             bucket_depth_q;

  logic [63:0] config_word;
  logic        is_command;
  logic        command_read;
  logic        command_write;
  logic        classes_legal;
  logic        command_starts;
  logic        register_write;

  // REQUEST CAPTURE
  // On the ungated clock, so that a request can open the register gate.
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n)
      seen_q <= 1'b0;
    else
      seen_q <= reg_req;
  end

  // COMMAND DECODE
  assign is_command = address_q == ADDRESS_CFG_COMMAND;
  assign command_read = write_q && wdata_q == 32'd1;
  assign command_write = write_q && wdata_q == 32'd2;

  always_comb begin
    classes_legal = 1'b1;
    for (int entry = 0; entry < 8; entry++) begin
      if (access_data[8*entry +: 4] >= 4'(NUM_CLASSES))
        classes_legal = 1'b0;
    end
  end

  assign command_starts = is_command && config_init_done && (command_read || (command_write && classes_legal));
  assign register_write = state_q == DECODE && write_q && !is_command;

  // ACCESS SEQUENCE
  // SETTLE skips the request sample taken in the cycle of reg_ack, which
  // still belongs to the access just ended.
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:
        if (seen_q)
          state_next = DECODE;
      DECODE:
        if (is_command && !config_init_done)
          state_next = WAIT_INIT;
        else if (command_starts)
          state_next = CONFIG_ACCESS;
        else
          state_next = ACKNOWLEDGE;
      WAIT_INIT:
        if (config_init_done)
          state_next = DECODE;
      CONFIG_ACCESS:
        state_next = CONFIG_DONE;
      CONFIG_DONE:
        state_next = ACKNOWLEDGE;
      ACKNOWLEDGE:
        state_next = SETTLE;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge register_clk) begin
    if (!rst_n)
      state_q <= IDLE;
    else
      state_q <= state_next;
  end

  always_ff @(posedge register_clk) begin
    if (state_q == IDLE) begin
      address_q <= reg_addr[11:2];
      write_q <= reg_write;
      wdata_q <= reg_wdata;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge register_clk) begin
    if (!rst_n || !pin_rst_n)
      ack_q <= 1'b0;
    else
      ack_q <= state_next == ACKNOWLEDGE;
  end

  always_ff @(posedge register_clk) begin
    if (!rst_n)
      rdata_q <= '0;
    else if (state_q == DECODE && state_next == ACKNOWLEDGE)
      rdata_q <= write_q ? '0 : read_value;
    else if (state_q == CONFIG_DONE)
      rdata_q <= '0;
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // READ MUX
  always_comb begin
    read_value = '0;
    case (address_q)
      ADDRESS_ID:                read_value = BLOCK_ID;
      ADDRESS_CONTROL:           read_value = {23'd0, park_enable_q, 4'd0, tick_shift_q};
      ADDRESS_STATUS:            read_value = {20'd0, 4'(NUM_CLASSES), 7'd0, operational};
      ADDRESS_ECC_INJECT:        read_value = {24'd0, ecc_inject_q};
      ADDRESS_TIME:              read_value = now;
      ADDRESS_ECC_CORRECTED:     read_value = ecc_corrected_count;
      ADDRESS_ECC_UNCORRECTABLE: read_value = ecc_uncorrectable_count;
      ADDRESS_DEQ_ERRORS:        read_value = deq_error_count;
      ADDRESS_CFG_INDEX:         read_value = {23'd0, config_index_q};
      ADDRESS_CFG_DATA_LO:       read_value = config_low_q;
      ADDRESS_CFG_DATA_HI:       read_value = config_high_q;
      ADDRESS_CFG_COMMAND:       read_value = {23'd0, config_rejected_q, 8'd0};
      ADDRESS_SHARED_LIMIT:      read_value = {12'd0, shared_limit_q};
      ADDRESS_SHARED_USED:       read_value = {12'd0, shared_used};
      default:                   read_value = '0;
    endcase
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (address_q == ADDRESS_CLASS_BASE + 10'(4 * class_index))
        read_value = {12'd0, class_limit_q[class_index]};
      if (address_q == ADDRESS_CLASS_BASE + 10'(4 * class_index + 1))
        read_value = {12'd0, class_used[class_index]};
      if (address_q == ADDRESS_CLASS_BASE + 10'(4 * class_index + 2))
        read_value = {28'd0, class_age_q[class_index]};
      if (address_q == ADDRESS_COUNTER_BASE + 10'(2 * class_index))
        read_value = class_drops[class_index];
      if (address_q == ADDRESS_COUNTER_BASE + 10'(2 * class_index + 1))
        read_value = class_spills[class_index];
    end
    for (int bucket = 0; bucket < 4; bucket++) begin
      if (address_q == ADDRESS_BUCKET_BASE + 10'(4 * bucket))
        read_value = {16'd0, bucket_rate_q[bucket]};
      if (address_q == ADDRESS_BUCKET_BASE + 10'(4 * bucket + 1))
        read_value = {16'd0, bucket_depth_q[bucket]};
      if (address_q == ADDRESS_BUCKET_BASE + 10'(4 * bucket + 2))
        read_value = 32'(signed'(bucket_tokens[bucket]));
      if (address_q == ADDRESS_BUCKET_BASE + 10'(4 * bucket + 3))
        read_value = {16'd0, bucket_credits[bucket]};
    end
  end

  // CONTROL AND CONFIGURATION REGISTERS
  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      tick_shift_q <= 4'd4;
      park_enable_q <= 1'b1;
      ecc_inject_q <= '0;
      config_index_q <= '0;
      shared_limit_q <= 20'hFFFFF;
    end
    else if (register_write) begin
      case (address_q)
        ADDRESS_CONTROL: begin
          tick_shift_q <= wdata_q[3:0];
          park_enable_q <= wdata_q[8];
        end
        ADDRESS_ECC_INJECT:
          ecc_inject_q <= wdata_q[7:0];
        ADDRESS_CFG_INDEX:
          config_index_q <= wdata_q[8:0];
        ADDRESS_SHARED_LIMIT:
          shared_limit_q <= wdata_q[19:0];
        default: ;
      endcase
    end
  end

  // The data registers take a register write, or the word of a read command
  // one cycle after the bank access.
  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      config_low_q <= '0;
      config_high_q <= '0;
    end
    else if (state_q == CONFIG_DONE && !command_write) begin
      config_low_q <= config_word[31:0];
      config_high_q <= config_word[63:32];
    end
    else if (register_write && address_q == ADDRESS_CFG_DATA_LO)
      config_low_q <= wdata_q;
    else if (register_write && address_q == ADDRESS_CFG_DATA_HI)
      config_high_q <= wdata_q;
  end

  assign config_word = config_read_data[config_index_q[8:7]];

  // A read command or an accepted write clears the rejection flag.
  always_ff @(posedge register_clk) begin
    if (!rst_n)
      config_rejected_q <= 1'b0;
    else if (state_q == DECODE && is_command && config_init_done && (command_read || command_write))
      config_rejected_q <= command_write && !classes_legal;
  end

  // CLASS REGISTERS
  always_ff @(posedge register_clk) begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (!rst_n) begin
        class_limit_q[class_index] <= 20'hFFFFF;
        class_age_q[class_index] <= 4'd15;
      end
      else if (register_write) begin
        if (address_q == ADDRESS_CLASS_BASE + 10'(4 * class_index))
          class_limit_q[class_index] <= wdata_q[19:0];
        if (address_q == ADDRESS_CLASS_BASE + 10'(4 * class_index + 2))
          class_age_q[class_index] <= wdata_q[3:0];
      end
    end
  end

  // BUCKET REGISTERS
  always_ff @(posedge register_clk) begin
    for (int bucket = 0; bucket < 4; bucket++) begin
      if (!rst_n) begin
        bucket_rate_q[bucket] <= '0;
        bucket_depth_q[bucket] <= '0;
      end
      else if (register_write) begin
        if (address_q == ADDRESS_BUCKET_BASE + 10'(4 * bucket))
          bucket_rate_q[bucket] <= wdata_q[15:0];
        if (address_q == ADDRESS_BUCKET_BASE + 10'(4 * bucket + 1))
          bucket_depth_q[bucket] <= wdata_q[15:0];
      end
    end
  end

  // CONFIGURATION BANK ACCESS
  // One flop per bank, so that the enqueue steering sees the access without
  // decoding the state.
  always_ff @(posedge register_clk) begin
    if (!rst_n)
      access_bank_q <= '0;
    else if (state_next == CONFIG_ACCESS)
      access_bank_q <= 4'b0001 << config_index_q[8:7];
    else
      access_bank_q <= '0;
  end

  assign access_bank = access_bank_q;
  assign access_row = config_index_q[6:0];
  assign access_write = command_write;
  assign access_data = {config_high_q, config_low_q};

  // OUTPUTS
  assign tick_shift = tick_shift_q;
  assign park_enable = park_enable_q;
  assign ecc_inject = ecc_inject_q;
  assign shared_limit = shared_limit_q;
  assign class_limit = class_limit_q;
  assign class_age_exponent = class_age_q;
  assign bucket_rate = bucket_rate_q;
  assign bucket_depth = bucket_depth_q;
  assign register_seen = seen_q;
  assign register_busy = state_q != IDLE;
  assign register_config = state_q == DECODE;

endmodule

module iommu_regs
  import iommu_pkg::*;
(
  input  logic         apb_pclk,
  input  logic         apb_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         translate_enable,
  output logic         key_check_enable,
  output logic [45:0]  key_base,
  output logic         cmd_valid,
  output logic [3:0]   cmd_opcode,
  output logic [7:0]   cmd_function,
  output logic [51:0]  cmd_page,
  output logic [124:0] cmd_ctx_data,
  input  logic         cmd_done,
  input  logic [124:0] cmd_ctx_rdata,
  input  logic         core_ready,
  input  logic         fault_valid,
  input  logic [7:0]   fault_function,
  input  logic [9:0]   fault_tag,
  input  logic [3:0]   fault_code,
  input  logic         fault_write,
  input  logic [63:0]  fault_address
);

  localparam int CONTEXT_W = 125;
  localparam int KEY_BASE_W = ABSOLUTE_W - 3;
  localparam int COMMAND_W = 4 + FUNCTION_W + PAGE_W + CONTEXT_W;
  localparam int RECORD_W = FUNCTION_W + TAG_W + FAULT_W + 1 + ADDRESS_W;
  localparam int FAULT_WORD_W = RECORD_W + 2;

  // apb side state
  logic                    control_translate;
  logic                    control_key_check;
  logic [ABSOLUTE_W-1:3]   key_base_staging;
  logic                    key_base_dirty;
  logic [CONTEXT_W-1:0]    ctx_data;
  logic [3:0]              command_opcode;
  logic [7:0]              command_function;
  logic [63:0]             command_address;
  logic                    response_pending;
  logic                    response_ok;
  logic                    log_valid;
  logic                    log_overflow;
  logic [RECORD_W-1:0]     log_record;
  logic                    core_ready_sync;

  // crossing signals
  logic                    key_req;
  logic                    key_ack;
  logic [KEY_BASE_W-1:0]   key_held;
  logic                    key_tx_ready;
  logic                    key_tx_cancelled;
  logic                    key_rx_ready;
  logic                    command_req;
  logic                    command_ack;
  logic [COMMAND_W-1:0]    command_held;
  logic [COMMAND_W-1:0]    command_word;
  logic                    command_tx_ready;
  logic                    command_tx_done;
  logic                    command_rx_ready;
  logic                    command_arrived;
  logic                    fault_req;
  logic                    fault_ack;
  logic [FAULT_WORD_W-1:0] fault_held;
  logic [FAULT_WORD_W-1:0] fault_word;
  logic                    fault_tx_ready;
  logic                    fault_rx_ready;
  logic                    fault_arrived;
  logic                    apb_ready_sync;

  // core side state
  logic [CONTEXT_W-1:0]    core_response;
  logic                    core_response_ok;
  logic                    core_side_ready;
  logic                    fault_missed;

  // apb transfer decode
  logic        transfer;
  logic        write_access;
  logic        read_access;
  logic [31:0] strobe_mask;
  logic [31:0] read_value;

  // an access phase left without apb_pready by a reset is served late
  assign transfer = apb_psel && (!apb_penable || !apb_pready);
  assign write_access = transfer && apb_pwrite;
  assign read_access = transfer && !apb_pwrite;

  assign strobe_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  // address decode
  logic select_control;
  logic select_status;
  logic select_key_base_lo;
  logic select_key_base_hi;
  logic select_ctx_data0;
  logic select_ctx_data1;
  logic select_ctx_data2;
  logic select_ctx_data3;
  logic select_command;
  logic select_cmd_addr_lo;
  logic select_cmd_addr_hi;
  logic select_fault_info;
  logic select_fault_addr_lo;
  logic select_fault_addr_hi;
  logic select_fault_clear;

  assign select_control = apb_paddr == REG_CONTROL;
  assign select_status = apb_paddr == REG_STATUS;
  assign select_key_base_lo = apb_paddr == REG_KEY_BASE_LO;
  assign select_key_base_hi = apb_paddr == REG_KEY_BASE_HI;
  assign select_ctx_data0 = apb_paddr == REG_CTX_DATA0;
  assign select_ctx_data1 = apb_paddr == REG_CTX_DATA1;
  assign select_ctx_data2 = apb_paddr == REG_CTX_DATA2;
  assign select_ctx_data3 = apb_paddr == REG_CTX_DATA3;
  assign select_command = apb_paddr == REG_COMMAND;
  assign select_cmd_addr_lo = apb_paddr == REG_CMD_ADDR_LO;
  assign select_cmd_addr_hi = apb_paddr == REG_CMD_ADDR_HI;
  assign select_fault_info = apb_paddr == REG_FAULT_INFO;
  assign select_fault_addr_lo = apb_paddr == REG_FAULT_ADDR_LO;
  assign select_fault_addr_hi = apb_paddr == REG_FAULT_ADDR_HI;
  assign select_fault_clear = apb_paddr == REG_FAULT_CLEAR;

  // write data merged with the byte strobes
  logic [1:0]  merged_control;
  logic [31:3] merged_key_base_lo;
  logic [13:0] merged_key_base_hi;
  logic [31:0] merged_ctx_data0;
  logic [31:0] merged_ctx_data1;
  logic [31:0] merged_ctx_data2;
  logic [28:0] merged_ctx_data3;
  logic [3:0]  merged_opcode;
  logic [7:0]  merged_function;
  logic [31:0] merged_cmd_addr_lo;
  logic [31:0] merged_cmd_addr_hi;

  assign merged_control = ({control_key_check, control_translate} & ~strobe_mask[1:0]) | (apb_pwdata[1:0] & strobe_mask[1:0]);
  assign merged_key_base_lo = (key_base_staging[31:3] & ~strobe_mask[31:3]) | (apb_pwdata[31:3] & strobe_mask[31:3]);
  assign merged_key_base_hi = (key_base_staging[45:32] & ~strobe_mask[13:0]) | (apb_pwdata[13:0] & strobe_mask[13:0]);
  assign merged_ctx_data0 = (ctx_data[31:0] & ~strobe_mask) | (apb_pwdata & strobe_mask);
  assign merged_ctx_data1 = (ctx_data[63:32] & ~strobe_mask) | (apb_pwdata & strobe_mask);
  assign merged_ctx_data2 = (ctx_data[95:64] & ~strobe_mask) | (apb_pwdata & strobe_mask);
  assign merged_ctx_data3 = (ctx_data[124:96] & ~strobe_mask[28:0]) | (apb_pwdata[28:0] & strobe_mask[28:0]);
  assign merged_opcode = (command_opcode & ~strobe_mask[3:0]) | (apb_pwdata[3:0] & strobe_mask[3:0]);
  assign merged_function = (command_function & ~strobe_mask[15:8]) | (apb_pwdata[15:8] & strobe_mask[15:8]);
  assign merged_cmd_addr_lo = (command_address[31:0] & ~strobe_mask) | (apb_pwdata & strobe_mask);
  assign merged_cmd_addr_hi = (command_address[63:32] & ~strobe_mask) | (apb_pwdata & strobe_mask);

  // command acceptance
  logic       command_busy;
  logic       opcode_legal;
  logic       command_write;
  logic       command_error;
  logic       command_accept;

  assign command_busy = !command_tx_ready || response_pending;
  assign opcode_legal = (merged_opcode >= COMMAND_CTX_WRITE) && (merged_opcode <= COMMAND_INV_ALL);
  assign command_write = write_access && select_command;
  assign command_error = !opcode_legal || command_busy || !core_ready_sync;
  assign command_accept = command_write && !command_error;

  // read mux
  assign read_value = ({32{select_control}} & {30'd0, control_key_check, control_translate})
                    | ({32{select_status}} & {28'd0, log_overflow, log_valid, command_busy, core_ready_sync})
                    | ({32{select_key_base_lo}} & {key_base_staging[31:3], 3'd0})
                    | ({32{select_key_base_hi}} & {18'd0, key_base_staging[45:32]})
                    | ({32{select_ctx_data0}} & ctx_data[31:0])
                    | ({32{select_ctx_data1}} & ctx_data[63:32])
                    | ({32{select_ctx_data2}} & ctx_data[95:64])
                    | ({32{select_ctx_data3}} & {3'd0, ctx_data[124:96]})
                    | ({32{select_command}} & {command_busy, 15'd0, command_function, 4'd0, command_opcode})
                    | ({32{select_cmd_addr_lo}} & command_address[31:0])
                    | ({32{select_cmd_addr_hi}} & command_address[63:32])
                    | ({32{select_fault_info}} & {9'd0, log_record[RECORD_W-1:ADDRESS_W]})
                    | ({32{select_fault_addr_lo}} & log_record[31:0])
                    | ({32{select_fault_addr_hi}} & log_record[63:32]);

  // apb response, one access phase per transfer
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= transfer;
      apb_pslverr <= command_write && command_error;
      if (transfer) begin
        apb_prdata <= read_access ? read_value : 32'd0;
      end
    end
  end

  // control and staging registers
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      control_translate <= 1'b0;
      control_key_check <= 1'b0;
      key_base_staging <= '0;
      command_address <= '0;
    end else begin
      if (write_access && select_control) begin
        control_translate <= merged_control[0];
        control_key_check <= merged_control[1];
      end
      if (write_access && select_key_base_lo) begin
        key_base_staging[31:3] <= merged_key_base_lo;
      end
      if (write_access && select_key_base_hi) begin
        key_base_staging[45:32] <= merged_key_base_hi;
      end
      if (write_access && select_cmd_addr_lo) begin
        command_address[31:0] <= merged_cmd_addr_lo;
      end
      if (write_access && select_cmd_addr_hi) begin
        command_address[63:32] <= merged_cmd_addr_hi;
      end
    end
  end

  // context staging, also loaded by a completed context read
  logic response_load;

  assign response_load = response_pending && response_ok && (command_opcode == COMMAND_CTX_READ);

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ctx_data <= '0;
    end else if (response_load) begin
      ctx_data <= core_response;
    end else begin
      if (write_access && select_ctx_data0) begin
        ctx_data[31:0] <= merged_ctx_data0;
      end
      if (write_access && select_ctx_data1) begin
        ctx_data[63:32] <= merged_ctx_data1;
      end
      if (write_access && select_ctx_data2) begin
        ctx_data[95:64] <= merged_ctx_data2;
      end
      if (write_access && select_ctx_data3) begin
        ctx_data[124:96] <= merged_ctx_data3;
      end
    end
  end

  // command issue and completion
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      command_opcode <= 4'd0;
      command_function <= 8'd0;
      response_pending <= 1'b0;
      response_ok <= 1'b0;
    end else begin
      if (command_accept) begin
        command_opcode <= merged_opcode;
        command_function <= merged_function;
      end
      response_pending <= command_tx_done;
      if (command_tx_done) begin
        response_ok <= core_response_ok;
      end
    end
  end

  // unused handshake outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  iommu_handshake_tx #(
    .WIDTH        (COMMAND_W),
    .SETTLE_CYCLES(2)
  ) command_tx (
    .clk      (apb_pclk),
    .rst_n    (apb_rst_n),
    .send     (command_accept),
    .send_data({merged_opcode, merged_function, command_address[ADDRESS_W-1:12], ctx_data}),
    .cancel   (!core_ready_sync),
    .ready    (command_tx_ready),
    .done     (command_tx_done),
    .cancelled(),
    .req      (command_req),
    .ack      (command_ack),
    .data     (command_held)
  );

  // key base, resent when a core reset cancels it
  logic key_send;

  assign key_send = key_tx_ready && key_base_dirty && core_ready_sync;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      key_base_dirty <= 1'b0;
    end else if ((write_access && select_key_base_hi) || key_tx_cancelled) begin
      key_base_dirty <= 1'b1;
    end else if (key_send) begin
      key_base_dirty <= 1'b0;
    end
  end

  iommu_handshake_tx #(
    .WIDTH        (KEY_BASE_W),
    .SETTLE_CYCLES(2)
  ) key_tx (
    .clk      (apb_pclk),
    .rst_n    (apb_rst_n),
    .send     (key_send),
    .send_data(key_base_staging),
    .cancel   (!core_ready_sync),
    .ready    (key_tx_ready),
    .done     (),
    .cancelled(key_tx_cancelled),
    .req      (key_req),
    .ack      (key_ack),
    .data     (key_held)
  );

  // fault log
  logic                  fault_clear;
  logic                  log_valid_kept;
  logic                  log_overflow_kept;
  logic                  word_missed;
  logic                  word_record_valid;
  logic [RECORD_W-1:0]   word_record;

  assign fault_clear = write_access && select_fault_clear;
  assign log_valid_kept = log_valid && !fault_clear;
  assign log_overflow_kept = log_overflow && !fault_clear;
  assign word_missed = fault_word[FAULT_WORD_W-1];
  assign word_record_valid = fault_word[FAULT_WORD_W-2];
  assign word_record = fault_word[RECORD_W-1:0];

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      log_valid <= 1'b0;
      log_overflow <= 1'b0;
      log_record <= '0;
    end else begin
      log_valid <= log_valid_kept || (fault_arrived && word_record_valid);
      log_overflow <= log_overflow_kept || (fault_arrived && (word_missed || (word_record_valid && log_valid_kept)));
      if (fault_arrived && word_record_valid && !log_valid_kept) begin
        log_record <= word_record;
      end
    end
  end

  iommu_handshake_rx #(
    .WIDTH        (FAULT_WORD_W),
    .SETTLE_CYCLES(2)
  ) fault_rx (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .req     (fault_req),
    .data    (fault_held),
    .ack     (fault_ack),
    .complete(1'b1),
    .ready   (fault_rx_ready),
    .arrived (fault_arrived),
    .holding (),
    .word    (fault_word)
  );

  // core state seen from the apb side; the synchronized core reset asserts
  // without a core_clk edge, so it clears the crossing's source at once
  iommu_sync core_ready_synchronizer (
    .clk     (apb_pclk),
    .rst_n   (apb_rst_n),
    .data_in (core_side_ready & core_rst_n),
    .data_out(core_ready_sync)
  );

  // control bits into the core
  iommu_sync translate_synchronizer (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (control_translate),
    .data_out(translate_enable)
  );

  iommu_sync key_check_synchronizer (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (control_key_check),
    .data_out(key_check_enable)
  );

  // key base into the core
  logic [KEY_BASE_W-1:0] key_word;

  iommu_handshake_rx #(
    .WIDTH        (KEY_BASE_W),
    .SETTLE_CYCLES(2),
    .ARRIVAL_PULSE(1'b0)
  ) key_rx (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .req     (key_req),
    .data    (key_held),
    .ack     (key_ack),
    .complete(1'b1),
    .ready   (key_rx_ready),
    .arrived (),
    .holding (),
    .word    (key_word)
  );

  assign key_base = {key_word, 3'd0};

  // commands into the core
  iommu_handshake_rx #(
    .WIDTH        (COMMAND_W),
    .SETTLE_CYCLES(2)
  ) command_rx (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .req     (command_req),
    .data    (command_held),
    .ack     (command_ack),
    .complete(cmd_done),
    .ready   (command_rx_ready),
    .arrived (command_arrived),
    .holding (cmd_valid),
    .word    (command_word)
  );

  assign cmd_opcode = command_word[COMMAND_W-1 -: 4];
  assign cmd_function = command_word[COMMAND_W-5 -: FUNCTION_W];
  assign cmd_page = command_word[CONTEXT_W +: PAGE_W];
  assign cmd_ctx_data = command_word[CONTEXT_W-1:0];

  // command response, held until the next command arrives
  always_ff @(posedge core_clk) begin
    if (cmd_valid && cmd_done) begin
      core_response <= cmd_ctx_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_response_ok <= 1'b0;
    end else if (command_arrived) begin
      core_response_ok <= 1'b0;
    end else if (cmd_valid && cmd_done) begin
      core_response_ok <= 1'b1;
    end
  end

  // core readiness for the apb side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_side_ready <= 1'b0;
    end else begin
      core_side_ready <= core_ready && key_rx_ready && command_rx_ready;
    end
  end

  iommu_sync apb_ready_synchronizer (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (fault_rx_ready),
    .data_out(apb_ready_sync)
  );

  // fault records out of the core
  logic fault_send;

  assign fault_send = fault_tx_ready && apb_ready_sync && (fault_valid || fault_missed);

  // faults that find the crossing busy are counted as one overflow
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fault_missed <= 1'b0;
    end else if (!apb_ready_sync || fault_send) begin
      fault_missed <= 1'b0;
    end else if (fault_valid) begin
      fault_missed <= 1'b1;
    end
  end

  // a request cut short by a core reset can still be taken by the apb side
  // up to three apb cycles later, so the core side waits 64 cycles first
  iommu_handshake_tx #(
    .WIDTH        (FAULT_WORD_W),
    .SETTLE_CYCLES(64)
  ) fault_tx (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .send     (fault_send),
    .send_data({fault_missed, fault_valid, fault_write, fault_code, fault_tag, fault_function, fault_address}),
    .cancel   (!apb_ready_sync),
    .ready    (fault_tx_ready),
    .done     (),
    .cancelled(),
    .req      (fault_req),
    .ack      (fault_ack),
    .data     (fault_held)
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule

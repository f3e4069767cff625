module iommu_ctx
  import iommu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // request read at lk
  input  logic                   rq_valid,
  input  logic [FUNCTION_W-1:0]  rq_function,
  input  logic                   lk_valid,
  input  logic [BOUND_W-1:0]     lk_region,
  input  logic                   translate_enable,

  // reset sweep
  input  logic                   sweep_active,
  input  logic [SET_W-1:0]       sweep_set,

  // walker context read
  input  logic                   ctx_read_grant,
  input  logic [FUNCTION_W-1:0]  ctx_read_function,
  input  logic [WALKER_ID_W-1:0] ctx_read_walker,
  output logic                   ctx_resp_valid,
  output logic [WALKER_ID_W-1:0] ctx_resp_walker,
  output logic [CTX_LIMIT_LSB+BOUND_W-1:0] ctx_resp_data,

  // register command
  input  logic                   command_grant,
  input  logic                   command_write,
  input  logic [FUNCTION_W-1:0]  command_function,
  input  logic [CTX_LIMIT_LSB+BOUND_W-1:0] command_data,

  // cmp stage
  output logic [FAULT_W-1:0]     cmp_ctx_fault
);

  logic                   chip_enable;
  logic                   write_enable;
  logic [SET_W-1:0]       address;
  logic [63:0]            write_word0;
  logic [63:0]            write_word1;
  logic [63:0]            read_word0;
  // bits 63:61 of word 1 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            read_word1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   walker_read;
  logic                   command_read;
  logic                   response_load;
  logic [WALKER_ID_W-1:0] walker_read_id;
  logic [CTX_LIMIT_LSB+BOUND_W-1:0] context_view;
  logic                   context_valid;
  logic [1:0]             table_type;
  logic [BOUND_W-1:0]     base;
  logic [BOUND_W-1:0]     limit;
  logic                   out_of_bounds;
  logic                   out_of_range;
  logic [FAULT_W-1:0]     fault;

  // macro port
  assign chip_enable = sweep_active | command_grant | ctx_read_grant | rq_valid;
  assign write_enable = sweep_active | (command_grant & command_write);

  always_comb begin
    if (sweep_active) begin
      address = sweep_set;
    end else if (command_grant) begin
      address = command_function;
    end else if (ctx_read_grant) begin
      address = ctx_read_function;
    end else begin
      address = rq_function;
    end
  end

  // word 0 has valid, type, origin and limit bits 26:0, word 1 has base and limit bits 43:27
  always_comb begin
    if (sweep_active) begin
      write_word0 = '0;
      write_word1 = '0;
    end else begin
      write_word0 = {command_data[CTX_LIMIT_LSB +: 27], command_data[CTX_BASE_LSB-1:0]};
      write_word1 = {3'b000, command_data[CTX_LIMIT_LSB + 27 +: 17], command_data[CTX_BASE_LSB +: BOUND_W]};
    end
  end

  iommu_sram_256x64 u_context0 (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_word0),
    .read_data   (read_word0)
  );

  iommu_sram_256x64 u_context1 (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_word1),
    .read_data   (read_word1)
  );

  assign context_view = {read_word1[60:44], read_word0[63:37], read_word1[43:0], read_word0[36:0]};

  // context checks for the request at lk
  assign context_valid = read_word0[CTX_VALID_BIT];
  assign table_type = read_word0[CTX_TYPE_LSB +: 2];
  assign base = read_word1[BOUND_W-1:0];
  assign limit = {read_word1[60:44], read_word0[63:37]};
  assign out_of_bounds = (lk_region < base) | (lk_region > limit);

  always_comb begin
    case (table_type)
      TABLE_SEGMENT: out_of_range = (lk_region[43:11] != '0);
      TABLE_REGION_THIRD: out_of_range = (lk_region[43:22] != '0);
      TABLE_REGION_SECOND: out_of_range = (lk_region[43:33] != '0);
      TABLE_REGION_FIRST: out_of_range = 1'b0;
      default: out_of_range = 1'b0;
    endcase
  end

  always_comb begin
    if (!translate_enable) begin
      fault = FAULT_TRANSLATION_DISABLED;
    end else if (!context_valid) begin
      fault = FAULT_CONTEXT_INVALID;
    end else if (out_of_bounds) begin
      fault = FAULT_BOUNDS;
    end else if (out_of_range) begin
      fault = FAULT_ADDRESS_RANGE;
    end else begin
      fault = FAULT_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      cmp_ctx_fault <= fault;
    end
  end

  // context read responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_read <= 1'b0;
      command_read <= 1'b0;
      ctx_resp_valid <= 1'b0;
    end else begin
      walker_read <= ctx_read_grant & ~sweep_active;
      command_read <= command_grant & ~command_write & ~sweep_active;
      ctx_resp_valid <= walker_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_read_grant) begin
      walker_read_id <= ctx_read_walker;
    end
  end

  assign response_load = walker_read | command_read;

  always_ff @(posedge clk) begin
    if (response_load) begin
      ctx_resp_data <= context_view;
      ctx_resp_walker <= walker_read_id;
    end
  end

endmodule

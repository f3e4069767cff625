module iommu_command
  import iommu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_ready,

  // command from the register block
  input  logic                  cmd_valid,
  input  logic [3:0]            cmd_opcode,
  input  logic [FUNCTION_W-1:0] cmd_function,
  input  logic [PAGE_W-1:0]     cmd_page,
  output logic                  cmd_done,

  // context access at lk
  output logic                  command_valid,
  output logic                  command_write,
  input  logic                  command_grant,

  // invalidation clears at lk
  output logic [1:0]            clear_demand,
  output logic [SET_W-1:0]      clear_set,
  output logic                  clear_write,
  input  logic                  clear_grant,
  output logic                  tlb_fill_block,

  // invalidation of the miss unit
  output logic                  inval_valid,
  output logic [1:0]            inval_scope,
  output logic [FUNCTION_W-1:0] inval_function,
  output logic [PAGE_W-1:0]     inval_page,
  input  logic                  inval_busy,

  // pipeline drain before the invalidation
  output logic                  admission_block,
  input  logic                  req_ready,
  input  logic                  rq_valid,
  input  logic                  lk_valid,
  input  logic                  cmp_valid,
  input  logic                  kr_request_valid,
  input  logic                  kc_park,

  // completion barrier
  input  logic [3:0]            out_count,
  input  logic [3:0]            cpl_count,
  input  logic                  out_pop_seen,
  input  logic                  cpl_pop_seen
);

  typedef enum logic [3:0] {
    IDLE,
    CONTEXT,
    CONTEXT_READ,
    DRAIN,
    CLEAR,
    WAIT,
    SETTLE,
    BARRIER,
    RELEASE
  } state_t;

  state_t     state;
  logic [9:0] clear_left;
  logic [SET_W-1:0] clear_counter;
  logic       clear_phase;
  logic [1:0] settle_count;
  logic [3:0] out_ahead;
  logic [3:0] cpl_ahead;
  logic [3:0] out_left;
  logic [3:0] cpl_left;
  logic       pipeline_empty;
  logic       start;
  logic       is_context;
  logic       is_invalidation;

  assign start = (state == IDLE) & cmd_valid & core_ready;
  assign is_context = (cmd_opcode == COMMAND_CTX_WRITE) | (cmd_opcode == COMMAND_CTX_READ);
  assign is_invalidation = (cmd_opcode == COMMAND_INV_PAGE) | (cmd_opcode == COMMAND_INV_FUNCTION) | (cmd_opcode == COMMAND_INV_ALL);

  // command fields held for the miss unit
  always_ff @(posedge clk) begin
    if (start) begin
      inval_function <= cmd_function;
      inval_page <= cmd_page;
      command_write <= (cmd_opcode == COMMAND_CTX_WRITE);
      if (cmd_opcode == COMMAND_INV_PAGE) begin
        inval_scope <= SCOPE_PAGE;
      end else if (cmd_opcode == COMMAND_INV_FUNCTION) begin
        inval_scope <= SCOPE_FUNCTION;
      end else begin
        inval_scope <= SCOPE_ALL;
      end
    end
  end

  // requests accepted before the invalidation either leave through the output
  // buffers or park before it is sent, so the miss unit can track the parked ones
  assign pipeline_empty = ~req_ready & ~rq_valid & ~lk_valid & ~cmp_valid & ~kr_request_valid & ~kc_park;

  // a departure of a younger request, once the older ones have left, leaves the count at zero
  assign out_left = (out_ahead == '0) ? '0 : out_ahead - 4'(out_pop_seen);
  assign cpl_left = (cpl_ahead == '0) ? '0 : cpl_ahead - 4'(cpl_pop_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_done <= 1'b0;
      inval_valid <= 1'b0;
      clear_left <= '0;
      clear_counter <= '0;
      clear_phase <= 1'b0;
      settle_count <= '0;
      out_ahead <= '0;
      cpl_ahead <= '0;
    end else begin
      cmd_done <= 1'b0;
      inval_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (is_context) begin
              state <= CONTEXT;
            end else if (is_invalidation) begin
              state <= DRAIN;
            end else begin
              cmd_done <= 1'b1;
              state <= RELEASE;
            end
          end
        end
        CONTEXT: begin
          if (command_grant) begin
            if (command_write) begin
              cmd_done <= 1'b1;
              state <= RELEASE;
            end else begin
              state <= CONTEXT_READ;
            end
          end
        end
        CONTEXT_READ: begin
          // read data is registered at this edge, together with cmd_done
          cmd_done <= 1'b1;
          state <= RELEASE;
        end
        DRAIN: begin
          if (pipeline_empty) begin
            inval_valid <= 1'b1;
            clear_counter <= '0;
            clear_phase <= 1'b0;
            if (inval_scope == SCOPE_PAGE) begin
              clear_left <= 10'd2;
            end else if (inval_scope == SCOPE_FUNCTION) begin
              clear_left <= 10'd512;
            end else begin
              clear_left <= 10'd256;
            end
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (clear_grant) begin
            clear_phase <= ~clear_write;
            if (clear_write) begin
              clear_counter <= clear_counter + 1'b1;
            end
            clear_left <= clear_left - 1'b1;
            if (clear_left == 10'd1) begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (!inval_busy) begin
            settle_count <= 2'd2;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          // let a replay that freed the last tracked entry reach the output buffers
          if (settle_count == 2'd0) begin
            out_ahead <= out_count;
            cpl_ahead <= cpl_count;
            state <= BARRIER;
          end else begin
            settle_count <= settle_count - 1'b1;
          end
        end
        BARRIER: begin
          out_ahead <= out_left;
          cpl_ahead <= cpl_left;
          if (out_left == '0 && cpl_left == '0) begin
            cmd_done <= 1'b1;
            state <= RELEASE;
          end
        end
        default: begin
          if (!cmd_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign command_valid = (state == CONTEXT);
  // no request is accepted from the drain until the clear has ended
  assign admission_block = (state == DRAIN) | (state == CLEAR);
  assign tlb_fill_block = (state == CLEAR);

  always_comb begin
    if (state != CLEAR) begin
      clear_demand = 2'd0;
    end else if (clear_left == 10'd1) begin
      clear_demand = 2'd1;
    end else begin
      clear_demand = 2'd2;
    end
  end

  assign clear_set = (inval_scope == SCOPE_PAGE) ? (inval_page[SET_W-1:0] ^ inval_function) : clear_counter;

  // a page or function scope reads each set and then clears the matching ways
  assign clear_write = (inval_scope == SCOPE_ALL) | clear_phase;

endmodule

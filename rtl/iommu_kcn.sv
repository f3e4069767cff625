module iommu_kcn
  import iommu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_ready,

  // notice channel
  input  logic               kcn_valid,
  input  logic [FRAME_W-1:0] kcn_frame,
  input  logic [KEY_W-1:0]   kcn_key,
  output logic               kcn_ready,

  // notice through the pipeline
  output logic               notice_pending,
  output logic [FRAME_W-1:0] notice_frame,
  output logic [KEY_W-1:0]   notice_key,
  input  logic               notice_grant,
  input  logic               kc_notice,

  // requests checked before the notice
  input  logic [3:0]         out_count,
  input  logic [3:0]         cpl_count,
  input  logic               out_pop_seen,
  input  logic               cpl_pop_seen
);

  typedef enum logic [2:0] {
    IDLE,
    HELD,
    APPLY,
    DRAIN,
    READY
  } state_t;

  state_t     state;
  logic [3:0] out_ahead;
  logic [3:0] cpl_ahead;
  logic [3:0] out_left;
  logic [3:0] cpl_left;
  logic       capture;

  // data is taken while kcn_valid is high and kcn_ready still low
  assign capture = (state == IDLE) & core_ready & kcn_valid;

  always_ff @(posedge clk) begin
    if (capture) begin
      notice_frame <= kcn_frame;
      notice_key <= kcn_key;
    end
  end

  // a departure of a younger request, once the older ones have left, leaves the count at zero
  assign out_left = (out_ahead == '0) ? '0 : out_ahead - 4'(out_pop_seen);
  assign cpl_left = (cpl_ahead == '0) ? '0 : cpl_ahead - 4'(cpl_pop_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      kcn_ready <= 1'b0;
      out_ahead <= '0;
      cpl_ahead <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= HELD;
          end
        end
        HELD: begin
          if (notice_grant) begin
            state <= APPLY;
          end
        end
        APPLY: begin
          // completions queued when the notice reaches kc were checked with the old key
          if (kc_notice) begin
            out_ahead <= out_count;
            cpl_ahead <= cpl_count;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          out_ahead <= out_left;
          cpl_ahead <= cpl_left;
          if (out_left == '0 && cpl_left == '0) begin
            kcn_ready <= 1'b1;
            state <= READY;
          end
        end
        default: begin
          kcn_ready <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  assign notice_pending = (state == HELD);

endmodule

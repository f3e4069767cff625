module iommu_handshake_tx #(
  parameter int WIDTH = 32,
  parameter int SETTLE_CYCLES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  input  logic             cancel,
  output logic             ready,
  output logic             done,
  output logic             cancelled,
  output logic             req,
  input  logic             ack,
  output logic [WIDTH-1:0] data
);

  localparam int COUNT_W = $clog2(SETTLE_CYCLES + 1);
  localparam logic [COUNT_W-1:0] SETTLE_LOAD = COUNT_W'(SETTLE_CYCLES);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic [COUNT_W-1:0] settle_count;
  logic ack_sync;

  iommu_sync ack_synchronizer (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (ack),
    .data_out(ack_sync)
  );

  // after reset or a cancel, ack must be seen low for SETTLE_CYCLES in a row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= SETTLE_LOAD;
      req <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (ack_sync) begin
            settle_count <= SETTLE_LOAD;
          end else if (settle_count == '0) begin
            state <= IDLE;
          end else begin
            settle_count <= settle_count - 1'b1;
          end
        end
        IDLE: begin
          if (send) begin
            req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            req <= 1'b0;
            state <= RELEASE;
          end else if (cancel) begin
            req <= 1'b0;
            settle_count <= SETTLE_LOAD;
            state <= SETTLE;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // held data
  always_ff @(posedge clk) begin
    if (ready && send) begin
      data <= send_data;
    end
  end

  assign ready = state == IDLE;
  assign done = (state == RELEASE) && !ack_sync;
  assign cancelled = (state == REQUEST) && !ack_sync && cancel;

endmodule

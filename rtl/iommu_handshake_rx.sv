module iommu_handshake_rx #(
  parameter int WIDTH = 32,
  parameter int SETTLE_CYCLES = 2,
  parameter bit ARRIVAL_PULSE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic [WIDTH-1:0] data,
  output logic             ack,
  input  logic             complete,
  output logic             ready,
  output logic             arrived,
  output logic             holding,
  output logic [WIDTH-1:0] word
);

  localparam int COUNT_W = $clog2(SETTLE_CYCLES + 1);
  localparam logic [COUNT_W-1:0] SETTLE_LOAD = COUNT_W'(SETTLE_CYCLES);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    BUSY
  } state_t;

  state_t state;
  logic [COUNT_W-1:0] settle_count;
  logic finished;
  logic req_sync;
  logic capture;

  iommu_sync req_synchronizer (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (req),
    .data_out(req_sync)
  );

  assign capture = (state == IDLE) && req_sync;

  // a request still high after reset is left to drop, never taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= SETTLE_LOAD;
      ack <= 1'b0;
      ready <= 1'b0;
      holding <= 1'b0;
      finished <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (req_sync) begin
            settle_count <= SETTLE_LOAD;
          end else if (settle_count == '0) begin
            ready <= 1'b1;
            state <= IDLE;
          end else begin
            settle_count <= settle_count - 1'b1;
          end
        end
        IDLE: begin
          if (req_sync) begin
            ack <= 1'b1;
            holding <= 1'b1;
            finished <= 1'b0;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (holding && complete) begin
            holding <= 1'b0;
            finished <= 1'b1;
          end
          if (finished && !req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // arrival pulse, one cycle after the word is taken
  if (ARRIVAL_PULSE) begin : g_arrival
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived <= 1'b0;
      end else begin
        arrived <= capture;
      end
    end
  end else begin : g_no_arrival
    assign arrived = 1'b0;
  end

  // held data, taken once per request
  always_ff @(posedge clk) begin
    if (capture) begin
      word <= data;
    end
  end

endmodule

module iommu_round_robin
  import iommu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [WALKERS-1:0] request,
  input  logic advance,
  output logic grant_valid,
  output logic [WALKER_ID_W-1:0] grant_index,
  output logic [WALKERS-1:0] grant
);

  logic [WALKER_ID_W-1:0] last;
  logic [WALKER_ID_W-1:0] candidate;

  // first requester after the last winner
  always_comb begin
    grant_index = last;
    grant_valid = 1'b0;
    candidate = last;
    for (int offset = WALKERS; offset >= 1; offset--) begin
      candidate = last + WALKER_ID_W'(offset);
      if (request[candidate]) begin
        grant_index = candidate;
        grant_valid = 1'b1;
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[grant_index] = grant_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= WALKER_ID_W'(WALKERS - 1);
    end else if (advance && grant_valid) begin
      last <= grant_index;
    end
  end

endmodule

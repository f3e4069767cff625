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

  // requesters after the last winner
  logic [WALKERS-1:0] after_last;
  logic [WALKERS-1:0] masked;
  logic [WALKERS-1:0] masked_first;
  logic [WALKERS-1:0] request_first;
  logic [WALKERS-1:0] after_grant;

  // set above the lowest set bit
  function automatic logic [WALKERS-1:0] above_first(logic [WALKERS-1:0] bits);
    logic [WALKERS-1:0] seen;
    seen[0] = 1'b0;
    for (int bit_index = 1; bit_index < WALKERS; bit_index++) begin
      seen[bit_index] = seen[bit_index - 1] | bits[bit_index - 1];
    end
    return seen;
  endfunction

  function automatic logic [WALKERS-1:0] first_one(logic [WALKERS-1:0] bits);
    return bits & ~above_first(bits);
  endfunction

  assign masked = request & after_last;
  assign masked_first = first_one(masked);
  assign request_first = first_one(request);
  assign grant = (|masked) ? masked_first : request_first;
  assign grant_valid = |request;

  always_comb begin
    grant_index = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (grant[walker]) begin
        grant_index = grant_index | WALKER_ID_W'(walker);
      end
    end
  end

  assign after_grant = above_first(grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (advance && grant_valid) begin
      after_last <= after_grant;
    end
  end

endmodule

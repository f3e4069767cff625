module iommu_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic sync_stage1;
  logic sync_stage2;

  // first stage has no reset, so it feeds only the second stage
  always_ff @(posedge clk) begin
    sync_stage1 <= data_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage2 <= sync_stage1;
    end
  end

  assign data_out = sync_stage2;

endmodule

module iommu_lk_arbiter (
  input  logic       slot_free,
  input  logic       sweep_active,

  input  logic [1:0] clear_demand,
  input  logic       tlb_fill_valid,
  input  logic       tlb_fill_block,
  input  logic       ctx_read_valid,
  input  logic       command_valid,

  output logic       clear_grant,
  output logic       tlb_fill_grant,
  output logic       ctx_read_grant,
  output logic       command_grant,

  output logic [2:0] demand,
  output logic       served
);

  logic open;
  logic clear_valid;
  logic tlb_fill_ok;

  // the sweep owns every slot while it runs
  assign open = slot_free & ~sweep_active;
  assign clear_valid = (clear_demand != 2'd0);
  assign tlb_fill_ok = tlb_fill_valid & ~tlb_fill_block;

  // fixed priority: clear, fill, walker context read, register command
  assign clear_grant = open & clear_valid;
  assign tlb_fill_grant = open & ~clear_valid & tlb_fill_ok;
  assign ctx_read_grant = open & ~clear_valid & ~tlb_fill_ok & ctx_read_valid;
  assign command_grant = open & ~clear_valid & ~tlb_fill_ok & ~ctx_read_valid & command_valid;

  assign demand = 3'(clear_demand) + 3'(tlb_fill_valid) + 3'(ctx_read_valid) + 3'(command_valid);
  assign served = clear_grant | tlb_fill_grant | ctx_read_grant | command_grant;

endmodule

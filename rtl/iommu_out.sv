module iommu_out
  import iommu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // kc stage
  input  logic                  kc_out,
  input  logic                  kc_cpl,
  input  logic [REQUEST_W-1:0]  kc_request,
  input  logic [FRAME_W-1:0]    kc_frame,
  input  logic [FAULT_W-1:0]    kc_fault,

  // translated requests
  input  logic                  out_ready,
  output logic                  out_valid,
  output logic [127:0]          out_data,

  // error completions
  input  logic                  cpl_ready,
  output logic                  cpl_valid,
  output logic [31:0]           cpl_data,

  // occupancy for reservations and barriers
  output logic [3:0]            out_count,
  output logic [3:0]            cpl_count,
  output logic                  out_pop_seen,
  output logic                  cpl_pop_seen,

  // fault record
  output logic                  fault_valid,
  output logic [FUNCTION_W-1:0] fault_function,
  output logic [TAG_W-1:0]      fault_tag,
  output logic [FAULT_W-1:0]    fault_code,
  output logic                  fault_write,
  output logic [ADDRESS_W-1:0]  fault_address
);

  localparam int OUT_W = OUT_ATTRIBUTE_LSB + ATTRIBUTE_W;
  localparam int CPL_W = CPL_WRITE_BIT + 1;

  logic [ADDRESS_W-1:0]    address;
  logic [FUNCTION_W-1:0]   function_number;
  logic [TAG_W-1:0]        tag;
  logic [LENGTH_W-1:0]     length;
  logic                    write;
  logic [ATTRIBUTE_W-1:0]  attributes;
  logic [OUT_W-1:0]        out_entry;
  logic [CPL_W-1:0]        cpl_entry;
  logic [OUT_W-1:0]        out_head;
  logic [CPL_W-1:0]        cpl_head;

  // request fields
  assign address = kc_request[REQ_ADDRESS_LSB +: ADDRESS_W];
  assign function_number = kc_request[REQ_FUNCTION_LSB +: FUNCTION_W];
  assign tag = kc_request[REQ_TAG_LSB +: TAG_W];
  assign length = kc_request[REQ_LENGTH_LSB +: LENGTH_W];
  assign write = kc_request[REQ_WRITE_BIT];
  assign attributes = kc_request[REQ_ATTRIBUTE_LSB +: ATTRIBUTE_W];

  always_comb begin
    out_entry = '0;
    out_entry[OUT_ADDRESS_LSB +: ABSOLUTE_W] = {kc_frame, address[11:0]};
    out_entry[OUT_FUNCTION_LSB +: FUNCTION_W] = function_number;
    out_entry[OUT_TAG_LSB +: TAG_W] = tag;
    out_entry[OUT_LENGTH_LSB +: LENGTH_W] = length;
    out_entry[OUT_WRITE_BIT] = write;
    out_entry[OUT_ATTRIBUTE_LSB +: ATTRIBUTE_W] = attributes;
  end

  always_comb begin
    cpl_entry = '0;
    cpl_entry[CPL_FUNCTION_LSB +: FUNCTION_W] = function_number;
    cpl_entry[CPL_TAG_LSB +: TAG_W] = tag;
    cpl_entry[CPL_FAULT_LSB +: FAULT_W] = kc_fault;
    cpl_entry[CPL_WRITE_BIT] = write;
  end

  iommu_out_fifo #(
    .WIDTH(OUT_W),
    .DEPTH(OUT_ENTRIES)
  ) u_out_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (kc_out),
    .push_data(out_entry),
    .ready    (out_ready),
    .valid    (out_valid),
    .data     (out_head),
    .count    (out_count),
    .pop_seen (out_pop_seen)
  );

  iommu_out_fifo #(
    .WIDTH(CPL_W),
    .DEPTH(OUT_ENTRIES)
  ) u_cpl_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (kc_cpl),
    .push_data(cpl_entry),
    .ready    (cpl_ready),
    .valid    (cpl_valid),
    .data     (cpl_head),
    .count    (cpl_count),
    .pop_seen (cpl_pop_seen)
  );

  assign out_data = {{(128 - OUT_W){1'b0}}, out_head};
  assign cpl_data = {{(32 - CPL_W){1'b0}}, cpl_head};

  // every completion carries a fault
  assign fault_valid = kc_cpl;
  assign fault_function = function_number;
  assign fault_tag = tag;
  assign fault_code = kc_fault;
  assign fault_write = write;
  assign fault_address = address;

endmodule

module iommu_walk_cache
  import iommu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // probe or fill, one per cycle
  input  logic request_valid,
  input  logic request_fill,
  input  logic [1:0] request_level,
  input  logic [FUNCTION_W-1:0] request_function,
  input  logic [43:0] request_prefix,
  input  logic [FRAME_W-1:0] request_frame,
  input  logic [WALKER_ID_W-1:0] request_walker,

  // probe result, three cycles after the request
  output logic response_valid,
  output logic [WALKER_ID_W-1:0] response_walker,
  output logic response_hit,
  output logic [FRAME_W-1:0] response_frame,

  input  logic inval_valid,
  output logic clearing,
  output logic sweep_done
);

  localparam logic [1:0] LEVEL_SEGMENT = 2'd0;
  localparam logic [1:0] LEVEL_REGION_THIRD = 2'd1;

  // registered request
  logic access_valid;
  logic access_fill;
  logic [1:0] access_level;
  logic [FUNCTION_W-1:0] access_function;
  logic [43:0] access_prefix;
  logic [FRAME_W-1:0] access_frame;
  logic [WALKER_ID_W-1:0] access_walker;

  logic [43:0] access_tag_prefix;
  logic [SET_W-1:0] access_set;
  logic [54:0] access_tag;

  // clear sweep
  logic [SET_W-1:0] clear_set;
  logic fill_way;

  // compare stage
  logic compare_valid;
  logic compare_forced_miss;
  logic [WALKER_ID_W-1:0] compare_walker;
  logic [54:1] compare_tag;

  logic [1:0] tag_enable;
  logic [1:0] tag_write;
  logic [1:0] entry_enable;
  logic [1:0] entry_write;
  logic [63:0] tag_write_data;
  logic [SET_W-1:0] macro_set;
  logic [63:0] tag_read [2];
  logic [63:0] entry_read [2];
  logic [1:0] way_hit;
  logic probe_read;
  logic fill_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      access_fill <= request_fill;
      access_level <= request_level;
      access_function <= request_function;
      access_prefix <= request_prefix;
      access_frame <= request_frame;
      access_walker <= request_walker;
    end
  end

  // tag and set of each level: segment entries by address bits 63:20,
  // region-third by 63:31, region-second by 63:42
  always_comb begin
    case (access_level)
      LEVEL_SEGMENT: begin
        access_tag_prefix = access_prefix;
        access_set = access_prefix[7:0] ^ access_function;
      end
      LEVEL_REGION_THIRD: begin
        access_tag_prefix = {access_prefix[43:11], 11'b0};
        access_set = access_prefix[18:11] ^ access_function;
      end
      default: begin
        access_tag_prefix = {access_prefix[43:22], 22'b0};
        access_set = access_prefix[29:22] ^ access_function;
      end
    endcase
  end

  assign access_tag = {access_tag_prefix, access_function, access_level, 1'b1};

  // a clear takes both tag macros; probes meanwhile miss and fills are dropped
  assign probe_read = access_valid && !access_fill && !clearing;
  assign fill_write = access_valid && access_fill && !clearing;

  always_comb begin
    tag_enable = '0;
    tag_write = '0;
    entry_enable = '0;
    entry_write = '0;
    tag_write_data = '0;
    macro_set = access_set;
    if (clearing) begin
      tag_enable = 2'b11;
      tag_write = 2'b11;
      macro_set = clear_set;
    end else if (fill_write) begin
      tag_enable[fill_way] = 1'b1;
      tag_write[fill_way] = 1'b1;
      entry_enable[fill_way] = 1'b1;
      entry_write[fill_way] = 1'b1;
      tag_write_data = {9'b0, access_tag};
    end else if (probe_read) begin
      tag_enable = 2'b11;
      entry_enable = 2'b11;
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_way
    iommu_sram_256x64 tag_macro (
      .clk         (clk),
      .chip_enable (tag_enable[way]),
      .write_enable(tag_write[way]),
      .address     (macro_set),
      .write_data  (tag_write_data),
      .read_data   (tag_read[way])
    );

    iommu_sram_256x64 entry_macro (
      .clk         (clk),
      .chip_enable (entry_enable[way]),
      .write_enable(entry_write[way]),
      .address     (macro_set),
      .write_data  ({30'b0, access_frame}),
      .read_data   (entry_read[way])
    );

    assign way_hit[way] = (tag_read[way][54:0] == {compare_tag, 1'b1});
  end

  // fills alternate between the ways
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_way <= 1'b0;
    end else if (fill_write) begin
      fill_way <= !fill_way;
    end
  end

  // sweep after reset and full clear after every invalidation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
      sweep_done <= 1'b0;
    end else if (inval_valid) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 8'd1;
      if (clear_set == 8'hff) begin
        clearing <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= access_valid && !access_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && !access_fill) begin
      compare_forced_miss <= clearing;
      compare_walker <= access_walker;
      compare_tag <= access_tag[54:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= compare_valid;
    end
  end

  // way 0 wins if both ways hold the entry
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      response_walker <= compare_walker;
      response_hit <= !compare_forced_miss && |way_hit;
      response_frame <= way_hit[0] ? entry_read[0][FRAME_W-1:0] : entry_read[1][FRAME_W-1:0];
    end
  end

endmodule

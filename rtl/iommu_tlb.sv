module iommu_tlb
  import iommu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // request read at lk
  input  logic                  rq_valid,
  input  logic [FUNCTION_W-1:0] rq_function,
  input  logic [SET_W-1:0]      rq_page_low,
  input  logic                  lk_valid,
  input  logic [FUNCTION_W-1:0] lk_function,
  input  logic [BOUND_W-1:0]    lk_region,

  // reset sweep
  input  logic                  sweep_active,
  input  logic [SET_W-1:0]      sweep_set,

  // fill from a walker
  input  logic                  tlb_fill_grant,
  input  logic [FUNCTION_W-1:0] tlb_fill_function,
  input  logic [PAGE_W-1:0]     tlb_fill_page,
  input  logic [FRAME_W-1:0]    tlb_fill_frame,
  input  logic                  tlb_fill_protection,

  // invalidation, a read of one set and then a clear of its matching ways
  input  logic                  clear_grant,
  input  logic                  clear_write,
  input  logic                  clear_active,
  input  logic [SET_W-1:0]      clear_set,
  input  logic [1:0]            clear_scope,
  input  logic [FUNCTION_W-1:0] clear_function,
  input  logic [BOUND_W-1:0]    clear_tag,

  // cmp stage
  output logic                  cmp_hit,
  output logic [FRAME_W-1:0]    cmp_frame,
  output logic                  cmp_protection
);

  // entry: valid 0, function 8:1, tag 52:9, frame 86:53, protection 87
  localparam int FUNCTION_LSB = 1;
  localparam int TAG_LSB = FUNCTION_LSB + FUNCTION_W;
  localparam int FRAME_LSB = TAG_LSB + BOUND_W;
  localparam int PROTECTION_BIT = FRAME_LSB + FRAME_W;

  logic [1:0]           victim [SETS];
  logic                 victim_advance;
  logic [SET_W-1:0]     victim_set;
  logic [SET_W-1:0]     fill_set;
  logic [1:0]           fill_way;
  logic [SET_W-1:0]     address;
  logic                 clear_read;
  logic                 clear_read_seen;
  logic [TLB_WAYS-1:0]  clear_hit;
  logic [TLB_WAYS-1:0]  clear_mask;
  logic [TLB_WAYS-1:0]  clear_ways;
  logic [127:0]         write_word;
  logic [127:0]         read_word [TLB_WAYS];
  logic [TLB_WAYS-1:0]  chip_enable;
  logic [TLB_WAYS-1:0]  write_enable;
  logic [TLB_WAYS-1:0]  match;
  logic [TLB_WAYS-1:0]  lowest_match;
  logic [FRAME_W-1:0]   frame;
  logic                 protection;

  // fill way from the set's round-robin pointer
  // the pointer moves one cycle after its fill and is bypassed meanwhile, so
  // the fill grant does not fan out to the 512 pointer flops
  assign fill_set = tlb_fill_page[SET_W-1:0] ^ tlb_fill_function;
  assign fill_way = victim[fill_set] + 2'(victim_advance && victim_set == fill_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_advance <= 1'b0;
    end else begin
      victim_advance <= tlb_fill_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (tlb_fill_grant) begin
      victim_set <= fill_set;
    end
  end

  for (genvar s = 0; s < SETS; s++) begin : g_victim
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        victim[s] <= 2'd0;
      end else if (victim_advance && victim_set == SET_W'(s)) begin
        victim[s] <= victim[s] + 2'd1;
      end
    end
  end

  // invalidation match, taken straight from the macros when the clear follows its read
  assign clear_read = clear_grant & ~clear_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_read_seen <= 1'b0;
    end else begin
      clear_read_seen <= clear_read;
    end
  end

  for (genvar w = 0; w < TLB_WAYS; w++) begin : g_clear
    assign clear_hit[w] = read_word[w][0]
                        & (read_word[w][FUNCTION_LSB +: FUNCTION_W] == clear_function)
                        & ((clear_scope != SCOPE_PAGE) | (read_word[w][TAG_LSB +: BOUND_W] == clear_tag));
  end

  always_ff @(posedge clk) begin
    if (clear_read_seen) begin
      clear_mask <= clear_hit;
    end
  end

  always_comb begin
    if (clear_scope == SCOPE_ALL) begin
      clear_ways = '1;
    end else if (clear_read_seen) begin
      clear_ways = clear_hit;
    end else begin
      clear_ways = clear_mask;
    end
  end

  // macro ports
  always_comb begin
    if (sweep_active) begin
      address = sweep_set;
    end else if (clear_grant) begin
      address = clear_set;
    end else if (tlb_fill_grant) begin
      address = fill_set;
    end else begin
      address = rq_page_low ^ rq_function;
    end
  end

  // the write data is zeroed for the whole clear rather than per grant, which
  // keeps the slot arbiter off the data pins, and fills are held meanwhile
  always_comb begin
    write_word = '0;
    if (!(sweep_active | (clear_active & clear_write))) begin
      write_word[0] = 1'b1;
      write_word[FUNCTION_LSB +: FUNCTION_W] = tlb_fill_function;
      write_word[TAG_LSB +: BOUND_W] = tlb_fill_page[PAGE_W-1:SET_W];
      write_word[FRAME_LSB +: FRAME_W] = tlb_fill_frame;
      write_word[PROTECTION_BIT] = tlb_fill_protection;
    end
  end

  for (genvar w = 0; w < TLB_WAYS; w++) begin : g_way
    assign write_enable[w] = sweep_active | (clear_grant & clear_write & clear_ways[w]) | (tlb_fill_grant & (fill_way == 2'(w)));
    assign chip_enable[w] = write_enable[w] | clear_read | rq_valid;

    iommu_sram_256x128 u_way (
      .clk         (clk),
      .chip_enable (chip_enable[w]),
      .write_enable(write_enable[w]),
      .address     (address),
      .write_data  (write_word),
      .read_data   (read_word[w])
    );

    assign match[w] = read_word[w][0]
                    & (read_word[w][FUNCTION_LSB +: FUNCTION_W] == lk_function)
                    & (read_word[w][TAG_LSB +: BOUND_W] == lk_region);
  end

  // lowest hit way wins
  // A page can sit in two ways with different frames between a table change and its invalidation, so the ways
  // are never ORed together.
  assign lowest_match[0] = match[0];
  assign lowest_match[1] = match[1] & ~match[0];
  assign lowest_match[2] = match[2] & ~match[1] & ~match[0];
  assign lowest_match[3] = match[3] & ~match[2] & ~match[1] & ~match[0];

  // only the hit way's frame and protection are selected
  always_comb begin
    frame = '0;
    protection = 1'b0;
    for (int w = 0; w < TLB_WAYS; w++) begin
      frame = frame | (read_word[w][FRAME_LSB +: FRAME_W] & {FRAME_W{lowest_match[w]}});
      protection = protection | (read_word[w][PROTECTION_BIT] & lowest_match[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      cmp_hit <= |match;
      cmp_frame <= frame;
      cmp_protection <= protection;
    end
  end

endmodule

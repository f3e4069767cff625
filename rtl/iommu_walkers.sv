module iommu_walkers
  import iommu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // join compare of the checked park
  input  logic [FUNCTION_W-1:0] check_function,
  input  logic [PAGE_W-1:0] check_page,
  output logic [WALKERS-1:0] walker_join,

  // start and release
  input  logic start_valid,
  input  logic start_from_park,
  input  logic [WALKERS-1:0] start_select,
  input  logic start_key_only,
  input  logic [FUNCTION_W-1:0] start_function,
  input  logic [PAGE_W-1:0] start_page,
  input  logic [FRAME_W-1:0] start_frame,
  input  logic start_protection,
  input  logic [5:0] start_entry,
  input  logic [WALKERS-1:0] walker_hold,

  // walker state and results
  output logic [WALKERS-1:0] walker_idle,
  output logic [WALKERS-1:0] walker_done,
  output logic [WALKERS-1:0] walker_returning,
  output logic [WALKERS-1:0] walker_marked,
  output logic [WALKERS-1:0][FRAME_W-1:0] result_frame,
  output logic [WALKERS-1:0] result_protection,
  output logic [WALKERS-1:0][KEY_W-1:0] result_key,
  output logic [WALKERS-1:0][FAULT_W-1:0] result_fault,

  // payload of a waiting entry that starts a walker
  output logic load_read_valid,
  output logic [5:0] load_read_entry,
  output logic [WALKER_ID_W-1:0] load_read_walker,
  input  logic load_read_accept,
  input  logic load_response_valid,
  input  logic [WALKER_ID_W-1:0] load_response_walker,
  input  logic [FUNCTION_W-1:0] load_response_function,
  input  logic [PAGE_W-1:0] load_response_page,
  input  logic [FRAME_W-1:0] load_response_frame,
  input  logic load_response_protection,

  // context read through the pipeline
  output logic ctx_read_valid,
  output logic [FUNCTION_W-1:0] ctx_read_function,
  output logic [WALKER_ID_W-1:0] ctx_read_walker,
  input  logic ctx_read_ready,
  input  logic ctx_resp_valid,
  input  logic [WALKER_ID_W-1:0] ctx_resp_walker,
  input  logic [CTX_ORIGIN_LSB + FRAME_W - 1:0] ctx_resp_data,

  // walk cache
  output logic cache_valid,
  output logic cache_fill,
  output logic [1:0] cache_level,
  output logic [FUNCTION_W-1:0] cache_function,
  output logic [43:0] cache_prefix,
  output logic [FRAME_W-1:0] cache_frame,
  output logic [WALKER_ID_W-1:0] cache_walker,
  input  logic cache_response_valid,
  input  logic [WALKER_ID_W-1:0] cache_response_walker,
  input  logic cache_response_hit,
  input  logic [FRAME_W-1:0] cache_response_frame,
  input  logic cache_clearing,

  // memory reads
  output logic [WALKERS-1:0] read_request,
  output logic [WALKERS-1:0] read_key,
  output logic [WALKERS-1:0][FRAME_W-1:0] read_frame,
  output logic [WALKERS-1:0][10:0] read_index,
  input  logic [WALKERS-1:0] read_accept,
  input  logic [WALKERS-1:0] read_response_valid,
  input  logic [63:0] read_response_data,
  input  logic read_response_error,

  // fills
  output logic tlb_fill_valid,
  output logic [FUNCTION_W-1:0] tlb_fill_function,
  output logic [PAGE_W-1:0] tlb_fill_page,
  output logic [FRAME_W-1:0] tlb_fill_frame,
  output logic tlb_fill_protection,
  input  logic tlb_fill_ready,
  output logic key_fill_valid,
  output logic [FRAME_W-1:0] key_fill_frame,
  output logic [KEY_W-1:0] key_fill_key,
  input  logic key_fill_ready,

  // notices and invalidations
  input  logic notice_apply_valid,
  input  logic [FRAME_W-1:0] notice_apply_frame,
  input  logic [KEY_W-1:0] notice_apply_key,
  input  logic inval_valid,
  input  logic [1:0] inval_scope,
  input  logic [FUNCTION_W-1:0] inval_function,
  input  logic [PAGE_W-1:0] inval_page,
  input  logic pending_barrier,
  output logic inval_busy
);

  logic [WALKERS-1:0] walker_marking;
  logic [WALKERS-1:0] walker_notice;
  logic [WALKERS-1:0][FUNCTION_W-1:0] walker_function;
  logic [WALKERS-1:0][PAGE_W-1:0] walker_page;
  logic [WALKERS-1:0] walker_start;
  logic [WALKERS-1:0] walker_release;

  logic [WALKERS-1:0] load_request;
  logic [WALKERS-1:0][5:0] load_entry;
  logic [WALKERS-1:0] context_request;
  logic [WALKERS-1:0] cache_request;
  logic [WALKERS-1:0] cache_request_fill;
  logic [WALKERS-1:0][1:0] cache_request_level;
  logic [WALKERS-1:0][FRAME_W-1:0] cache_request_frame;
  logic [WALKERS-1:0] tlb_fill_request;
  logic [WALKERS-1:0] key_fill_request;

  logic load_grant_valid;
  logic [WALKER_ID_W-1:0] load_grant_index;

  logic context_load;
  logic [WALKERS-1:0] context_response;
  logic [CTX_ORIGIN_LSB + FRAME_W - 1:0] context_data;
  logic context_grant_valid;
  logic [WALKER_ID_W-1:0] context_grant_index;
  logic [WALKERS-1:0] context_grant;

  logic cache_grant_valid;
  logic [WALKER_ID_W-1:0] cache_grant_index;
  logic [WALKERS-1:0] cache_grant;

  logic tlb_fill_load;
  logic tlb_select_valid;
  logic tlb_select_move;
  logic [WALKER_ID_W-1:0] tlb_select_walker;
  logic tlb_fill_grant_valid;
  logic [WALKER_ID_W-1:0] tlb_fill_grant_index;
  logic [WALKERS-1:0] tlb_fill_grant;
  logic [WALKERS-1:0] tlb_fill_grant_raw;
  logic [WALKER_ID_W-1:0] tlb_fill_walker;

  logic key_fill_load;
  logic key_select_valid;
  logic key_select_move;
  logic [WALKER_ID_W-1:0] key_select_walker;
  logic key_fill_grant_valid;
  logic [WALKER_ID_W-1:0] key_fill_grant_index;
  logic [WALKERS-1:0] key_fill_grant;
  logic [WALKERS-1:0] key_fill_grant_raw;
  logic [WALKER_ID_W-1:0] key_fill_walker;

  logic [WALKERS-1:0] fill_held;

  // the lowest idle walker comes one-hot, so the late start_valid meets each
  // walker through one gate
  assign walker_start = start_select & {WALKERS{start_valid}};

  // a walker is released when nothing names it or waits on its fills
  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      walker_release[walker] = walker_done[walker]
                               && !walker_hold[walker]
                               && !tlb_fill_request[walker]
                               && !key_fill_request[walker]
                               && !fill_held[walker];
    end
  end

  // walkers
  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    iommu_walker walker_unit (
      .clk                      (clk),
      .rst_n                    (rst_n),
      .start                    (walker_start[walker]),
      .start_key_only           (start_key_only),
      .start_from_park          (start_from_park),
      .start_function           (start_function),
      .start_page               (start_page),
      .start_frame              (start_frame),
      .start_protection         (start_protection),
      .start_entry              (start_entry),
      .release_walker           (walker_release[walker]),
      .check_function           (check_function),
      .check_page               (check_page),
      .join_match               (walker_join[walker]),
      .inval_valid              (inval_valid),
      .inval_scope              (inval_scope),
      .inval_function           (inval_function),
      .inval_page               (inval_page),
      .marking                  (walker_marking[walker]),
      .marked                   (walker_marked[walker]),
      .notice_valid             (notice_apply_valid),
      .notice_frame             (notice_apply_frame),
      .notice_key               (notice_apply_key),
      .notice_hit               (walker_notice[walker]),
      .load_request             (load_request[walker]),
      .load_entry               (load_entry[walker]),
      .load_accept              (load_read_accept && (load_read_walker == WALKER_ID_W'(walker))),
      .load_response            (load_response_valid && (load_response_walker == WALKER_ID_W'(walker))),
      .load_function            (load_response_function),
      .load_page                (load_response_page),
      .load_frame               (load_response_frame),
      .load_protection          (load_response_protection),
      .context_request          (context_request[walker]),
      .context_accept           (context_load && context_grant[walker]),
      .context_response         (context_response[walker]),
      .context_data             (context_data),
      .cache_request            (cache_request[walker]),
      .cache_fill               (cache_request_fill[walker]),
      .cache_level              (cache_request_level[walker]),
      .cache_frame              (cache_request_frame[walker]),
      .cache_accept             (cache_grant[walker]),
      .cache_response           (cache_response_valid && (cache_response_walker == WALKER_ID_W'(walker))),
      .cache_hit                (cache_response_hit),
      .cache_response_frame     (cache_response_frame),
      .read_request             (read_request[walker]),
      .read_key                 (read_key[walker]),
      .read_frame               (read_frame[walker]),
      .read_index               (read_index[walker]),
      .read_accept              (read_accept[walker]),
      .read_response            (read_response_valid[walker]),
      .read_data                (read_response_data),
      .read_error               (read_response_error),
      .tlb_fill_request         (tlb_fill_request[walker]),
      .tlb_fill_accept          (tlb_fill_grant[walker]),
      .key_fill_request         (key_fill_request[walker]),
      .key_fill_accept          (key_fill_grant[walker]),
      .idle                     (walker_idle[walker]),
      .done                     (walker_done[walker]),
      .returning                (walker_returning[walker]),
      .function_number          (walker_function[walker]),
      .page                     (walker_page[walker]),
      .frame                    (result_frame[walker]),
      .protection               (result_protection[walker]),
      .result_key               (result_key[walker]),
      .fault                    (result_fault[walker])
    );
  end

  // payload reads, lowest walker first
  always_comb begin
    load_grant_valid = 1'b0;
    load_grant_index = '0;
    for (int walker = WALKERS - 1; walker >= 0; walker--) begin
      if (load_request[walker]) begin
        load_grant_valid = 1'b1;
        load_grant_index = WALKER_ID_W'(walker);
      end
    end
  end

  assign load_read_valid = load_grant_valid;
  assign load_read_walker = load_grant_index;
  assign load_read_entry = load_entry[load_grant_index];

  // context responses are registered here, decoded by walker, before a walker uses them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_response <= '0;
    end else begin
      for (int walker = 0; walker < WALKERS; walker++) begin
        context_response[walker] <= ctx_resp_valid && (ctx_resp_walker == WALKER_ID_W'(walker));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_resp_valid) begin
      context_data <= ctx_resp_data;
    end
  end

  // context reads; the register is loaded only when empty, so that the late ready only
  // clears it
  assign context_load = !ctx_read_valid;

  iommu_round_robin context_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (context_request),
    .advance    (context_load),
    .grant_valid(context_grant_valid),
    .grant_index(context_grant_index),
    .grant      (context_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_read_valid <= 1'b0;
    end else if (context_load) begin
      ctx_read_valid <= context_grant_valid;
    end else if (ctx_read_ready) begin
      ctx_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_load && context_grant_valid) begin
      ctx_read_walker <= context_grant_index;
      ctx_read_function <= walker_function[context_grant_index];
    end
  end

  // Walk-cache requests and fills are granted in one cycle and their wide fields are
  // taken from the walker in the next, so that the grant does not steer a wide mux
  // across the walkers in the same cycle. A walker keeps these fields after its grant.
  iommu_round_robin cache_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (cache_request),
    .advance    (1'b1),
    .grant_valid(cache_grant_valid),
    .grant_index(cache_grant_index),
    .grant      (cache_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
    end else begin
      cache_valid <= cache_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cache_grant_valid) begin
      cache_walker <= cache_grant_index;
      cache_fill <= cache_request_fill[cache_grant_index];
      cache_level <= cache_request_level[cache_grant_index];
    end
  end

  assign cache_function = walker_function[cache_walker];
  assign cache_prefix = walker_page[cache_walker][PAGE_W-1:8];
  assign cache_frame = cache_request_frame[cache_walker];

  // iotlb fills
  assign tlb_fill_load = !tlb_select_valid;
  assign tlb_select_move = tlb_select_valid && !tlb_fill_valid;

  iommu_round_robin tlb_fill_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (tlb_fill_request),
    .advance    (tlb_fill_load),
    .grant_valid(tlb_fill_grant_valid),
    .grant_index(tlb_fill_grant_index),
    .grant      (tlb_fill_grant_raw)
  );

  assign tlb_fill_grant = tlb_fill_load ? tlb_fill_grant_raw : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlb_select_valid <= 1'b0;
      tlb_fill_valid <= 1'b0;
    end else begin
      if (tlb_fill_load) begin
        tlb_select_valid <= tlb_fill_grant_valid;
      end else if (tlb_select_move) begin
        tlb_select_valid <= 1'b0;
      end
      if (tlb_select_move) begin
        tlb_fill_valid <= !walker_marked[tlb_select_walker] && !walker_marking[tlb_select_walker];
      end else if (tlb_fill_ready || walker_marking[tlb_fill_walker]) begin
        tlb_fill_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tlb_fill_load && tlb_fill_grant_valid) begin
      tlb_select_walker <= tlb_fill_grant_index;
    end
    if (tlb_select_move) begin
      tlb_fill_walker <= tlb_select_walker;
      tlb_fill_function <= walker_function[tlb_select_walker];
      tlb_fill_page <= walker_page[tlb_select_walker];
      tlb_fill_frame <= result_frame[tlb_select_walker];
      tlb_fill_protection <= result_protection[tlb_select_walker];
    end
  end

  // key-cache fills
  assign key_fill_load = !key_select_valid;
  assign key_select_move = key_select_valid && !key_fill_valid;

  iommu_round_robin key_fill_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (key_fill_request),
    .advance    (key_fill_load),
    .grant_valid(key_fill_grant_valid),
    .grant_index(key_fill_grant_index),
    .grant      (key_fill_grant_raw)
  );

  assign key_fill_grant = key_fill_load ? key_fill_grant_raw : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_select_valid <= 1'b0;
      key_fill_valid <= 1'b0;
    end else begin
      if (key_fill_load) begin
        key_select_valid <= key_fill_grant_valid;
      end else if (key_select_move) begin
        key_select_valid <= 1'b0;
      end
      if (key_select_move) begin
        key_fill_valid <= !walker_marked[key_select_walker] && !walker_marking[key_select_walker];
      end else if (key_fill_ready || walker_marking[key_fill_walker]) begin
        key_fill_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_fill_load && key_fill_grant_valid) begin
      key_select_walker <= key_fill_grant_index;
    end
    if (key_select_move) begin
      key_fill_walker <= key_select_walker;
      key_fill_frame <= result_frame[key_select_walker];
      key_fill_key <= result_key[key_select_walker];
    end else if (walker_notice[key_fill_walker]) begin
      key_fill_key <= notice_apply_key;
    end
  end

  // a walker stays busy while a fill of its own waits in a select or output register
  always_comb begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      fill_held[walker] = (tlb_select_valid && (tlb_select_walker == WALKER_ID_W'(walker)))
                          || (tlb_fill_valid && (tlb_fill_walker == WALKER_ID_W'(walker)))
                          || (key_select_valid && (key_select_walker == WALKER_ID_W'(walker)))
                          || (key_fill_valid && (key_fill_walker == WALKER_ID_W'(walker)));
    end
  end

  // invalidation completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_busy <= 1'b0;
    end else begin
      inval_busy <= inval_valid || |(walker_marked & ~walker_idle) || cache_clearing || pending_barrier;
    end
  end

endmodule

module iommu_miss
  import iommu_pkg::*;
#(
  parameter int PENDING_DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  // key_base bits 2:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ABSOLUTE_W-1:0] key_base,
  /* verilator lint_on UNUSEDSIGNAL */

  // parking
  input  logic park_valid,
  input  logic park_key_only,
  input  logic [REQUEST_W-1:0] park_request,
  input  logic [FRAME_W-1:0] park_frame,
  input  logic park_protection,
  output logic [5:0] pending_free_count,

  // replay
  output logic replay_available,
  output logic [5:0] replay_ready_count,
  input  logic replay_grant,
  output logic replay_valid,
  output logic [REQUEST_W-1:0] replay_request,
  output logic [FRAME_W-1:0] replay_frame,
  output logic replay_protection,
  output logic [KEY_W-1:0] replay_key,
  output logic [FAULT_W-1:0] replay_fault,

  // context reads
  output logic ctx_read_valid,
  output logic [FUNCTION_W-1:0] ctx_read_function,
  output logic [WALKER_ID_W-1:0] ctx_read_walker,
  input  logic ctx_read_ready,
  input  logic ctx_resp_valid,
  input  logic [WALKER_ID_W-1:0] ctx_resp_walker,
  // base and limit are checked at cmp, a walk uses valid, table type and origin
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CTX_LIMIT_LSB+BOUND_W-1:0] ctx_resp_data,
  /* verilator lint_on UNUSEDSIGNAL */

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
  output logic inval_busy,

  // key write-backs
  input  logic wb_valid,
  input  logic [FRAME_W-1:0] wb_frame,
  input  logic wb_write,
  output logic [3:0] wb_free_count,

  output logic walk_cache_ready,

  // AXI4 master
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [ABSOLUTE_W-1:0] axi_araddr,
  output logic [3:0] axi_arid,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [3:0] axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [ABSOLUTE_W-1:0] axi_awaddr,
  output logic [3:0] axi_awid,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [63:0] axi_wdata,
  output logic [7:0] axi_wstrb,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready
);

  // pending queue and walkers
  logic [WALKERS-1:0] walker_idle;
  logic [WALKERS-1:0] walker_done;
  logic [WALKERS-1:0] walker_returning;
  logic [WALKERS-1:0] walker_marked;
  logic [WALKERS-1:0] walker_join;
  logic [FUNCTION_W-1:0] check_function;
  logic [PAGE_W-1:0] check_page;
  logic [WALKERS-1:0] walker_hold;
  logic start_valid;
  logic start_from_park;
  logic [WALKERS-1:0] start_select;
  logic start_key_only;
  logic [FUNCTION_W-1:0] start_function;
  logic [PAGE_W-1:0] start_page;
  logic [FRAME_W-1:0] start_frame;
  logic start_protection;
  logic [5:0] start_entry;
  logic [WALKERS-1:0][FRAME_W-1:0] result_frame;
  logic [WALKERS-1:0] result_protection;
  logic [WALKERS-1:0][KEY_W-1:0] result_key;
  logic [WALKERS-1:0][FAULT_W-1:0] result_fault;
  logic load_read_valid;
  logic [5:0] load_read_entry;
  logic [WALKER_ID_W-1:0] load_read_walker;
  logic load_read_accept;
  logic load_response_valid;
  logic [WALKER_ID_W-1:0] load_response_walker;
  logic [FUNCTION_W-1:0] load_response_function;
  logic [PAGE_W-1:0] load_response_page;
  logic [FRAME_W-1:0] load_response_frame;
  logic load_response_protection;
  logic pending_barrier;

  // walk cache
  logic cache_valid;
  logic cache_fill;
  logic [1:0] cache_level;
  logic [FUNCTION_W-1:0] cache_function;
  logic [43:0] cache_prefix;
  logic [FRAME_W-1:0] cache_frame;
  logic [WALKER_ID_W-1:0] cache_walker;
  logic cache_response_valid;
  logic [WALKER_ID_W-1:0] cache_response_walker;
  logic cache_response_hit;
  logic [FRAME_W-1:0] cache_response_frame;
  logic cache_clearing;

  // memory reads and writes
  logic [WALKERS-1:0] read_request;
  logic [WALKERS-1:0] read_key;
  logic [WALKERS-1:0][FRAME_W-1:0] read_frame;
  logic [WALKERS-1:0][10:0] read_index;
  logic [WALKERS-1:0] read_accept;
  logic [WALKERS-1:0] read_response_valid;
  logic [63:0] read_response_data;
  logic read_response_error;
  logic write_valid;
  logic [ABSOLUTE_W-1:0] write_address;
  logic [63:0] write_data;
  logic [7:0] write_strobe;
  logic write_take;

  iommu_pending #(
    .PENDING_DEPTH(PENDING_DEPTH)
  ) pending (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .park_valid               (park_valid),
    .park_key_only            (park_key_only),
    .park_request             (park_request),
    .park_frame               (park_frame),
    .park_protection          (park_protection),
    .walker_idle              (walker_idle),
    .walker_done              (walker_done),
    .walker_returning         (walker_returning),
    .walker_marked            (walker_marked),
    .walker_join              (walker_join),
    .check_function           (check_function),
    .check_page               (check_page),
    .walker_hold              (walker_hold),
    .start_valid              (start_valid),
    .start_from_park          (start_from_park),
    .start_select             (start_select),
    .start_key_only           (start_key_only),
    .start_function           (start_function),
    .start_page               (start_page),
    .start_frame              (start_frame),
    .start_protection         (start_protection),
    .start_entry              (start_entry),
    .result_frame             (result_frame),
    .result_protection        (result_protection),
    .result_key               (result_key),
    .result_fault             (result_fault),
    .load_read_valid          (load_read_valid),
    .load_read_entry          (load_read_entry),
    .load_read_walker         (load_read_walker),
    .load_read_accept         (load_read_accept),
    .load_response_valid      (load_response_valid),
    .load_response_walker     (load_response_walker),
    .load_response_function   (load_response_function),
    .load_response_page       (load_response_page),
    .load_response_frame      (load_response_frame),
    .load_response_protection (load_response_protection),
    .pending_free_count       (pending_free_count),
    .replay_available         (replay_available),
    .replay_ready_count       (replay_ready_count),
    .replay_grant             (replay_grant),
    .replay_valid             (replay_valid),
    .replay_request           (replay_request),
    .replay_frame             (replay_frame),
    .replay_protection        (replay_protection),
    .replay_key               (replay_key),
    .replay_fault             (replay_fault),
    .inval_valid              (inval_valid),
    .barrier_busy             (pending_barrier)
  );

  iommu_walkers walkers (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .check_function           (check_function),
    .check_page               (check_page),
    .walker_join              (walker_join),
    .start_valid              (start_valid),
    .start_from_park          (start_from_park),
    .start_select             (start_select),
    .start_key_only           (start_key_only),
    .start_function           (start_function),
    .start_page               (start_page),
    .start_frame              (start_frame),
    .start_protection         (start_protection),
    .start_entry              (start_entry),
    .walker_hold              (walker_hold),
    .walker_idle              (walker_idle),
    .walker_done              (walker_done),
    .walker_returning         (walker_returning),
    .walker_marked            (walker_marked),
    .result_frame             (result_frame),
    .result_protection        (result_protection),
    .result_key               (result_key),
    .result_fault             (result_fault),
    .load_read_valid          (load_read_valid),
    .load_read_entry          (load_read_entry),
    .load_read_walker         (load_read_walker),
    .load_read_accept         (load_read_accept),
    .load_response_valid      (load_response_valid),
    .load_response_walker     (load_response_walker),
    .load_response_function   (load_response_function),
    .load_response_page       (load_response_page),
    .load_response_frame      (load_response_frame),
    .load_response_protection (load_response_protection),
    .ctx_read_valid           (ctx_read_valid),
    .ctx_read_function        (ctx_read_function),
    .ctx_read_walker          (ctx_read_walker),
    .ctx_read_ready           (ctx_read_ready),
    .ctx_resp_valid           (ctx_resp_valid),
    .ctx_resp_walker          (ctx_resp_walker),
    .ctx_resp_data            (ctx_resp_data[CTX_ORIGIN_LSB + FRAME_W - 1:0]),
    .cache_valid              (cache_valid),
    .cache_fill               (cache_fill),
    .cache_level              (cache_level),
    .cache_function           (cache_function),
    .cache_prefix             (cache_prefix),
    .cache_frame              (cache_frame),
    .cache_walker             (cache_walker),
    .cache_response_valid     (cache_response_valid),
    .cache_response_walker    (cache_response_walker),
    .cache_response_hit       (cache_response_hit),
    .cache_response_frame     (cache_response_frame),
    .cache_clearing           (cache_clearing),
    .read_request             (read_request),
    .read_key                 (read_key),
    .read_frame               (read_frame),
    .read_index               (read_index),
    .read_accept              (read_accept),
    .read_response_valid      (read_response_valid),
    .read_response_data       (read_response_data),
    .read_response_error      (read_response_error),
    .tlb_fill_valid           (tlb_fill_valid),
    .tlb_fill_function        (tlb_fill_function),
    .tlb_fill_page            (tlb_fill_page),
    .tlb_fill_frame           (tlb_fill_frame),
    .tlb_fill_protection      (tlb_fill_protection),
    .tlb_fill_ready           (tlb_fill_ready),
    .key_fill_valid           (key_fill_valid),
    .key_fill_frame           (key_fill_frame),
    .key_fill_key             (key_fill_key),
    .key_fill_ready           (key_fill_ready),
    .notice_apply_valid       (notice_apply_valid),
    .notice_apply_frame       (notice_apply_frame),
    .notice_apply_key         (notice_apply_key),
    .inval_valid              (inval_valid),
    .inval_scope              (inval_scope),
    .inval_function           (inval_function),
    .inval_page               (inval_page),
    .pending_barrier          (pending_barrier),
    .inval_busy               (inval_busy)
  );

  iommu_walk_cache walk_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_valid  (cache_valid),
    .request_fill   (cache_fill),
    .request_level  (cache_level),
    .request_function(cache_function),
    .request_prefix (cache_prefix),
    .request_frame  (cache_frame),
    .request_walker (cache_walker),
    .response_valid (cache_response_valid),
    .response_walker(cache_response_walker),
    .response_hit   (cache_response_hit),
    .response_frame (cache_response_frame),
    .inval_valid    (inval_valid),
    .clearing       (cache_clearing),
    .sweep_done     (walk_cache_ready)
  );

  iommu_axi_master axi_master (
    .clk                 (clk),
    .rst_n               (rst_n),
    .key_base_word       (key_base[ABSOLUTE_W-1:3]),
    .read_request        (read_request),
    .read_key            (read_key),
    .read_frame          (read_frame),
    .read_index          (read_index),
    .read_accept         (read_accept),
    .read_response_valid (read_response_valid),
    .read_response_data  (read_response_data),
    .read_response_error (read_response_error),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_take          (write_take),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arid            (axi_arid),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_awid            (axi_awid),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready)
  );

  iommu_key_wb key_wb (
    .clk          (clk),
    .rst_n        (rst_n),
    .key_base_word(key_base[ABSOLUTE_W-1:3]),
    .wb_valid     (wb_valid),
    .wb_frame     (wb_frame),
    .wb_write     (wb_write),
    .wb_free_count(wb_free_count),
    .write_valid  (write_valid),
    .write_address(write_address),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .write_take   (write_take)
  );

endmodule

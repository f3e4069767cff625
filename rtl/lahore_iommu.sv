module lahore_iommu
  import iommu_pkg::*;
#(
  parameter int PENDING_DEPTH = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [15:0]  scan_out,

  // inbound requests
  input  logic         req_valid,
  output logic         req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // error completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // translated requests
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  // key-change notices
  input  logic         kcn_valid,
  output logic         kcn_ready,
  input  logic [33:0]  kcn_frame,
  input  logic [6:0]   kcn_key,

  // AXI4 master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [45:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [45:0]  axi_awaddr,
  output logic [3:0]   axi_awid,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [63:0]  axi_wdata,
  output logic [7:0]   axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // APB4 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // resets
  logic rst_n;
  logic apb_rst_n;

  iommu_reset_sync u_core_reset (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

  iommu_reset_sync u_apb_reset (
    .clk        (apb_pclk),
    .async_rst_n(apb_presetn),
    .test_mode  (test_mode),
    .rst_n      (apb_rst_n)
  );

  // handshake output resets
  // The output gates have their own synchronizers, which keeps the ports off the
  // high-fanout reset tree.
  logic port_rst_n;
  logic apb_port_rst_n;

  iommu_reset_sync u_core_port_reset (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (port_rst_n)
  );

  iommu_reset_sync u_apb_port_reset (
    .clk        (apb_pclk),
    .async_rst_n(apb_presetn),
    .test_mode  (test_mode),
    .rst_n      (apb_port_rst_n)
  );

  assign scan_out = '0;

  // registers
  logic                   translate_enable;
  logic                   key_check_enable;
  logic [ABSOLUTE_W-1:0]  key_base;
  logic                   cmd_valid;
  logic [3:0]             cmd_opcode;
  logic [FUNCTION_W-1:0]  cmd_function;
  logic [PAGE_W-1:0]      cmd_page;
  logic [CTX_LIMIT_LSB+BOUND_W-1:0] cmd_ctx_data;
  logic                   cmd_done;
  logic                   core_ready;
  logic                   fault_valid;
  logic [FUNCTION_W-1:0]  fault_function;
  logic [TAG_W-1:0]       fault_tag;
  logic [FAULT_W-1:0]     fault_code;
  logic                   fault_write;
  logic [ADDRESS_W-1:0]   fault_address;

  // pipeline front
  logic                   req_ready_reg;
  logic                   rq_valid;
  logic [FUNCTION_W-1:0]  rq_function;
  logic [SET_W-1:0]       rq_page_low;
  logic                   lk_valid;
  logic [FUNCTION_W-1:0]  lk_function;
  logic [BOUND_W-1:0]     lk_region;
  logic                   cmp_valid;
  logic [REQUEST_W-1:0]   cmp_request;
  logic                   sweep_active;
  logic [SET_W-1:0]       sweep_set;
  logic                   admission_block;
  logic                   replay_room;
  logic                   alloc_room;

  // lk slot
  logic [2:0]             lk_demand;
  logic                   lk_served;
  logic [1:0]             clear_demand;
  logic [SET_W-1:0]       clear_set;
  logic                   clear_write;
  logic                   clear_grant;
  logic                   tlb_fill_block;
  logic                   command_valid;
  logic                   command_write;
  logic                   command_grant;

  // kr slot
  logic [6:0]             kr_demand;
  logic                   kr_served;
  logic                   notice_grant;
  logic                   drain_grant;
  logic                   alloc_grant;
  logic                   notice_candidate;
  logic                   fill_candidate;
  logic                   notice_pending;
  logic [FRAME_W-1:0]     notice_frame;
  logic [KEY_W-1:0]       notice_key;

  // cmp stage
  logic [FAULT_W-1:0]     cmp_ctx_fault;
  logic                   cmp_hit;
  logic [FRAME_W-1:0]     cmp_frame;
  logic                   cmp_protection;

  // kr and kc stages
  logic [3:0]             kwb_count;
  logic                   kr_request_valid;
  logic                   kr_alloc;
  logic                   kr_notice;
  logic                   kc_out;
  logic                   kc_cpl;
  logic                   kc_park;
  logic                   kc_park_key_only;
  logic                   kc_notice;
  logic [REQUEST_W-1:0]   kc_request;
  logic [FRAME_W-1:0]     kc_frame;
  logic                   kc_protection;
  logic [FAULT_W-1:0]     kc_fault;
  logic [KEY_W-1:0]       kc_key;

  // output buffers
  logic                   out_valid_reg;
  logic                   cpl_valid_reg;
  logic                   kcn_ready_reg;
  logic [3:0]             out_count;
  logic [3:0]             cpl_count;
  logic                   out_pop_seen;
  logic                   cpl_pop_seen;

  // miss unit
  logic [5:0]             pending_free_count;
  logic                   replay_available;
  logic [5:0]             replay_ready_count;
  logic                   replay_grant;
  /* verilator lint_off UNUSEDSIGNAL */
  // the pipeline keeps its own copy of replay_valid, registered from replay_grant
  logic                   replay_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REQUEST_W-1:0]   replay_request;
  logic [FRAME_W-1:0]     replay_frame;
  logic                   replay_protection;
  logic [KEY_W-1:0]       replay_key;
  logic [FAULT_W-1:0]     replay_fault;
  logic                   ctx_read_valid;
  logic [FUNCTION_W-1:0]  ctx_read_function;
  logic [WALKER_ID_W-1:0] ctx_read_walker;
  logic                   ctx_read_ready;
  logic                   ctx_resp_valid;
  logic [WALKER_ID_W-1:0] ctx_resp_walker;
  logic [CTX_LIMIT_LSB+BOUND_W-1:0] ctx_resp_data;
  logic                   tlb_fill_valid;
  logic [FUNCTION_W-1:0]  tlb_fill_function;
  logic [PAGE_W-1:0]      tlb_fill_page;
  logic [FRAME_W-1:0]     tlb_fill_frame;
  logic                   tlb_fill_protection;
  logic                   tlb_fill_ready;
  logic                   key_fill_valid;
  logic [FRAME_W-1:0]     key_fill_frame;
  logic [KEY_W-1:0]       key_fill_key;
  logic                   key_fill_ready;
  logic                   inval_valid;
  logic [1:0]             inval_scope;
  logic [FUNCTION_W-1:0]  inval_function;
  logic [PAGE_W-1:0]      inval_page;
  logic                   inval_busy;
  logic [3:0]             wb_free_count;
  logic                   walk_cache_ready;
  logic                   axi_arvalid_reg;
  logic                   axi_rready_reg;
  logic                   axi_awvalid_reg;
  logic                   axi_wvalid_reg;
  logic                   axi_bready_reg;
  logic                   apb_pready_reg;

  // handshake outputs drop as soon as reset asserts
  assign req_ready = req_ready_reg & port_rst_n;
  assign out_valid = out_valid_reg & port_rst_n;
  assign cpl_valid = cpl_valid_reg & port_rst_n;
  assign kcn_ready = kcn_ready_reg & port_rst_n;
  assign axi_arvalid = axi_arvalid_reg & port_rst_n;
  assign axi_rready = axi_rready_reg & port_rst_n;
  assign axi_awvalid = axi_awvalid_reg & port_rst_n;
  assign axi_wvalid = axi_wvalid_reg & port_rst_n;
  assign axi_bready = axi_bready_reg & port_rst_n;
  assign apb_pready = apb_pready_reg & apb_port_rst_n;

  iommu_regs u_regs (
    .apb_pclk        (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready_reg),
    .apb_pslverr     (apb_pslverr),
    .translate_enable(translate_enable),
    .key_check_enable(key_check_enable),
    .key_base        (key_base),
    .cmd_valid       (cmd_valid),
    .cmd_opcode      (cmd_opcode),
    .cmd_function    (cmd_function),
    .cmd_page        (cmd_page),
    .cmd_ctx_data    (cmd_ctx_data),
    .cmd_done        (cmd_done),
    .cmd_ctx_rdata   (ctx_resp_data),
    .core_ready      (core_ready),
    .fault_valid     (fault_valid),
    .fault_function  (fault_function),
    .fault_tag       (fault_tag),
    .fault_code      (fault_code),
    .fault_write     (fault_write),
    .fault_address   (fault_address)
  );

  // request input, hole maker and reservations
  iommu_req_in u_req_in (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_data          (req_data[REQUEST_W-1:0]),
    .req_ready         (req_ready_reg),
    .rq_valid          (rq_valid),
    .rq_function       (rq_function),
    .rq_page_low       (rq_page_low),
    .lk_valid          (lk_valid),
    .lk_function       (lk_function),
    .lk_region         (lk_region),
    .cmp_valid         (cmp_valid),
    .cmp_request       (cmp_request),
    .walk_cache_ready  (walk_cache_ready),
    .sweep_active      (sweep_active),
    .sweep_set         (sweep_set),
    .core_ready        (core_ready),
    .lk_demand         (lk_demand),
    .lk_served         (lk_served),
    .kr_demand         (kr_demand),
    .kr_served         (kr_served),
    .admission_block   (admission_block),
    .kr_request_valid  (kr_request_valid),
    .kr_alloc          (kr_alloc),
    .kc_park           (kc_park),
    .kc_out            (kc_out),
    .kc_cpl            (kc_cpl),
    .replay_grant      (replay_grant),
    .alloc_grant       (alloc_grant),
    .pending_free_count(pending_free_count),
    .wb_free_count     (wb_free_count),
    .out_count         (out_count),
    .cpl_count         (cpl_count),
    .kwb_count         (kwb_count),
    .replay_room       (replay_room),
    .alloc_room        (alloc_room)
  );

  // lk slot arbiter
  iommu_lk_arbiter u_lk_arbiter (
    .slot_free     (~rq_valid),
    .sweep_active  (sweep_active),
    .clear_demand  (clear_demand),
    .tlb_fill_valid(tlb_fill_valid),
    .tlb_fill_block(tlb_fill_block),
    .ctx_read_valid(ctx_read_valid),
    .command_valid (command_valid),
    .clear_grant   (clear_grant),
    .tlb_fill_grant(tlb_fill_ready),
    .ctx_read_grant(ctx_read_ready),
    .command_grant (command_grant),
    .demand        (lk_demand),
    .served        (lk_served)
  );

  // kr slot arbiter
  iommu_kr_arbiter u_kr_arbiter (
    .slot_free         (~cmp_valid),
    .sweep_active      (sweep_active),
    .kwb_count         (kwb_count),
    .notice_pending    (notice_pending),
    .key_fill_valid    (key_fill_valid),
    .replay_available  (replay_available),
    .replay_ready_count(replay_ready_count),
    .replay_room       (replay_room),
    .alloc_room        (alloc_room),
    .notice_block      (kr_notice | kc_notice),
    .notice_grant      (notice_grant),
    .fill_grant        (key_fill_ready),
    .replay_grant      (replay_grant),
    .drain_grant       (drain_grant),
    .alloc_grant       (alloc_grant),
    .notice_candidate  (notice_candidate),
    .fill_candidate    (fill_candidate),
    .demand            (kr_demand),
    .served            (kr_served)
  );

  // register commands and invalidations
  iommu_command u_command (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .core_ready      (core_ready),
    .cmd_valid       (cmd_valid),
    .cmd_opcode      (cmd_opcode),
    .cmd_function    (cmd_function),
    .cmd_page        (cmd_page),
    .cmd_done        (cmd_done),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_grant   (command_grant),
    .clear_demand    (clear_demand),
    .clear_set       (clear_set),
    .clear_write     (clear_write),
    .clear_grant     (clear_grant),
    .tlb_fill_block  (tlb_fill_block),
    .inval_valid     (inval_valid),
    .inval_scope     (inval_scope),
    .inval_function  (inval_function),
    .inval_page      (inval_page),
    .inval_busy      (inval_busy),
    .admission_block (admission_block),
    .req_ready       (req_ready_reg),
    .rq_valid        (rq_valid),
    .lk_valid        (lk_valid),
    .cmp_valid       (cmp_valid),
    .kr_request_valid(kr_request_valid),
    .kc_park         (kc_park),
    .out_count       (out_count),
    .cpl_count       (cpl_count),
    .out_pop_seen    (out_pop_seen),
    .cpl_pop_seen    (cpl_pop_seen)
  );

  // context table
  iommu_ctx u_ctx (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .rq_valid         (rq_valid),
    .rq_function      (rq_function),
    .lk_valid         (lk_valid),
    .lk_region        (lk_region),
    .translate_enable (translate_enable),
    .sweep_active     (sweep_active),
    .sweep_set        (sweep_set),
    .ctx_read_grant   (ctx_read_ready),
    .ctx_read_function(ctx_read_function),
    .ctx_read_walker  (ctx_read_walker),
    .ctx_resp_valid   (ctx_resp_valid),
    .ctx_resp_walker  (ctx_resp_walker),
    .ctx_resp_data    (ctx_resp_data),
    .command_grant    (command_grant),
    .command_write    (command_write),
    .command_function (cmd_function),
    .command_data     (cmd_ctx_data),
    .cmp_ctx_fault    (cmp_ctx_fault)
  );

  // IOTLB
  iommu_tlb u_tlb (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .rq_valid           (rq_valid),
    .rq_function        (rq_function),
    .rq_page_low        (rq_page_low),
    .lk_valid           (lk_valid),
    .lk_function        (lk_function),
    .lk_region          (lk_region),
    .sweep_active       (sweep_active),
    .sweep_set          (sweep_set),
    .tlb_fill_grant     (tlb_fill_ready),
    .tlb_fill_function  (tlb_fill_function),
    .tlb_fill_page      (tlb_fill_page),
    .tlb_fill_frame     (tlb_fill_frame),
    .tlb_fill_protection(tlb_fill_protection),
    .clear_grant        (clear_grant),
    .clear_write        (clear_write),
    .clear_active       (tlb_fill_block),
    .clear_set          (clear_set),
    .clear_scope        (inval_scope),
    .clear_function     (inval_function),
    .clear_tag          (inval_page[PAGE_W-1:SET_W]),
    .cmp_hit            (cmp_hit),
    .cmp_frame          (cmp_frame),
    .cmp_protection     (cmp_protection)
  );

  // key cache, key write buffer and access check
  iommu_key_cache u_key_cache (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cmp_valid        (cmp_valid),
    .cmp_request      (cmp_request),
    .cmp_hit          (cmp_hit),
    .cmp_frame        (cmp_frame),
    .cmp_protection   (cmp_protection),
    .cmp_fault        (cmp_ctx_fault),
    .sweep_active     (sweep_active),
    .sweep_set        (sweep_set),
    .drain_grant      (drain_grant),
    .alloc_room       (alloc_room),
    .notice_candidate (notice_candidate),
    .fill_candidate   (fill_candidate),
    .fill_grant       (key_fill_ready),
    .key_fill_frame   (key_fill_frame),
    .key_fill_key     (key_fill_key),
    .notice_grant     (notice_grant),
    .notice_frame     (notice_frame),
    .notice_key       (notice_key),
    .replay_grant     (replay_grant),
    .replay_request   (replay_request),
    .replay_frame     (replay_frame),
    .replay_protection(replay_protection),
    .replay_key       (replay_key),
    .replay_fault     (replay_fault),
    .key_check_enable (key_check_enable),
    .kwb_count        (kwb_count),
    .kr_request_valid (kr_request_valid),
    .kr_alloc         (kr_alloc),
    .kr_notice        (kr_notice),
    .kc_out           (kc_out),
    .kc_cpl           (kc_cpl),
    .kc_park          (kc_park),
    .kc_park_key_only (kc_park_key_only),
    .kc_notice        (kc_notice),
    .kc_request       (kc_request),
    .kc_frame         (kc_frame),
    .kc_protection    (kc_protection),
    .kc_fault         (kc_fault),
    .kc_key           (kc_key)
  );

  // key-change notices
  iommu_kcn u_kcn (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .core_ready    (core_ready),
    .kcn_valid     (kcn_valid),
    .kcn_frame     (kcn_frame),
    .kcn_key       (kcn_key),
    .kcn_ready     (kcn_ready_reg),
    .notice_pending(notice_pending),
    .notice_frame  (notice_frame),
    .notice_key    (notice_key),
    .notice_grant  (notice_grant),
    .kc_notice     (kc_notice),
    .out_count     (out_count),
    .cpl_count     (cpl_count),
    .out_pop_seen  (out_pop_seen),
    .cpl_pop_seen  (cpl_pop_seen)
  );

  // output buffers
  iommu_out u_out (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .kc_out        (kc_out),
    .kc_cpl        (kc_cpl),
    .kc_request    (kc_request),
    .kc_frame      (kc_frame),
    .kc_fault      (kc_fault),
    .out_ready     (out_ready),
    .out_valid     (out_valid_reg),
    .out_data      (out_data),
    .cpl_ready     (cpl_ready),
    .cpl_valid     (cpl_valid_reg),
    .cpl_data      (cpl_data),
    .out_count     (out_count),
    .cpl_count     (cpl_count),
    .out_pop_seen  (out_pop_seen),
    .cpl_pop_seen  (cpl_pop_seen),
    .fault_valid   (fault_valid),
    .fault_function(fault_function),
    .fault_tag     (fault_tag),
    .fault_code    (fault_code),
    .fault_write   (fault_write),
    .fault_address (fault_address)
  );

  // miss unit
  iommu_miss #(
    .PENDING_DEPTH(PENDING_DEPTH)
  ) u_miss (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .key_base           (key_base),
    .park_valid         (kc_park),
    .park_key_only      (kc_park_key_only),
    .park_request       (kc_request),
    .park_frame         (kc_frame),
    .park_protection    (kc_protection),
    .pending_free_count (pending_free_count),
    .replay_available   (replay_available),
    .replay_ready_count (replay_ready_count),
    .replay_grant       (replay_grant),
    .replay_valid       (replay_valid),
    .replay_request     (replay_request),
    .replay_frame       (replay_frame),
    .replay_protection  (replay_protection),
    .replay_key         (replay_key),
    .replay_fault       (replay_fault),
    .ctx_read_valid     (ctx_read_valid),
    .ctx_read_function  (ctx_read_function),
    .ctx_read_walker    (ctx_read_walker),
    .ctx_read_ready     (ctx_read_ready),
    .ctx_resp_valid     (ctx_resp_valid),
    .ctx_resp_walker    (ctx_resp_walker),
    .ctx_resp_data      (ctx_resp_data),
    .tlb_fill_valid     (tlb_fill_valid),
    .tlb_fill_function  (tlb_fill_function),
    .tlb_fill_page      (tlb_fill_page),
    .tlb_fill_frame     (tlb_fill_frame),
    .tlb_fill_protection(tlb_fill_protection),
    .tlb_fill_ready     (tlb_fill_ready),
    .key_fill_valid     (key_fill_valid),
    .key_fill_frame     (key_fill_frame),
    .key_fill_key       (key_fill_key),
    .key_fill_ready     (key_fill_ready),
    .notice_apply_valid (kc_notice),
    .notice_apply_frame (kc_frame),
    .notice_apply_key   (kc_key),
    .inval_valid        (inval_valid),
    .inval_scope        (inval_scope),
    .inval_function     (inval_function),
    .inval_page         (inval_page),
    .inval_busy         (inval_busy),
    .wb_valid           (kc_out),
    .wb_frame           (kc_frame),
    .wb_write           (kc_request[REQ_WRITE_BIT]),
    .wb_free_count      (wb_free_count),
    .walk_cache_ready   (walk_cache_ready),
    .axi_arvalid        (axi_arvalid_reg),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arid           (axi_arid),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready_reg),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_awvalid        (axi_awvalid_reg),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awid           (axi_awid),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_wvalid         (axi_wvalid_reg),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready_reg)
  );

endmodule

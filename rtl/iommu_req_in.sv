module iommu_req_in
  import iommu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // request channel
  input  logic                 req_valid,
  input  logic [REQUEST_W-1:0] req_data,
  output logic                 req_ready,

  // request stages rq, lk and cmp
  output logic                 rq_valid,
  output logic [FUNCTION_W-1:0] rq_function,
  output logic [SET_W-1:0]     rq_page_low,
  output logic                 lk_valid,
  output logic [FUNCTION_W-1:0] lk_function,
  output logic [BOUND_W-1:0]   lk_region,
  output logic                 cmp_valid,
  output logic [REQUEST_W-1:0] cmp_request,

  // reset sweep
  input  logic                 walk_cache_ready,
  output logic                 sweep_active,
  output logic [SET_W-1:0]     sweep_set,
  output logic                 core_ready,

  // macro slot demand
  input  logic [2:0]           lk_demand,
  input  logic                 lk_served,
  input  logic [6:0]           kr_demand,
  input  logic                 kr_served,
  input  logic                 admission_block,

  // later stages
  input  logic                 kr_request_valid,
  input  logic                 kr_alloc,
  input  logic                 kc_park,
  input  logic                 kc_out,
  input  logic                 kc_cpl,
  input  logic                 replay_grant,
  input  logic                 alloc_grant,

  // free slots
  input  logic [5:0]           pending_free_count,
  input  logic [3:0]           wb_free_count,
  input  logic [3:0]           out_count,
  input  logic [3:0]           cpl_count,
  input  logic [3:0]           kwb_count,

  output logic                 replay_room,
  output logic                 alloc_room
);

  localparam logic [3:0] OUT_CAPACITY = 4'(OUT_ENTRIES + 1);
  localparam logic [3:0] KWB_CAPACITY = 4'(KWB_ENTRIES);

  logic [REQUEST_W-1:0] rq_request;
  logic [REQUEST_W-1:0] lk_request;
  logic       accept;
  logic       ready_next;
  logic [3:0] front;
  logic [3:0] out_free;
  logic [3:0] cpl_free;
  logic [3:0] kwb_free;
  logic [3:0] pending_need;
  logic       cmp_output;
  logic       cmp_allocate;
  logic       pending_ok;
  logic       output_ok;
  logic       kwb_ok;
  logic [2:0] lk_left;
  logic [2:0] lk_ahead;
  logic [6:0] kr_ahead;
  logic       lk_hole;
  logic       kr_hole;
  logic       kr_replay;
  logic [3:0] out_base;
  logic [3:0] cpl_base;
  logic [15:0] out_at_least;
  logic [15:0] cpl_at_least;
  logic [15:0] kwb_at_least;
  logic       out_room_idle;
  logic       out_room_busy;
  logic       out_room_two;
  logic       replay_room_idle;
  logic       replay_room_busy;
  logic [3:0] kwb_base;
  logic       alloc_room_idle;
  logic       alloc_room_busy;
  logic       output_ok_idle;
  logic       output_ok_busy;
  logic       kwb_ok_two;
  logic [6:0] kr_ahead_served;
  logic       kr_hole_idle;
  logic       kr_hole_served;

  // input capture
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      lk_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      rq_valid <= accept;
      lk_valid <= rq_valid;
      cmp_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rq_request <= req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_valid) begin
      lk_request <= rq_request;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      cmp_request <= lk_request;
    end
  end

  assign rq_function = rq_request[REQ_FUNCTION_LSB +: FUNCTION_W];
  assign rq_page_low = rq_request[12 +: SET_W];
  assign lk_function = lk_request[REQ_FUNCTION_LSB +: FUNCTION_W];
  assign lk_region = lk_request[ADDRESS_W-1:20];

  // reset sweep of the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
      core_ready <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_set <= sweep_set + 1'b1;
        if (sweep_set == '1) begin
          sweep_active <= 1'b0;
        end
      end
      core_ready <= ~sweep_active & walk_cache_ready;
    end
  end

  // requests that may still claim a slot: lk, rq and the accept at the next edge
  assign front = 4'(lk_valid) + 4'(rq_valid) + 4'(req_ready);

  assign out_free = OUT_CAPACITY - out_count;
  assign cpl_free = OUT_CAPACITY - cpl_count;
  assign kwb_free = KWB_CAPACITY - kwb_count;

  // replay at kr, a copy of the miss unit's replay_valid
  // A replay is granted only when one is available, so the grant registered here
  // equals replay_valid, and this copy keeps the room checks on a local flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kr_replay <= 1'b0;
    end else begin
      kr_replay <= replay_grant;
    end
  end

  // The late bits (kr_replay, kr_alloc, the grants and kr_served) only select
  // between sums compared in advance, which keeps them off the adders.
  assign out_base = front + 4'(kc_out) + 4'(kr_request_valid) + 4'd1;
  assign cpl_base = front + 4'(kc_cpl) + 4'(kr_request_valid) + 4'd1;

  // The free counts are decoded into thresholds while the sums settle, and a sum
  // only picks one bit. This keeps wb_free_count, which comes from the miss unit,
  // off the adders and compares ahead of the grants.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      out_at_least[k] = (out_free >= 4'(k)) & (wb_free_count >= 4'(k));
      cpl_at_least[k] = (cpl_free >= 4'(k));
      kwb_at_least[k] = (kwb_free >= 4'(k));
    end
  end

  assign out_room_idle = out_at_least[out_base];
  assign out_room_busy = out_at_least[out_base + 4'd1];
  assign out_room_two = out_at_least[out_base + 4'd2];

  // room for a replay entering kr now
  assign replay_room_idle = out_room_idle & cpl_at_least[cpl_base];
  assign replay_room_busy = out_room_busy & cpl_at_least[cpl_base + 4'd1];
  assign replay_room = kr_replay ? replay_room_busy : replay_room_idle;

  // room for a key fill or notice entering kr now
  assign kwb_base = front + 4'd1;
  assign alloc_room_idle = kwb_at_least[kwb_base];
  assign alloc_room_busy = kwb_at_least[kwb_base + 4'd1];
  assign alloc_room = kr_alloc ? alloc_room_busy : alloc_room_idle;

  // room for one more request
  assign cmp_output = cmp_valid | replay_grant;
  assign cmp_allocate = cmp_valid | alloc_grant;
  assign pending_need = front + 4'(kc_park) + 4'(kr_request_valid) + 4'(cmp_valid) + 4'd1;
  assign pending_ok = ({2'b00, pending_need} <= pending_free_count);

  assign output_ok_idle = kr_replay ? replay_room_busy : replay_room_idle;
  assign output_ok_busy = kr_replay ? (out_room_two & cpl_at_least[cpl_base + 4'd2])
                                    : replay_room_busy;
  assign output_ok = cmp_output ? output_ok_busy : output_ok_idle;

  assign kwb_ok_two = kwb_at_least[kwb_base + 4'd2];
  always_comb begin
    case ({kr_alloc, cmp_allocate})
      2'b00: kwb_ok = alloc_room_idle;
      2'b11: kwb_ok = kwb_ok_two;
      default: kwb_ok = alloc_room_busy;
    endcase
  end

  // hole maker
  // demands are compared with the empty slots already on their way, so that one
  // operation costs one hole even though req_ready takes a cycle to act
  assign lk_left = lk_demand - 3'(lk_served);
  assign lk_ahead = 3'(!req_ready);
  assign lk_hole = (lk_left > lk_ahead);
  assign kr_ahead = 7'(!lk_valid) + 7'(!rq_valid) + 7'(!req_ready);
  assign kr_ahead_served = kr_ahead + 7'd1;
  assign kr_hole_idle = (kr_demand > kr_ahead);
  assign kr_hole_served = (kr_demand == '0) | (kr_demand > kr_ahead_served);
  assign kr_hole = kr_served ? kr_hole_served : kr_hole_idle;

  assign ready_next = core_ready & ~admission_block & ~lk_hole & ~kr_hole & pending_ok & output_ok & kwb_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

endmodule

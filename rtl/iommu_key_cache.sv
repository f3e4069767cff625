module iommu_key_cache
  import iommu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // cmp stage
  input  logic                 cmp_valid,
  input  logic [REQUEST_W-1:0] cmp_request,
  input  logic                 cmp_hit,
  input  logic [FRAME_W-1:0]   cmp_frame,
  input  logic                 cmp_protection,
  input  logic [FAULT_W-1:0]   cmp_fault,

  // reset sweep
  input  logic                 sweep_active,
  input  logic [SET_W-1:0]     sweep_set,

  // kr slot users
  input  logic                 drain_grant,
  input  logic                 alloc_room,
  input  logic                 notice_candidate,
  input  logic                 fill_candidate,
  input  logic                 fill_grant,
  input  logic [FRAME_W-1:0]   key_fill_frame,
  input  logic [KEY_W-1:0]     key_fill_key,
  input  logic                 notice_grant,
  input  logic [FRAME_W-1:0]   notice_frame,
  input  logic [KEY_W-1:0]     notice_key,

  // replay at kr
  input  logic                 replay_grant,
  input  logic [REQUEST_W-1:0] replay_request,
  input  logic [FRAME_W-1:0]   replay_frame,
  input  logic                 replay_protection,
  input  logic [KEY_W-1:0]     replay_key,
  input  logic [FAULT_W-1:0]   replay_fault,

  input  logic                 key_check_enable,

  // state seen by the hole maker
  output logic [3:0]           kwb_count,
  output logic                 kr_request_valid,
  output logic                 kr_alloc,
  output logic                 kr_notice,

  // kc stage
  output logic                 kc_out,
  output logic                 kc_cpl,
  output logic                 kc_park,
  output logic                 kc_park_key_only,
  output logic                 kc_notice,
  output logic [REQUEST_W-1:0] kc_request,
  output logic [FRAME_W-1:0]   kc_frame,
  output logic                 kc_protection,
  output logic [FAULT_W-1:0]   kc_fault,
  output logic [KEY_W-1:0]     kc_key
);

  // cache entry: valid 0, frame tag 26:1, key 33:27
  localparam int KEY_TAG_W = FRAME_W - SET_W;
  localparam int KEY_LSB = 1 + KEY_TAG_W;
  localparam int KWB_POINTER_W = $clog2(KWB_ENTRIES);

  // key write buffer
  logic [KWB_ENTRIES-1:0]   kwb_valid;
  logic [FRAME_W-1:0]       kwb_frame [KWB_ENTRIES];
  logic [KEY_W-1:0]         kwb_key [KWB_ENTRIES];
  logic [KEY_WAYS-1:0]      kwb_way [KWB_ENTRIES];
  logic [KWB_POINTER_W-1:0] kwb_head;
  logic [KWB_POINTER_W-1:0] kwb_tail;

  // kr stage
  logic                     kr_fill;
  logic                     kr_replay;
  logic                     kr_read;
  logic [REQUEST_W-1:0]     kr_request;
  logic                     kr_hit;
  logic [FRAME_W-1:0]       kr_frame;
  logic                     kr_protection;
  logic [FAULT_W-1:0]       kr_fault;
  logic [KEY_W-1:0]         kr_key;

  logic [1:0]               victim [SETS];
  logic                     victim_advance;
  logic [SET_W-1:0]         victim_set;
  logic [1:0]               victim_way;
  logic                     read_request;
  logic [SET_W-1:0]         address;
  logic [33:0]              write_word;
  logic [33:0]              read_word [KEY_WAYS];
  logic [KEY_WAYS-1:0]      chip_enable;
  logic [KEY_WAYS-1:0]      write_enable;
  logic                     slot_wanted;
  logic                     slot_read;
  logic [KEY_WAYS-1:0]      head_way;

  logic                     op_write;
  logic [ACCESS_KEY_W-1:0]  op_access_key;
  logic                     op_protection;
  logic [FAULT_W-1:0]       prior_fault;
  logic                     op_request_or_replay;

  logic                     kr_alloc_internal;
  logic [SET_W-1:0]         alloc_address;
  logic [SET_W-1:0]         head_address;
  logic [KWB_ENTRIES-1:0]   kr_kwb_match;
  logic [KWB_ENTRIES-1:0]   match_cmp;
  logic [KWB_ENTRIES-1:0]   match_notice;
  logic [KWB_ENTRIES-1:0]   match_fill;
  logic [KWB_ENTRIES-1:0]   match_selected;
  logic                     new_cmp;
  logic                     new_notice;
  logic                     new_fill;
  logic                     new_selected;
  logic [KWB_ENTRIES-1:0]   next_match;
  logic [KWB_ENTRIES-1:0]   kwb_match_replay;
  logic [KWB_ENTRIES-1:0]   kwb_match;
  logic                     kwb_hit;
  logic [KEY_W-1:0]         kwb_hit_key;
  logic [KEY_WAYS-1:0]      tag_match;
  logic                     cache_hit;
  logic [KEY_W-1:0]         cache_key;
  logic [1:0]               cache_way;
  logic [KEY_WAYS-1:0]      way_pending;
  logic [KEY_WAYS-1:0]      way_taken;
  logic                     set_full;
  logic [1:0]               free_way;
  logic [1:0]               fill_way;

  logic                     key_present;
  logic [KEY_W-1:0]         key;
  logic                     allowed;
  logic                     protection_fault;
  logic                     translate;
  logic                     complete;
  logic                     park;
  logic                     park_key_only;
  logic [FAULT_W-1:0]       fault;
  logic [KEY_W-1:0]         new_key;
  logic                     key_changes;
  logic                     request_update;
  logic                     buffered_allowed;
  logic                     buffered_changes;
  logic                     buffered_update;
  logic [KEY_W-1:0]         buffered_key;
  logic                     update_existing;
  logic [KEY_W-1:0]         update_key;
  logic                     allocate;
  logic [KEY_W-1:0]         allocate_key;
  logic [KEY_WAYS-1:0]      allocate_way;
  logic                     head_kept;
  logic [KWB_ENTRIES-1:0]   valid_idle;
  logic [KWB_ENTRIES-1:0]   valid_drain;
  logic [3:0]               count_idle;
  logic [3:0]               count_drain;
  logic [KWB_POINTER_W-1:0] head_drain;
  logic                     tail_load;

  // kr stage registers
  assign read_request = cmp_valid & cmp_hit & (cmp_fault == FAULT_NONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kr_request_valid <= 1'b0;
      kr_fill <= 1'b0;
      kr_replay <= 1'b0;
      kr_notice <= 1'b0;
      kr_read <= 1'b0;
      kr_alloc <= 1'b0;
    end else begin
      kr_request_valid <= cmp_valid;
      kr_fill <= fill_grant;
      kr_replay <= replay_grant;
      kr_notice <= notice_grant;
      kr_read <= read_request | fill_grant | notice_grant;
      kr_alloc <= cmp_valid | fill_grant | notice_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_valid) begin
      kr_request <= cmp_request;
      kr_hit <= cmp_hit;
      kr_protection <= cmp_protection;
      kr_fault <= cmp_fault;
    end
  end

  // frame and key are loaded from the candidates, so the late grants stay off
  // their enables, and kr ignores them unless a fill or notice was granted
  always_ff @(posedge clk) begin
    if (cmp_valid) begin
      kr_frame <= cmp_frame;
    end else if (notice_candidate) begin
      kr_frame <= notice_frame;
    end else if (fill_candidate) begin
      kr_frame <= key_fill_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (notice_candidate) begin
      kr_key <= notice_key;
    end else if (fill_candidate) begin
      kr_key <= key_fill_key;
    end
  end

  // kr_alloc is a copy for the hole maker, so the buffer logic below keeps its own
  assign kr_alloc_internal = kr_request_valid | kr_fill | kr_notice;

  // macro ports
  // the select follows the kr arbiter's priority, so it needs no grant, and the
  // late buffer room picks between addresses prepared without it
  assign head_address = kwb_frame[kwb_head][SET_W-1:0];

  always_comb begin
    if (notice_candidate) begin
      alloc_address = notice_frame[SET_W-1:0];
    end else if (fill_candidate) begin
      alloc_address = key_fill_frame[SET_W-1:0];
    end else begin
      alloc_address = head_address;
    end
  end

  always_comb begin
    if (sweep_active) begin
      address = sweep_set;
    end else if (cmp_valid) begin
      address = cmp_frame[SET_W-1:0];
    end else if (alloc_room) begin
      address = alloc_address;
    end else begin
      address = head_address;
    end
  end

  always_comb begin
    if (sweep_active) begin
      write_word = '0;
    end else begin
      write_word = {kwb_key[kwb_head], kwb_frame[kwb_head][FRAME_W-1:SET_W], 1'b1};
    end
  end

  // A free slot reads the set whenever a notice, fill or drain waits, granted or
  // not, so the enables come from registers and the late drain grant only gates
  // the write. kr uses the read data only after a grant.
  assign slot_wanted = notice_candidate | fill_candidate | (kwb_count != '0);
  assign slot_read = ~cmp_valid & slot_wanted;
  assign head_way = kwb_way[kwb_head];

  for (genvar w = 0; w < KEY_WAYS; w++) begin : g_way
    assign write_enable[w] = sweep_active | (drain_grant & head_way[w]);
    assign chip_enable[w] = sweep_active | read_request | slot_read;

    iommu_sram_256x34 u_way (
      .clk         (clk),
      .chip_enable (chip_enable[w]),
      .write_enable(write_enable[w]),
      .address     (address),
      .write_data  (write_word),
      .read_data   (read_word[w])
    );

    assign tag_match[w] = kr_read & read_word[w][0] & (read_word[w][1 +: KEY_TAG_W] == kr_frame[FRAME_W-1:SET_W]);
  end

  // replacement pointer per set, used only when every way is taken
  // the pointer moves one cycle after its fill, which keeps the late fill
  // decision off the 512 pointer flops, and a fill in the next cycle sees it bypassed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_advance <= 1'b0;
    end else begin
      victim_advance <= kr_fill & allocate & set_full;
    end
  end

  always_ff @(posedge clk) begin
    if (kr_fill) begin
      victim_set <= kr_frame[SET_W-1:0];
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

  assign victim_way = victim[kr_frame[SET_W-1:0]] + 2'(victim_advance && victim_set == kr_frame[SET_W-1:0]);

  // operand at kr
  assign op_write = kr_replay ? replay_request[REQ_WRITE_BIT] : kr_request[REQ_WRITE_BIT];
  assign op_access_key = kr_replay ? replay_request[REQ_ACCESS_KEY_LSB +: ACCESS_KEY_W] : kr_request[REQ_ACCESS_KEY_LSB +: ACCESS_KEY_W];
  assign op_protection = kr_replay ? replay_protection : kr_protection;
  assign prior_fault = kr_replay ? replay_fault : kr_fault;
  assign op_request_or_replay = kr_request_valid | kr_replay;

  // forwarding from the key write buffer, at most one entry per frame
  // the match for the operation entering kr is compared a cycle early against
  // the buffer as it will be after this edge, and a replay, whose frame arrives
  // with it, compares in its own cycle
  // The select uses the candidates, not the grants, and the head release is
  // left out. A drain grant leaves kr without a user of the match, and a notice
  // candidate without room blocks the fill too.
  always_comb begin
    for (int i = 0; i < KWB_ENTRIES; i++) begin
      match_cmp[i] = (kwb_frame[i] == cmp_frame);
      match_notice[i] = (kwb_frame[i] == notice_frame);
      match_fill[i] = (kwb_frame[i] == key_fill_frame);
    end
  end

  assign new_cmp = (kr_frame == cmp_frame);
  assign new_notice = (kr_frame == notice_frame);
  assign new_fill = (kr_frame == key_fill_frame);

  always_comb begin
    if (cmp_valid) begin
      match_selected = match_cmp;
      new_selected = new_cmp;
    end else if (notice_candidate) begin
      match_selected = match_notice;
      new_selected = new_notice;
    end else begin
      match_selected = match_fill;
      new_selected = new_fill;
    end
  end

  always_comb begin
    for (int i = 0; i < KWB_ENTRIES; i++) begin
      next_match[i] = (kwb_valid[i] & match_selected[i]) | (allocate & (kwb_tail == KWB_POINTER_W'(i)) & new_selected);
    end
  end

  always_ff @(posedge clk) begin
    kr_kwb_match <= next_match;
  end

  always_comb begin
    kwb_hit_key = '0;
    for (int i = 0; i < KWB_ENTRIES; i++) begin
      kwb_match_replay[i] = kwb_valid[i] & (kwb_frame[i] == replay_frame);
      kwb_match[i] = kr_replay ? kwb_match_replay[i] : kr_kwb_match[i];
      kwb_hit_key = kwb_hit_key | (kwb_key[i] & {KEY_W{kwb_match[i]}});
    end
  end

  assign kwb_hit = |kwb_match;

  // cache lookup
  always_comb begin
    cache_key = '0;
    cache_way = '0;
    for (int w = 0; w < KEY_WAYS; w++) begin
      cache_key = cache_key | (read_word[w][KEY_LSB +: KEY_W] & {KEY_W{tag_match[w]}});
      cache_way = cache_way | (2'(w) & {2{tag_match[w]}});
    end
  end

  assign cache_hit = |tag_match;

  // way for a fill: a way neither valid nor claimed by a buffered entry, else the pointer
  always_comb begin
    for (int w = 0; w < KEY_WAYS; w++) begin
      way_pending[w] = 1'b0;
      for (int i = 0; i < KWB_ENTRIES; i++) begin
        way_pending[w] = way_pending[w]
                       | (kwb_valid[i] & (kwb_frame[i][SET_W-1:0] == kr_frame[SET_W-1:0]) & kwb_way[i][w]);
      end
      way_taken[w] = (kr_read & read_word[w][0]) | way_pending[w];
    end
  end

  assign set_full = &way_taken;

  always_comb begin
    free_way = 2'd0;
    for (int w = KEY_WAYS - 1; w >= 0; w--) begin
      if (!way_taken[w]) begin
        free_way = 2'(w);
      end
    end
  end

  assign fill_way = set_full ? victim_way : free_way;

  // access check
  assign key_present = kwb_hit | cache_hit | kr_replay;

  always_comb begin
    if (kwb_hit) begin
      key = kwb_hit_key;
    end else if (kr_replay) begin
      key = replay_key;
    end else begin
      key = cache_key;
    end
  end

  assign allowed = ~key_check_enable
                 | (op_access_key == '0)
                 | (op_access_key == key[KEY_ACCESS_LSB +: ACCESS_KEY_W])
                 | (~op_write & ~key[KEY_FETCH_BIT]);
  assign protection_fault = op_write & op_protection;

  always_comb begin
    translate = 1'b0;
    complete = 1'b0;
    park = 1'b0;
    park_key_only = 1'b0;
    fault = prior_fault;
    if (op_request_or_replay) begin
      if (prior_fault != FAULT_NONE) begin
        complete = 1'b1;
      end else if (kr_request_valid && !kr_hit) begin
        park = 1'b1;
      end else if (protection_fault) begin
        complete = 1'b1;
        fault = FAULT_PROTECTION;
      end else if (!key_present) begin
        park = 1'b1;
        park_key_only = 1'b1;
      end else if (!allowed) begin
        complete = 1'b1;
        fault = FAULT_KEY;
      end else begin
        translate = 1'b1;
      end
    end
  end

  // reference and change update
  assign new_key = key | (7'd1 << KEY_REFERENCE_BIT) | (7'(op_write) << KEY_CHANGE_BIT);
  assign key_changes = ~key[KEY_REFERENCE_BIT] | (op_write & ~key[KEY_CHANGE_BIT]);
  assign request_update = translate & key_changes;

  // buffered key update
  // It repeats the check on the buffered key alone, which is the key in use
  // whenever the buffer hits, so the head release does not wait for the macro.
  assign buffered_allowed = ~key_check_enable
                          | (op_access_key == '0)
                          | (op_access_key == kwb_hit_key[KEY_ACCESS_LSB +: ACCESS_KEY_W])
                          | (~op_write & ~kwb_hit_key[KEY_FETCH_BIT]);
  assign buffered_changes = ~kwb_hit_key[KEY_REFERENCE_BIT] | (op_write & ~kwb_hit_key[KEY_CHANGE_BIT]);
  assign buffered_update = op_request_or_replay
                         & (prior_fault == FAULT_NONE)
                         & ~(kr_request_valid & ~kr_hit)
                         & ~protection_fault
                         & buffered_allowed
                         & buffered_changes;
  assign buffered_key = kwb_hit_key | (7'd1 << KEY_REFERENCE_BIT) | (7'(op_write) << KEY_CHANGE_BIT);

  // a replay that finds no buffered entry leaves the cache alone, because it did
  // not read the cache and cannot know the way
  assign update_existing = kwb_hit & (buffered_update | kr_notice);
  assign update_key = kr_notice ? kr_key : buffered_key;
  assign allocate = (request_update & kr_request_valid & ~kwb_hit)
                  | (kr_fill & ~kwb_hit & ~cache_hit)
                  | (kr_notice & ~kwb_hit & cache_hit);
  assign allocate_key = (kr_fill | kr_notice) ? kr_key : new_key;
  // buffered ways are kept one-hot, so the drain write needs no decode
  assign allocate_way = KEY_WAYS'(1) << (kr_fill ? fill_way : cache_way);

  // an entry updated in its drain cycle stays for another drain, because the
  // macro was written with the older key
  assign head_kept = update_existing & kwb_match[kwb_head];

  // The buffer state is prepared with and without a drain in this slot, and the
  // late drain grant selects last.
  always_comb begin
    valid_idle = kwb_valid;
    if (allocate) begin
      valid_idle[kwb_tail] = 1'b1;
    end
    valid_drain = valid_idle;
    if (!head_kept) begin
      valid_drain[kwb_head] = 1'b0;
    end
  end

  assign count_idle = allocate ? kwb_count + 1'b1 : kwb_count;

  always_comb begin
    case ({allocate, head_kept})
      2'b00: count_drain = kwb_count - 1'b1;
      2'b11: count_drain = kwb_count + 1'b1;
      default: count_drain = kwb_count;
    endcase
  end

  assign head_drain = head_kept ? kwb_head : kwb_head + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kwb_valid <= '0;
      kwb_head <= '0;
      kwb_tail <= '0;
      kwb_count <= '0;
    end else begin
      if (allocate) begin
        kwb_tail <= kwb_tail + 1'b1;
      end
      if (drain_grant) begin
        kwb_valid <= valid_drain;
        kwb_head <= head_drain;
        kwb_count <= count_drain;
      end else begin
        kwb_valid <= valid_idle;
        kwb_count <= count_idle;
      end
    end
  end

  // the free entry at the tail is written whenever kr holds an operation, and
  // only its valid bit waits for the late allocate decision
  assign tail_load = kr_alloc_internal & (kwb_count != 4'(KWB_ENTRIES));

  for (genvar i = 0; i < KWB_ENTRIES; i++) begin : g_kwb
    always_ff @(posedge clk) begin
      if (tail_load && kwb_tail == KWB_POINTER_W'(i)) begin
        kwb_frame[i] <= kr_frame;
        kwb_key[i] <= allocate_key;
        kwb_way[i] <= allocate_way;
      end else if (update_existing && kwb_match[i]) begin
        kwb_key[i] <= update_key;
      end
    end
  end

  // kc stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kc_out <= 1'b0;
      kc_cpl <= 1'b0;
      kc_park <= 1'b0;
      kc_notice <= 1'b0;
    end else begin
      kc_out <= translate;
      kc_cpl <= complete;
      kc_park <= park;
      kc_notice <= kr_notice;
    end
  end

  // wide fields are selected by the kr valid bits, which keeps kr_replay on the
  // access check alone
  always_ff @(posedge clk) begin
    if (kr_request_valid) begin
      kc_request <= kr_request;
    end else if (kr_replay) begin
      kc_request <= replay_request;
    end
  end

  always_ff @(posedge clk) begin
    if (kr_request_valid | kr_notice) begin
      kc_frame <= kr_frame;
    end else if (kr_replay) begin
      kc_frame <= replay_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (op_request_or_replay) begin
      kc_park_key_only <= park_key_only;
      kc_protection <= op_protection;
      kc_fault <= fault;
    end
  end

  always_ff @(posedge clk) begin
    if (kr_notice) begin
      kc_key <= kr_key;
    end
  end

endmodule

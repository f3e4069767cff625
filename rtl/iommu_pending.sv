module iommu_pending
  import iommu_pkg::*;
#(
  parameter int PENDING_DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,

  // park at ob
  input  logic park_valid,
  input  logic park_key_only,
  input  logic [REQUEST_W-1:0] park_request,
  input  logic [FRAME_W-1:0] park_frame,
  input  logic park_protection,

  // park outcome from the walkers
  input  logic park_join,
  input  logic park_join_ready,
  input  logic [WALKER_ID_W-1:0] join_walker,
  input  logic park_start,
  output logic park_attach_loading,

  // oldest entry waiting for a walker
  output logic wait_valid,
  output logic wait_key_only,
  output logic [5:0] wait_entry,
  input  logic wait_start,
  input  logic [WALKER_ID_W-1:0] start_walker,

  // walkers
  input  logic [WALKERS-1:0] walker_returning,
  input  logic [WALKERS-1:0] walker_loading,
  output logic [WALKERS-1:0] walker_named,
  input  logic [WALKERS-1:0][FRAME_W-1:0] result_frame,
  input  logic [WALKERS-1:0] result_protection,
  input  logic [WALKERS-1:0][KEY_W-1:0] result_key,
  input  logic [WALKERS-1:0][FAULT_W-1:0] result_fault,

  // payload of a waiting entry that has started a walker
  input  logic load_read_valid,
  input  logic [5:0] load_read_entry,
  input  logic [WALKER_ID_W-1:0] load_read_walker,
  output logic load_read_accept,
  output logic load_response_valid,
  output logic [WALKER_ID_W-1:0] load_response_walker,
  output logic [FUNCTION_W-1:0] load_response_function,
  output logic [PAGE_W-1:0] load_response_page,
  output logic [FRAME_W-1:0] load_response_frame,
  output logic load_response_protection,

  // replay
  output logic [5:0] pending_free_count,
  output logic replay_available,
  output logic [5:0] replay_ready_count,
  input  logic replay_grant,
  output logic replay_valid,
  output logic [REQUEST_W-1:0] replay_request,
  output logic [FRAME_W-1:0] replay_frame,
  output logic replay_protection,
  output logic [KEY_W-1:0] replay_key,
  output logic [FAULT_W-1:0] replay_fault,

  // invalidation barrier
  input  logic inval_valid,
  output logic barrier_busy
);

  localparam int DEPTH = PENDING_DEPTH;
  localparam int MACRO_ENTRIES = 32;
  localparam int FLOP_ENTRIES = (DEPTH > MACRO_ENTRIES) ? DEPTH - MACRO_ENTRIES : 1;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int BANK_W = 46;
  localparam int PAYLOAD_W = 3 * BANK_W;
  localparam int FRAME_LSB = REQUEST_W;
  localparam int PROTECTION_BIT = REQUEST_W + FRAME_W;

  typedef enum logic [1:0] {
    WAIT_WALKER = 2'd0,
    WAIT_ON_WALKER = 2'd1,
    READY = 2'd2,
    ISSUED = 2'd3
  } entry_state_t;

  // pair (row, column) with row < column in the packed age triangle
  function automatic int pair_index(int row, int column);
    return row * DEPTH - (row * (row + 1)) / 2 + column - row - 1;
  endfunction

  // adder tree, so that the count is not a chain of increments
  function automatic logic [5:0] count_ones(logic [DEPTH-1:0] bits);
    logic [5:0] partial [64];
    for (int index = 0; index < 64; index++) begin
      partial[index] = (index < DEPTH) ? 6'(bits[index]) : 6'd0;
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        partial[index] = partial[2 * index] + partial[2 * index + 1];
      end
    end
    return partial[0];
  endfunction

  function automatic logic [5:0] encode(logic [DEPTH-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (onehot[entry]) begin
        index = index | 6'(entry);
      end
    end
    return index;
  endfunction

  // entry state
  logic [DEPTH-1:0] entry_valid;
  entry_state_t entry_state [DEPTH];
  logic [DEPTH-1:0] entry_leader;
  logic [DEPTH-1:0] entry_barrier;
  logic [DEPTH-1:0] entry_key_only;
  logic [WALKER_ID_W-1:0] entry_walker [DEPTH];
  logic [5:0] entry_leader_index [DEPTH];
  logic [FUNCTION_W-1:0] entry_function [DEPTH];
  logic [PAGE_W-1:0] entry_page [DEPTH];

  // age: age_first[pair_index(row, column)] is set when row is older than column
  logic [PAIRS-1:0] age_first;
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] ahead [DEPTH];

  logic [FUNCTION_W-1:0] park_function;
  logic [PAGE_W-1:0] park_page;
  logic [PAYLOAD_W-1:0] park_payload;

  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] waiting_leader;
  logic [DEPTH-1:0] attached;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] wake;
  logic [DEPTH-1:0] loading_leader;
  logic [DEPTH-1:0] key_equal;
  logic [DEPTH-1:0] leader_match;
  logic [DEPTH-1:0] follower_start;
  logic [DEPTH-1:0] wait_blocked;
  logic [DEPTH-1:0] wait_pick;
  logic [5:0] wait_index;
  logic park_attach;
  logic [WALKER_ID_W-1:0] loading_walker;
  logic [5:0] park_leader_index;

  logic [5:0] free_index;
  logic [DEPTH-1:0] free_target;
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] next_valid;
  logic [5:0] free_index_next;
  logic [5:0] ready_and_waking;

  entry_state_t park_state;
  logic [WALKER_ID_W-1:0] park_walker;

  logic [DEPTH-1:0] pick;
  logic pick_valid;
  logic [5:0] pick_index;
  logic issue;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] fresh_pick;
  logic pick_blocked;
  logic pick_hold;
  logic [DEPTH-1:0] next_pick;
  logic [5:0] next_pick_index;
  logic [WALKER_ID_W-1:0] pick_walker;

  logic [2:0] barrier_window;
  logic barrier_open;

  logic [BANK_W-1:0] bank_read_data [3];
  logic [PAYLOAD_W-1:0] macro_payload;
  logic read_enable;
  logic [4:0] read_address;
  logic macro_write;

  logic replay_from_flops;
  logic [REQUEST_W-1:0] replay_flop_request;
  logic load_from_flops;
  logic [PAYLOAD_W-1:0] load_flop_payload;
  logic [PAYLOAD_W-1:0] load_payload;

  assign park_function = park_request[REQ_FUNCTION_LSB +: FUNCTION_W];
  assign park_page = park_request[REQ_ADDRESS_LSB + 12 +: PAGE_W];
  assign park_payload = {park_protection, park_frame, park_request};

  // age relation in both orientations
  always_comb begin
    for (int row = 0; row < DEPTH; row++) begin
      for (int column = 0; column < DEPTH; column++) begin
        if (row < column) begin
          older[row][column] = age_first[pair_index(row, column)];
        end else if (row > column) begin
          older[row][column] = !age_first[pair_index(column, row)];
        end else begin
          older[row][column] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int other = 0; other < DEPTH; other++) begin
        ahead[entry][other] = older[other][entry];
      end
    end
  end

  // The free entry that the next park takes is made younger than every other in each
  // cycle, so that the wide enables do not wait for park_valid.
  always_ff @(posedge clk) begin
    for (int row = 0; row < DEPTH; row++) begin
      for (int column = row + 1; column < DEPTH; column++) begin
        if (free_target[row] || free_target[column]) begin
          age_first[pair_index(row, column)] <= free_target[column];
        end
      end
    end
  end

  // per-entry decode and compares
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_decode
    assign waiting[entry] = entry_valid[entry] && (entry_state[entry] == WAIT_WALKER);
    assign attached[entry] = entry_valid[entry] && (entry_state[entry] == WAIT_ON_WALKER);
    assign ready[entry] = entry_valid[entry] && (entry_state[entry] == READY);
    assign issued[entry] = entry_valid[entry] && (entry_state[entry] == ISSUED);
    assign waiting_leader[entry] = waiting[entry] && entry_leader[entry];
    // registered a cycle early from the walker's return condition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wake[entry] <= 1'b0;
      end else begin
        wake[entry] <= attached[entry] && walker_returning[entry_walker[entry]];
      end
    end
    assign loading_leader[entry] = attached[entry] && entry_leader[entry] && walker_loading[entry_walker[entry]];
    assign key_equal[entry] = (entry_function[entry] == park_function) && (entry_page[entry] == park_page);
    assign leader_match[entry] = (waiting_leader[entry] || loading_leader[entry]) && key_equal[entry];
    assign follower_start[entry] = waiting[entry] && !entry_leader[entry]
                                   && (entry_leader_index[entry] == wait_index);
  end

  // oldest entry waiting for a walker
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      wait_blocked[entry] = |(waiting_leader & ahead[entry]);
    end
  end

  assign wait_pick = waiting_leader & ~wait_blocked;
  assign wait_valid = |waiting_leader;
  assign wait_index = encode(wait_pick);
  assign wait_entry = wait_index;

  assign wait_key_only = |(wait_pick & entry_key_only);

  // park outcome: a match on a leading entry whose walker is still loading
  // the payload joins that walker, since its function and page are not known yet
  assign park_attach = wait_start && |(leader_match & wait_pick);
  assign park_attach_loading = |(leader_match & loading_leader);
  assign park_leader_index = encode(leader_match);

  always_comb begin
    loading_walker = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (leader_match[entry] && loading_leader[entry]) begin
        loading_walker = loading_walker | entry_walker[entry];
      end
    end
  end

  always_comb begin
    park_walker = start_walker;
    if (park_join) begin
      park_walker = join_walker;
      park_state = park_join_ready ? READY : WAIT_ON_WALKER;
    end else if (park_attach_loading) begin
      park_walker = loading_walker;
      park_state = WAIT_ON_WALKER;
    end else if (park_start || park_attach) begin
      park_state = WAIT_ON_WALKER;
    end else begin
      park_state = WAIT_WALKER;
    end
  end

  // allocation at the lowest free entry
  assign allocate = park_valid ? free_target : '0;
  assign next_valid = allocate | (entry_valid & ~issued);

  always_comb begin
    free_index_next = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!next_valid[entry]) begin
        free_index_next = 6'(entry);
      end
    end
  end

  // counts; at most one entry is freed per cycle
  assign ready_and_waking = count_ones(ready | wake);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_index <= '0;
      free_target <= DEPTH'(1);
      pending_free_count <= 6'(DEPTH);
      replay_ready_count <= '0;
    end else begin
      free_index <= free_index_next;
      for (int entry = 0; entry < DEPTH; entry++) begin
        free_target[entry] <= !next_valid[entry] && (free_index_next == 6'(entry));
      end
      pending_free_count <= pending_free_count - 6'(park_valid) + 6'(|issued);
      replay_ready_count <= ready_and_waking + 6'(park_join && park_join_ready) - 6'(issue);
    end
  end

  // entry state
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_state[entry] <= WAIT_WALKER;
        entry_barrier[entry] <= 1'b0;
      end else if (allocate[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_state[entry] <= park_state;
        entry_barrier[entry] <= barrier_open;
      end else if (entry_valid[entry]) begin
        if (inval_valid) begin
          entry_barrier[entry] <= 1'b1;
        end
        case (entry_state[entry])
          WAIT_WALKER: begin
            if (wait_start && (wait_pick[entry] || follower_start[entry])) begin
              entry_state[entry] <= WAIT_ON_WALKER;
            end
          end
          WAIT_ON_WALKER: begin
            if (wake[entry]) begin
              entry_state[entry] <= READY;
            end
          end
          READY: begin
            if (issue && pick[entry]) begin
              entry_state[entry] <= ISSUED;
            end
          end
          default: begin
            entry_valid[entry] <= 1'b0;
            entry_barrier[entry] <= 1'b0;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (free_target[entry]) begin
        entry_walker[entry] <= park_walker;
        entry_leader[entry] <= !(|leader_match);
        entry_leader_index[entry] <= park_leader_index;
        entry_key_only[entry] <= park_key_only;
        entry_function[entry] <= park_function;
        entry_page[entry] <= park_page;
      end else if (wait_start && waiting[entry] && (wait_pick[entry] || follower_start[entry])) begin
        entry_walker[entry] <= start_walker;
      end
    end
  end

  // walkers still named by an entry that has not issued
  always_comb begin
    walker_named = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (attached[entry] || ready[entry]) begin
        walker_named[entry_walker[entry]] = 1'b1;
      end
    end
  end

  // wake and oldest-ready pick in one cycle. The entry picked last cycle is left out of the
  // candidates, and its own blocked bit tells whether a candidate is older, so the late
  // replay grant only steers the final select.
  assign issue = replay_grant && pick_valid;
  assign candidate = (ready & ~pick) | wake;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      blocked[entry] = |(candidate & ahead[entry]);
    end
  end

  assign fresh_pick = candidate & ~blocked;
  assign pick_blocked = |(pick & blocked);
  assign pick_hold = pick_valid && !pick_blocked && !replay_grant;
  assign next_pick = pick_hold ? pick : fresh_pick;
  assign next_pick_index = pick_hold ? pick_index : encode(fresh_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
      pick_valid <= 1'b0;
    end else begin
      pick <= next_pick;
      pick_valid <= |next_pick;
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= next_pick_index;
  end

  assign replay_available = pick_valid;

  always_comb begin
    pick_walker = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (pick[entry]) begin
        pick_walker = pick_walker | entry_walker[entry];
      end
    end
  end

  // payload macros for entries 0 to 31
  assign macro_write = park_valid && (free_index < 6'(MACRO_ENTRIES));
  assign read_enable = issue || load_read_valid;
  assign read_address = issue ? pick_index[4:0] : load_read_entry[4:0];
  assign load_read_accept = load_read_valid && !issue;

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    iommu_regfile_32x46 payload (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (bank_read_data[bank]),
      .write_enable (macro_write),
      .write_address(free_index[4:0]),
      .write_data   (park_payload[bank * BANK_W +: BANK_W])
    );
    assign macro_payload[bank * BANK_W +: BANK_W] = bank_read_data[bank];
  end

  // payload flops for entries 32 and up
  if (DEPTH > MACRO_ENTRIES) begin : g_flop_payload
    logic [PAYLOAD_W-1:0] payload [FLOP_ENTRIES];
    logic [REQUEST_W-1:0] flop_request;
    logic [PAYLOAD_W-1:0] flop_load;

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < FLOP_ENTRIES; entry++) begin
        if (free_target[MACRO_ENTRIES + entry]) begin
          payload[entry] <= park_payload;
        end
      end
    end

    always_comb begin
      flop_request = '0;
      flop_load = '0;
      for (int entry = 0; entry < FLOP_ENTRIES; entry++) begin
        if (pick[MACRO_ENTRIES + entry]) begin
          flop_request = flop_request | payload[entry][REQUEST_W-1:0];
        end
        if (load_read_entry == 6'(MACRO_ENTRIES + entry)) begin
          flop_load = flop_load | payload[entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        replay_flop_request <= flop_request;
      end
      if (load_read_accept) begin
        load_flop_payload <= flop_load;
      end
    end
  end else begin : g_no_flop_payload
    assign replay_flop_request = '0;
    assign load_flop_payload = '0;
  end

  // replay at kr, the cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      replay_from_flops <= pick_index >= 6'(MACRO_ENTRIES);
      replay_frame <= result_frame[pick_walker];
      replay_protection <= result_protection[pick_walker];
      replay_key <= result_key[pick_walker];
      replay_fault <= result_fault[pick_walker];
    end
  end

  assign replay_request = replay_from_flops ? replay_flop_request : macro_payload[REQUEST_W-1:0];

  // payload of a waiting entry for its walker, when no replay takes the read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_response_valid <= 1'b0;
    end else begin
      load_response_valid <= load_read_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read_accept) begin
      load_response_walker <= load_read_walker;
      load_from_flops <= load_read_entry >= 6'(MACRO_ENTRIES);
    end
  end

  assign load_payload = load_from_flops ? load_flop_payload : macro_payload;
  assign load_response_function = load_payload[REQ_FUNCTION_LSB +: FUNCTION_W];
  assign load_response_page = load_payload[REQ_ADDRESS_LSB + 12 +: PAGE_W];
  assign load_response_frame = load_payload[FRAME_LSB +: FRAME_W];
  assign load_response_protection = load_payload[PROTECTION_BIT];

  // invalidation barrier: entries valid when it applied, and parks over the next cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_window <= '0;
    end else if (inval_valid) begin
      barrier_window <= 3'd7;
    end else if (barrier_window != 3'd0) begin
      barrier_window <= barrier_window - 3'd1;
    end
  end

  assign barrier_open = inval_valid || (barrier_window != 3'd0);
  assign barrier_busy = |entry_barrier || (barrier_window != 3'd0);

endmodule

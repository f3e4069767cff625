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

  // walker state and the join compare of the checked park
  input  logic [WALKERS-1:0] walker_idle,
  input  logic [WALKERS-1:0] walker_done,
  input  logic [WALKERS-1:0] walker_returning,
  input  logic [WALKERS-1:0] walker_marked,
  input  logic [WALKERS-1:0] walker_join,
  output logic [FUNCTION_W-1:0] check_function,
  output logic [PAGE_W-1:0] check_page,
  output logic [WALKERS-1:0] walker_hold,

  // walker start
  output logic start_valid,
  output logic start_from_park,
  output logic [WALKERS-1:0] start_select,
  output logic start_key_only,
  output logic [FUNCTION_W-1:0] start_function,
  output logic [PAGE_W-1:0] start_page,
  output logic [FRAME_W-1:0] start_frame,
  output logic start_protection,
  output logic [5:0] start_entry,

  // walker results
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
    READY = 2'd2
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

  // park stages: check compares, place decides and allocates
  logic check_valid;
  logic check_key_only;
  logic [REQUEST_W-1:0] check_request;
  logic [FRAME_W-1:0] check_frame;
  logic check_protection;
  logic same_as_place;
  logic [DEPTH-1:0] check_leader_match;

  logic place_valid;
  logic place_key_only;
  logic [REQUEST_W-1:0] place_request;
  logic [FRAME_W-1:0] place_frame;
  logic place_protection;
  logic [FUNCTION_W-1:0] place_function;
  logic [PAGE_W-1:0] place_page;
  logic [PAYLOAD_W-1:0] place_payload;
  logic [WALKERS-1:0] place_walker_match;
  logic [DEPTH-1:0] place_leader_match;
  logic place_same_previous;

  logic previous_started;
  logic [WALKER_ID_W-1:0] previous_walker;
  logic previous_leader;
  logic [DEPTH-1:0] previous_entry;

  logic [WALKERS-1:0] walker_named;
  logic [WALKERS-1:0] hold_registered;
  logic any_idle;
  logic [WALKER_ID_W-1:0] lowest_idle;
  logic wait_valid;
  logic wait_start;
  logic [WALKERS-1:0] walker_match;
  logic park_join;
  logic park_join_ready;
  logic [WALKER_ID_W-1:0] join_walker;
  logic [DEPTH-1:0] leader_match;
  logic leader_waiting;
  logic leader_attached;
  logic [WALKER_ID_W-1:0] leader_walker;
  logic [WALKERS-1:0] leader_via;
  logic park_start;
  logic new_leader;

  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] waiting_leader;
  logic [DEPTH-1:0] attached;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] wake;
  logic [DEPTH-1:0] loading_leader;
  logic [DEPTH-1:0] key_equal;
  logic [DEPTH-1:0] follower_start;
  logic [DEPTH-1:0] wait_candidate;
  logic [DEPTH-1:0] wait_blocked;
  logic [DEPTH-1:0] next_wait_pick;
  logic [DEPTH-1:0] wait_pick;
  logic [5:0] wait_index;
  logic park_attach;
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
  logic [DEPTH-1:0] issued_pick;
  logic [DEPTH-1:0] issued;
  logic [DEPTH-1:0] ready_left;
  logic load_port;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] blocked;
  logic [DEPTH-1:0] fresh_pick;
  logic pick_blocked;
  logic pick_hold;
  logic [DEPTH-1:0] next_pick;
  logic [5:0] next_pick_index;
  logic [WALKER_ID_W-1:0] pick_walker;

  logic [3:0] barrier_window;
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

  // check stage: the park is registered next to the entries, and its function and page
  // are compared with every waiting or loading leader, the walkers and the park ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      place_valid <= 1'b0;
    end else begin
      check_valid <= park_valid;
      place_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (park_valid) begin
      check_key_only <= park_key_only;
      check_request <= park_request;
      check_frame <= park_frame;
      check_protection <= park_protection;
    end
  end

  assign check_function = check_request[REQ_FUNCTION_LSB +: FUNCTION_W];
  assign check_page = check_request[REQ_ADDRESS_LSB + 12 +: PAGE_W];
  assign same_as_place = place_valid && (check_function == place_function) && (check_page == place_page);

  // place stage
  always_ff @(posedge clk) begin
    if (check_valid) begin
      place_key_only <= check_key_only;
      place_request <= check_request;
      place_frame <= check_frame;
      place_protection <= check_protection;
      place_walker_match <= walker_join;
      place_leader_match <= check_leader_match;
      place_same_previous <= same_as_place;
    end
  end

  assign place_function = place_request[REQ_FUNCTION_LSB +: FUNCTION_W];
  assign place_page = place_request[REQ_ADDRESS_LSB + 12 +: PAGE_W];
  assign place_payload = {place_protection, place_frame, place_request};

  // what the park ahead did, for a park of the same page right behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_started <= 1'b0;
      previous_leader <= 1'b0;
    end else begin
      previous_started <= park_start;
      previous_leader <= new_leader;
    end
  end

  always_ff @(posedge clk) begin
    previous_walker <= lowest_idle;
    previous_entry <= free_target;
  end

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
    assign waiting_leader[entry] = waiting[entry] && entry_leader[entry];
    // registered a cycle early from the walker's return condition
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wake[entry] <= 1'b0;
      end else begin
        wake[entry] <= attached[entry] && walker_returning[entry_walker[entry]];
      end
    end

    // set while the walker this leader started loads the payload
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loading_leader[entry] <= 1'b0;
      end else if (wait_start && wait_pick[entry]) begin
        loading_leader[entry] <= 1'b1;
      end else if (load_response_valid && (load_response_walker == entry_walker[entry])) begin
        loading_leader[entry] <= 1'b0;
      end
    end

    assign key_equal[entry] = (entry_function[entry] == check_function) && (entry_page[entry] == check_page);
    assign check_leader_match[entry] = (waiting_leader[entry] || loading_leader[entry]) && key_equal[entry];
    assign follower_start[entry] = waiting[entry] && !entry_leader[entry]
                                   && (entry_leader_index[entry] == wait_index);
  end

  // Oldest entry waiting for a walker, registered. It leaves out the entry that starts a
  // walker in this cycle, and an entry written in this cycle can start from the next.
  assign wait_candidate = waiting_leader & ~(wait_start ? wait_pick : '0);

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      wait_blocked[entry] = |(wait_candidate & ahead[entry]);
    end
  end

  assign next_wait_pick = wait_candidate & ~wait_blocked;
  assign wait_valid = |waiting_leader;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_pick <= '0;
    end else begin
      wait_pick <= next_wait_pick;
    end
  end

  always_ff @(posedge clk) begin
    wait_index <= encode(next_wait_pick);
  end

  // lowest idle walker; one walker starts per cycle, and an entry waiting for a walker
  // goes ahead of the park
  always_comb begin
    any_idle = 1'b0;
    lowest_idle = '0;
    start_select = '0;
    for (int walker = WALKERS - 1; walker >= 0; walker--) begin
      if (walker_idle[walker]) begin
        any_idle = 1'b1;
        lowest_idle = WALKER_ID_W'(walker);
        start_select = '0;
        start_select[walker] = 1'b1;
      end
    end
  end

  assign wait_start = |wait_pick && any_idle;

  // place decision. A walker started by the park ahead, or a leader it became, was not
  // there at the check and is added here; a walker marked since the check is not joined.
  always_comb begin
    walker_match = place_walker_match;
    if (place_same_previous && previous_started) begin
      walker_match[previous_walker] = 1'b1;
    end
    walker_match = walker_match & ~walker_idle & ~walker_marked;
  end

  always_comb begin
    join_walker = '0;
    for (int walker = WALKERS - 1; walker >= 0; walker--) begin
      if (walker_match[walker]) begin
        join_walker = WALKER_ID_W'(walker);
      end
    end
  end

  assign park_join = place_valid && |walker_match;
  assign park_join_ready = walker_done[join_walker] || walker_returning[join_walker];

  assign leader_match = place_leader_match | ((place_same_previous && previous_leader) ? previous_entry : '0);
  assign leader_waiting = |(leader_match & waiting);
  assign park_attach = wait_start && |(leader_match & wait_pick);
  assign park_leader_index = encode(leader_match & waiting);

  // a leader that has started a walker since the check is joined through that walker
  always_comb begin
    leader_walker = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (leader_match[entry] && attached[entry]) begin
        leader_walker = leader_walker | entry_walker[entry];
      end
    end
  end

  // the attached leaders are gathered per walker first, so that walker_marked,
  // which comes from the walkers, reaches the start decision through one gate
  always_comb begin
    leader_via = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (leader_match[entry] && attached[entry]) begin
        leader_via[entry_walker[entry]] = 1'b1;
      end
    end
  end

  assign leader_attached = |(leader_via & ~walker_marked);
  assign park_start = place_valid && !park_join && !leader_attached && !leader_waiting && !wait_valid && any_idle;
  assign new_leader = place_valid && !park_join && !leader_attached && !leader_waiting && !park_start;

  always_comb begin
    park_walker = lowest_idle;
    if (park_join) begin
      park_walker = join_walker;
      park_state = park_join_ready ? READY : WAIT_ON_WALKER;
    end else if (leader_attached) begin
      park_walker = leader_walker;
      park_state = (walker_done[leader_walker] || walker_returning[leader_walker]) ? READY : WAIT_ON_WALKER;
    end else if (park_start || park_attach) begin
      park_state = WAIT_ON_WALKER;
    end else begin
      park_state = WAIT_WALKER;
    end
  end

  // walker start. A key-only walk that would start as an invalidation applies becomes a
  // full walk, because its frame came from an IOTLB lookup made before the clear.
  assign start_valid = wait_start || park_start;
  assign start_from_park = !wait_start;
  assign start_key_only = !inval_valid && (wait_start ? |(wait_pick & entry_key_only) : place_key_only);
  assign start_function = place_function;
  assign start_page = place_page;
  assign start_frame = place_frame;
  assign start_protection = place_protection;
  assign start_entry = wait_index;

  // The hold is registered, with the place match of the cycle added, so that the release
  // of a walker waits for neither the entry decode nor the compare. An entry that names a
  // finished walker for the first time has joined it through a place match that the
  // register holds. The check-stage match is left out: a walker released under a park in
  // the check stage is idle at the place stage, and the park starts or waits instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_registered <= '0;
    end else begin
      hold_registered <= walker_named | (place_valid ? place_walker_match : '0);
    end
  end

  assign walker_hold = hold_registered | (place_valid ? place_walker_match : '0);

  // allocation at the lowest free entry
  assign allocate = place_valid ? free_target : '0;
  assign next_valid = allocate | (entry_valid & ~issued);

  always_comb begin
    free_index_next = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!next_valid[entry]) begin
        free_index_next = 6'(entry);
      end
    end
  end

  // counts from registers only; at most one entry is freed per cycle, and a park written
  // ready is counted from the cycle after it is written
  assign ready_and_waking = count_ones(ready_left | wake);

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
      pending_free_count <= pending_free_count - 6'(park_valid) + 6'(replay_valid);
      replay_ready_count <= ready_and_waking;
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
            if (issued[entry]) begin
              entry_valid[entry] <= 1'b0;
              entry_barrier[entry] <= 1'b0;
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
        entry_leader[entry] <= !leader_waiting;
        entry_leader_index[entry] <= park_leader_index;
        entry_function[entry] <= place_function;
        entry_page[entry] <= place_page;
      end else if (wait_start && waiting[entry] && (wait_pick[entry] || follower_start[entry])) begin
        entry_walker[entry] <= lowest_idle;
      end
    end
  end

  // Every invalidation turns the key-only entries into IOTLB misses, whatever its scope,
  // because their frames predate the clear. Only a waiting leader still uses the flag.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_key_only
    always_ff @(posedge clk) begin
      if (free_target[entry]) begin
        entry_key_only[entry] <= place_key_only && !inval_valid;
      end else if (inval_valid) begin
        entry_key_only[entry] <= 1'b0;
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

  // The replay grant arrives late in its cycle, so it only sets replay_valid and clears
  // replay_available for one cycle. The entry it took is the pick registered with it, and
  // it leaves the candidates in the next cycle, while its replay is at kr.
  assign issued = replay_valid ? issued_pick : '0;
  assign ready_left = ready & ~issued;

  // wake and oldest-ready pick in one cycle; the entry picked last cycle is left out of
  // the candidates, and its own blocked bit tells whether a candidate is older
  assign candidate = (ready_left & ~pick) | wake;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      blocked[entry] = |(candidate & ahead[entry]);
    end
  end

  assign fresh_pick = candidate & ~blocked;
  assign pick_blocked = |(pick & blocked);
  assign pick_hold = pick_valid && !pick_blocked && !(|(pick & issued));
  assign next_pick = pick_hold ? pick : fresh_pick;
  assign next_pick_index = pick_hold ? pick_index : encode(fresh_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
      pick_valid <= 1'b0;
      replay_available <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      pick <= next_pick;
      pick_valid <= |next_pick;
      replay_available <= |next_pick && !(replay_grant && replay_available);
      replay_valid <= replay_grant && replay_available;
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= next_pick_index;
    issued_pick <= pick;
  end

  always_comb begin
    pick_walker = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (pick[entry]) begin
        pick_walker = pick_walker | entry_walker[entry];
      end
    end
  end

  // payload macros for entries 0 to 31
  assign macro_write = place_valid && (free_index < 6'(MACRO_ENTRIES));
  assign load_port = !replay_available;
  assign read_enable = replay_available || load_read_valid;
  assign read_address = load_port ? load_read_entry[4:0] : pick_index[4:0];
  assign load_read_accept = load_read_valid && load_port;

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    iommu_regfile_32x46 payload (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_data    (bank_read_data[bank]),
      .write_enable (macro_write),
      .write_address(free_index[4:0]),
      .write_data   (place_payload[bank * BANK_W +: BANK_W])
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
          payload[entry] <= place_payload;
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
      if (replay_available) begin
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

  // replay at kr, the cycle after the grant, from registers loaded in every cycle
  always_ff @(posedge clk) begin
    if (replay_available) begin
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
      barrier_window <= 4'd9;
    end else if (barrier_window != 4'd0) begin
      barrier_window <= barrier_window - 4'd1;
    end
  end

  // a park reaches its entry two cycles after ob, so the window covers ten cycles
  assign barrier_open = inval_valid || (barrier_window != 4'd0);
  assign barrier_busy = |entry_barrier || (barrier_window != 4'd0);

endmodule

module iommu_walker
  import iommu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // start and release
  input  logic start,
  input  logic start_key_only,
  input  logic start_from_park,
  input  logic [FUNCTION_W-1:0] start_function,
  input  logic [PAGE_W-1:0] start_page,
  input  logic [FRAME_W-1:0] start_frame,
  input  logic start_protection,
  input  logic [5:0] start_entry,
  input  logic release_walker,

  // join compare against a checked park
  input  logic [FUNCTION_W-1:0] check_function,
  input  logic [PAGE_W-1:0] check_page,
  output logic join_match,

  // invalidation
  input  logic inval_valid,
  input  logic [1:0] inval_scope,
  input  logic [FUNCTION_W-1:0] inval_function,
  input  logic [PAGE_W-1:0] inval_page,
  output logic marking,
  output logic marked,

  // key-change notice
  input  logic notice_valid,
  input  logic [FRAME_W-1:0] notice_frame,
  input  logic [KEY_W-1:0] notice_key,
  output logic notice_hit,

  // payload of a waiting entry
  output logic load_request,
  output logic [5:0] load_entry,
  input  logic load_accept,
  input  logic load_response,
  input  logic [FUNCTION_W-1:0] load_function,
  input  logic [PAGE_W-1:0] load_page,
  input  logic [FRAME_W-1:0] load_frame,
  input  logic load_protection,

  // context read
  output logic context_request,
  input  logic context_accept,
  input  logic context_response,
  input  logic [CTX_ORIGIN_LSB + FRAME_W - 1:0] context_data,

  // walk cache
  output logic cache_request,
  output logic cache_fill,
  output logic [1:0] cache_level,
  output logic [FRAME_W-1:0] cache_frame,
  input  logic cache_accept,
  input  logic cache_response,
  input  logic cache_hit,
  input  logic [FRAME_W-1:0] cache_response_frame,

  // memory read
  output logic read_request,
  output logic read_key,
  output logic [FRAME_W-1:0] read_frame,
  output logic [10:0] read_index,
  input  logic read_accept,
  input  logic read_response,
  input  logic [63:0] read_data,
  input  logic read_error,

  // fills
  output logic tlb_fill_request,
  input  logic tlb_fill_accept,
  output logic key_fill_request,
  input  logic key_fill_accept,

  // state and result
  output logic idle,
  output logic done,
  output logic returning,
  output logic [FUNCTION_W-1:0] function_number,
  output logic [PAGE_W-1:0] page,
  output logic [FRAME_W-1:0] frame,
  output logic protection,
  output logic [KEY_W-1:0] result_key,
  output logic [FAULT_W-1:0] fault
);

  typedef enum logic [3:0] {
    IDLE = 4'd0,
    LOAD_REQUEST = 4'd1,
    LOAD_WAIT = 4'd2,
    CONTEXT_REQUEST = 4'd3,
    CONTEXT_WAIT = 4'd4,
    PROBE_REQUEST = 4'd5,
    PROBE_WAIT = 4'd6,
    READ_REQUEST = 4'd7,
    READ_WAIT = 4'd8,
    FILL_REQUEST = 4'd9,
    KEY_REQUEST = 4'd10,
    KEY_WAIT = 4'd11,
    DONE = 4'd12
  } walker_state_t;

  walker_state_t state;
  logic frame_valid;
  logic loading;
  logic key_only;
  logic load_key_only;
  logic [KEY_W-1:0] key;
  logic notice_seen;
  logic tlb_fill_pending;
  logic key_fill_pending;

  logic [5:0] entry;
  logic [1:0] table_type;
  logic [2:0] level;

  logic marked_now;
  logic [10:0] table_index;
  logic [2:0] top_probe;
  logic [63:0] entry_word;
  logic context_valid;
  logic [1:0] context_type;
  logic range_fault;
  logic [4:0] access_bits;
  logic reference_bit;
  logic change_bit;
  logic [KEY_W-1:0] fetched_key;

  assign idle = (state == IDLE);
  assign done = (state == DONE);
  assign loading = (state == LOAD_REQUEST) || (state == LOAD_WAIT);
  assign marked_now = marked | marking;

  // A loading walker is never marked, so an invalidation turns its key-only walk into a
  // full walk instead, because the frame it loads came from an IOTLB lookup before the clear.
  assign load_key_only = key_only && !inval_valid;

  // join compare; a loading walker is joined through its leading entry instead
  assign join_match = !idle && !loading && !marked && (function_number == check_function) && (page == check_page);

  // invalidation scope; a loading walker has read nothing yet
  always_comb begin
    marking = 1'b0;
    if (inval_valid && !idle && !loading) begin
      case (inval_scope)
        SCOPE_PAGE: marking = (function_number == inval_function) && (page == inval_page);
        SCOPE_FUNCTION: marking = (function_number == inval_function);
        default: marking = 1'b1;
      endcase
    end
  end

  // notice against a held or fetched key
  assign notice_hit = notice_valid && frame_valid && (frame == notice_frame);
  assign result_key = notice_hit ? notice_key : key;

  // table index of the current level
  always_comb begin
    case (level)
      3'd4: table_index = page[51:41];
      3'd3: table_index = page[40:30];
      3'd2: table_index = page[29:19];
      3'd1: table_index = page[18:8];
      default: table_index = {3'b000, page[7:0]};
    endcase
  end

  // deepest cached level a table type reaches
  always_comb begin
    case (table_type)
      TABLE_SEGMENT: top_probe = 3'd1;
      TABLE_REGION_THIRD: top_probe = 3'd2;
      default: top_probe = 3'd3;
    endcase
  end

  // context checks
  assign context_valid = context_data[CTX_VALID_BIT];
  assign context_type = context_data[CTX_TYPE_LSB +: 2];

  always_comb begin
    case (context_type)
      TABLE_SEGMENT: range_fault = |page[51:19];
      TABLE_REGION_THIRD: range_fault = |page[51:30];
      TABLE_REGION_SECOND: range_fault = |page[51:41];
      default: range_fault = 1'b0;
    endcase
  end

  // key record in the fetched word
  assign entry_word = read_data;
  assign access_bits = frame[0] ? read_data[39:35] : read_data[7:3];
  assign reference_bit = frame[0] ? read_data[40] : read_data[8];
  assign change_bit = frame[0] ? read_data[48] : read_data[16];
  assign fetched_key = {access_bits, reference_bit, change_bit};

  // the walk ends at this edge
  always_comb begin
    returning = 1'b0;
    case (state)
      CONTEXT_WAIT: returning = context_response && (!context_valid || range_fault);
      READ_WAIT: returning = read_response && (read_error || !entry_word[ENTRY_VALID_BIT]
                                               || ((level == 3'd1) && entry_word[ENTRY_LARGE_BIT]));
      KEY_WAIT: returning = read_response;
      default: returning = 1'b0;
    endcase
  end

  // requests
  assign load_request = (state == LOAD_REQUEST);
  assign load_entry = entry;
  assign context_request = (state == CONTEXT_REQUEST);
  assign cache_request = (state == PROBE_REQUEST) || ((state == FILL_REQUEST) && !marked);
  assign cache_fill = (state == FILL_REQUEST);
  assign cache_level = 2'(level - 3'd1);
  assign cache_frame = frame;
  assign read_request = (state == READ_REQUEST) || (state == KEY_REQUEST);
  assign read_key = (state == KEY_REQUEST) || (state == KEY_WAIT);
  assign read_frame = frame;
  assign read_index = table_index;
  assign tlb_fill_request = done && tlb_fill_pending && !marked;
  assign key_fill_request = done && key_fill_pending && !marked;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      marked <= 1'b0;
      frame_valid <= 1'b0;
      notice_seen <= 1'b0;
      tlb_fill_pending <= 1'b0;
      key_fill_pending <= 1'b0;
    end else begin
      if (marking) begin
        marked <= 1'b1;
      end

      if (notice_hit) begin
        notice_seen <= 1'b1;
      end

      if (tlb_fill_accept || marking) begin
        tlb_fill_pending <= 1'b0;
      end

      if (key_fill_accept || marking) begin
        key_fill_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            marked <= 1'b0;
            notice_seen <= 1'b0;
            frame_valid <= start_key_only && start_from_park;
            if (!start_from_park) begin
              state <= LOAD_REQUEST;
            end else if (start_key_only) begin
              state <= KEY_REQUEST;
            end else begin
              state <= CONTEXT_REQUEST;
            end
          end
        end

        LOAD_REQUEST: begin
          if (load_accept) begin
            state <= LOAD_WAIT;
          end
        end

        LOAD_WAIT: begin
          if (load_response) begin
            frame_valid <= load_key_only;
            state <= load_key_only ? KEY_REQUEST : CONTEXT_REQUEST;
          end
        end

        CONTEXT_REQUEST: begin
          if (context_accept) begin
            state <= CONTEXT_WAIT;
          end
        end

        CONTEXT_WAIT: begin
          if (context_response) begin
            if (!context_valid || range_fault) begin
              state <= DONE;
            end else begin
              state <= PROBE_REQUEST;
            end
          end
        end

        PROBE_REQUEST: begin
          if (cache_accept) begin
            state <= PROBE_WAIT;
          end
        end

        PROBE_WAIT: begin
          if (cache_response) begin
            if (cache_hit || (level == top_probe)) begin
              state <= READ_REQUEST;
            end else begin
              state <= PROBE_REQUEST;
            end
          end
        end

        READ_REQUEST: begin
          if (read_accept) begin
            state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (read_response) begin
            if (read_error || !entry_word[ENTRY_VALID_BIT]) begin
              state <= DONE;
            end else if ((level == 3'd1) && entry_word[ENTRY_LARGE_BIT]) begin
              state <= DONE;
            end else if (level == 3'd0) begin
              frame_valid <= 1'b1;
              state <= KEY_REQUEST;
            end else if ((level <= 3'd3) && !marked_now) begin
              state <= FILL_REQUEST;
            end else begin
              state <= READ_REQUEST;
            end
          end
        end

        FILL_REQUEST: begin
          if (cache_accept || marked) begin
            state <= READ_REQUEST;
          end
        end

        KEY_REQUEST: begin
          if (read_accept) begin
            state <= KEY_WAIT;
          end
        end

        KEY_WAIT: begin
          if (read_response) begin
            state <= DONE;
            if (!read_error) begin
              tlb_fill_pending <= !key_only && !marked_now;
              key_fill_pending <= !marked_now;
            end
          end
        end

        DONE: begin
          if (release_walker) begin
            state <= IDLE;
            marked <= 1'b0;
            frame_valid <= 1'b0;
            tlb_fill_pending <= 1'b0;
            key_fill_pending <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // walk data; an idle walker takes the start fields in every cycle, so that the
  // start decision steers only the state
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        key_only <= start_key_only;
        function_number <= start_function;
        page <= start_page;
        frame <= start_frame;
        protection <= start_protection;
        entry <= start_entry;
        fault <= FAULT_NONE;
        level <= 3'd1;
      end

      LOAD_WAIT: begin
        if (load_response) begin
          function_number <= load_function;
          page <= load_page;
          frame <= load_frame;
          protection <= load_protection;
        end
      end

      // frame holds the origin of the next table until the page entry is read
      CONTEXT_WAIT: begin
        if (context_response) begin
          table_type <= context_type;
          frame <= context_data[CTX_ORIGIN_LSB +: FRAME_W];
          if (!context_valid) begin
            fault <= FAULT_CONTEXT_INVALID;
          end else if (range_fault) begin
            fault <= FAULT_ADDRESS_RANGE;
          end
        end
      end

      PROBE_WAIT: begin
        if (cache_response) begin
          if (cache_hit) begin
            frame <= cache_response_frame;
            level <= level - 3'd1;
          end else if (level == top_probe) begin
            level <= 3'(table_type) + 3'd1;
          end else begin
            level <= level + 3'd1;
          end
        end
      end

      READ_WAIT: begin
        if (read_response) begin
          if (read_error) begin
            fault <= FAULT_BUS_ERROR;
          end else if (!entry_word[ENTRY_VALID_BIT]) begin
            fault <= FAULT_ENTRY_INVALID;
          end else if ((level == 3'd1) && entry_word[ENTRY_LARGE_BIT]) begin
            fault <= FAULT_LARGE_FRAME;
          end else begin
            frame <= entry_word[ENTRY_FRAME_LSB +: FRAME_W];
            protection <= entry_word[ENTRY_PROTECTION_BIT];
            if ((level > 3'd3) || marked_now) begin
              level <= level - 3'd1;
            end
          end
        end
      end

      FILL_REQUEST: begin
        if (cache_accept || marked) begin
          level <= level - 3'd1;
        end
      end

      KEY_WAIT: begin
        if (read_response) begin
          if (read_error) begin
            fault <= FAULT_BUS_ERROR;
          end else if (!notice_seen) begin
            key <= fetched_key;
          end
        end
      end

      default: begin
      end
    endcase

    // a notice overrides any key held or still being fetched
    if (notice_hit) begin
      key <= notice_key;
    end

    if (loading && inval_valid) begin
      key_only <= 1'b0;
    end

    // level alone is reset, so that the table index and walk-cache level are known in four-state simulation
    if (!rst_n) begin
      level <= 3'd1;
    end
  end

endmodule

module iommu_axi_master
  import iommu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [ABSOLUTE_W-4:0] key_base_word,

  // walker reads
  input  logic [WALKERS-1:0] read_request,
  input  logic [WALKERS-1:0] read_key,
  input  logic [WALKERS-1:0][FRAME_W-1:0] read_frame,
  input  logic [WALKERS-1:0][10:0] read_index,
  output logic [WALKERS-1:0] read_accept,
  output logic [WALKERS-1:0] read_response_valid,
  output logic [63:0] read_response_data,
  output logic read_response_error,

  // key write-backs
  input  logic write_valid,
  input  logic [ABSOLUTE_W-1:0] write_address,
  input  logic [63:0] write_data,
  input  logic [7:0] write_strobe,
  output logic write_take,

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
  // a walker reads only some bits of a table entry or key word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] axi_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  // exclusive okay counts as okay
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int WORD_W = ABSOLUTE_W - 3;

  // single-beat transfers of one 8-byte word
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'd1;
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'd1;
  assign axi_wlast = 1'b1;

  // read arbitration, operand selection and address addition, one stage each
  logic select_valid;
  logic [WALKER_ID_W-1:0] select_walker;
  logic [WALKERS-1:0] select_onehot;
  logic select_key;
  logic [10:0] select_index;
  logic select_load;
  logic select_move;
  logic stage_valid;
  logic [WALKER_ID_W-1:0] stage_walker;
  logic [WORD_W-1:0] stage_base;
  logic [FRAME_W-2:0] stage_offset;
  logic stage_load;
  logic stage_move;

  logic grant_valid;
  logic [WALKER_ID_W-1:0] grant_index;
  logic [WALKERS-1:0] grant;

  logic [FRAME_W-1:0] grant_frame;
  logic [WORD_W-1:0] word_base;
  logic [FRAME_W-2:0] word_offset;
  logic [ABSOLUTE_W-1:0] stage_address;

  logic ar_skid_valid;
  logic [ABSOLUTE_W-1:0] ar_skid_address;
  logic [WALKER_ID_W-1:0] ar_skid_walker;
  logic ar_free;

  assign stage_move = stage_valid && !ar_skid_valid;
  assign stage_load = !stage_valid || stage_move;
  assign select_move = select_valid && stage_load;
  assign select_load = !select_valid || select_move;

  iommu_round_robin read_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (read_request),
    .advance    (select_load),
    .grant_valid(grant_valid),
    .grant_index(grant_index),
    .grant      (grant)
  );

  assign read_accept = select_load ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (select_load) begin
        select_valid <= grant_valid;
      end
      if (stage_load) begin
        stage_valid <= select_move;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_load && grant_valid) begin
      select_walker <= grant_index;
      select_onehot <= grant;
    end
  end

  // table entry at origin * 4096 + index * 8, key word at key_base + 4 * frame. The
  // walker holds its request fields until the data returns, so they are taken a cycle
  // after the grant.
  always_comb begin
    grant_frame = '0;
    select_key = 1'b0;
    select_index = '0;
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (select_onehot[walker]) begin
        grant_frame = grant_frame | read_frame[walker];
        select_key = select_key | read_key[walker];
        select_index = select_index | read_index[walker];
      end
    end
  end

  always_comb begin
    if (select_key) begin
      word_base = key_base_word;
      word_offset = grant_frame[FRAME_W-1:1];
    end else begin
      word_base = {grant_frame, 9'b0};
      word_offset = (FRAME_W-1)'(select_index);
    end
  end

  always_ff @(posedge clk) begin
    if (select_move) begin
      stage_walker <= select_walker;
      stage_base <= word_base;
      stage_offset <= word_offset;
    end
  end

  assign stage_address = {stage_base + WORD_W'(stage_offset), 3'b000};

  // read address channel with a skid register, so that arready only steers enables
  assign ar_free = !axi_arvalid || axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (ar_free) begin
      axi_arvalid <= ar_skid_valid || stage_move;
      ar_skid_valid <= 1'b0;
    end else if (stage_move) begin
      ar_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free) begin
      if (ar_skid_valid) begin
        axi_araddr <= ar_skid_address;
        axi_arid <= {1'b0, ar_skid_walker};
      end else if (stage_move) begin
        axi_araddr <= stage_address;
        axi_arid <= {1'b0, stage_walker};
      end
    end else if (stage_move) begin
      ar_skid_address <= stage_address;
      ar_skid_walker <= stage_walker;
    end
  end

  // read data, always accepted, captured and then decoded by ID for the walkers
  // Only the bits that a walker reads are held: valid, protection or large frame, and frame of a table entry, and
  // access, reference and change of either key in a key word. The others reach the walkers as 0.
  localparam logic [63:0] READ_BITS = 64'h0001_3fff_ffff_f1fb;

  logic capture_valid;
  logic [3:0] capture_id;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] capture_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic capture_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      capture_valid <= 1'b0;
      read_response_valid <= '0;
    end else begin
      axi_rready <= 1'b1;
      capture_valid <= axi_rvalid && axi_rready;
      for (int walker = 0; walker < WALKERS; walker++) begin
        read_response_valid[walker] <= capture_valid && (capture_id == 4'(walker));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      capture_id <= axi_rid;
      capture_error <= axi_rresp[1];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      read_response_error <= capture_error;
    end
  end

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_read_bit
    if (READ_BITS[bit_index]) begin : g_held
      always_ff @(posedge clk) begin
        if (axi_rvalid) begin
          capture_data[bit_index] <= axi_rdata[bit_index];
        end
      end

      always_ff @(posedge clk) begin
        if (capture_valid) begin
          read_response_data[bit_index] <= capture_data[bit_index];
        end
      end
    end else begin : g_unread
      assign capture_data[bit_index] = 1'b0;
      assign read_response_data[bit_index] = 1'b0;
    end
  end

  // write address and data leave together; each channel has its own skid register
  logic aw_skid_valid;
  logic [ABSOLUTE_W-1:0] aw_skid_address;
  logic w_skid_valid;
  logic [63:0] w_skid_data;
  logic [7:0] w_skid_strobe;
  logic aw_free;
  logic w_free;
  logic [7:0] writes_outstanding;

  assign write_take = write_valid && !aw_skid_valid && !w_skid_valid && (writes_outstanding != 8'hff);
  assign aw_free = !axi_awvalid || axi_awready;
  assign w_free = !axi_wvalid || axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (aw_free) begin
      axi_awvalid <= aw_skid_valid || write_take;
      aw_skid_valid <= 1'b0;
    end else if (write_take) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_free) begin
      if (aw_skid_valid) begin
        axi_awaddr <= aw_skid_address;
      end else if (write_take) begin
        axi_awaddr <= write_address;
      end
    end else if (write_take) begin
      aw_skid_address <= write_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else if (w_free) begin
      axi_wvalid <= w_skid_valid || write_take;
      w_skid_valid <= 1'b0;
    end else if (write_take) begin
      w_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_free) begin
      if (w_skid_valid) begin
        axi_wdata <= w_skid_data;
        axi_wstrb <= w_skid_strobe;
      end else if (write_take) begin
        axi_wdata <= write_data;
        axi_wstrb <= write_strobe;
      end
    end else if (write_take) begin
      w_skid_data <= write_data;
      w_skid_strobe <= write_strobe;
    end
  end

  // write responses, always accepted and counted
  logic response_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_seen <= 1'b0;
      writes_outstanding <= '0;
    end else begin
      axi_bready <= 1'b1;
      response_seen <= axi_bvalid && axi_bready;
      writes_outstanding <= writes_outstanding + 8'(write_take) - 8'(response_seen);
    end
  end

endmodule

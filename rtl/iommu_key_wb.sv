module iommu_key_wb
  import iommu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [ABSOLUTE_W-4:0] key_base_word,

  // enqueue at ob
  input  logic wb_valid,
  input  logic [FRAME_W-1:0] wb_frame,
  input  logic wb_write,
  output logic [3:0] wb_free_count,

  // oldest write-back to the AXI4 master
  output logic write_valid,
  output logic [ABSOLUTE_W-1:0] write_address,
  output logic [63:0] write_data,
  output logic [7:0] write_strobe,
  input  logic write_take
);

  localparam int WORD_W = ABSOLUTE_W - 3;
  localparam int POINTER_W = 3;

  logic [WORD_W-1:0] queue_word [WB_ENTRIES];
  logic [WB_ENTRIES-1:0] queue_upper;
  logic [WB_ENTRIES-1:0] queue_write;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [3:0] count;
  logic enqueue;
  logic [3:0] count_next;
  logic [WORD_W-1:0] record_word;
  logic upper;
  logic change;

  assign enqueue = wb_valid && (count != 4'(WB_ENTRIES));
  assign count_next = count + 4'(enqueue) - 4'(write_take);

  // aligned word that holds the frame's 4-byte record
  assign record_word = key_base_word + WORD_W'(wb_frame[FRAME_W-1:1]);

  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue_word[tail] <= record_word;
      queue_upper[tail] <= wb_frame[0];
      queue_write[tail] <= wb_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      wb_free_count <= 4'(WB_ENTRIES);
    end else begin
      if (enqueue) begin
        tail <= tail + 3'd1;
      end
      if (write_take) begin
        head <= head + 3'd1;
      end
      count <= count_next;
      wb_free_count <= 4'(WB_ENTRIES) - count_next;
    end
  end

  // reference in byte 1 and change in byte 2 of the record, set only
  assign upper = queue_upper[head];
  assign change = queue_write[head];
  assign write_valid = (count != 4'd0);
  assign write_address = {queue_word[head], 3'b000};

  always_comb begin
    write_strobe = '0;
    write_strobe[upper ? 5 : 1] = 1'b1;
    write_strobe[upper ? 6 : 2] = change;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_data[lane * 8 +: 8] = {7'b0, write_strobe[lane]};
    end
  end

endmodule

module iommu_out_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,

  output logic [3:0]       count,
  output logic             pop_seen
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0]   stored;
  logic                 stored_any;
  logic                 head_open;
  logic                 head_load;
  logic                 bypass;
  logic                 store;
  logic                 unstore;
  logic                 pop;

  // head register is the output
  assign pop = valid & ready;
  assign stored_any = (stored != '0);
  assign head_open = ~valid | ready;
  assign head_load = head_open & (stored_any | push);
  assign bypass = push & ~stored_any & head_open;
  assign store = push & ~bypass;
  assign unstore = head_open & stored_any;

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (stored_any) begin
        data <= storage[read_pointer];
      end else begin
        data <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (head_open) begin
      valid <= stored_any | push;
    end
  end

  // storage ring behind the head
  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (unstore) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store & ~unstore) begin
        stored <= stored + 1'b1;
      end else if (unstore & ~store) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // occupancy including the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      pop_seen <= 1'b0;
    end else begin
      pop_seen <= pop;
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LIMIT = 4096;
  localparam int APB_CHAIN = 15;

  // bits compared after the longest chain is full
  localparam int WINDOW = 256;

  // both clocks at 100 MHz as in the shift constraints, with apb_pclk 3 ns behind
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #5.0 core_clk = ~core_clk;

  initial begin
    #3.0;
    forever begin
      apb_pclk = ~apb_pclk;
      #5.0;
    end
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          req_ready;
  wire          cpl_valid;
  wire  [31:0]  cpl_data;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          kcn_ready;
  wire          axi_arvalid;
  wire  [45:0]  axi_araddr;
  wire  [3:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire          axi_rready;
  wire          axi_awvalid;
  wire  [45:0]  axi_awaddr;
  wire  [3:0]   axi_awid;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_wvalid;
  wire  [63:0]  axi_wdata;
  wire  [7:0]   axi_wstrb;
  wire          axi_wlast;
  wire          axi_bready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  lahore_iommu dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (1'b0),
    .req_ready  (req_ready),
    .req_data   (128'b0),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (1'b1),
    .cpl_data   (cpl_data),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .kcn_valid  (1'b0),
    .kcn_ready  (kcn_ready),
    .kcn_frame  (34'b0),
    .kcn_key    (7'b0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_araddr (axi_araddr),
    .axi_arid   (axi_arid),
    .axi_arlen  (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid (1'b0),
    .axi_rready (axi_rready),
    .axi_rid    (4'b0),
    .axi_rdata  (64'b0),
    .axi_rresp  (2'b0),
    .axi_rlast  (1'b1),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awaddr (axi_awaddr),
    .axi_awid   (axi_awid),
    .axi_awlen  (axi_awlen),
    .axi_awsize (axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid (axi_wvalid),
    .axi_wready (1'b1),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_wlast  (axi_wlast),
    .axi_bvalid (1'b0),
    .axi_bready (axi_bready),
    .axi_bid    (4'b0),
    .axi_bresp  (2'b0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'b0),
    .apb_pwdata (32'b0),
    .apb_pstrb  (4'b0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // chain table from the netlist: chain, length (0 when the chain cannot be traced), inversion, clock
  int   length[CHAINS];
  bit   inversion[CHAINS];
  int   edges;
  logic pattern[CHAINS][LIMIT];
  logic observed[CHAINS][LIMIT];
  int   unknown;

  task automatic read_chains(input string path);
    int    handle;
    int    chain;
    int    flops;
    int    inverted;
    string clock;
    string expected;
    int    longest;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    while ($fscanf(handle, "%d %d %d %s\n", chain, flops, inverted, clock) == 4) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan_shift_tb: chain %0d out of range", chain);
      end
      length[chain] = flops;
      inversion[chain] = inverted[0];
      if (chain == APB_CHAIN) begin
        expected = "apb_pclk";
      end else begin
        expected = "core_clk";
      end
      if (flops > 0 && clock != expected) begin
        $display("scan_shift_tb: chain %0d is clocked by %s", chain, clock);
        length[chain] = 0;
      end
    end
    $fclose(handle);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) begin
        $fatal(1, "scan_shift_tb: chain %0d missing from %s", index, path);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end

    edges = longest + WINDOW;
    if (edges > LIMIT) begin
      $fatal(1, "scan_shift_tb: chains longer than %0d", LIMIT - WINDOW);
    end
  endtask

  // 31-bit maximal-length sequence, a different seed for every chain
  task automatic make_patterns();
    logic [30:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h2545f491 ^ (31'(chain) * 31'h01234567) | 31'h1;
      for (int index = 0; index < edges; index++) begin
        pattern[chain][index] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  // The sample at the falling edge before a shift edge comes first, then the new scan input, so the bit applied
  // before edge n is due on scan_out exactly length samples later.
  task automatic shift_core();
    for (int index = 0; index < edges; index++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != APB_CHAIN) begin
          observed[chain][index] = scan_out[chain];
          scan_in[chain] = pattern[chain][index];
        end
      end
    end
  endtask

  task automatic shift_apb();
    for (int index = 0; index < edges; index++) begin
      @(negedge apb_pclk);
      observed[APB_CHAIN][index] = scan_out[APB_CHAIN];
      scan_in[APB_CHAIN] = pattern[APB_CHAIN][index];
    end
  endtask

  // counts wrong bits, and the unknown ones among them in unknown
  function automatic int mismatches(input int chain, input int lag, input bit inverted);
    int count;

    count = 0;
    unknown = 0;
    for (int index = 0; index + lag < edges; index++) begin
      if (observed[chain][index + lag] !== (pattern[chain][index] ^ inverted)) begin
        count++;
        if (observed[chain][index + lag] === 1'bx || observed[chain][index + lag] === 1'bz) begin
          unknown++;
        end
      end
    end
    return count;
  endfunction

  function automatic bit lag_fits(input int chain, input int lag, input bit inverted);
    for (int index = 0; index + lag < edges; index++) begin
      if (observed[chain][index + lag] !== (pattern[chain][index] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // for a report only: the first lag and inversion that the chain shows
  // Icarus 13 crashes on a return from nested loops, so the search stops through its loop conditions.
  function automatic string measured(input int chain);
    string result;
    bit    found;

    result = "scan_out matches no lag of scan_in";
    found = 0;
    for (int lag = 1; lag + 64 <= edges && !found; lag++) begin
      for (int inverted = 0; inverted < 2 && !found; inverted++) begin
        if (lag_fits(chain, lag, inverted[0])) begin
          result = $sformatf("scan_out shows lag %0d inversion %0d", lag, inverted);
          found = 1;
        end
      end
    end
    return result;
  endfunction

  initial begin
    string path;
    int    failures;
    int    errors;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_tb: usage +chains=FILE");
    end
    read_chains(path);
    make_patterns();

    // reset, then shift with both resets released
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (4) @(negedge core_clk);
    scan_en = 1'b1;
    fork
      shift_core();
      shift_apb();
    join
    #1.0;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("FAIL chain %0d: not traced in the netlist, %s", chain, measured(chain));
        failures++;
        continue;
      end
      errors = mismatches(chain, length[chain], inversion[chain]);
      if (errors == 0) begin
        $display("PASS chain %0d: %0d flops, inversion %0d, %0d bits compared", chain, length[chain],
                 inversion[chain], edges - length[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, inversion %0d, %0d of %0d bits wrong (%0d unknown), %s", chain,
                 length[chain], inversion[chain], errors, edges - length[chain], unknown, measured(chain));
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "scan-shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $display("scan-shift: PASS, %0d chains, %0d shift cycles", CHAINS, edges);
    $finish;
  end

endmodule

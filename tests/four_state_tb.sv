`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_CYCLES = 12;
  localparam int TRAFFIC_CYCLES = 1000;
  localparam int TAIL_CYCLES = 200;
  localparam int LIMIT_CYCLES = 4000;
  localparam int READ_LATENCY = 4;
  localparam int REPORT_LIMIT = 40;

  // core edges at k + 0.5 ns, apb edges at 10 m + 1 ns
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.0;
    forever begin
      apb_pclk = 1'b1;
      #5.0;
      apb_pclk = 1'b0;
      #5.0;
    end
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [127:0] req_data = '0;
  wire          cpl_valid;
  logic         cpl_ready = 1'b1;
  wire  [31:0]  cpl_data;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire  [127:0] out_data;
  logic         kcn_valid = 1'b0;
  wire          kcn_ready;
  logic [33:0]  kcn_frame = '0;
  logic [6:0]   kcn_key = '0;
  wire          axi_arvalid;
  logic         axi_arready = 1'b1;
  wire  [45:0]  axi_araddr;
  wire  [3:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;
  logic [3:0]   axi_rid = '0;
  logic [63:0]  axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  wire          axi_awvalid;
  logic         axi_awready = 1'b1;
  wire  [45:0]  axi_awaddr;
  wire  [3:0]   axi_awid;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_wvalid;
  logic         axi_wready = 1'b1;
  wire  [63:0]  axi_wdata;
  wire  [7:0]   axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid = 1'b0;
  wire          axi_bready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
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
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .kcn_valid  (kcn_valid),
    .kcn_ready  (kcn_ready),
    .kcn_frame  (kcn_frame),
    .kcn_key    (kcn_key),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arid   (axi_arid),
    .axi_arlen  (axi_arlen),
    .axi_arsize (axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rid    (axi_rid),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (1'b1),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_awid   (axi_awid),
    .axi_awlen  (axi_awlen),
    .axi_awsize (axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_wlast  (axi_wlast),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bid    (4'b0),
    .axi_bresp  (2'b0),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // checks
  int checked = 0;
  int failures = 0;
  int core_released = -1;
  int apb_released = -1;
  int cycle = 0;

  function automatic int unknown_bits(input logic [127:0] value, input int width);
    int count;

    count = 0;
    for (int index = 0; index < width; index++) begin
      if (value[index] === 1'bx || value[index] === 1'bz) begin
        count++;
      end
    end
    return count;
  endfunction

  // the first failure of every signal is reported
  string reported[$];

  function automatic bit first_failure(input string name);
    for (int index = 0; index < reported.size(); index++) begin
      if (reported[index] == name) begin
        return 0;
      end
    end
    if (reported.size() >= REPORT_LIMIT) begin
      return 0;
    end
    reported.push_back(name);
    return 1;
  endfunction

  task automatic expect_known(input string name, input logic [127:0] value, input int width);
    checked++;
    if (unknown_bits(value, width) > 0) begin
      failures++;
      if (first_failure(name)) begin
        $display("FAIL %s has %0d unknown bits at core cycle %0d (%0d after release)", name,
                 unknown_bits(value, width), cycle, cycle - core_released);
      end
    end
  endtask

  task automatic expect_low(input string name, input logic value);
    checked++;
    if (value !== 1'b0) begin
      failures++;
      if (first_failure(name)) begin
        $display("FAIL %s = %b in reset at core cycle %0d", name, value, cycle);
      end
    end
  endtask

  // the strobed bytes of a write only
  function automatic logic [63:0] strobed(input logic [63:0] data, input logic [7:0] strobe);
    for (int index = 0; index < 8; index++) begin
      if (strobe[index] !== 1'b1) begin
        data[8 * index +: 8] = 8'h00;
      end
    end
    return data;
  endfunction

  // The handshake outputs are forced low from the assertion of their reset, so they are checked for 0 through
  // reset and for X and Z from the first edge at which the reset input is sampled high.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && cycle > 0) begin
      expect_low("req_ready", req_ready);
      expect_low("cpl_valid", cpl_valid);
      expect_low("out_valid", out_valid);
      expect_low("kcn_ready", kcn_ready);
      expect_low("axi_arvalid", axi_arvalid);
      expect_low("axi_rready", axi_rready);
      expect_low("axi_awvalid", axi_awvalid);
      expect_low("axi_wvalid", axi_wvalid);
      expect_low("axi_bready", axi_bready);
    end
    if (core_released >= 0) begin
      expect_known("req_ready", req_ready, 1);
      expect_known("cpl_valid", cpl_valid, 1);
      expect_known("out_valid", out_valid, 1);
      expect_known("kcn_ready", kcn_ready, 1);
      expect_known("axi_arvalid", axi_arvalid, 1);
      expect_known("axi_rready", axi_rready, 1);
      expect_known("axi_awvalid", axi_awvalid, 1);
      expect_known("axi_wvalid", axi_wvalid, 1);
      expect_known("axi_bready", axi_bready, 1);
      expect_known("axi_wlast", axi_wlast, 1);
      expect_known("axi_arlen", axi_arlen, 8);
      expect_known("axi_arsize", axi_arsize, 3);
      expect_known("axi_arburst", axi_arburst, 2);
      expect_known("axi_awid", axi_awid, 4);
      expect_known("axi_awlen", axi_awlen, 8);
      expect_known("axi_awsize", axi_awsize, 3);
      expect_known("axi_awburst", axi_awburst, 2);
      if (cpl_valid === 1'b1) begin
        expect_known("cpl_data", cpl_data, 32);
      end
      if (out_valid === 1'b1) begin
        expect_known("out_data", out_data, 128);
      end
      if (axi_arvalid === 1'b1) begin
        expect_known("axi_araddr", axi_araddr, 46);
        expect_known("axi_arid", axi_arid, 4);
      end
      if (axi_awvalid === 1'b1) begin
        expect_known("axi_awaddr", axi_awaddr, 46);
      end
      if (axi_wvalid === 1'b1) begin
        expect_known("axi_wstrb", axi_wstrb, 8);
        expect_known("axi_wdata", strobed(axi_wdata, axi_wstrb), 64);
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_presetn === 1'b0) begin
      expect_low("apb_pready", apb_pready);
    end
    if (apb_released >= 0) begin
      expect_known("apb_pready", apb_pready, 1);
      expect_known("apb_pslverr", apb_pslverr, 1);
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        expect_known("apb_prdata", apb_prdata, 32);
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_released < 0 && core_rst_n === 1'b1) begin
      core_released <= cycle;
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_released < 0 && apb_presetn === 1'b1) begin
      apb_released <= 1;
    end
  end

  // memory: one segment table, one page table of four valid pages, keys all zero
  function automatic logic [63:0] memory_word(input logic [45:0] address);
    case (address & ~46'd7)
      46'h000000100000: return 64'h0000000000200001;
      46'h000000200300: return 64'h0000000006000001;
      46'h000000200308: return 64'h0000000006001001;
      46'h000000200310: return 64'h0000000006002001;
      46'h000000200318: return 64'h0000000006003001;
      default: return 64'h0;
    endcase
  endfunction

  // AXI4 slave: reads answered in order after a fixed latency, one write response per address and data pair
  int          read_due[$];
  logic [3:0]  read_id[$];
  logic [63:0] read_data[$];
  int          write_addresses = 0;
  int          write_beats = 0;
  int          write_responses = 0;
  int          reads = 0;
  bit          read_fire = 0;
  bit          address_fire = 0;
  bit          write_address_fire = 0;
  bit          write_data_fire = 0;
  bit          response_fire = 0;
  logic [45:0] read_address;
  logic [3:0]  read_identifier;

  always @(negedge core_clk) begin
    read_fire = axi_rvalid && axi_rready === 1'b1;
    address_fire = axi_arvalid === 1'b1 && axi_arready;
    read_address = axi_araddr;
    read_identifier = axi_arid;
    write_address_fire = axi_awvalid === 1'b1 && axi_awready;
    write_data_fire = axi_wvalid === 1'b1 && axi_wready;
    response_fire = axi_bvalid && axi_bready === 1'b1;
  end

  always @(posedge core_clk) begin
    #0.2;
    if (read_fire) begin
      void'(read_due.pop_front());
      void'(read_id.pop_front());
      void'(read_data.pop_front());
    end
    if (address_fire) begin
      read_due.push_back(cycle + READ_LATENCY);
      read_id.push_back(read_identifier);
      read_data.push_back(memory_word(read_address));
      reads++;
    end
    write_addresses += write_address_fire;
    write_beats += write_data_fire;
    write_responses += response_fire;
    if (read_due.size() > 0 && read_due[0] <= cycle) begin
      axi_rvalid = 1'b1;
      axi_rid = read_id[0];
      axi_rdata = read_data[0];
    end else begin
      axi_rvalid = 1'b0;
      axi_rid = '0;
      axi_rdata = '0;
    end
    axi_bvalid = (write_responses < write_addresses && write_responses < write_beats);
  end

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_value, output logic error);
    @(posedge apb_pclk);
    #2.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(posedge apb_pclk);
    #2.0;
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    read_value = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;

    apb_transfer(1'b1, address, data, ignored, error);
  endtask

  // requests and notices, each held until its ready
  int          translated = 0;
  int          completed = 0;
  int          notices = 0;

  function automatic logic [127:0] request(input logic [63:0] address, input logic [7:0] function_number,
                                           input logic [9:0] tag, input bit write);
    logic [127:0] word;

    word = '0;
    word[63:0] = address;
    word[71:64] = function_number;
    word[81:72] = tag;
    word[91:82] = 10'd1;
    word[92] = write;
    return word;
  endfunction

  task automatic send_request(input logic [127:0] word);
    @(posedge core_clk);
    #0.2;
    req_valid = 1'b1;
    req_data = word;
    forever begin
      @(negedge core_clk);
      if (req_ready === 1'b1) begin
        break;
      end
    end
    @(posedge core_clk);
    #0.2;
    req_valid = 1'b0;
    req_data = '0;
  endtask

  task automatic send_notice(input logic [33:0] frame, input logic [6:0] key);
    @(posedge core_clk);
    #0.2;
    kcn_valid = 1'b1;
    kcn_frame = frame;
    kcn_key = key;
    forever begin
      @(negedge core_clk);
      if (kcn_ready === 1'b1) begin
        break;
      end
    end
    @(posedge core_clk);
    #0.2;
    kcn_valid = 1'b0;
    kcn_frame = '0;
    kcn_key = '0;
    notices++;
  endtask

  always @(negedge core_clk) begin
    translated += (out_valid === 1'b1 && out_ready);
    completed += (cpl_valid === 1'b1 && cpl_ready);
  end

  // a run that waits forever on a ready or a busy bit fails
  initial begin
    wait (cycle >= LIMIT_CYCLES);
    $fatal(1, "four-state: FAIL, the run did not finish within %0d core cycles, %0d unknown or wrong output samples",
           LIMIT_CYCLES, failures);
  end

  initial begin
    logic [31:0] status;
    logic [31:0] fault_info;
    logic        error;
    int          polls;
    int          translated_before;
    bit          invalidated;

    // both resets asserted from the start; +hold_reset keeps the core in reset
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    if (!$test$plusargs("hold_reset")) begin
      core_rst_n = 1'b1;
    end
    @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b1;

    // core ready after its sweep
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < 30) begin
      apb_transfer(1'b0, 12'h004, '0, status, error);
      polls++;
    end
    if (status[0] !== 1'b1) begin
      $display("four-state: STATUS.core_ready still %b after %0d reads", status[0], polls);
    end

    // key base, the context of function 1 (segment table at frame 0x100), translation and key checks on
    apb_write(12'h008, 32'h04000000);
    apb_write(12'h00c, 32'h00000000);
    apb_write(12'h010, 32'h00000801);
    apb_write(12'h014, 32'h00000000);
    apb_write(12'h018, 32'h0ffe0000);
    apb_write(12'h01c, 32'h00000000);
    apb_write(12'h020, 32'h00000101);
    status = 32'h80000000;
    polls = 0;
    while (status[31] !== 1'b0 && polls < 20) begin
      apb_transfer(1'b0, 12'h020, '0, status, error);
      polls++;
    end
    apb_write(12'h000, 32'h00000003);
    apb_transfer(1'b0, 12'h000, '0, status, error);

    // four misses, a write, a page without an entry, a function without a context, hits and a notice
    fork
      begin
        send_request(request(64'h60000, 8'd1, 10'd1, 1'b0));
        send_request(request(64'h61000, 8'd1, 10'd2, 1'b0));
        send_request(request(64'h62000, 8'd1, 10'd3, 1'b1));
        send_request(request(64'h63000, 8'd1, 10'd4, 1'b0));
        send_request(request(64'h64000, 8'd1, 10'd5, 1'b0));
        send_request(request(64'h60000, 8'd2, 10'd6, 1'b0));
        repeat (40) @(posedge core_clk);
        for (int index = 0; index < 8; index++) begin
          send_request(request(64'h60000 + 64'(index % 4) * 64'h1000, 8'd1, 10'(16 + index), index[0]));
        end
      end
      begin
        repeat (30) @(posedge core_clk);
        send_notice(34'h6001, 7'h00);
      end
    join_none

    wait (cycle >= TRAFFIC_CYCLES);

    // the fault log after the traffic: the page without an entry and the function without a context both fault,
    // and the first of them to arrive is logged
    apb_transfer(1'b0, 12'h004, '0, status, error);
    if (status[2] !== 1'b1) begin
      failures++;
      $display("FAIL STATUS = %h after two faults, fault_valid is not 1", status);
    end
    apb_transfer(1'b0, 12'h030, '0, fault_info, error);
    if (fault_info[17:0] !== {10'd5, 8'd1} && fault_info[17:0] !== {10'd6, 8'd2}) begin
      failures++;
      $display("FAIL FAULT_INFO = %h names neither faulting request", fault_info);
    end

    // one INV_ALL through the register bus, then a request that walks again
    apb_transfer(1'b1, 12'h020, 32'h00000005, status, error);
    if (error !== 1'b0) begin
      failures++;
      $display("FAIL the INV_ALL write ended with apb_pslverr = %b", error);
    end
    status = 32'h80000000;
    polls = 0;
    while (status[31] !== 1'b0 && polls < 60) begin
      apb_transfer(1'b0, 12'h020, '0, status, error);
      polls++;
    end
    if (status[31] !== 1'b0) begin
      failures++;
      $display("FAIL COMMAND.busy still %b after %0d reads", status[31], polls);
    end
    translated_before = translated;
    fork
      send_request(request(64'h61000, 8'd1, 10'd40, 1'b0));
    join_none
    repeat (TAIL_CYCLES) @(posedge core_clk);
    apb_transfer(1'b0, 12'h004, '0, status, error);
    invalidated = status[1] === 1'b0 && translated > translated_before;

    @(negedge core_clk);
    #0.1;
    $display("four-state: %0d checks, %0d translated, %0d completions, %0d notices, %0d reads, %0d writes",
             checked, translated, completed, notices, reads, write_beats);
    if (failures > 0) begin
      $fatal(1, "four-state: FAIL, %0d unknown or wrong output samples", failures);
    end
    if (core_released < 0 || apb_released < 0) begin
      $fatal(1, "four-state: FAIL, a reset was never released");
    end
    if (translated == 0 || completed == 0 || notices == 0 || reads == 0 || write_beats == 0 || !invalidated) begin
      $fatal(1, "four-state: FAIL, the stimulus did not run through");
    end
    $display("four-state: PASS, checks from the first edge after the core reset release (cycle %0d)", core_released);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module iommu_trace_tb;

  parameter int PENDING_DEPTH = 32;

  localparam int APB_RATIO = 10;

  // core edge k at k + 0.5 ns and apb edge m at 10 m + 1 ns, so every crossing is deterministic
  logic core_tick = 1'b0;
  logic core_clock_on = 1'b1;
  logic core_clk;
  logic apb_pclk = 1'b0;

  always #0.5 core_tick = ~core_tick;

  // the gate changes only while core_tick is low, so a stopped core_clk stays low without a glitch
  assign core_clk = core_tick & core_clock_on;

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
  logic [15:0]  scan_out;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [31:0]  cpl_data;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         kcn_valid = 1'b0;
  logic         kcn_ready;
  logic [33:0]  kcn_frame = '0;
  logic [6:0]   kcn_key = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [45:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [3:0]   axi_rid = '0;
  logic [63:0]  axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b1;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [45:0]  axi_awaddr;
  logic [3:0]   axi_awid;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [63:0]  axi_wdata;
  logic [7:0]   axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  lahore_iommu #(
    .PENDING_DEPTH(PENDING_DEPTH)
  ) dut (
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
    .axi_rlast  (axi_rlast),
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
    .axi_bid    (axi_bid),
    .axi_bresp  (axi_bresp),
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

  // stimulus
  int              cycles = 0;
  int              read_latency = 4;
  int              write_latency = 2;
  int              core_reset_start[$];
  int              core_reset_end[$];
  int              core_stop_start[$];
  int              core_stop_end[$];
  int              apb_reset_start[$];
  int              apb_reset_end[$];
  logic [63:0]     memory[logic [63:0]];
  bit              bus_error[logic [63:0]];
  int              change_cycle[$];
  logic [63:0]     change_address[$];
  logic [63:0]     change_word[$];
  int              request_cycle[$];
  logic [127:0]    request_word[$];
  int              notice_cycle[$];
  logic [33:0]     notice_frame[$];
  logic [6:0]      notice_key[$];
  int              level_kind[$];
  int              level_cycle[$];
  bit              level_value[$];
  int              apb_cycle_due[$];
  bit              apb_write_flag[$];
  logic [11:0]     apb_address[$];
  logic [31:0]     apb_data[$];
  logic [3:0]      apb_strobe[$];

  // environment state
  int              request_head = 0;
  int              notice_head = 0;
  int              change_head = 0;
  int              level_head = 0;
  bit              level_now[5] = '{1, 1, 1, 1, 1};
  int              read_due[$];
  logic [3:0]      read_id[$];
  logic [63:0]     read_data[$];
  logic [1:0]      read_response[$];
  int              write_address_cycle[$];
  logic [63:0]     write_address[$];
  logic [3:0]      write_id[$];
  int              write_data_cycle[$];
  logic [63:0]     write_word[$];
  logic [7:0]      write_strobe[$];
  int              response_due[$];
  logic [3:0]      response_id[$];
  logic [1:0]      response_code[$];
  int              apb_head = 0;
  int              apb_phase = 0;
  bit              apb_access_write = 0;
  logic [11:0]     apb_access_address = '0;
  logic [31:0]     apb_access_data = '0;
  logic [3:0]      apb_access_strobe = '0;
  bit              apb_pready_sample = 0;

  function automatic bit in_reset(ref int starts[$], ref int ends[$], input int cycle);
    for (int index = 0; index < starts.size(); index++) begin
      if (cycle >= starts[index] && cycle < ends[index]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic fail(input string message);
    $display("trace_tb: %s", message);
    $fatal(1);
  endtask

  task automatic read_stimulus(input string path);
    int           handle;
    string        line;
    string        keyword;
    int           count;
    int           first;
    int           second;
    logic [127:0] word;
    logic [63:0]  address;
    logic [63:0]  data;
    logic [63:0]  value;
    int           level;
    int           number;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
    end
    number = 0;
    while ($fgets(line, handle) > 0) begin
      number++;
      for (int index = 0; index < line.len(); index++) begin
        if (line[index] == "#") begin
          line = (index == 0) ? "" : line.substr(0, index - 1);
          break;
        end
      end
      keyword = "";
      count = $sscanf(line, "%s", keyword);
      if (count < 1 || keyword == "") begin
        continue;
      end
      level = -1;
      case (keyword)
        "out_ready": level = 0;
        "cpl_ready": level = 1;
        "arready": level = 2;
        "awready": level = 3;
        "wready": level = 4;
        default: level = -1;
      endcase
      if (keyword == "cycles") begin
        count = $sscanf(line, "%s %d", keyword, cycles) - 1;
      end else if (keyword == "core_reset") begin
        count = $sscanf(line, "%s %d %d", keyword, first, second) - 2;
        core_reset_start.push_back(first);
        core_reset_end.push_back(second);
      end else if (keyword == "core_clock_stop") begin
        count = $sscanf(line, "%s %d %d", keyword, first, second) - 2;
        core_stop_start.push_back(first);
        core_stop_end.push_back(second);
      end else if (keyword == "apb_reset") begin
        count = $sscanf(line, "%s %d %d", keyword, first, second) - 2;
        apb_reset_start.push_back(first);
        apb_reset_end.push_back(second);
      end else if (keyword == "read_latency") begin
        count = $sscanf(line, "%s %d", keyword, read_latency) - 1;
      end else if (keyword == "write_latency") begin
        count = $sscanf(line, "%s %d", keyword, write_latency) - 1;
      end else if (keyword == "mem") begin
        count = $sscanf(line, "%s %h %h", keyword, address, data) - 2;
        memory[address & ~64'd7] = data;
      end else if (keyword == "mem_change") begin
        count = $sscanf(line, "%s %d %h %h", keyword, first, address, data) - 3;
        change_cycle.push_back(first);
        change_address.push_back(address & ~64'd7);
        change_word.push_back(data);
      end else if (keyword == "axi_error") begin
        count = $sscanf(line, "%s %h", keyword, address) - 1;
        bus_error[address & ~64'd7] = 1;
      end else if (keyword == "req") begin
        count = $sscanf(line, "%s %d %h", keyword, first, word) - 2;
        request_cycle.push_back(first);
        request_word.push_back(word);
      end else if (keyword == "kcn") begin
        count = $sscanf(line, "%s %d %h %h", keyword, first, address, data) - 3;
        notice_cycle.push_back(first);
        notice_frame.push_back(address[33:0]);
        notice_key.push_back(data[6:0]);
      end else if (level >= 0) begin
        count = $sscanf(line, "%s %d %h", keyword, first, value) - 2;
        level_kind.push_back(level);
        level_cycle.push_back(first);
        level_value.push_back(value[0]);
      end else if (keyword == "apb_write") begin
        count = $sscanf(line, "%s %d %h %h %h", keyword, first, address, data, value) - 4;
        apb_cycle_due.push_back(first);
        apb_write_flag.push_back(1);
        apb_address.push_back(address[11:0]);
        apb_data.push_back(data[31:0]);
        apb_strobe.push_back(value[3:0]);
      end else if (keyword == "apb_read") begin
        count = $sscanf(line, "%s %d %h", keyword, first, address) - 2;
        apb_cycle_due.push_back(first);
        apb_write_flag.push_back(0);
        apb_address.push_back(address[11:0]);
        apb_data.push_back('0);
        apb_strobe.push_back('0);
      end else begin
        fail($sformatf("%s:%0d: unknown keyword %s", path, number, keyword));
      end
      if (count != 1) begin
        fail($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
      end
    end
    $fclose(handle);

    // stable sort of the ready levels by cycle
    for (int index = 1; index < level_cycle.size(); index++) begin
      for (int other = index; other > 0 && level_cycle[other - 1] > level_cycle[other]; other--) begin
        first = level_cycle[other];
        level_cycle[other] = level_cycle[other - 1];
        level_cycle[other - 1] = first;
        first = level_kind[other];
        level_kind[other] = level_kind[other - 1];
        level_kind[other - 1] = first;
        second = int'(level_value[other]);
        level_value[other] = level_value[other - 1];
        level_value[other - 1] = second[0];
      end
    end
    if (cycles <= 0 || core_reset_start.size() == 0 || apb_reset_start.size() == 0) begin
      fail({path, ": needs 'cycles', 'core_reset' and 'apb_reset'"});
    end
  endtask

  function automatic bit apb_reset_level(input int apb_cycle);
    return !in_reset(apb_reset_start, apb_reset_end, (apb_cycle < 0) ? 0 : apb_cycle);
  endfunction

  // register master, one apb cycle
  task automatic apb_step(input int apb_cycle);
    bit previous_level;
    bit level;

    previous_level = apb_reset_level(apb_cycle - 1);
    level = apb_reset_level(apb_cycle);
    if (!previous_level) begin
      apb_phase = 0;
    end else if (apb_phase == 1) begin
      apb_phase = 2;
    end else if (apb_phase == 2 && apb_pready_sample) begin
      apb_phase = 0;
    end

    if (!level) begin
      apb_phase = 0;
      while (apb_head < apb_cycle_due.size() && apb_cycle_due[apb_head] <= apb_cycle) begin
        apb_head++;
      end
    end else if (apb_phase == 0 && apb_head < apb_cycle_due.size() && apb_cycle_due[apb_head] <= apb_cycle) begin
      apb_access_write = apb_write_flag[apb_head];
      apb_access_address = apb_address[apb_head];
      apb_access_data = apb_data[apb_head];
      apb_access_strobe = apb_strobe[apb_head];
      apb_head++;
      apb_phase = 1;
    end

    apb_presetn = level;
    apb_psel = (apb_phase != 0);
    apb_penable = (apb_phase == 2);
    apb_pwrite = (apb_phase != 0) ? apb_access_write : 1'b0;
    apb_paddr = (apb_phase != 0) ? apb_access_address : '0;
    apb_pwdata = (apb_phase != 0 && apb_access_write) ? apb_access_data : '0;
    apb_pstrb = (apb_phase != 0 && apb_access_write) ? apb_access_strobe : '0;
  endtask

  // inputs of one core cycle
  task automatic drive(input int cycle);
    bit level;

    level = !in_reset(core_reset_start, core_reset_end, cycle);
    core_rst_n = level;

    // memory written by software, seen by reads from this cycle on
    while (change_head < change_cycle.size() && change_cycle[change_head] <= cycle) begin
      memory[change_address[change_head]] = change_word[change_head];
      change_head++;
    end

    // ready levels, sorted by cycle once the stimulus is read
    while (level_head < level_cycle.size() && level_cycle[level_head] <= cycle) begin
      level_now[level_kind[level_head]] = level_value[level_head];
      level_head++;
    end
    out_ready = level_now[0];
    cpl_ready = level_now[1];
    axi_arready = level_now[2];
    axi_awready = level_now[3];
    axi_wready = level_now[4];

    // the host side shares the core reset and drops whatever falls due during it
    if (!level) begin
      while (request_head < request_cycle.size() && request_cycle[request_head] <= cycle) begin
        request_head++;
      end
      while (notice_head < notice_cycle.size() && notice_cycle[notice_head] <= cycle) begin
        notice_head++;
      end
    end

    if (level && request_head < request_cycle.size() && request_cycle[request_head] <= cycle) begin
      req_valid = 1'b1;
      req_data = request_word[request_head];
    end else begin
      req_valid = 1'b0;
      req_data = '0;
    end

    if (level && notice_head < notice_cycle.size() && notice_cycle[notice_head] <= cycle) begin
      kcn_valid = 1'b1;
      kcn_frame = notice_frame[notice_head];
      kcn_key = notice_key[notice_head];
    end else begin
      kcn_valid = 1'b0;
      kcn_frame = '0;
      kcn_key = '0;
    end

    if (level && read_due.size() > 0 && read_due[0] <= cycle) begin
      axi_rvalid = 1'b1;
      axi_rid = read_id[0];
      axi_rdata = read_data[0];
      axi_rresp = read_response[0];
    end else begin
      axi_rvalid = 1'b0;
      axi_rid = '0;
      axi_rdata = '0;
      axi_rresp = '0;
    end
    axi_rlast = 1'b1;

    if (level && response_due.size() > 0 && response_due[0] <= cycle) begin
      axi_bvalid = 1'b1;
      axi_bid = response_id[0];
      axi_bresp = response_code[0];
    end else begin
      axi_bvalid = 1'b0;
      axi_bid = '0;
      axi_bresp = '0;
    end

    if ((cycle - 1) % APB_RATIO == 0) begin
      apb_step((cycle - 1) / APB_RATIO);
    end
  endtask

  // environment at the edge that ends a cycle
  task automatic settle(input int cycle, input bit level, input bit request_fire, input bit notice_fire,
                        input bit read_fire, input bit response_fire, input bit address_fire,
                        input logic [45:0] address, input logic [3:0] identifier, input bit write_address_fire,
                        input logic [45:0] write_target, input logic [3:0] write_identifier,
                        input bit write_data_fire, input logic [63:0] data, input logic [7:0] strobe);
    logic [63:0] word;
    logic [63:0] aligned;

    if (!level) begin
      read_due.delete();
      read_id.delete();
      read_data.delete();
      read_response.delete();
      write_address_cycle.delete();
      write_address.delete();
      write_id.delete();
      write_data_cycle.delete();
      write_word.delete();
      write_strobe.delete();
      response_due.delete();
      response_id.delete();
      response_code.delete();
      return;
    end

    if (request_fire) begin
      request_head++;
    end
    if (notice_fire) begin
      notice_head++;
    end
    if (read_fire) begin
      void'(read_due.pop_front());
      void'(read_id.pop_front());
      void'(read_data.pop_front());
      void'(read_response.pop_front());
    end
    if (response_fire) begin
      void'(response_due.pop_front());
      void'(response_id.pop_front());
      void'(response_code.pop_front());
    end

    // reads see memory before this cycle's writes
    if (address_fire) begin
      aligned = {18'b0, address} & ~64'd7;
      read_due.push_back(cycle + read_latency);
      read_id.push_back(identifier);
      read_data.push_back(memory.exists(aligned) ? memory[aligned] : 64'd0);
      read_response.push_back(bus_error.exists(aligned) ? 2'd2 : 2'd0);
    end
    if (write_address_fire) begin
      write_address_cycle.push_back(cycle);
      write_address.push_back({18'b0, write_target} & ~64'd7);
      write_id.push_back(write_identifier);
    end
    if (write_data_fire) begin
      write_data_cycle.push_back(cycle);
      write_word.push_back(data);
      write_strobe.push_back(strobe);
    end
    while (write_address.size() > 0 && write_word.size() > 0) begin
      aligned = write_address.pop_front();
      word = memory.exists(aligned) ? memory[aligned] : 64'd0;
      for (int index = 0; index < 8; index++) begin
        if (write_strobe[0][index]) begin
          word[8 * index +: 8] = write_word[0][8 * index +: 8];
        end
      end
      memory[aligned] = word;
      response_due.push_back(((write_address_cycle[0] > write_data_cycle[0]) ? write_address_cycle[0] : write_data_cycle[0])
                             + write_latency);
      response_id.push_back(write_id.pop_front());
      response_code.push_back(bus_error.exists(aligned) ? 2'd2 : 2'd0);
      void'(write_address_cycle.pop_front());
      void'(write_data_cycle.pop_front());
      void'(write_word.pop_front());
      void'(write_strobe.pop_front());
    end
  endtask

  // trace
  function automatic string show(input bit qualified, input string value);
    return qualified ? value : "-";
  endfunction

  initial begin
    string stimulus_path;
    string trace_path;
    int    trace;
    bit    level;
    bit    request_fire;
    bit    notice_fire;
    bit    read_fire;
    bit    response_fire;
    bit    address_fire;
    bit    write_address_fire;
    bit    write_data_fire;
    logic [45:0] address;
    logic [3:0]  identifier;
    logic [45:0] write_target;
    logic [3:0]  write_identifier;
    logic [63:0] data;
    logic [7:0]  strobe;
    bit    read_access;
    bit    access;
    bit    clocked;

    if (!$value$plusargs("stim=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path)) begin
      fail("usage: +stim=FILE +trace=FILE");
    end
    read_stimulus(stimulus_path);
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      fail({"cannot write ", trace_path});
    end
    $fwrite(trace, "cycle req_ready cpl_valid cpl_data out_valid out_data kcn_ready axi_arvalid axi_araddr axi_arid");
    $fwrite(trace, " axi_arlen axi_arsize axi_arburst axi_rready axi_awvalid axi_awaddr axi_awid axi_awlen axi_awsize");
    $fwrite(trace, " axi_awburst axi_wvalid axi_wdata axi_wstrb axi_wlast axi_bready apb_prdata apb_pready apb_pslverr");
    $fwrite(trace, " scan_out core_rst_n apb_presetn req_valid out_ready cpl_ready kcn_valid axi_arready axi_rvalid");
    $fwrite(trace, " axi_awready axi_wready axi_bvalid apb_psel apb_penable\n");

    core_rst_n = !in_reset(core_reset_start, core_reset_end, 0);
    apb_presetn = apb_reset_level(0);
    level = core_rst_n;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_tick);
      #0.2;
      if (cycle > 0) begin
        settle(cycle - 1, level, request_fire, notice_fire, read_fire, response_fire, address_fire, address, identifier,
               write_address_fire, write_target, write_identifier, write_data_fire, data, strobe);
      end
      drive(cycle);
      #0.1;

      // nothing is transferred in a cycle whose closing core edge is held back
      clocked = !in_reset(core_stop_start, core_stop_end, cycle);
      level = core_rst_n;
      request_fire = clocked && req_valid && req_ready;
      notice_fire = clocked && kcn_valid && kcn_ready;
      read_fire = clocked && axi_rvalid && axi_rready;
      response_fire = clocked && axi_bvalid && axi_bready;
      address_fire = clocked && axi_arvalid && axi_arready;
      address = axi_araddr;
      identifier = axi_arid;
      write_address_fire = clocked && axi_awvalid && axi_awready;
      write_target = axi_awaddr;
      write_identifier = axi_awid;
      write_data_fire = clocked && axi_wvalid && axi_wready;
      data = axi_wdata;
      strobe = axi_wstrb;
      if ((cycle - 1) % APB_RATIO == 0) begin
        apb_pready_sample = apb_pready;
      end

      read_access = apb_psel && apb_penable && apb_pready && !apb_pwrite;
      access = apb_psel && apb_penable && apb_pready;
      $fwrite(trace, "%0d %h %h %s %h %s %h", cycle, req_ready, cpl_valid, show(cpl_valid, $sformatf("%h", cpl_data)),
              out_valid, show(out_valid, $sformatf("%h", out_data)), kcn_ready);
      $fwrite(trace, " %h %s %s %s %s %s %h", axi_arvalid, show(axi_arvalid, $sformatf("%h", axi_araddr)),
              show(axi_arvalid, $sformatf("%h", axi_arid)), show(axi_arvalid, $sformatf("%h", axi_arlen)),
              show(axi_arvalid, $sformatf("%h", axi_arsize)), show(axi_arvalid, $sformatf("%h", axi_arburst)), axi_rready);
      $fwrite(trace, " %h %s %s %s %s %s", axi_awvalid, show(axi_awvalid, $sformatf("%h", axi_awaddr)),
              show(axi_awvalid, $sformatf("%h", axi_awid)), show(axi_awvalid, $sformatf("%h", axi_awlen)),
              show(axi_awvalid, $sformatf("%h", axi_awsize)), show(axi_awvalid, $sformatf("%h", axi_awburst)));
      $fwrite(trace, " %h %s %s %s %h", axi_wvalid, show(axi_wvalid, $sformatf("%h", axi_wdata)),
              show(axi_wvalid, $sformatf("%h", axi_wstrb)), show(axi_wvalid, $sformatf("%h", axi_wlast)), axi_bready);
      $fwrite(trace, " %s %h %s %h", show(read_access, $sformatf("%h", apb_prdata)), apb_pready,
              show(access, $sformatf("%h", apb_pslverr)), scan_out);
      $fwrite(trace, " %h %h %h %h %h %h %h %h %h %h %h %h %h\n", core_rst_n, apb_presetn, req_valid, out_ready, cpl_ready,
              kcn_valid, axi_arready, axi_rvalid, axi_awready, axi_wready, axi_bvalid, apb_psel, apb_penable);

      // gate of the edge that ends this cycle
      #0.3;
      core_clock_on = clocked;
    end
    $fclose(trace);
    $finish;
  end

endmodule

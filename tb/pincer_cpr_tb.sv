// Pincer-CPR testbench

`timescale 1ns / 1ps

module pincer_cpr_tb;

  // Command codes, as written by the case generator
  localparam int OP_HEADER = 8'h00;
  localparam int OP_RESET = 8'h01;
  localparam int OP_STREAM_RESET = 8'h02;
  localparam int OP_BLOCKS = 8'h03;
  localparam int OP_IDLE = 8'h04;
  localparam int OP_WRITE = 8'h05;
  localparam int OP_READ = 8'h06;
  localparam int OP_GO = 8'h07;
  localparam int OP_FABRIC_RESET = 8'h08;
  localparam int OP_SWEEP = 8'h09;
  localparam int OP_CHECK_OUT = 8'h0A;
  localparam int OP_MARK = 8'h0B;
  localparam int OP_RAW = 8'h0C;
  localparam int OP_WAIT_STREAM = 8'h0D;
  localparam int OP_END = 8'h0E;
  localparam int OP_PART = 8'h0F;
  localparam int OP_TABLE = 8'h10;

  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_ACCESS_AFTER = 4;
  localparam int RESET_ACCESS_DURING = 8;

  localparam int XFER_QUEUE = 1;
  localparam int XFER_ERROR = 2;
  localparam int XFER_WAITS = 4;
  localparam int XFER_EITHER = 8;
  localparam int XFER_CUT = 16;
  localparam int XFER_CONCURRENT = 32;
  localparam int XFER_TOLERANCE = 64;
  localparam int XFER_LIVE = 128;
  localparam int XFER_LATE_DATA = 256;

  localparam int GAPS_FIXED = 1;
  localparam int GAPS_RANDOM = 2;

  localparam int MAX_COMMANDS = 1024;
  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_OUTPUTS = 4096;
  localparam int MAX_QUEUE = 32;
  localparam int MAX_TABLE = 1024;
  localparam int LOG_DEPTH = 1024;

  // Latency from a block on the port to its output seen at a clk edge
  localparam int PORT_TO_MONITOR = 35;
  localparam int FIRST_ACCEPT_BOUND = 24;
  localparam int MIN_CORE_RESET_CLK = 16;
  localparam int MIN_RESET_HCLK = 4;
  localparam int MAX_WAIT_STATES = 200;
  localparam int STATUS_WAITS_MIN = 4;
  localparam int STATUS_WAITS_MAX = 24;
  localparam logic [11:0] ADDR_SLIP_COUNT = 12'h014;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.377;

  // Every bench input changes this long after the edge of its clock, so
  // that no drive races the sampling edge in any simulator.
  localparam real DRIVE_DELAY = 0.1;

  // Late write data turns from its inverse to its value this long after the
  // edge, past the falling edge of hclk, so that a register that took
  // hwdata before the end of the data phase would store the inverse.
  localparam real LATE_DATA_DELAY = 1.8;

  // Case data
  logic [191:0] commands [MAX_COMMANDS];
  logic [127:0] samples [MAX_BLOCKS];
  logic [63:0]  expected [MAX_OUTPUTS];
  string        test_name;
  int           sample_count;
  int           expected_count;
  int           command_count;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [127:0] in_sample;
  logic         out_valid;
  logic [31:0]  out_sym_i;
  logic [31:0]  out_sym_q;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [7:0]   scan_out;
  logic         hready_low;

  assign hready = hready_low ? 1'b0 : hreadyout;

  pincer_cpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .out_valid (out_valid),
    .out_sym_i (out_sym_i),
    .out_sym_q (out_sym_q),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .test_mode (1'b0),
    .scan_out  (scan_out)
  );

  // Clocks
  real clk_period;
  real clk_high;

  initial begin
    clk_period = 0.941;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $rtoi(clk_period * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // Start hclk off the clk grid, so that the two clocks are unrelated
  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  // Errors
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t %s: %s", $realtime, test_name, message);
    end
  endtask

  // Cycle counts
  int cycle;
  int rst_low_edges;
  int rst_high_edges;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
    rst_high_edges <= rst_n ? rst_high_edges + 1 : 0;
  end

  // Block stream
  int  present_log [LOG_DEPTH];
  bit  stream_busy;
  int  stream_lfsr;

  task automatic present(input int index);
    @(posedge clk);
    #(DRIVE_DELAY);
    in_valid = 1'b1;
    in_sample = samples[index];
    present_log[(cycle - 1) % LOG_DEPTH] = index;
  endtask

  task automatic hold_gap(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      in_valid = 1'b0;
      in_sample = {4{stream_lfsr}};
      present_log[(cycle - 1) % LOG_DEPTH] = -1;
    end
  endtask

  function automatic int next_random();
    stream_lfsr = {stream_lfsr[30:0], stream_lfsr[31] ^ stream_lfsr[21] ^ stream_lfsr[1] ^ stream_lfsr[0]};
    return stream_lfsr & 32'h7FFF_FFFF;
  endfunction

  task automatic send_blocks(input int first, input int count, input int mode, input int param);
    int gap;
    stream_busy = 1'b1;
    stream_lfsr = 32'h1234_5678 ^ first;
    for (int index = first; index < first + count; index++) begin
      present(index);
      gap = 0;
      if (mode == GAPS_FIXED) begin
        gap = param;
      end
      else if (mode == GAPS_RANDOM && next_random() % 4 == 0) begin
        gap = 1 + next_random() % param;
      end
      hold_gap(gap);
    end
    hold_gap(1);
    stream_busy = 1'b0;
  endtask

  task automatic wait_stream();
    wait (!stream_busy);
  endtask

  task automatic idle_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Accepted blocks
  // The stages advance one edge after the input register takes a valid
  // block, so the count lags in_valid by two edges.
  int          advances;
  bit          valid_taken;
  int          table_base;
  int          table_count;
  logic [23:0] table_word [MAX_TABLE];
  logic [15:0] table_slips [MAX_TABLE];

  always @(posedge clk) begin
    valid_taken <= in_valid;
    if (valid_taken) begin
      advances <= advances + 1;
    end
  end

  // Word and slip count after a given number of blocks of the table
  function automatic logic [31:0] table_value(input logic [11:0] address, input int index);
    int entry;
    entry = index;
    if (entry >= table_count) begin
      entry = table_count - 1;
    end
    if (entry < 0) begin
      entry = 0;
    end
    if (address == ADDR_SLIP_COUNT) begin
      return {16'h0000, table_slips[entry]};
    end
    return {8'h00, table_word[entry]};
  endfunction

  task automatic load_table(input logic [191:0] line);
    int index;
    index = int'(line[143:128]);
    if (line[145]) begin
      wait_stream();
      idle_clk(2);
      #(DRIVE_DELAY);
      table_base = advances;
      table_count = 0;
    end
    if (index + 1 >= MAX_TABLE) begin
      fail("table of words beyond the bench array");
      return;
    end
    table_word[index] = line[119:96];
    table_slips[index] = line[79:64];
    table_count = index + 1;
    if (line[144]) begin
      table_word[index + 1] = line[55:32];
      table_slips[index + 1] = line[15:0];
      table_count = index + 2;
    end
  endtask

  // Output monitor
  int          out_index;
  bit          monitor_on;
  logic [63:0] last_out;
  bit          resync;
  int          resync_model_zeros;
  int          resync_preamble;
  int          resync_data_start;
  int          resync_release;
  int          resync_zeros;
  int          resync_first_cycle;
  bit          window_on;
  int          window_count;
  int          window_first;
  int          window_last;

  task automatic finish_resync(input logic [63:0] value);
    int extra;
    int port_cycle;
    int first_index;
    int accept_delay;
    int accepted_zeros;
    extra = resync_zeros - resync_model_zeros;
    port_cycle = resync_first_cycle - PORT_TO_MONITOR;
    first_index = present_log[port_cycle % LOG_DEPTH];
    accept_delay = port_cycle + 1 - resync_release;
    accepted_zeros = resync_data_start - first_index;
    $display("%s: first block accepted %0d clk cycles after rst_n rose, %0d zero blocks taken",
             test_name, accept_delay, accepted_zeros);
    if (extra < 0) begin
      fail($sformatf("%0d leading zero blocks out after the reset, the model gives %0d", resync_zeros,
                     resync_model_zeros));
    end
    else if (first_index < 0 || accepted_zeros != resync_preamble + extra) begin
      fail($sformatf("first output %0d cycles after block %0d was sent, %0d leading zero outputs",
                     PORT_TO_MONITOR, first_index, resync_zeros));
    end
    if (accept_delay > FIRST_ACCEPT_BOUND) begin
      fail($sformatf("first block accepted %0d clk cycles after rst_n rose, bound %0d", accept_delay,
                     FIRST_ACCEPT_BOUND));
    end
    resync = 1'b0;
    out_index += resync_model_zeros;
  endtask

  task automatic compare_output(input logic [63:0] value);
    if (out_index >= expected_count) begin
      fail($sformatf("output block %0d beyond the %0d expected", out_index, expected_count));
    end
    else if (value !== expected[out_index]) begin
      fail($sformatf("output block %0d: got i %h q %h, expected i %h q %h", out_index, value[31:0],
                     value[63:32], expected[out_index][31:0], expected[out_index][63:32]));
    end
    out_index++;
  endtask

  always @(posedge clk) begin
    logic [63:0] value;
    value = {out_sym_q, out_sym_i};
    if (monitor_on) begin
      if (out_valid === 1'b1) begin
        if (rst_low_edges >= 2) begin
          fail("out_valid high during rst_n");
        end
        if (window_on) begin
          if (window_count == 0) begin
            window_first = cycle;
          end
          window_last = cycle;
          window_count++;
        end
        if (resync && value === 64'h0) begin
          if (resync_zeros == 0) begin
            resync_first_cycle = cycle;
          end
          resync_zeros++;
        end
        else begin
          if (resync) begin
            if (resync_zeros == 0) begin
              resync_first_cycle = cycle;
            end
            finish_resync(value);
          end
          compare_output(value);
        end
      end
      else if (out_valid !== 1'b0) begin
        fail("out_valid unknown");
      end
      else if (rst_n && rst_high_edges >= 2 && value !== last_out) begin
        fail("outputs changed with out_valid low");
      end
    end
    last_out = value;
  end

  // AHB-Lite bus checks
  bit data_phase;
  bit data_read;
  bit hreset_seen;

  always @(posedge hclk) begin
    if (monitor_on) begin
      if (!hresetn && hreset_seen && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("response not OKAY and ready during hresetn");
      end
      if (hresetn && !data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("response not OKAY and ready with no transfer");
      end
      if (!(data_phase && data_read && hreadyout && !hresp) && hrdata !== 32'h0) begin
        fail($sformatf("hrdata %h outside the last cycle of a read", hrdata));
      end
    end
    hreset_seen <= !hresetn;
  end

  // AHB-Lite master
  int          status_reads;
  int          status_waits_low;
  int          status_waits_high;
  int          live_reads;
  int          live_telling;
  int          ahb_advances [3];
  int          q_first_advance [MAX_QUEUE];
  bit          q_write [MAX_QUEUE];
  logic [11:0] q_address [MAX_QUEUE];
  logic [31:0] q_data [MAX_QUEUE];
  int          q_flags [MAX_QUEUE];
  logic [31:0] q_mask [MAX_QUEUE];
  logic [2:0]  q_size [MAX_QUEUE];
  int          q_count;
  event        ahb_started;
  string       last_outcome;

  task automatic queue_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input int flags, input logic [31:0] mask, input logic [2:0] size);
    if (q_count == MAX_QUEUE) begin
      fail("transfer queue full");
      return;
    end
    q_write[q_count] = write;
    q_address[q_count] = address;
    q_data[q_count] = data;
    q_flags[q_count] = flags;
    q_mask[q_count] = mask;
    q_size[q_count] = size;
    q_count++;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
  endtask

  task automatic drive_address(input int index);
    if (index < q_count) begin
      hsel = 1'b1;
      haddr = q_address[index];
      htrans = 2'b10;
      hwrite = q_write[index];
      hsize = q_size[index];
    end
    else begin
      drive_idle();
    end
  endtask

  function automatic string transfer_name(input int index);
    string kind;
    kind = "read";
    if (q_write[index]) begin
      kind = "write";
    end
    return $sformatf("%s 0x%03h", kind, q_address[index]);
  endfunction

  // Check a status read made while blocks flow
  // The value must be one that the core held between the address phase and
  // two hclk edges before the read completes, because the acknowledge needs
  // two synchronizer edges after the capture. A capture late enough to fall
  // in those two cycles is counted as told apart when its value differs from
  // every allowed one.
  task automatic check_live(input int index, input logic [31:0] data);
    int first;
    int last;
    int latest;
    bit found;
    bit telling;
    first = q_first_advance[index] - table_base;
    last = ahb_advances[2] - table_base;
    latest = ahb_advances[1] - table_base;
    found = 1'b0;
    for (int step = first; step <= last; step++) begin
      if (data == table_value(q_address[index], step)) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("%s in mid-traffic: read %h, held by the core after none of blocks %0d to %0d",
                     transfer_name(index), data, first, last));
    end
    telling = latest > last;
    for (int late = last + 1; late <= latest; late++) begin
      for (int step = first; step <= last; step++) begin
        if (table_value(q_address[index], late) == table_value(q_address[index], step)) begin
          telling = 1'b0;
        end
      end
    end
    live_reads++;
    if (telling) begin
      live_telling++;
    end
  endtask

  task automatic complete(input int index, input bit error, input logic [31:0] data, input int waits,
                          input bit error_first);
    int flags;
    bit data_ok;
    int difference;
    flags = q_flags[index];
    data_ok = 1'b1;
    if (!q_write[index]) begin
      if (flags & XFER_TOLERANCE) begin
        difference = $signed(24'(data[23:0] - q_data[index][23:0]));
        data_ok = (difference <= int'(q_mask[index])) && (-difference <= int'(q_mask[index]));
      end
      else begin
        data_ok = ((data ^ q_data[index]) & q_mask[index]) == 32'h0;
      end
    end
    if ((flags & XFER_LIVE) && !error) begin
      check_live(index, data);
      data_ok = 1'b1;
    end
    last_outcome = {transfer_name(index), " completed"};
    if (error) begin
      last_outcome = {transfer_name(index), " was refused"};
    end
    if (error && !error_first) begin
      fail($sformatf("%s: ERROR without its first cycle", transfer_name(index)));
    end
    if (flags & XFER_EITHER) begin
      if (!error && !data_ok) begin
        fail($sformatf("%s: read %h, expected %h", transfer_name(index), data, q_data[index]));
      end
    end
    else if (flags & XFER_ERROR) begin
      if (!error) begin
        fail($sformatf("%s: OKAY, expected ERROR", transfer_name(index)));
      end
      else if (!(flags & XFER_WAITS) && waits != 1) begin
        fail($sformatf("%s: ERROR after %0d wait states", transfer_name(index), waits - 1));
      end
    end
    else begin
      if (error) begin
        fail($sformatf("%s: ERROR, expected OKAY", transfer_name(index)));
      end
      else if (!data_ok) begin
        fail($sformatf("%s: read %h, expected %h (mask %h)", transfer_name(index), data, q_data[index],
                       q_mask[index]));
      end
      if (!(flags & XFER_WAITS) && waits != 0) begin
        fail($sformatf("%s: %0d wait states", transfer_name(index), waits));
      end
      if ((flags & XFER_WAITS) && !error) begin
        status_waits_low = status_reads == 0 || waits < status_waits_low ? waits : status_waits_low;
        status_waits_high = waits > status_waits_high ? waits : status_waits_high;
        status_reads++;
      end
      if ((flags & XFER_WAITS) && !error && (waits < STATUS_WAITS_MIN || waits > STATUS_WAITS_MAX)) begin
        fail($sformatf("%s: %0d wait states, allowed %0d to %0d", transfer_name(index), waits,
                       STATUS_WAITS_MIN, STATUS_WAITS_MAX));
      end
    end
  endtask

  // Run the queued transfers back to back. at_edge is set when the caller
  // has just driven an hclk edge and the first address phase must start in
  // the cycle after it.
  task automatic ahb_run(input bit at_edge);
    int address_index;
    int data_index;
    int waits;
    bit error_first;
    bit busy;
    logic ready;
    logic response;
    logic [31:0] data;
    if (!at_edge) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    address_index = 0;
    data_index = -1;
    waits = 0;
    error_first = 1'b0;
    ahb_advances = '{advances, advances, advances};
    drive_address(0);
    -> ahb_started;
    busy = q_count > 0;
    while (busy) begin
      @(posedge hclk);
      ready = hreadyout;
      response = hresp;
      data = hrdata;
      ahb_advances[2] = ahb_advances[1];
      ahb_advances[1] = ahb_advances[0];
      ahb_advances[0] = advances;
      if (!hresetn) begin
        #(DRIVE_DELAY);
        last_outcome = "the transfers were cut short by hresetn";
        for (int index = (data_index >= 0 ? data_index : address_index); index < q_count; index++) begin
          if (!(q_flags[index] & XFER_CUT)) begin
            fail($sformatf("%s: cut by hresetn", transfer_name(index)));
          end
        end
        drive_idle();
        data_phase = 1'b0;
        data_read = 1'b0;
        break;
      end
      if (data_index >= 0 && !ready) begin
        waits++;
        error_first = response;
        if (waits > MAX_WAIT_STATES) begin
          fail($sformatf("%s: no response in %0d cycles", transfer_name(data_index), waits));
          #(DRIVE_DELAY);
          drive_idle();
          data_phase = 1'b0;
          break;
        end
        continue;
      end
      if (data_index >= 0) begin
        complete(data_index, response, data, waits, error_first);
      end
      waits = 0;
      error_first = 1'b0;
      #(DRIVE_DELAY);
      if (address_index < q_count) begin
        data_index = address_index;
        q_first_advance[data_index] = ahb_advances[0];
        address_index++;
        hwdata = q_write[data_index] ? q_data[data_index] : 32'h0;
        if (q_write[data_index] && (q_flags[data_index] & XFER_LATE_DATA)) begin
          hwdata = ~q_data[data_index];
          fork
            begin
              logic [31:0] late_value;
              late_value = q_data[data_index];
              #(LATE_DATA_DELAY - DRIVE_DELAY);
              hwdata = late_value;
            end
          join_none
        end
        data_phase = 1'b1;
        data_read = !q_write[data_index];
        drive_address(address_index);
      end
      else begin
        data_index = -1;
        hwdata = 32'h0;
        data_phase = 1'b0;
        data_read = 1'b0;
        busy = 1'b0;
      end
    end
    q_count = 0;
  endtask

  task automatic raw_cycle(input logic [11:0] address, input logic [31:0] controls, input logic [31:0] data);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = controls[12];
    haddr = address;
    htrans = controls[9:8];
    hwrite = controls[4];
    hsize = controls[2:0];
    hready_low = controls[16];
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = data;
    hready_low = 1'b0;
    drive_idle();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = 32'h0;
  endtask

  // Resets
  function automatic int min_core_reset();
    int cycles;
    cycles = $rtoi(MIN_RESET_HCLK * HCLK_PERIOD / clk_period) + 1;
    return cycles > MIN_CORE_RESET_CLK ? cycles : MIN_CORE_RESET_CLK;
  endfunction

  task automatic assert_core();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic release_fabric();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  task automatic reset_in_gap(input int flags);
    int started;
    wait_stream();
    @(negedge clk);
    if (flags & RESET_CORE) begin
      rst_n = 1'b0;
    end
    if (flags & RESET_FABRIC) begin
      hresetn = 1'b0;
    end
    started = cycle;
    if (flags & RESET_ACCESS_DURING) begin
      repeat (8) @(posedge hclk);
      ahb_run(1'b0);
    end
    repeat (MIN_RESET_HCLK) @(posedge hclk);
    while (cycle - started < min_core_reset()) @(posedge clk);
    if (flags & RESET_FABRIC) begin
      release_fabric();
      if (flags & RESET_CORE) begin
        fork
          release_core();
        join_none
      end
      if (flags & RESET_ACCESS_AFTER) begin
        ahb_run(1'b1);
      end
    end
    else begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      fork
        release_core();
      join_none
      if (flags & RESET_ACCESS_AFTER) begin
        ahb_run(1'b1);
      end
    end
    wait (rst_n && hresetn);
  endtask

  task automatic fabric_reset(input int cycles, input int flags, input int delay);
    if (flags & 2) begin
      idle_clk(delay);
    end
    else begin
      wait_stream();
    end
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    if (flags & 1) begin
      ahb_run(1'b1);
    end
  endtask

  task automatic sweep_reset(input int delay, input int kind, input int offset_ps);
    wait_stream();
    fork
      ahb_run(1'b0);
      begin
        @(ahb_started);
        if (kind & 1) begin
          idle_clk(delay);
          assert_core();
          idle_clk(min_core_reset());
          release_core();
        end
        else begin
          repeat (delay) @(posedge hclk);
          #(offset_ps / 1000.0);
          hresetn = 1'b0;
          repeat (MIN_RESET_HCLK) @(posedge hclk);
          #(DRIVE_DELAY);
          hresetn = 1'b1;
        end
      end
    join
    wait (rst_n && hresetn);
    if (kind & 1) begin
      $display("%s: rst_n %0d clk cycles after the first address phase, %s", test_name, delay, last_outcome);
    end
    else begin
      $display("%s: hresetn %0d hclk cycles after the first address phase, %s", test_name, delay, last_outcome);
    end
  endtask

  task automatic stream_reset(input logic [191:0] line);
    int first;
    int junk;
    int after;
    first = line[159:128];
    junk = line[127:96];
    after = line[95:64];
    wait_stream();
    @(negedge clk);
    rst_n = 1'b0;
    if (line[0]) begin
      hresetn = 1'b0;
    end
    fork
      send_blocks(first, junk + after, 0, 0);
    join_none
    @(posedge clk);
    idle_clk(junk - 1);
    monitor_on = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    resync_release = cycle;
    resync_preamble = line[63:48];
    resync_model_zeros = line[47:32];
    resync_data_start = line[31:16];
    resync_zeros = 0;
    resync = 1'b1;
    if (line[0]) begin
      release_fabric();
    end
    wait_stream();
  endtask

  // A table with no read that tells a late capture has lost its point.
  task automatic report_live();
    $display("%s: %0d status reads in mid-traffic, %0d of them would fail on a late capture", test_name,
             live_reads, live_telling);
    if (live_telling == 0) begin
      fail("no status read in mid-traffic tells a late capture");
    end
    live_reads = 0;
    live_telling = 0;
  endtask

  // Commands
  task automatic run_command(input logic [191:0] line);
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    op = int'(line[191:160]);
    a = line[159:128];
    b = line[127:96];
    c = line[95:64];
    d = line[63:32];
    e = line[31:0];
    case (op)
      OP_RESET: begin
        reset_in_gap(int'(a));
        monitor_on = 1'b1;
      end
      OP_STREAM_RESET: begin
        stream_reset(line);
      end
      OP_BLOCKS: begin
        wait_stream();
        fork
          send_blocks(int'(a), int'(b), int'(c), int'(d));
        join_none
        @(posedge clk);
        if (!e[0]) begin
          wait_stream();
        end
      end
      OP_IDLE: begin
        wait_stream();
        idle_clk(int'(a));
      end
      OP_WRITE, OP_READ: begin
        queue_transfer(op == OP_WRITE, a[11:0], b, int'(c), op == OP_WRITE ? 32'h0 : d,
                       op == OP_WRITE ? d[2:0] : e[2:0]);
        if (!(c & XFER_QUEUE)) begin
          if (!(c & XFER_CONCURRENT)) begin
            wait_stream();
          end
          ahb_run(1'b0);
        end
      end
      OP_GO: begin
        wait_stream();
        ahb_run(1'b0);
      end
      OP_FABRIC_RESET: begin
        fabric_reset(int'(a), int'(b), int'(c));
      end
      OP_SWEEP: begin
        sweep_reset(int'(a), int'(b), int'(c));
      end
      OP_CHECK_OUT: begin
        wait_stream();
        idle_clk(4);
        if (resync) begin
          fail("no data out after a reset");
        end
        if (out_index != int'(a)) begin
          fail($sformatf("%0d blocks out, expected %0d", out_index, a));
        end
        $display("%s: %0d blocks out and checked at %0t", test_name, out_index, $realtime);
      end
      OP_MARK: begin
        if (a == 0) begin
          wait_stream();
          idle_clk(4);
          window_count = 0;
          window_on = 1'b1;
        end
        else begin
          idle_clk(4);
          window_on = 1'b0;
          if (window_count < 2) begin
            fail("no outputs in the measured window");
          end
          else begin
            $display("%s: %0d blocks out in %0d clk cycles", test_name, window_count,
                     window_last - window_first + 1);
            $display("FIGURE symbols_per_cycle %0.3f",
                     4.0 * window_count / (window_last - window_first + 1));
          end
        end
      end
      OP_RAW: begin
        wait_stream();
        raw_cycle(a[11:0], b, c);
      end
      OP_WAIT_STREAM: begin
        wait_stream();
      end
      OP_PART: begin
        if (live_reads > 0) begin
          report_live();
        end
        $display("%s: part %0d at %0t", test_name, a, $realtime);
      end
      OP_TABLE: begin
        load_table(line);
      end
      default: begin
        fail($sformatf("unknown command %0h", op));
      end
    endcase
  endtask

  // Watchdog
  int progress;

  initial begin
    int last;
    last = -1;
    forever begin
      #20us;
      if (progress == last) begin
        $display("ERROR %0t %s: no progress in 20 us", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
      last = progress;
    end
  end

  // Main
  initial begin
    logic [191:0] line;
    rst_n = 1'b0;
    hresetn = 1'b0;
    in_valid = 1'b0;
    in_sample = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready_low = 1'b0;
    errors = 0;
    cycle = 0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    stream_busy = 1'b0;
    stream_lfsr = 1;
    out_index = 0;
    monitor_on = 1'b0;
    last_out = '0;
    resync = 1'b0;
    window_on = 1'b0;
    window_count = 0;
    data_phase = 1'b0;
    data_read = 1'b0;
    hreset_seen = 1'b0;
    q_count = 0;
    progress = 0;
    advances = 0;
    valid_taken = 1'b0;
    table_base = 0;
    table_count = 0;
    live_reads = 0;
    live_telling = 0;
    status_reads = 0;
    status_waits_low = 0;
    status_waits_high = 0;
    for (int index = 0; index < LOG_DEPTH; index++) begin
      present_log[index] = -1;
    end

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh($sformatf("tests/cases/%s_cmd.hex", test_name), commands);
    $readmemh($sformatf("tests/cases/%s_in.hex", test_name), samples);
    $readmemh($sformatf("tests/cases/%s_out.hex", test_name), expected);
    line = commands[0];
    if (^line === 1'bx || line[191:160] != OP_HEADER) begin
      $display("ERROR no cases for test %s: run model/gen_cases.py", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    sample_count = int'(line[159:128]);
    expected_count = int'(line[127:96]);
    command_count = int'(line[95:64]);
    if (sample_count > MAX_BLOCKS || expected_count > MAX_OUTPUTS || command_count > MAX_COMMANDS) begin
      $display("ERROR case files of %s exceed the bench arrays", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("%s: %0d commands, %0d blocks in, %0d blocks out, clk %0.3f ns, PHASES %0d", test_name,
             command_count, sample_count, expected_count, clk_period, line[63:32]);

    for (int index = 1; index < command_count; index++) begin
      line = commands[index];
      if (line[191:160] == OP_END) begin
        break;
      end
      run_command(line);
      progress++;
    end

    wait_stream();
    idle_clk(4);
    if (live_reads > 0) begin
      report_live();
    end
    if (status_reads > 0) begin
      $display("%s: %0d status reads with %0d to %0d wait states", test_name, status_reads, status_waits_low,
               status_waits_high);
    end
    if (out_index != expected_count) begin
      fail($sformatf("%0d blocks out, expected %0d", out_index, expected_count));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d errors at %0t", test_name, errors, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Pincer-CPR four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.377;
  localparam real DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_CLK = 16;
  localparam int FABRIC_RESET_HCLK = 4;
  localparam int SETTLE_EDGES = 2;
  localparam int BLOCKS = 80;
  localparam int MAX_WAITS = 100;
  localparam int MAX_ERRORS = 20;

  localparam logic [11:0] ADDR_FREQ_INIT = 12'h000;
  localparam logic [11:0] ADDR_KP = 12'h004;
  localparam logic [11:0] ADDR_KI = 12'h008;
  localparam logic [11:0] ADDR_FREQ_WORD = 12'h010;
  localparam logic [11:0] ADDR_SLIP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_INFO = 12'h020;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h040;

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
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic         test_mode;
  logic [7:0]   scan_out;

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
    .hready    (hreadyout),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .test_mode (test_mode),
    .scan_out  (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0) clk = 1'b1;
      #(CLK_PERIOD / 2.0) clk = 1'b0;
    end
  end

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
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0t xcheck: %s", $realtime, message);
    end
  endtask

  // Edges since each reset was asserted, and since it was released
  int  clk_reset_edges;
  int  hclk_reset_edges;
  bit  core_released;
  bit  fabric_released;
  int  clk_checked;
  int  hclk_checked;
  int  blocks_out;
  bit  stream_done;

  // Check the core side on every clk edge
  // The outputs are judged from the third edge of rst_n, once the synchronous
  // clears have acted, and the internal state from the end of the reset.
  always @(posedge clk) begin
    if (clk_reset_edges > SETTLE_EDGES) begin
      clk_checked++;
      if ($isunknown(out_valid)) begin
        fail("out_valid unknown");
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out %b", scan_out));
      end
      if (out_valid === 1'b1) begin
        blocks_out++;
        if ($isunknown({out_sym_q, out_sym_i})) begin
          fail($sformatf("out_valid high with symbols i %h q %h", out_sym_i, out_sym_q));
        end
      end
    end
    if (core_released) begin
      if ($isunknown({dut.core_rst_n, dut.core_run, dut.accept})) begin
        fail($sformatf("core reset %b, run %b, accept %b", dut.core_rst_n, dut.core_run, dut.accept));
      end
      if ($isunknown({dut.input_stage.captured_valid, dut.input_stage.count, dut.input_stage.write_slot})) begin
        fail($sformatf("input stage valid %b, count %b, slot %b", dut.input_stage.captured_valid,
                       dut.input_stage.count, dut.input_stage.write_slot));
      end
      if ($isunknown({dut.input_stage.mix_valid, dut.input_stage.distance_valid, dut.input_stage.window_full,
                      dut.input_stage.decision_valid, dut.input_stage.word_valid})) begin
        fail($sformatf("pipeline flags mix %b, distance %b, full %b, decision %b, word %b",
                       dut.input_stage.mix_valid, dut.input_stage.distance_valid, dut.input_stage.window_full,
                       dut.input_stage.decision_valid, dut.input_stage.word_valid));
      end
      if ($isunknown({dut.crossing.config_ack, dut.crossing.status_ack, dut.crossing.config_req_seen,
                      dut.crossing.status_req_seen})) begin
        fail("core side of the crossing unknown");
      end
      if ($isunknown({dut.unwrap.started, dut.unwrap.slip_count, dut.core_freq_word})) begin
        fail($sformatf("unwrap started %b, slip count %h, word %h", dut.unwrap.started, dut.unwrap.slip_count,
                       dut.core_freq_word));
      end
    end
    clk_reset_edges <= rst_n === 1'b0 || clk_reset_edges > 0 ? clk_reset_edges + 1 : 0;
  end

  // Check the fabric side on every hclk edge
  always @(posedge hclk) begin
    if (hclk_reset_edges > SETTLE_EDGES) begin
      hclk_checked++;
      if ($isunknown({hreadyout, hresp})) begin
        fail($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
      end
      if ($isunknown(hrdata)) begin
        fail($sformatf("hrdata %h", hrdata));
      end
    end
    if (fabric_released) begin
      if ($isunknown({dut.registers.status_wait, dut.registers.error_first, dut.registers.status_req,
                      dut.registers.read_slips, dut.registers.cfg_write, dut.registers.slip_clear})) begin
        fail("register slave state unknown");
      end
      if ($isunknown({dut.registers.write_f_init, dut.registers.write_kp, dut.registers.write_ki,
                      dut.registers.write_ctrl, dut.registers.write_clear})) begin
        fail("register write flags unknown");
      end
      if ($isunknown({dut.cfg_f_init, dut.cfg_kp, dut.cfg_ki, dut.cfg_loop_en})) begin
        fail("configuration registers unknown");
      end
      if ($isunknown({dut.crossing.config_request, dut.crossing.config_pending, dut.crossing.clear_pending,
                      dut.crossing.status_wait, dut.crossing.status_request})) begin
        fail("fabric side of the crossing unknown");
      end
      if ($isunknown({dut.crossing.core_live, dut.crossing.core_ready, dut.crossing.config_ack_seen,
                      dut.crossing.status_ack_seen, dut.crossing.cfg_busy})) begin
        fail("synchronized core state unknown");
      end
    end
    hclk_reset_edges <= hresetn === 1'b0 || hclk_reset_edges > 0 ? hclk_reset_edges + 1 : 0;
  end

  // AHB-Lite transfer, one at a time
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout !== 1'b0 || waits == MAX_WAITS) begin
        break;
      end
      waits++;
    end
    read_data = hrdata;
    error = hresp;
    #(DRIVE_DELAY);
    hwdata = 32'h0;
    if (waits == MAX_WAITS) begin
      fail($sformatf("no response to 0x%03h in %0d cycles", address, MAX_WAITS));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
    logic [31:0] value;
    logic error;
    transfer(1'b0, address, 32'h0, value, error);
    $display("xcheck: read 0x%03h gives %h, hresp %b", address, value, error);
    if (error !== error_expected || (!error_expected && value !== expected)) begin
      fail($sformatf("read 0x%03h: %h with hresp %b, expected %h with hresp %b", address, value, error,
                     expected, error_expected));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    transfer(1'b1, address, data, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("write 0x%03h: hresp %b", address, error));
    end
  endtask

  // Stream known blocks with random gaps
  task automatic stream(input int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      in_valid = $urandom_range(3) != 0;
      in_sample = {$urandom, $urandom, $urandom, $urandom};
      if (in_valid && rst_n) begin
        sent++;
      end
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    in_valid = 1'b0;
    stream_done = 1'b1;
    $display("xcheck: %0d blocks sent after rst_n rose", count);
  endtask

  // Watchdog
  initial begin
    #20us;
    $display("ERROR xcheck: no end in 20 us");
    $display("XCHECK FAIL");
    $error("xcheck timed out");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic error;
    int polls;
    errors = 0;
    clk_reset_edges = 0;
    hclk_reset_edges = 0;
    core_released = 1'b0;
    fabric_released = 1'b0;
    clk_checked = 0;
    hclk_checked = 0;
    blocks_out = 0;
    stream_done = 1'b0;
    $timeformat(-9, 3, " ns", 10);

    // Start with every input unknown but the clocks and scan controls
    rst_n = 1'bx;
    hresetn = 1'bx;
    in_valid = 1'bx;
    in_sample = 'x;
    hsel = 1'bx;
    haddr = 'x;
    htrans = 'x;
    hwrite = 1'bx;
    hsize = 3'b010;
    hwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    test_mode = 1'b0;
    #(3 * CLK_PERIOD);
    if (!$isunknown({dut.core_run, dut.registers.hreadyout_reg, dut.input_stage.word_valid})) begin
      fail("the design does not start unknown, so this check proves nothing");
    end
    $display("xcheck: start state unknown, out_valid %b, hreadyout %b", out_valid, hreadyout);

    // Assert both resets with the inputs still unknown
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("xcheck: rst_n and hresetn asserted at %0t", $realtime);
    fork
      begin
        repeat (FABRIC_RESET_HCLK) @(posedge hclk);
        #(DRIVE_DELAY);
        hsel = 1'b0;
        haddr = 12'h000;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'h0;
        hresetn = 1'b1;
        fabric_released = 1'b1;
        $display("xcheck: hresetn released at %0t", $realtime);
      end
      begin
        repeat (CORE_RESET_CLK - 4) @(posedge clk);
        fork
          stream(BLOCKS);
        join_none
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("xcheck: rst_n released at %0t, the stream running", $realtime);
      end
    join

    // Wait for the core to take its configuration
    polls = 0;
    do begin
      transfer(1'b0, ADDR_STATUS, 32'h0, value, error);
      polls++;
    end while (value[0] !== 1'b1 && polls < 20);
    $display("xcheck: core ready after %0d STATUS reads, STATUS %h", polls, value);
    if (value[0] !== 1'b1) begin
      fail("core_ready never rose");
    end

    // Registers, a status read and an ERROR
    read_expect(ADDR_KP, 32'h0000_0400, 1'b0);
    read_expect(ADDR_INFO, 32'h0000_0010, 1'b0);
    write(ADDR_KI, 32'h0000_0100);
    read_expect(ADDR_KI, 32'h0000_0100, 1'b0);
    read_expect(ADDR_FREQ_INIT, 32'h0000_0000, 1'b0);
    read_expect(ADDR_UNMAPPED, 32'h0, 1'b1);
    transfer(1'b0, ADDR_FREQ_WORD, 32'h0, value, error);
    $display("xcheck: FREQ_WORD %h, hresp %b", value, error);
    transfer(1'b0, ADDR_SLIP_COUNT, 32'h0, value, error);
    $display("xcheck: SLIP_COUNT %h, hresp %b", value, error);

    // Let the stream run out and the last blocks leave
    wait (stream_done);
    repeat (50) @(posedge clk);
    transfer(1'b0, ADDR_FREQ_WORD, 32'h0, value, error);
    $display("xcheck: FREQ_WORD %h after the stream, hresp %b", value, error);
    if (blocks_out == 0) begin
      fail("no block left the core");
    end

    $display("xcheck: %0d clk and %0d hclk edges checked, %0d blocks out, %0d errors", clk_checked, hclk_checked,
             blocks_out, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL");
      $error("%0d unknown values after reset", errors);
    end
    $finish;
  end

endmodule

// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 8;
  localparam int PROGRESS_EDGES = 250;
  localparam int MAX_REPORTS = 4;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         in_valid = 1'b0;
  logic [127:0] in_sample = '0;
  wire          out_valid;
  wire  [31:0]  out_sym_i;
  wire  [31:0]  out_sym_q;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;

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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks shift in phase
  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    hclk = ~hclk;
  end

  int    length [CHAINS];
  bit    invert [CHAINS];
  bit    pattern [CHAINS][$];
  bit    expected;
  int    compared [CHAINS];
  int    errors [CHAINS];
  int    edges;
  int    extra_bits;
  int    longest;
  int    failed_chains;
  int    checked_chains;
  string plusarg;
  logic [15:0] lfsr [CHAINS];

  initial begin
    // Read each chain's length and inversion, as traced from the netlist
    // A chain given no length is left out, and its input is held low.
    longest = 0;
    checked_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      invert[chain] = 1'b0;
      plusarg = $sformatf("length%0d=%%d", chain);
      void'($value$plusargs(plusarg, length[chain]));
      plusarg = $sformatf("invert%0d=%%d", chain);
      void'($value$plusargs(plusarg, invert[chain]));
      lfsr[chain] = 16'hace1 ^ (16'(chain) << 4) ^ 16'(chain + 1);
      if (length[chain] > 0) begin
        checked_chains++;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("extra_bits=%d", extra_bits)) begin
      extra_bits = 256;
    end
    if (checked_chains == 0) begin
      $error("scan: no chain to shift");
      $finish;
    end
    edges = longest + extra_bits;
    $display("scan: shifting %0d edges through %0d chains, longest %0d", edges, checked_chains, longest);

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      // Drive the next pseudo-random bit while the clocks are low
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0) begin
          lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
          pattern[chain].push_back(lfsr[chain][0]);
          scan_in[chain] = lfsr[chain][0];
        end
      end

      // Sample a quarter period after the rising edge
      @(posedge clk);
      #(SHIFT_PERIOD / 4);

      // Compare each output with the bit that entered one chain length ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && edge_index >= length[chain] - 1) begin
          expected = pattern[chain][edge_index - length[chain] + 1] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= MAX_REPORTS) begin
              $display("scan: chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index + 1,
                       scan_out[chain], expected);
            end
          end
        end
      end
      if ((edge_index + 1) % PROGRESS_EDGES == 0) begin
        $display("scan: %0d of %0d edges", edge_index + 1, edges);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        if (errors[chain] == 0 && compared[chain] > extra_bits) begin
          $display("scan: chain %0d PASS, %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
        end
        else begin
          $display("scan: chain %0d FAIL, %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain],
                   compared[chain]);
          failed_chains++;
        end
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $error("SCAN FAIL: %0d chains lost the pattern", failed_chains);
    end
    $finish;
  end

endmodule

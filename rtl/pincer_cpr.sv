// Pincer-CPR carrier recovery slice

module pincer_cpr #(
  parameter int PHASES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_sample,
  output logic         out_valid,
  output logic [31:0]  out_sym_i,
  output logic [31:0]  out_sym_q,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  // The scan ports are stitched after placement and carry nothing in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  localparam int INDEX_BITS = (PHASES > 16) ? 5 : 4;
  localparam int SLOPE_BITS = INDEX_BITS + 3;
  localparam int THETA_BITS = 4 * INDEX_BITS + 8;

  // Return round(256 cos(pi a / (2 PHASES))) for a from 0 to PHASES
  // The constants are typed in for every even PHASES, a = 0 in the low bits, because some
  // simulators evaluate 64-bit arithmetic in constant functions wrongly.
  localparam logic [116:0] COSINE_12 = {
    9'd0, 9'd33, 9'd66, 9'd98, 9'd128, 9'd156, 9'd181, 9'd203, 9'd222,
    9'd237, 9'd247, 9'd254, 9'd256
  };
  localparam logic [134:0] COSINE_14 = {
    9'd0, 9'd29, 9'd57, 9'd85, 9'd111, 9'd136, 9'd160, 9'd181, 9'd200,
    9'd217, 9'd231, 9'd242, 9'd250, 9'd254, 9'd256
  };
  localparam logic [152:0] COSINE_16 = {
    9'd0, 9'd25, 9'd50, 9'd74, 9'd98, 9'd121, 9'd142, 9'd162, 9'd181,
    9'd198, 9'd213, 9'd226, 9'd237, 9'd245, 9'd251, 9'd255, 9'd256
  };
  localparam logic [170:0] COSINE_18 = {
    9'd0, 9'd22, 9'd44, 9'd66, 9'd88, 9'd108, 9'd128, 9'd147, 9'd165,
    9'd181, 9'd196, 9'd210, 9'd222, 9'd232, 9'd241, 9'd247, 9'd252, 9'd255,
    9'd256
  };
  localparam logic [188:0] COSINE_20 = {
    9'd0, 9'd20, 9'd40, 9'd60, 9'd79, 9'd98, 9'd116, 9'd134, 9'd150,
    9'd166, 9'd181, 9'd195, 9'd207, 9'd218, 9'd228, 9'd237, 9'd243, 9'd249,
    9'd253, 9'd255, 9'd256
  };

  function automatic int quarter_cosine(input int a);
    case (PHASES)
      12: quarter_cosine = int'(COSINE_12[9*a +: 9]);
      14: quarter_cosine = int'(COSINE_14[9*a +: 9]);
      16: quarter_cosine = int'(COSINE_16[9*a +: 9]);
      18: quarter_cosine = int'(COSINE_18[9*a +: 9]);
      20: quarter_cosine = int'(COSINE_20[9*a +: 9]);
      default: quarter_cosine = 0;
    endcase
  endfunction

  // Pack C or S of every step within the quarter
  function automatic logic [9*PHASES-1:0] step_table(input logic sine);
    for (int a = 0; a < PHASES; a++) begin
      step_table[9*a +: 9] = 9'(quarter_cosine(sine ? PHASES - a : a));
    end
  endfunction

  // Configuration and status
  logic [23:0] cfg_f_init;
  logic [15:0] cfg_kp;
  logic [15:0] cfg_ki;
  logic        cfg_loop_en;
  logic        cfg_write;
  logic        slip_clear;
  logic        status_req;
  logic        status_done;
  logic        status_error;
  logic [23:0] status_word;
  logic [15:0] status_slips;
  logic        core_ready;
  logic        cfg_busy;
  logic        core_rst_n;
  logic [23:0] core_f_init;
  logic [15:0] core_kp;
  logic [15:0] core_ki;
  logic        core_loop_en;
  logic        core_slip_clear;
  logic        core_run;
  logic [23:0] core_freq_word;
  logic [15:0] core_slip_count;

  // Block control
  logic         core_reset;
  logic         accept;
  logic         block_clk;
  logic         output_clk;
  logic         slip_clk;
  logic         mix_valid;
  logic         distance_valid;
  logic         window_full;
  logic         decision_valid;
  logic         word_valid;
  logic         output_enable;
  logic         word_clk;
  logic [4:0]   write_slot;
  logic [4:0]   bank_read_slot;
  logic [4:0]   delay_read_slot;

  // Datapath
  logic [127:0] current;
  logic [127:0] previous;
  logic [127:0] earlier;
  logic [31:0]  center;
  logic [71:0]  quadrature;
  logic [63:0]  table_values;
  logic [87:0]  baseband;
  logic [63:0]  symbols;
  logic [59:0]  lane_sums [PHASES];
  logic [4*INDEX_BITS-1:0] indices;
  logic [THETA_BITS-1:0] theta;
  logic [SLOPE_BITS-1:0] slope;
  logic [23:0]  word;
  logic [87:0]  delayed;

  assign scan_out = '0;

  // Core reset
  cpr_reset_sync core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  // Register slave and crossings
  cpr_ahb_regs #(
    .PHASES (PHASES)
  ) registers (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .cfg_f_init   (cfg_f_init),
    .cfg_kp       (cfg_kp),
    .cfg_ki       (cfg_ki),
    .cfg_loop_en  (cfg_loop_en),
    .cfg_write    (cfg_write),
    .slip_clear   (slip_clear),
    .status_req   (status_req),
    .status_done  (status_done),
    .status_error (status_error),
    .status_word  (status_word),
    .status_slips (status_slips),
    .core_ready   (core_ready),
    .cfg_busy     (cfg_busy)
  );

  cpr_cdc crossing (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .cfg_f_init      (cfg_f_init),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_loop_en     (cfg_loop_en),
    .cfg_write       (cfg_write),
    .slip_clear      (slip_clear),
    .status_req      (status_req),
    .status_done     (status_done),
    .status_error    (status_error),
    .status_word     (status_word),
    .status_slips    (status_slips),
    .core_ready      (core_ready),
    .cfg_busy        (cfg_busy),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_f_init     (core_f_init),
    .core_kp         (core_kp),
    .core_ki         (core_ki),
    .core_loop_en    (core_loop_en),
    .core_slip_clear (core_slip_clear),
    .core_run        (core_run),
    .core_freq_word  (core_freq_word),
    .core_slip_count (core_slip_count)
  );

  // Hold the datapath in reset until the first configuration is captured
  assign core_reset = !core_run;

  // Input register and block control
  cpr_input #(
    .PHASES (PHASES)
  ) input_stage (
    .clk             (clk),
    .block_clk       (block_clk),
    .reset           (core_reset),
    .run             (core_run),
    .in_valid        (in_valid),
    .in_sample       (in_sample),
    .accept          (accept),
    .current         (current),
    .previous        (previous),
    .earlier         (earlier),
    .mix_valid       (mix_valid),
    .distance_valid  (distance_valid),
    .window_full     (window_full),
    .decision_valid  (decision_valid),
    .word_valid      (word_valid),
    .output_enable   (output_enable),
    .out_valid       (out_valid),
    .write_slot      (write_slot),
    .bank_read_slot  (bank_read_slot),
    .delay_read_slot (delay_read_slot)
  );

  // Gate the datapath on accepted blocks
  cpr_clock_gate block_gate (
    .clk         (clk),
    .enable      (accept || core_reset),
    .test_enable (test_mode),
    .gated_clk   (block_clk)
  );

  // Gate the output register on blocks that leave
  // Nothing behind this gate is reset, so its enable leaves the reset out and the
  // outputs keep the last block through a core reset.
  cpr_clock_gate output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  // Gate the NCO word on blocks, and on every cycle until the loop's first word
  // The word flag is low in reset, so the enable covers the reset as well.
  cpr_clock_gate word_gate (
    .clk         (clk),
    .enable      (accept || !word_valid),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  // Gate the slip count on blocks and clears
  cpr_clock_gate slip_gate (
    .clk         (clk),
    .enable      (accept || core_reset || core_slip_clear),
    .test_enable (test_mode),
    .gated_clk   (slip_clk)
  );

  // Hilbert filter
  cpr_hilbert hilbert (
    .clk        (block_clk),
    .current    (current),
    .previous   (previous),
    .earlier    (earlier),
    .center     (center),
    .quadrature (quadrature)
  );

  // NCO and mixer
  cpr_nco nco (
    .clk          (block_clk),
    .word_clk     (word_clk),
    .reset        (core_reset),
    .advance      (mix_valid),
    .word_valid   (word_valid),
    .f_init       (core_f_init),
    .word         (word),
    .frequency    (core_freq_word),
    .table_values (table_values)
  );

  cpr_mixer mixer (
    .clk          (block_clk),
    .center       (center),
    .quadrature   (quadrature),
    .table_values (table_values),
    .baseband     (baseband)
  );

  // Take the top 8 bits of each component for the lanes
  for (genvar k = 0; k < 4; k++) begin : lane_symbol
    assign symbols[16*k +: 8] = baseband[22*k+3 +: 8];
    assign symbols[16*k+8 +: 8] = baseband[22*k+14 +: 8];
  end

  // Test-phase lanes
  for (genvar p = 0; p < PHASES; p++) begin : lane
    cpr_phase_lane #(
      .ROTATE_COS (quarter_cosine(p)),
      .ROTATE_SIN (quarter_cosine(PHASES - p))
    ) phase_lane (
      .clk            (block_clk),
      .reset          (core_reset),
      .symbols        (symbols),
      .distance_valid (distance_valid),
      .window_full    (window_full),
      .write_slot     (write_slot),
      .read_slot      (bank_read_slot),
      .sums           (lane_sums[p])
    );
  end

  // Minimum search per symbol
  for (genvar k = 0; k < 4; k++) begin : search

    logic [PHASES*15-1:0] symbol_sums;

    for (genvar p = 0; p < PHASES; p++) begin : gather
      assign symbol_sums[15*p +: 15] = lane_sums[p][15*k +: 15];
    end

    cpr_min_tree #(
      .PHASES (PHASES)
    ) min_tree (
      .clk   (block_clk),
      .sums  (symbol_sums),
      .index (indices[INDEX_BITS*k +: INDEX_BITS])
    );

  end

  // Unwrap and loop filter
  cpr_unwrap #(
    .PHASES (PHASES)
  ) unwrap (
    .clk        (block_clk),
    .slip_clk   (slip_clk),
    .reset      (core_reset),
    .valid      (decision_valid),
    .slip_clear (core_slip_clear),
    .indices    (indices),
    .theta      (theta),
    .slope      (slope),
    .slip_count (core_slip_count)
  );

  cpr_loop_filter #(
    .SLOPE_BITS (SLOPE_BITS)
  ) loop_filter (
    .clk         (block_clk),
    .reset       (core_reset),
    .slope       (slope),
    .kp          (core_kp),
    .ki          (core_ki),
    .f_init      (core_f_init),
    .loop_enable (core_loop_en),
    .word        (word)
  );

  // Symbol delay and derotation
  cpr_symbol_delay symbol_delay (
    .clk        (block_clk),
    .write_slot (write_slot),
    .read_slot  (delay_read_slot),
    .baseband   (baseband),
    .delayed    (delayed)
  );

  cpr_derotate #(
    .PHASES  (PHASES),
    .COSINES (step_table(1'b0)),
    .SINES   (step_table(1'b1))
  ) derotate (
    .clk        (block_clk),
    .output_clk (output_clk),
    .theta      (theta),
    .delayed    (delayed),
    .out_sym_i  (out_sym_i),
    .out_sym_q  (out_sym_q)
  );

endmodule

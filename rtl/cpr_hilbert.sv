// Hilbert filter at the symbol instants

module cpr_hilbert (
  input  logic         clk,
  input  logic [127:0] current,
  input  logic [127:0] previous,
  input  logic [127:0] earlier,
  output logic [31:0]  center,
  output logic [71:0]  quadrature
);

  // The taps fall on odd sample offsets and reach 15 samples either side, so part
  // of the window is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [383:0] window;
  /* verilator lint_on UNUSEDSIGNAL */

  assign window = {current, previous, earlier};

  for (genvar k = 0; k < 4; k++) begin : symbol

    localparam int MIDDLE = 16 + 4*k;

    logic signed [8:0] difference [1:8];
    logic signed [15:0] term_1;
    logic signed [13:0] term_2;
    logic signed [12:0] term_3;
    logic signed [12:0] term_4;
    logic signed [12:0] term_tail;
    logic [7:0] center_early;
    logic signed [17:0] total;

    // Subtract the mirrored taps
    for (genvar j = 1; j <= 8; j++) begin : tap
      logic signed [7:0] early_tap;
      logic signed [7:0] late_tap;
      assign early_tap = window[8*(MIDDLE-(2*j-1)) +: 8];
      assign late_tap = window[8*(MIDDLE+(2*j-1)) +: 8];
      assign difference[j] = 9'(early_tap) - 9'(late_tap);
    end

    // Scale the inner taps by their odd factors
    // 162, 50 and 26 are split as 2 x 81, 2 x 25 and 2 x 13, and the factor 2 is applied in the sum.
    always_ff @(posedge clk) begin
      term_1 <= 16'(difference[1]) * 16'sd81;
      term_2 <= 14'(difference[2]) * 14'sd25;
      term_3 <= 13'(difference[3]) * 13'sd13;
      term_4 <= 13'(difference[4]) * 13'sd15;
      term_tail <= 13'(difference[5]) * 13'sd8 + 13'(difference[6]) * 13'sd4 + 13'(difference[7]) * 13'sd2 + 13'(difference[8]);
      center_early <= window[8*MIDDLE +: 8];
    end

    // Sum the taps
    assign total = 18'(term_1) * 18'sd2 + 18'(term_2) * 18'sd2 + 18'(term_3) * 18'sd2 + 18'(term_4) + 18'(term_tail);

    always_ff @(posedge clk) begin
      quadrature[18*k +: 18] <= total;
      center[8*k +: 8] <= center_early;
    end

  end

endmodule

// Complex mixer to baseband

module cpr_mixer (
  input  logic        clk,
  input  logic [31:0] center,
  input  logic [71:0] quadrature,
  input  logic [63:0] table_values,
  output logic [87:0] baseband
);

  for (genvar k = 0; k < 4; k++) begin : symbol

    logic signed [7:0] in_phase;
    logic signed [17:0] in_quadrature;
    logic cosine_negative;
    logic sine_negative;
    logic [6:0] cosine_magnitude;
    logic [6:0] sine_magnitude;
    logic signed [14:0] in_phase_cosine;
    logic signed [14:0] in_phase_sine;
    logic signed [24:0] quadrature_cosine;
    logic signed [24:0] quadrature_sine;
    logic cosine_negative_late;
    logic sine_negative_late;
    logic signed [25:0] in_phase_cosine_scaled;
    logic signed [25:0] in_phase_sine_scaled;
    logic signed [25:0] real_operand_1;
    logic signed [25:0] real_operand_2;
    logic signed [25:0] imaginary_operand_1;
    logic signed [25:0] imaginary_operand_2;
    logic signed [25:0] real_carry;
    logic signed [25:0] imaginary_carry;
    // Rounding drops the low 12 bits of the sums
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [25:0] real_sum;
    logic signed [25:0] imaginary_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign cosine_negative = table_values[16*k+15];
    assign cosine_magnitude = table_values[16*k+8 +: 7];
    assign sine_negative = table_values[16*k+7];
    assign sine_magnitude = table_values[16*k +: 7];

    // Hold the filter output beside the table values
    always_ff @(posedge clk) begin
      in_phase <= center[8*k +: 8];
      in_quadrature <= quadrature[18*k +: 18];
    end

    // Multiply by the magnitudes
    always_ff @(posedge clk) begin
      in_phase_cosine <= 15'(in_phase) * signed'({8'd0, cosine_magnitude});
      in_phase_sine <= 15'(in_phase) * signed'({8'd0, sine_magnitude});
      quadrature_cosine <= 25'(in_quadrature) * signed'({18'd0, cosine_magnitude});
      quadrature_sine <= 25'(in_quadrature) * signed'({18'd0, sine_magnitude});
      cosine_negative_late <= cosine_negative;
      sine_negative_late <= sine_negative;
    end

    // Apply the signs as inversions and carry the ones in with the rounding constant
    // The in-phase products carry the factor 256 of I_h as a shift.
    assign in_phase_cosine_scaled = {18'(in_phase_cosine), 8'd0};
    assign in_phase_sine_scaled = {18'(in_phase_sine), 8'd0};
    assign real_operand_1 = in_phase_cosine_scaled ^ {26{cosine_negative_late}};
    assign real_operand_2 = 26'(quadrature_sine) ^ {26{sine_negative_late}};
    assign real_carry = 26'sd2048 + 26'(cosine_negative_late) + 26'(sine_negative_late);
    assign imaginary_operand_1 = 26'(quadrature_cosine) ^ {26{cosine_negative_late}};
    assign imaginary_operand_2 = in_phase_sine_scaled ^ {26{!sine_negative_late}};
    assign imaginary_carry = 26'sd2048 + 26'(cosine_negative_late) + 26'(!sine_negative_late);

    assign real_sum = real_operand_1 + real_operand_2 + real_carry;
    assign imaginary_sum = imaginary_operand_1 + imaginary_operand_2 + imaginary_carry;

    // Round by 12 bits and saturate to 11
    always_ff @(posedge clk) begin
      baseband[22*k +: 11] <= saturate(real_sum[25:12]);
      baseband[22*k+11 +: 11] <= saturate(imaginary_sum[25:12]);
    end

  end

  function automatic logic [10:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd1023) begin
      saturate = 11'h3ff;
    end
    else if (value < -14'sd1024) begin
      saturate = 11'h400;
    end
    else begin
      saturate = value[10:0];
    end
  endfunction

endmodule

// Derotation by the unwrapped phase

module cpr_derotate #(
  parameter int PHASES = 16,
  localparam int INDEX_BITS = (PHASES > 16) ? 5 : 4,
  parameter logic [9*PHASES-1:0] COSINES = '0,
  parameter logic [9*PHASES-1:0] SINES = '0
) (
  input  logic                    clk,
  input  logic                    output_clk,
  input  logic [4*INDEX_BITS+7:0] theta,
  input  logic [87:0]             delayed,
  output logic [31:0]             out_sym_i,
  output logic [31:0]             out_sym_q
);

  for (genvar k = 0; k < 4; k++) begin : symbol

    logic [1:0] quadrant;
    logic [INDEX_BITS-1:0] index;
    logic signed [10:0] z_i;
    logic signed [10:0] z_q;
    logic signed [11:0] turned_i;
    logic signed [11:0] turned_q;
    logic signed [11:0] rotate_i;
    logic signed [11:0] rotate_q;
    logic [8:0] cosine;
    logic [7:0] sine;
    logic signed [19:0] product_ic;
    logic signed [18:0] product_qs;
    logic signed [19:0] product_qc;
    logic signed [18:0] product_is;
    // Rounding drops the low 11 bits of the sums
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [20:0] real_sum;
    logic signed [20:0] imaginary_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign {quadrant, index} = theta[(INDEX_BITS+2)*k +: INDEX_BITS+2];
    assign z_i = delayed[22*k +: 11];
    assign z_q = delayed[22*k+11 +: 11];

    // Turn by whole quarters exactly
    always_comb begin
      case (quadrant)
        2'd0: begin
          turned_i = 12'(z_i);
          turned_q = 12'(z_q);
        end
        2'd1: begin
          turned_i = 12'(z_q);
          turned_q = -12'(z_i);
        end
        2'd2: begin
          turned_i = -12'(z_i);
          turned_q = -12'(z_q);
        end
        default: begin
          turned_i = -12'(z_q);
          turned_q = 12'(z_i);
        end
      endcase
    end

    // Look up the step within the quarter
    always_ff @(posedge clk) begin
      rotate_i <= turned_i;
      rotate_q <= turned_q;
      cosine <= COSINES[9*index +: 9];
      sine <= 8'(SINES[9*index +: 9]);
    end

    // Multiply
    always_ff @(posedge clk) begin
      product_ic <= 20'(rotate_i) * signed'({11'd0, cosine});
      product_qs <= 19'(rotate_q) * signed'({11'd0, sine});
      product_qc <= 20'(rotate_q) * signed'({11'd0, cosine});
      product_is <= 19'(rotate_i) * signed'({11'd0, sine});
    end

    // Round by 11 bits and saturate to 8
    assign real_sum = 21'(product_ic) + 21'(product_qs) + 21'sd1024;
    assign imaginary_sum = 21'(product_qc) - 21'(product_is) + 21'sd1024;

    always_ff @(posedge output_clk) begin
      out_sym_i[8*k +: 8] <= saturate(real_sum[20:11]);
      out_sym_q[8*k +: 8] <= saturate(imaginary_sum[20:11]);
    end

  end

  function automatic logic [7:0] saturate(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      saturate = 8'h7f;
    end
    else if (value < -10'sd128) begin
      saturate = 8'h80;
    end
    else begin
      saturate = value[7:0];
    end
  endfunction

endmodule

// Proportional-integral loop filter

module cpr_loop_filter #(
  parameter int SLOPE_BITS = 7
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [SLOPE_BITS-1:0] slope,
  input  logic [15:0]           kp,
  input  logic [15:0]           ki,
  input  logic [23:0]           f_init,
  input  logic                  loop_enable,
  output logic [23:0]           word
);

  logic [23:0] proportional;
  logic [23:0] integral_step;
  logic [23:0] integrator;

  // Scale the slope by the gains
  always_ff @(posedge clk) begin
    proportional <= 24'(signed'(slope)) * signed'({8'd0, kp});
    integral_step <= 24'(signed'(slope)) * signed'({8'd0, ki});
  end

  // Form the word
  always_ff @(posedge clk) begin
    word <= loop_enable ? f_init + proportional + integrator : f_init;
  end

  // Step the integrator
  always_ff @(posedge clk) begin
    if (reset || !loop_enable) begin
      integrator <= '0;
    end
    else begin
      integrator <= integrator + integral_step;
    end
  end

endmodule

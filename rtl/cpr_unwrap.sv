// Phase unwrap and slip count

module cpr_unwrap #(
  parameter int PHASES = 16,
  localparam int INDEX_BITS = (PHASES > 16) ? 5 : 4,
  localparam int SLOPE_BITS = INDEX_BITS + 3
) (
  input  logic                      clk,
  input  logic                      slip_clk,
  input  logic                      reset,
  input  logic                      valid,
  input  logic                      slip_clear,
  input  logic [4*INDEX_BITS-1:0]   indices,
  output logic [4*INDEX_BITS+7:0]   theta,
  output logic [SLOPE_BITS-1:0]     slope,
  output logic [15:0]               slip_count
);

  localparam int HALF = PHASES / 2;
  localparam int STEP_BITS = INDEX_BITS + 1;

  logic started;
  logic [INDEX_BITS-1:0] last_index;
  logic [1:0] last_quadrant;
  logic [INDEX_BITS-1:0] index [4];
  logic [INDEX_BITS-1:0] prior [4];
  logic signed [STEP_BITS-1:0] step [4];
  logic [1:0] turn [4];
  logic [1:0] quadrant [4];
  logic [2:0] slips;
  logic [SLOPE_BITS-1:0] block_slope;
  logic [16:0] raised_count;

  // Start from the first decision itself
  assign prior[0] = started ? last_index : index[0];

  for (genvar k = 0; k < 4; k++) begin : symbol

    logic signed [STEP_BITS-1:0] difference;

    assign index[k] = indices[INDEX_BITS*k +: INDEX_BITS];

    if (k > 0) begin : chained
      assign prior[k] = index[k-1];
    end

    // Wrap the index step and note the quarter turn it crosses
    assign difference = signed'(STEP_BITS'(index[k])) - signed'(STEP_BITS'(prior[k]));

    always_comb begin
      if (difference >= STEP_BITS'(HALF)) begin
        step[k] = difference - STEP_BITS'(PHASES);
        turn[k] = 2'b11;
      end
      else if (difference < -STEP_BITS'(HALF)) begin
        step[k] = difference + STEP_BITS'(PHASES);
        turn[k] = 2'b01;
      end
      else begin
        step[k] = difference;
        turn[k] = 2'b00;
      end
    end

  end

  // Chain the quadrants over the block
  assign quadrant[0] = (started ? last_quadrant : 2'd0) + turn[0];
  assign quadrant[1] = quadrant[0] + turn[1];
  assign quadrant[2] = quadrant[0] + turn[1] + turn[2];
  assign quadrant[3] = quadrant[0] + turn[1] + turn[2] + turn[3];

  // Sum the steps
  assign block_slope = SLOPE_BITS'(step[0]) + SLOPE_BITS'(step[1]) + SLOPE_BITS'(step[2]) + SLOPE_BITS'(step[3]);

  // Count steps of a quarter of the test phases or more
  assign slips = 3'(is_slip(step[0])) + 3'(is_slip(step[1])) + 3'(is_slip(step[2])) + 3'(is_slip(step[3]));

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      last_index <= '0;
      last_quadrant <= '0;
      slope <= '0;
    end
    else if (valid) begin
      started <= 1'b1;
      last_index <= index[3];
      last_quadrant <= quadrant[3];
      slope <= block_slope;
    end
    else begin
      slope <= '0;
    end
  end

  // Hold theta as quadrant and index
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      theta[(INDEX_BITS+2)*k +: INDEX_BITS+2] <= {quadrant[k], index[k]};
    end
  end

  // Saturate the slip count
  // Its clock also runs for a clear between blocks, which takes priority over a slip in the same cycle.
  assign raised_count = {1'b0, slip_count} + 17'(valid ? slips : 3'd0);

  always_ff @(posedge slip_clk) begin
    if (reset || slip_clear) begin
      slip_count <= '0;
    end
    else if (raised_count[16]) begin
      slip_count <= 16'hffff;
    end
    else begin
      slip_count <= raised_count[15:0];
    end
  end

  function automatic logic is_slip(input logic signed [STEP_BITS-1:0] value);
    logic [STEP_BITS-1:0] size;
    size = value[STEP_BITS-1] ? -value : value;
    is_slip = 4 * int'(size) >= PHASES;
  endfunction

endmodule

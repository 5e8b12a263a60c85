// Test-phase lane

module cpr_phase_lane #(
  parameter int ROTATE_COS = 256,
  parameter int ROTATE_SIN = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] symbols,
  input  logic        distance_valid,
  input  logic        window_full,
  input  logic [4:0]  write_slot,
  input  logic [4:0]  read_slot,
  output logic [59:0] sums
);

  localparam logic signed [9:0] C = 10'(ROTATE_COS);
  localparam logic signed [9:0] S = 10'(ROTATE_SIN);

  logic [31:0] distance;
  // Bits 45:32 of the bank are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] bank_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] old_distance;
  logic signed [8:0] single_0;
  logic signed [9:0] pair_01;
  logic signed [8:0] single_2;
  logic signed [9:0] pair_23;
  logic [14:0] sum [4];

  for (genvar k = 0; k < 4; k++) begin : symbol

    logic signed [7:0] s_i;
    logic signed [7:0] s_q;
    logic signed [8:0] rotated_i;
    logic signed [8:0] rotated_q;
    logic [7:0] error_i;
    logic [7:0] error_q;
    logic [7:0] symbol_distance;
    // Rounding drops the low 8 bits of the products
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] product_i;
    logic signed [16:0] product_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [8:0] level_i;
    logic signed [8:0] level_q;
    logic signed [8:0] offset_i;
    logic signed [8:0] offset_q;
    logic [8:0] total;

    assign s_i = symbols[16*k +: 8];
    assign s_q = symbols[16*k+8 +: 8];

    // Rotate by minus the lane angle and round
    assign product_i = s_i * C + s_q * S + 17'sd128;
    assign product_q = s_q * C - s_i * S + 17'sd128;

    always_ff @(posedge clk) begin
      rotated_i <= product_i[16:8];
      rotated_q <= product_q[16:8];
    end

    // Slice to the nearest level and take the offset
    assign level_i = nearest_level(rotated_i[8:5]);
    assign level_q = nearest_level(rotated_q[8:5]);
    assign offset_i = rotated_i - level_i;
    assign offset_q = rotated_q - level_q;

    always_ff @(posedge clk) begin
      error_i <= magnitude(offset_i);
      error_q <= magnitude(offset_q);
    end

    // Add the components and saturate
    assign total = {1'b0, error_i} + {1'b0, error_q};

    always_ff @(posedge clk) begin
      symbol_distance <= total[8] ? 8'd255 : total[7:0];
    end

    assign distance[8*k +: 8] = symbol_distance;

  end

  // Window bank
  // Each accepted block writes the previous distances to the ring slot and reads the next slot,
  // which the following block will replace, so the old value lines up with the distance register.
  rf_2p_32x46 bank (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_slot),
    .write_data    ({14'd0, distance}),
    .write_mask    ({14'd0, 32'hffff_ffff}),
    .read_enable   (1'b1),
    .read_address  (read_slot),
    .read_data     (bank_data)
  );

  assign old_distance = window_full ? bank_data[31:0] : 32'd0;

  // Form the differences singly and in pairs
  always_ff @(posedge clk) begin
    single_0 <= 9'(difference(distance[7:0], old_distance[7:0], distance_valid));
    pair_01 <= difference(distance[7:0], old_distance[7:0], distance_valid)
             + difference(distance[15:8], old_distance[15:8], distance_valid);
    single_2 <= 9'(difference(distance[23:16], old_distance[23:16], distance_valid));
    pair_23 <= difference(distance[23:16], old_distance[23:16], distance_valid)
             + difference(distance[31:24], old_distance[31:24], distance_valid);
  end

  // Update the running sums
  always_ff @(posedge clk) begin
    if (reset) begin
      sum[0] <= '0;
      sum[1] <= '0;
      sum[2] <= '0;
      sum[3] <= '0;
    end
    else begin
      sum[0] <= sum[3] + 15'(single_0);
      sum[1] <= sum[3] + 15'(pair_01);
      sum[2] <= sum[3] + 15'(pair_01) + 15'(single_2);
      sum[3] <= sum[3] + 15'(pair_01) + 15'(pair_23);
    end
  end

  assign sums = {sum[3], sum[2], sum[1], sum[0]};

  // Pick the level from the sign and the 32s
  function automatic logic signed [8:0] nearest_level(input logic [3:0] coarse);
    if (!coarse[3]) begin
      nearest_level = (coarse[2:0] != 3'b000) ? 9'sd48 : 9'sd16;
    end
    else begin
      nearest_level = (coarse[2:0] != 3'b111) ? -9'sd48 : -9'sd16;
    end
  endfunction

  // The offset never reaches 256 in size
  function automatic logic [7:0] magnitude(input logic signed [8:0] value);
    magnitude = 8'(value[8] ? -value : value);
  endfunction

  function automatic logic signed [9:0] difference(input logic [7:0] new_value, input logic [7:0] old_value, input logic valid);
    logic [7:0] added;
    added = valid ? new_value : 8'd0;
    difference = signed'({2'b00, added}) - signed'({2'b00, old_value});
  endfunction

endmodule

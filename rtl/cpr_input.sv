// Input register and block control

module cpr_input #(
  parameter int PHASES = 16,
  localparam int EXTRA = (PHASES > 16) ? 1 : 0
) (
  input  logic         clk,
  input  logic         block_clk,
  input  logic         reset,
  input  logic         run,
  input  logic         in_valid,
  // Samples 2, 6, 10 and 14 of a block fall on the filter's even taps, which are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] in_sample,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         accept,
  output logic [127:0] current,
  output logic [127:0] previous,
  output logic [127:0] earlier,
  output logic         mix_valid,
  output logic         distance_valid,
  output logic         window_full,
  output logic         decision_valid,
  output logic         word_valid,
  output logic         output_enable,
  output logic         out_valid,
  output logic [4:0]   write_slot,
  output logic [4:0]   bank_read_slot,
  output logic [4:0]   delay_read_slot
);

  localparam int MIX_OFFSET = 3;
  localparam int DISTANCE_OFFSET = 9;
  localparam int DECISION_OFFSET = 29 + EXTRA;
  localparam int WORD_OFFSET = 32 + EXTRA;
  localparam int FULL_OFFSET = DISTANCE_OFFSET + 32;

  logic captured_valid;
  logic [5:0] count;

  // Capture the port every cycle
  // A block that arrives while the core is in reset is dropped here, so the first block
  // accepted is the one on the port in the first cycle out of reset.
  always_ff @(posedge clk) begin
    captured_valid <= in_valid && run;
  end

  assign accept = captured_valid && run;

  // Keep the samples that the filter reads
  // The filter reads the odd samples of all three blocks and samples 0, 4, 8 and 12 of the middle one,
  // so the other samples get no register and read as zero.
  for (genvar i = 0; i < 16; i++) begin : sample

    if (i % 4 != 2) begin : middle_used

      logic [7:0] current_sample;
      logic [7:0] previous_sample;

      always_ff @(posedge clk) begin
        current_sample <= in_sample[8*i +: 8];
      end

      always_ff @(posedge block_clk) begin
        if (reset) begin
          previous_sample <= '0;
        end
        else begin
          previous_sample <= current_sample;
        end
      end

      assign current[8*i +: 8] = current_sample;
      assign previous[8*i +: 8] = previous_sample;

    end
    else begin : middle_unused
      assign current[8*i +: 8] = '0;
      assign previous[8*i +: 8] = '0;
    end

    if (i % 2 == 1) begin : early_used

      logic [7:0] earlier_sample;

      always_ff @(posedge block_clk) begin
        if (reset) begin
          earlier_sample <= '0;
        end
        else begin
          earlier_sample <= previous[8*i +: 8];
        end
      end

      assign earlier[8*i +: 8] = earlier_sample;

    end
    else begin : early_unused
      assign earlier[8*i +: 8] = '0;
    end

  end

  // Count accepted blocks up to a full window
  // A flag is set once the block at its offset is block 0 or later.
  always_ff @(posedge block_clk) begin
    if (reset) begin
      count <= '0;
      mix_valid <= 1'b0;
      distance_valid <= 1'b0;
      window_full <= 1'b0;
      decision_valid <= 1'b0;
      word_valid <= 1'b0;
    end
    else begin
      if (count != 6'(FULL_OFFSET)) begin
        count <= count + 6'd1;
      end
      if (count == 6'(MIX_OFFSET - 1)) begin
        mix_valid <= 1'b1;
      end
      if (count == 6'(DISTANCE_OFFSET - 1)) begin
        distance_valid <= 1'b1;
      end
      if (count == 6'(FULL_OFFSET - 1)) begin
        window_full <= 1'b1;
      end
      if (count == 6'(DECISION_OFFSET - 1)) begin
        decision_valid <= 1'b1;
      end
      if (count == 6'(WORD_OFFSET - 1)) begin
        word_valid <= 1'b1;
      end
    end
  end

  // Flag a block that leaves
  // The output register and the loop filter's word sit at the same offset.
  assign output_enable = accept && word_valid;

  always_ff @(posedge clk) begin
    out_valid <= output_enable;
  end

  // Step the ring pointer
  // Slot 23 is block -9, so the window bank writes block b into slot b mod 32.
  always_ff @(posedge block_clk) begin
    if (reset) begin
      write_slot <= 5'd23;
    end
    else begin
      write_slot <= write_slot + 5'd1;
    end
  end

  assign bank_read_slot = write_slot + 5'd1;
  assign delay_read_slot = write_slot + 5'(9 - EXTRA);

endmodule

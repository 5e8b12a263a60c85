// Symbol delay memories

module cpr_symbol_delay (
  input  logic        clk,
  input  logic [4:0]  write_slot,
  input  logic [4:0]  read_slot,
  input  logic [87:0] baseband,
  output logic [87:0] delayed
);

  // Symbols 0 and 1 in the first memory, 2 and 3 in the second
  for (genvar half = 0; half < 2; half++) begin : memory

    // Bits 45:44 are never written
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    rf_2p_32x46 ring (
      .clk           (clk),
      .write_enable  (1'b1),
      .write_address (write_slot),
      .write_data    ({2'd0, baseband[44*half +: 44]}),
      .write_mask    ({2'd0, 44'hfff_ffff_ffff}),
      .read_enable   (1'b1),
      .read_address  (read_slot),
      .read_data     (read_data)
    );

    assign delayed[44*half +: 44] = read_data[43:0];

  end

endmodule

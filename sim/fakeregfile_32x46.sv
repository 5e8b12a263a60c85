// Register file macro model

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];

  // Overwrite the masked bits only
  // An unknown enable or address loses the whole array, as the macro gives no guarantee then.
  always @(posedge wclk) begin
    if (^{wen_in, waddr_in} === 1'bx) begin
      for (int word = 0; word < 32; word++) begin
        memory[word] <= 'x;
      end
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Register the read data
  // A read of the word written on the same edge is unknown, and so is a read without ren_in.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1) begin
      rdata_out <= 'x;
    end
    else if (^raddr_in === 1'bx) begin
      rdata_out <= 'x;
    end
    else if (wclk === 1'b1 && wen_in !== 1'b0 && waddr_in === raddr_in) begin
      rdata_out <= 'x;
    end
    else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule

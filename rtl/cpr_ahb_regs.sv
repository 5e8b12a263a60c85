// AHB-Lite register slave

module cpr_ahb_regs #(
  parameter int PHASES = 16
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // Bits 31:24 are never stored, because no register is wider than 24 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [23:0] cfg_f_init,
  output logic [15:0] cfg_kp,
  output logic [15:0] cfg_ki,
  output logic        cfg_loop_en,
  output logic        cfg_write,
  output logic        slip_clear,
  output logic        status_req,
  input  logic        status_done,
  input  logic        status_error,
  input  logic [23:0] status_word,
  input  logic [15:0] status_slips,
  input  logic        core_ready,
  input  logic        cfg_busy
);

  localparam logic [11:0] ADDR_FREQ_INIT  = 12'h000;
  localparam logic [11:0] ADDR_KP         = 12'h004;
  localparam logic [11:0] ADDR_KI         = 12'h008;
  localparam logic [11:0] ADDR_CTRL       = 12'h00C;
  localparam logic [11:0] ADDR_FREQ_WORD  = 12'h010;
  localparam logic [11:0] ADDR_SLIP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_SLIP_CLEAR = 12'h018;
  localparam logic [11:0] ADDR_STATUS     = 12'h01C;
  localparam logic [11:0] ADDR_INFO       = 12'h020;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  logic        transfer;
  logic        address_legal;
  logic        status_read;
  logic        clear_write;
  logic        request_error;
  logic        request_ok;
  logic        status_start;
  logic        simple_read;
  logic        error_start;
  logic        status_wait;
  logic        status_wait_next;
  logic        error_first;
  logic        hreadyout_reg;
  logic        hresp_reg;
  logic [31:0] hrdata_next;
  logic [31:0] read_value;
  logic        read_slips;
  logic        write_f_init;
  logic        write_kp;
  logic        write_ki;
  logic        write_ctrl;
  logic        write_clear;
  logic        write_config;
  logic [23:0] f_init_now;
  logic [15:0] kp_now;
  logic [15:0] ki_now;
  logic        loop_en_now;
  logic        busy_now;
  logic        f_init_clk;
  logic        kp_clk;
  logic        ki_clk;

  // Decode the address phase
  assign transfer      = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));
  assign address_legal = (haddr <= ADDR_INFO) & (haddr[1:0] == 2'b00) & (hsize == SIZE_WORD);
  assign status_read   = ~hwrite & ((haddr == ADDR_FREQ_WORD) | (haddr == ADDR_SLIP_COUNT));
  assign clear_write   = hwrite & (haddr == ADDR_SLIP_CLEAR);
  assign request_error = transfer & (~address_legal | ((status_read | clear_write) & ~core_ready));
  assign request_ok    = transfer & ~request_error;
  assign status_start  = request_ok & status_read;
  assign simple_read   = request_ok & ~hwrite & ~status_read;

  // Track the data phase of a status read
  assign error_start      = request_error | (status_wait & status_error);
  assign status_wait_next = status_start | (status_wait & ~status_done & ~status_error);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_wait <= 1'b0;
      error_first <= 1'b0;
      hreadyout_reg <= 1'b1;
      hresp_reg <= 1'b0;
      status_req <= 1'b0;
    end else begin
      status_wait <= status_wait_next;
      error_first <= error_start;
      hreadyout_reg <= ~(error_start | status_wait_next);
      hresp_reg <= error_start | error_first;
      status_req <= status_start;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_slips <= 1'b0;
    end else if (status_start) begin
      read_slips <= (haddr == ADDR_SLIP_COUNT);
    end
  end

  // Drive the response from registers only
  assign hreadyout = hreadyout_reg;
  assign hresp     = hresp_reg;

  // Remember the written register for the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_f_init <= 1'b0;
      write_kp <= 1'b0;
      write_ki <= 1'b0;
      write_ctrl <= 1'b0;
      write_clear <= 1'b0;
    end else begin
      write_f_init <= request_ok & hwrite & (haddr == ADDR_FREQ_INIT);
      write_kp <= request_ok & hwrite & (haddr == ADDR_KP);
      write_ki <= request_ok & hwrite & (haddr == ADDR_KI);
      write_ctrl <= request_ok & hwrite & (haddr == ADDR_CTRL);
      write_clear <= request_ok & clear_write;
    end
  end

  assign write_config = write_f_init | write_kp | write_ki | write_ctrl;

  // Store configuration at the end of the data phase
  cpr_clock_gate f_init_gate (
    .clk         (hclk),
    .enable      (write_f_init | ~hresetn),
    .test_enable (test_mode),
    .gated_clk   (f_init_clk)
  );

  cpr_clock_gate kp_gate (
    .clk         (hclk),
    .enable      (write_kp | ~hresetn),
    .test_enable (test_mode),
    .gated_clk   (kp_clk)
  );

  cpr_clock_gate ki_gate (
    .clk         (hclk),
    .enable      (write_ki | ~hresetn),
    .test_enable (test_mode),
    .gated_clk   (ki_clk)
  );

  always_ff @(posedge f_init_clk) begin
    if (!hresetn) begin
      cfg_f_init <= 24'h000000;
    end else begin
      cfg_f_init <= hwdata[23:0];
    end
  end

  always_ff @(posedge kp_clk) begin
    if (!hresetn) begin
      cfg_kp <= 16'h0400;
    end else begin
      cfg_kp <= hwdata[15:0];
    end
  end

  always_ff @(posedge ki_clk) begin
    if (!hresetn) begin
      cfg_ki <= 16'h0008;
    end else begin
      cfg_ki <= hwdata[15:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_loop_en <= 1'b1;
    end else if (write_ctrl) begin
      cfg_loop_en <= hwdata[0];
    end
  end

  // Announce a finished write to the crossing
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_write <= 1'b0;
      slip_clear <= 1'b0;
    end else begin
      cfg_write <= write_config | write_clear;
      slip_clear <= write_clear & hwdata[0];
    end
  end

  // Forward a write in its data phase to a read behind it
  assign f_init_now  = write_f_init ? hwdata[23:0] : cfg_f_init;
  assign kp_now      = write_kp ? hwdata[15:0] : cfg_kp;
  assign ki_now      = write_ki ? hwdata[15:0] : cfg_ki;
  assign loop_en_now = write_ctrl ? hwdata[0] : cfg_loop_en;
  assign busy_now    = cfg_busy | cfg_write | write_config | write_clear;

  // Select read data
  always_comb begin
    case (haddr)
      ADDR_FREQ_INIT: read_value = {8'h00, f_init_now};
      ADDR_KP:        read_value = {16'h0000, kp_now};
      ADDR_KI:        read_value = {16'h0000, ki_now};
      ADDR_CTRL:      read_value = {31'h00000000, loop_en_now};
      ADDR_STATUS:    read_value = {30'h00000000, busy_now, core_ready};
      ADDR_INFO:      read_value = {24'h000000, 8'(PHASES)};
      default:        read_value = 32'h00000000;
    endcase
  end

  // Hold read data for one cycle only
  always_comb begin
    if (simple_read) begin
      hrdata_next = read_value;
    end else if (status_wait & status_done & read_slips) begin
      hrdata_next = {16'h0000, status_slips};
    end else if (status_wait & status_done) begin
      hrdata_next = {8'h00, status_word};
    end else begin
      hrdata_next = 32'h00000000;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'h00000000;
    end else begin
      hrdata <= hrdata_next;
    end
  end

endmodule

// Configuration and status crossing

module cpr_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic [23:0] cfg_f_init,
  input  logic [15:0] cfg_kp,
  input  logic [15:0] cfg_ki,
  input  logic        cfg_loop_en,
  input  logic        cfg_write,
  input  logic        slip_clear,
  input  logic        status_req,
  output logic        status_done,
  output logic        status_error,
  output logic [23:0] status_word,
  output logic [15:0] status_slips,
  output logic        core_ready,
  output logic        cfg_busy,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [23:0] core_f_init,
  output logic [15:0] core_kp,
  output logic [15:0] core_ki,
  output logic        core_loop_en,
  output logic        core_slip_clear,
  output logic        core_run,
  input  logic [23:0] core_freq_word,
  input  logic [15:0] core_slip_count
);

  // Fabric side
  logic        core_live;
  logic        config_ack_seen;
  logic        status_ack_seen;
  logic        core_reset_seen;
  logic        config_request;
  logic        config_pending;
  logic        clear_pending;
  logic        config_start;
  logic        config_busy_now;
  logic        status_wait;
  logic        status_waiting;
  logic        status_request;
  logic        status_launch;
  logic        shadow_clk;
  logic [23:0] shadow_f_init;
  logic [15:0] shadow_kp;
  logic [15:0] shadow_ki;
  logic        shadow_loop_en;
  logic        shadow_clear;

  // Core side
  logic        config_req_seen;
  logic        status_req_seen;
  logic        config_ack;
  logic        status_ack;
  logic        config_capture;
  logic        status_capture;
  logic        capture_clk;
  logic        holding_clk;

  // Synchronize core state into the fabric domain
  cpr_sync #(.WIDTH(4)) fabric_sync (
    .clk (hclk),
    .d   ({core_rst_n, core_run, config_ack, status_ack}),
    .q   ({core_live, core_ready, config_ack_seen, status_ack_seen})
  );

  assign core_reset_seen = ~core_live;

  // Start a configuration transfer
  // A transfer starts only after the previous acknowledge has fallen again,
  // because the core may read the shadow until it has seen the request low.
  assign config_start = hresetn & core_live & (config_pending | cfg_write) & ~config_request & ~config_ack_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
      clear_pending <= 1'b0;
    end else if (core_reset_seen) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
      clear_pending <= 1'b0;
    end else begin
      config_request <= config_start | (config_request & ~config_ack_seen);
      config_pending <= (config_pending | cfg_write) & ~config_start;
      clear_pending <= (clear_pending | slip_clear) & ~config_start;
    end
  end

  assign cfg_busy = config_request | config_pending;

  // Copy the configuration when a transfer starts
  // The shadow has no reset and no reset term in its gate, so that a fabric
  // reset during a transfer cannot change what the core is capturing.
  cpr_clock_gate shadow_gate (
    .clk         (hclk),
    .enable      (config_start),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_f_init <= cfg_f_init;
    shadow_kp <= cfg_kp;
    shadow_ki <= cfg_ki;
    shadow_loop_en <= cfg_loop_en;
    shadow_clear <= clear_pending | slip_clear;
  end

  // Queue a status read behind earlier configuration transfers
  assign status_waiting  = status_wait | status_req;
  assign config_busy_now = config_request | config_pending | cfg_write;
  assign status_launch   = status_waiting & ~config_busy_now & ~status_request & ~status_ack_seen;
  assign status_error    = status_waiting & core_reset_seen;
  assign status_done     = status_request & status_ack_seen & core_live;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_wait <= 1'b0;
      status_request <= 1'b0;
    end else if (core_reset_seen) begin
      status_wait <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_wait <= status_waiting & ~status_done;
      status_request <= status_launch | (status_request & ~status_ack_seen);
    end
  end

  // Synchronize the requests into the core domain
  cpr_sync #(.WIDTH(2)) core_sync (
    .clk (clk),
    .d   ({config_request, status_request}),
    .q   ({config_req_seen, status_req_seen})
  );

  // Capture the shadow on a rising request
  assign config_capture = config_req_seen & ~config_ack & core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      core_run <= 1'b0;
    end else begin
      config_ack <= config_req_seen;
      core_run <= core_run | config_capture;
    end
  end

  cpr_clock_gate capture_gate (
    .clk         (clk),
    .enable      (config_capture | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!core_rst_n) begin
      core_f_init <= 24'h000000;
      core_kp <= 16'h0400;
      core_ki <= 16'h0008;
      core_loop_en <= 1'b1;
    end else begin
      core_f_init <= shadow_f_init;
      core_kp <= shadow_kp;
      core_ki <= shadow_ki;
      core_loop_en <= shadow_loop_en;
    end
  end

  assign core_slip_clear = config_capture & shadow_clear;

  // Capture status on a rising request
  // The holding register has no reset, and nothing loads it in reset, so
  // that a core reset cannot change a word that the fabric is reading.
  assign status_capture = status_req_seen & ~status_ack & core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_seen;
    end
  end

  cpr_clock_gate holding_gate (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (test_mode),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    status_word <= core_freq_word;
    status_slips <= core_slip_count;
  end

endmodule

module rld_apb_regs
  import rld_pkg::*;
(
  input  logic                                  pclk,
  input  logic                                  rst_n,
  input  logic [11:0]                           paddr,
  input  logic                                  psel,
  input  logic                                  penable,
  input  logic                                  pwrite,
  input  logic [31:0]                           pwdata,
  output logic [31:0]                           prdata,
  output logic                                  pready,
  output logic                                  pslverr,
  output logic                                  irq,

  output logic                                  start_request,
  input  logic                                  start_acknowledge,
  input  logic                                  done_request,
  output logic                                  done_acknowledge,
  output logic                                  abort_request,
  input  logic                                  core_busy,
  input  logic                                  core_in_reset,
  input  logic                                  core_window_error,
  input  logic                                  core_companion_error,
  input  logic                                  core_aborted,

  output logic [10:0]                           config_depth,
  output logic                                  config_mode,
  output logic [3*AXIS_COEFS*COEF_W-1:0]        config_coef,

  output logic                                  test_request,
  input  logic                                  test_acknowledge,
  input  logic                                  test_done_request,
  output logic                                  test_done_acknowledge,
  input  logic                                  core_test_busy,
  input  logic [11:0]                           core_test_fail
);

  localparam int COEFS = 3 * AXIS_COEFS;

  // design code, major and minor release
  localparam logic [31:0] DESIGN_ID = {16'h524C, 8'h01, 8'h04};

  logic start_acknowledge_sync;
  logic done_request_sync;
  logic core_busy_sync;
  logic core_in_reset_sync;
  logic test_acknowledge_sync;
  logic test_done_request_sync;
  logic test_busy_sync;

  logic enable;
  logic irq_enable;
  logic [COEFS-1:0][COEF_W-1:0] coef;
  logic busy_flag;
  logic busy_hold;
  logic busy;
  logic done;
  logic window_error;
  logic companion_error;
  logic aborted;
  logic lock_error;
  logic config_reset;
  logic running_flag;
  logic running_hold;
  logic running;
  logic test_done;
  logic test_stopped;
  logic [11:0] test_fail;

  logic setup;
  logic access;
  logic is_control;
  logic is_status;
  logic is_depth;
  logic is_id;
  logic is_coef;
  logic is_test_control;
  logic is_test_status;
  logic mapped;
  logic [10:0] written_depth;
  logic depth_refused;
  logic mode_locked;
  logic start_refused;
  logic test_start_refused;
  logic locked;
  logic refused;
  logic rejected;
  logic [31:0] read_value;

  logic write_accepted;
  logic start_accepted;
  logic abort_accepted;
  logic test_start_accepted;
  logic lock_hit;
  logic write_control;
  logic write_status;
  logic write_depth;
  logic write_coef;
  logic write_test_status;
  logic start_go;
  logic abort_go;
  logic test_go;
  logic done_post;
  logic core_lost;
  logic test_done_post;
  logic test_lost;

  // the handshake halves keep running through an APB reset, so these
  // synchronizers take no reset
  rld_sync u_start_acknowledge_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(start_acknowledge),
    .q(start_acknowledge_sync)
  );

  rld_sync u_done_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(done_request),
    .q(done_request_sync)
  );

  rld_sync u_core_reset_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(core_in_reset),
    .q(core_in_reset_sync)
  );

  rld_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_busy),
    .q(core_busy_sync)
  );

  rld_sync u_test_acknowledge_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(test_acknowledge),
    .q(test_acknowledge_sync)
  );

  rld_sync u_test_done_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(test_done_request),
    .q(test_done_request_sync)
  );

  rld_sync #(.RESET_VALUE(1'b1)) u_test_busy_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(core_test_busy),
    .q(test_busy_sync)
  );

  assign pready = 1'b1;
  assign busy = busy_flag || (busy_hold && core_busy_sync);
  assign running = running_flag || (running_hold && test_busy_sync);

  // decode
  assign setup = psel && !penable;
  assign access = psel && penable;
  assign is_control = paddr == 12'h000;
  assign is_status = paddr == 12'h004;
  assign is_depth = paddr == 12'h008;
  assign is_id = paddr == 12'h00C;
  assign is_coef = paddr >= 12'h010 && paddr <= 12'h03c && paddr[1:0] == 2'b00;
  assign is_test_control = paddr == 12'h040;
  assign is_test_status = paddr == 12'h044;
  assign mapped = is_control || is_status || is_depth || is_id || is_coef
                  || is_test_control || is_test_status;
  assign written_depth = pwdata[10:0];

  // accept or refuse, decided once in the setup phase
  assign depth_refused = written_depth == 11'd0 || written_depth > 11'(MAX_DEPTH);
  assign mode_locked = busy && pwdata[1] != config_mode;
  assign start_refused = pwdata[8] && (busy || running || !pwdata[0] || abort_request || core_in_reset_sync);
  assign test_start_refused = pwdata[0] && (busy || running || core_in_reset_sync);
  assign locked = pwrite && ((is_control && mode_locked) || ((is_depth || is_coef) && busy));
  assign refused = !mapped || locked || (pwrite && is_id)
                   || (pwrite && is_control && start_refused)
                   || (pwrite && is_depth && depth_refused)
                   || (pwrite && is_test_control && test_start_refused);

  always_comb begin
    read_value = '0;
    if (is_control) begin
      read_value[2:0] = {irq_enable, config_mode, enable};
    end
    if (is_status) begin
      read_value[6:0] = {core_in_reset_sync, lock_error, aborted, companion_error, window_error, done, busy};
    end
    if (is_depth) begin
      read_value[10:0] = config_depth;
    end
    if (is_id) begin
      read_value = DESIGN_ID;
    end
    if (is_test_status) begin
      read_value[2:0] = {test_stopped, test_done, running};
      read_value[19:8] = test_fail;
    end
    for (int k = 0; k < COEFS; k++) begin
      if (is_coef && paddr[5:2] == 4'(k + 4)) begin
        read_value[COEF_W-1:0] = coef[k];
      end
    end
  end

  // an access that meets the APB reset in either phase, including its two
  // release cycles, completes with an error and no effect
  assign rejected = refused || !rst_n;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pslverr <= 1'b1;
      write_accepted <= 1'b0;
      start_accepted <= 1'b0;
      abort_accepted <= 1'b0;
      test_start_accepted <= 1'b0;
      lock_hit <= 1'b0;
    end else begin
      pslverr <= setup && rejected;
      write_accepted <= setup && pwrite && !rejected;
      start_accepted <= setup && pwrite && is_control && pwdata[8] && !rejected;
      abort_accepted <= setup && pwrite && is_control && pwdata[9] && busy && !rejected;
      test_start_accepted <= setup && pwrite && is_test_control && pwdata[0] && !rejected;
      lock_hit <= setup && locked;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= '0;
    end else if (setup) begin
      prdata <= (pwrite || refused) ? 32'd0 : read_value;
    end
  end

  // effects in the access phase
  assign write_control = access && write_accepted && is_control;
  assign write_status = access && write_accepted && is_status;
  assign write_depth = access && write_accepted && is_depth;
  assign write_coef = access && write_accepted && is_coef;
  assign write_test_status = access && write_accepted && is_test_status;
  assign start_go = access && start_accepted;
  assign abort_go = access && abort_accepted;
  assign test_go = access && test_start_accepted;

  // configuration takes the APB reset only once no start handshake is open
  assign config_reset = !rst_n && !start_request && !start_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (config_reset) begin
      enable <= 1'b0;
      config_mode <= 1'b0;
      irq_enable <= 1'b0;
      config_depth <= 11'd1;
      coef <= '0;
    end else begin
      if (write_control) begin
        enable <= pwdata[0];
        config_mode <= pwdata[1];
        irq_enable <= pwdata[2];
      end
      if (write_depth) begin
        config_depth <= written_depth;
      end
      for (int k = 0; k < COEFS; k++) begin
        if (write_coef && paddr[5:2] == 4'(k + 4)) begin
          coef[k] <= pwdata[COEF_W-1:0];
        end
      end
    end
  end

  assign config_coef = coef;

  // start request, dropped while the core is in reset
  always_ff @(posedge pclk) begin
    start_request <= (start_request || start_go) && !start_acknowledge_sync && !core_in_reset_sync;
  end

  // done handshake; after a reset the present request counts as seen
  assign done_post = rst_n && done_request_sync && !done_acknowledge;
  assign core_lost = core_in_reset_sync && (busy_flag || start_go);

  always_ff @(posedge pclk) begin
    done_acknowledge <= done_request_sync;
  end

  // busy and abort
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      busy_flag <= 1'b0;
      busy_hold <= 1'b1;
      abort_request <= 1'b0;
    end else begin
      busy_flag <= (busy_flag || start_go) && !done_post && !core_in_reset_sync;
      busy_hold <= busy_hold && core_busy_sync;
      abort_request <= (abort_request || abort_go) && busy;
    end
  end

  // status; a set in the same cycle wins over a clear
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      window_error <= 1'b0;
      companion_error <= 1'b0;
      aborted <= 1'b0;
      lock_error <= 1'b0;
      irq <= 1'b0;
    end else begin
      done <= done_post || (done && !(write_status && pwdata[1]));
      window_error <= (done_post && core_window_error) || (window_error && !(write_status && pwdata[2]));
      companion_error <= (done_post && core_companion_error)
                         || (companion_error && !(write_status && pwdata[3]));
      aborted <= (done_post && core_aborted) || core_lost || (aborted && !(write_status && pwdata[4]));
      lock_error <= (access && lock_hit) || (lock_error && !(write_status && pwdata[5]));
      irq <= irq_enable && (done || window_error || companion_error || aborted);
    end
  end

  // self-test request, dropped while the core is in reset
  always_ff @(posedge pclk) begin
    test_request <= (test_request || test_go) && !test_acknowledge_sync && !core_in_reset_sync;
  end

  // self-test done handshake
  assign test_done_post = rst_n && test_done_request_sync && !test_done_acknowledge;
  assign test_lost = core_in_reset_sync && (running_flag || test_go) && !test_done_post;

  always_ff @(posedge pclk) begin
    test_done_acknowledge <= test_done_request_sync;
  end

  // self-test running
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      running_flag <= 1'b0;
      running_hold <= 1'b1;
    end else begin
      running_flag <= (running_flag || test_go) && !test_done_post && !core_in_reset_sync;
      running_hold <= running_hold && test_busy_sync;
    end
  end

  // self-test status; an accepted START clears the last result
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      test_done <= 1'b0;
      test_stopped <= 1'b0;
    end else begin
      test_done <= test_done_post || (test_done && !test_go && !(write_test_status && pwdata[1]));
      test_stopped <= test_lost || (test_stopped && !test_go && !(write_test_status && pwdata[2]));
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      test_fail <= '0;
    end else if (test_done_post) begin
      test_fail <= core_test_fail;
    end else if (test_go) begin
      test_fail <= '0;
    end
  end

endmodule

`timescale 1ns/1ps

module rld_tile_cfg_tb;

  import rld_ref_pkg::*;

  localparam int LANES = rld_pkg::LANES;
  localparam int GROUPS_PER_ROW = 32 / LANES;
  localparam int GROUPS_PER_PLANE = 32 * GROUPS_PER_ROW;
  localparam int SLOTS_PER_BEAT = 4 / LANES;
  localparam int GROUP_W = $clog2(GROUPS_PER_ROW);
  localparam int X_REACH = (3 + LANES - 1) / LANES;
  localparam int OFFSET = 4 * GROUPS_PER_PLANE + 3 * GROUPS_PER_ROW + X_REACH;

  // slots between a slot and the centre of its y and x results
  localparam int Y_CENTRE = 3 * GROUPS_PER_ROW;
  localparam int X_CENTRE = Y_CENTRE + X_REACH;

  // port edges as in the lane latency table
  localparam int IN_EDGE = 3;
  localparam int Y_OUT_EDGE = 11;
  localparam int Y_LANES_EDGE = 12;
  localparam int CMP_EDGE = 16;
  localparam int OUT_EDGE = 23;
  localparam int HISTORY = 32;

  // configuration port policies away from the load pulse
  localparam int HOLD = 0;
  localparam int NOISE = 1;
  localparam int SWAP = 2;
  localparam string POLICY_NAMES[3] = '{"hold", "noise", "swap"};

  // pixel styles
  localparam int WIDE = 0;
  localparam int SMOOTH = 1;
  localparam int SPARSE = 2;
  localparam int RATIO = 3;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [1:0] lane_id = '0;
  logic cfg_load = 1'b0;
  logic [12*12-1:0] cfg_coef = '0;
  logic cfg_mode = 1'b0;
  logic in_valid = 1'b0;
  logic [4:0] in_row = '0;
  logic [GROUP_W-1:0] in_group = '0;
  logic [7*16-1:0] in_taps = '0;
  logic [15:0] y_out;
  logic [LANES*16-1:0] y_lanes;
  logic [15:0] cmp_pixel = '0;
  logic [15:0] out_pixel;
  logic out_valid;

  logic [15:0] y_neighbour [LANES];

  rld_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_id(lane_id),
    .cfg_load(cfg_load),
    .cfg_coef(cfg_coef),
    .cfg_mode(cfg_mode),
    .in_valid(in_valid),
    .in_row(in_row),
    .in_group(in_group),
    .in_taps(in_taps),
    .y_out(y_out),
    .y_lanes(y_lanes),
    .cmp_pixel(cmp_pixel),
    .out_pixel(out_pixel),
    .out_valid(out_valid)
  );

  // the tile reads its own lane back from the bus, as in the top
  for (genvar j = 0; j < LANES; j++) begin : g_bus
    assign y_lanes[16*j +: 16] = (lane_id == j) ? y_out : y_neighbour[j];
  end

  // run settings
  string test_name = "change";
  int seed = 1;
  int lane = 0;
  real clk_period = 6.666;
  longint cycle = HISTORY;
  bit checks_on = 1'b0;
  bit failed = 1'b0;

  // current brick
  bit brick_mode;
  int brick_depth;
  int brick_planes;
  int slot_total;
  int unsigned brick_coef[12];
  int unsigned swap_coef[12];
  pixel_array_t window;
  pixel_array_t y_expected;
  pixel_array_t x_expected;
  int unsigned companion[];

  // handshake with the slot process
  bit load_request = 1'b0;
  int load_lead = 0;
  int policy = HOLD;
  int swap_slot = 0;
  bit issuing = 1'b0;
  int next_slot = 0;
  int gap_percent = 0;
  int issued [HISTORY];

  // tallies
  int brick_count = 0;
  int errors = 0;
  longint y_checks = 0;
  longint out_checks = 0;
  longint swaps = 0;

  task automatic fail(string message);
    failed = 1'b1;
    $display("%0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
    forever #1000;
  endtask

  function automatic void mismatch(string message);
    errors++;
    if (errors <= 10)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // extended plane e holds brick plane e - 4
  function automatic int pixel_index(int group, int lane_number, int plane_shift = 0);
    return (group / GROUPS_PER_PLANE + plane_shift) * 1024 + ((group / GROUPS_PER_ROW) % 32) * 32
           + LANES * (group % GROUPS_PER_ROW) + lane_number;
  endfunction

  function automatic string describe(int slot);
    return $sformatf("brick %0d slot %0d (plane %0d row %0d group %0d)", brick_count, slot,
                     slot / GROUPS_PER_PLANE, (slot / GROUPS_PER_ROW) % 32, slot % GROUPS_PER_ROW);
  endfunction

  function automatic int slot_at(int age);
    return issued[(cycle - age) % HISTORY];
  endfunction

  function automatic logic [12*12-1:0] pack_coef(int unsigned coef[12]);
    logic [12*12-1:0] bits;

    for (int k = 0; k < 12; k++)
      bits[12*k +: 12] = 12'(coef[k]);
    return bits;
  endfunction

  // taps of plane P - 7 + t, zero outside the brick
  function automatic logic [7*16-1:0] slot_taps(int slot);
    logic [7*16-1:0] taps;
    int plane;

    for (int t = 0; t < 7; t++) begin
      plane = slot / GROUPS_PER_PLANE - 3 + t;
      taps[16*t +: 16] = (plane >= 0 && plane < brick_planes) ? 16'(window[pixel_index(slot, lane, t - 3)]) : '0;
    end
    return taps;
  endfunction

  function automatic int unsigned expected_result(int slot);
    int unsigned factor;

    factor = x_expected[pixel_index(slot - X_CENTRE, lane)];
    return brick_mode ? multiply_estimate(companion[slot], factor) : divide_ratio(companion[slot], factor);
  endfunction

  // stimulus
  function automatic int unsigned draw_pixel(int style);
    case (style)
      WIDE: return $urandom_range(65535);
      SMOOTH: return 1500 + $urandom_range(3000);
      SPARSE: return ($urandom_range(7) == 0) ? $urandom_range(65535) : 0;
      default: return 3000 + $urandom_range(2200);
    endcase
  endfunction

  function automatic int unsigned draw_coefficient();
    case ($urandom_range(3))
      0: return 0;
      1: return $urandom_range(400);
      2: return $urandom_range(1500);
      default: return $urandom_range(4095);
    endcase
  endfunction

  function automatic void draw_coefficients(output int unsigned coef[12], input bit unity);
    int side;

    for (int axis = 0; axis < 3; axis++) begin
      side = 0;
      for (int k = 1; k < 4; k++) begin
        coef[4 * axis + k] = unity ? $urandom_range(700) : draw_coefficient();
        side += 2 * coef[4 * axis + k];
      end
      if (unity)
        coef[4 * axis] = (side >= 4000) ? $urandom_range(100) : 4095 - side - $urandom_range(1);
      else
        coef[4 * axis] = draw_coefficient();
    end
  endfunction

  // the brick in extended planes 0 to depth + 4, so that flush slots have results too
  function automatic void prepare_brick(bit mode);
    int unsigned axis_coef[4];
    int window_style;
    int companion_style;

    brick_mode = mode;
    brick_depth = 1 + $urandom_range(2);
    brick_planes = brick_depth + 5;
    slot_total = ((brick_depth + 4) * 256 + 25) * SLOTS_PER_BEAT;
    draw_coefficients(brick_coef, $urandom_range(1));
    draw_coefficients(swap_coef, $urandom_range(1));
    window_style = $urandom_range(2);
    if (mode && window_style == SMOOTH)
      window_style = RATIO;
    companion_style = $urandom_range(1);

    window = new[brick_planes * 1024];
    foreach (window[i])
      window[i] = (i / 1024 >= 4 && i / 1024 < 4 + brick_depth) ? draw_pixel(window_style) : 0;
    y_expected = window;
    for (int axis = 0; axis < 2; axis++) begin
      for (int k = 0; k < 4; k++)
        axis_coef[k] = brick_coef[4 * axis + k];
      y_expected = convolve_axis(y_expected, brick_planes, axis, axis_coef);
    end
    for (int k = 0; k < 4; k++)
      axis_coef[k] = brick_coef[8 + k];
    x_expected = convolve_axis(y_expected, brick_planes, 2, axis_coef);

    companion = new[slot_total];
    foreach (companion[s])
      companion[s] = draw_pixel(companion_style);

    $display("brick %0d: %s, depth %0d, lane %0d, ports %s, gaps %0d%%, coef %p", brick_count,
             mode ? "back" : "forward", brick_depth, lane, POLICY_NAMES[policy], gap_percent, brick_coef);
  endfunction

  // slot and configuration ports, each driven one edge ahead of the tile register that takes it
  always @(posedge clk) begin
    int slot;
    logic [12*12-1:0] noise;

    cycle++;

    if (!rst_n) begin
      if (checks_on && out_valid !== 1'b0)
        mismatch($sformatf("out_valid %b in reset", out_valid));
      foreach (issued[i])
        issued[i] = -1;
      issuing = 1'b0;
      in_valid <= 1'b0;
      cfg_load <= 1'b0;
    end else begin
      // results
      slot = slot_at(OUT_EDGE - IN_EDGE + 2);
      if (checks_on && out_valid !== (slot >= 0))
        mismatch($sformatf("out_valid %b, expected %0b", out_valid, slot >= 0));
      if (slot >= X_CENTRE) begin
        out_checks++;
        if (out_pixel !== 16'(expected_result(slot)))
          mismatch($sformatf("%s: out_pixel %h, expected %h (companion %h, x result %h)", describe(slot),
                             out_pixel, 16'(expected_result(slot)), 16'(companion[slot]),
                             16'(x_expected[pixel_index(slot - X_CENTRE, lane)])));
      end

      slot = slot_at(Y_OUT_EDGE - IN_EDGE + 2);
      if (slot >= Y_CENTRE) begin
        y_checks++;
        if (y_out !== 16'(y_expected[pixel_index(slot - Y_CENTRE, lane)]))
          mismatch($sformatf("%s: y_out %h, expected %h", describe(slot), y_out,
                             16'(y_expected[pixel_index(slot - Y_CENTRE, lane)])));
      end

      // later inputs of the slots in flight, noise between them
      slot = slot_at(Y_LANES_EDGE - IN_EDGE);
      for (int j = 0; j < LANES; j++)
        y_neighbour[j] <= (slot >= Y_CENTRE) ? 16'(y_expected[pixel_index(slot - Y_CENTRE, j)]) : 16'($urandom);

      slot = slot_at(CMP_EDGE - IN_EDGE);
      cmp_pixel <= (slot >= 0) ? 16'(companion[slot]) : 16'($urandom);

      // configuration
      for (int k = 0; k < 12; k++)
        noise[12*k +: 12] = 12'($urandom);
      cfg_load <= 1'b0;
      if (load_request && load_lead > 0) begin
        load_lead--;
        cfg_coef <= (policy == HOLD) ? pack_coef(brick_coef) : noise;
        cfg_mode <= (policy == HOLD) ? brick_mode : 1'($urandom);
      end else if (load_request) begin
        cfg_load <= 1'b1;
        cfg_coef <= pack_coef(brick_coef);
        cfg_mode <= brick_mode;
        load_request = 1'b0;
      end else if (policy == NOISE) begin
        cfg_coef <= noise;
        cfg_mode <= 1'($urandom);
      end else if (policy == SWAP && issuing && next_slot == swap_slot) begin
        cfg_coef <= pack_coef(swap_coef);
        cfg_mode <= !brick_mode;
        swap_slot = -1;
        swaps++;
      end

      // next slot, or a bubble with noise on the slot ports
      if (issuing && $urandom_range(99) >= gap_percent) begin
        in_valid <= 1'b1;
        in_row <= 5'((next_slot / GROUPS_PER_ROW) % 32);
        in_group <= GROUP_W'(next_slot % GROUPS_PER_ROW);
        in_taps <= slot_taps(next_slot);
        issued[cycle % HISTORY] = next_slot;
        next_slot++;
        if (next_slot == slot_total)
          issuing = 1'b0;
      end else begin
        in_valid <= 1'b0;
        in_row <= 5'($urandom);
        in_group <= GROUP_W'($urandom);
        in_taps <= 112'({$urandom, $urandom, $urandom, $urandom});
        issued[cycle % HISTORY] = -1;
      end
    end

    if (errors >= 10)
      fail("too many mismatches");
  end

  // test steps
  task automatic load_config();
    @(negedge clk);
    load_lead = $urandom_range(4);
    load_request = 1'b1;
    wait (!load_request);
    repeat (1 + $urandom_range(3)) @(negedge clk);
  endtask

  task automatic start_brick(int brick_policy, int gaps, bit mode);
    @(negedge clk);
    policy = brick_policy;
    gap_percent = gaps;
    prepare_brick(mode);
    swap_slot = $urandom_range(slot_total - 1, Y_CENTRE);
    load_config();
    next_slot = 0;
    issuing = 1'b1;
  endtask

  task automatic finish_brick();
    wait (!issuing);
    repeat (OUT_EDGE + 2) @(posedge clk);
    brick_count++;
  endtask

  task automatic run_brick(int brick_policy, int gaps, bit mode);
    start_brick(brick_policy, gaps, mode);
    finish_brick();
  endtask

  task automatic core_reset(int cycles);
    #(clk_period * $urandom_range(900, 100) / 1000.0);
    rst_n = 1'b0;
    #(clk_period / 20.0);
    if (out_valid !== 1'b0)
      mismatch($sformatf("out_valid %b after the reset asserted", out_valid));
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    real watchdog_us;
    int first_mode;
    int reset_slot;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    lane = seed % LANES;
    void'($value$plusargs("lane=%d", lane));
    lane_id = 2'(lane);
    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    foreach (issued[i])
      issued[i] = -1;
    foreach (y_neighbour[j])
      y_neighbour[j] = '0;
    $display("test %s seed %0d clk %0.3f ns lanes %0d lane %0d", test_name, seed, clk_period, LANES, lane);

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
      end
    join_none

    // minimum core reset
    repeat (2) @(posedge clk);
    checks_on = 1'b1;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    first_mode = $urandom_range(1);
    case (test_name)
      "hold":
        for (int i = 0; i < 3; i++)
          run_brick(HOLD, 0, 1'((first_mode + i) % 2));
      "change":
        for (int i = 0; i < 3; i++)
          run_brick((i == 1) ? SWAP : NOISE, 0, 1'((first_mode + i) % 2));
      "gaps":
        for (int i = 0; i < 3; i++)
          run_brick($urandom_range(2, 1), 10 + $urandom_range(40), 1'((first_mode + i) % 2));
      "reset": begin
        reset_slot = OFFSET + $urandom_range(400);
        start_brick(NOISE, $urandom_range(20), 1'(first_mode));
        wait (next_slot >= reset_slot);
        core_reset(12 + $urandom_range(8));
        repeat (OUT_EDGE + 2) @(posedge clk);
        brick_count++;
        run_brick(SWAP, $urandom_range(20), 1'(!first_mode));
        repeat ($urandom_range(5)) @(posedge clk);
        core_reset(12);
        repeat (5) @(posedge clk);
        run_brick(NOISE, 0, 1'(first_mode));
      end
      default:
        fail({"unknown test ", test_name});
    endcase

    repeat (5) @(posedge clk);
    $display("%0d bricks, %0d y results and %0d results checked, %0d port swaps", brick_count, y_checks,
             out_checks, swaps);
    if (errors != 0)
      fail($sformatf("%0d mismatches", errors));
    if (y_checks == 0 || out_checks == 0)
      fail("no result checked");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

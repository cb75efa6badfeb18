`timescale 1ns/1ps

module latency_tb;

  import rld_ref_pkg::*;

  localparam int LANES = rld_pkg::LANES;
  localparam int SLOTS_PER_BEAT = 4 / LANES;
  localparam int LIMIT = 26;
  localparam real CLK_PERIOD = 6.666;

  // window word read in the slot that completes output beat 0: four planes, three rows and one beat on
  localparam int COMPLETING_WORD = 4 * 256 + 3 * 8 + 1;

  // slots from the read of a pixel's last tap (x + 3) to the slot that completes its beat
  function automatic int last_tap_lag(int pixel);
    return SLOTS_PER_BEAT - 1 + rld_pkg::X_REACH - (pixel + 3) / LANES;
  endfunction

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DEPTH = 12'h008;
  localparam logic [11:0] COEF = 12'h010;

  localparam logic [31:0] ENABLE = 32'h001;
  localparam logic [31:0] START = 32'h100;
  localparam logic [31:0] FLAGS = 32'h03E;
  localparam int DONE = 1;
  localparam int CORE_RESET = 6;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [63:0] win_tdata = '0;
  logic win_tvalid = 1'b0;
  logic win_tready;
  logic win_tlast = 1'b0;
  logic [63:0] cmp_tdata = '0;
  logic cmp_tvalid = 1'b0;
  logic cmp_tready;
  logic cmp_tlast = 1'b0;
  logic [63:0] out_tdata;
  logic out_tvalid;
  logic out_tready = 1'b1;
  logic out_tlast;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  logic [rld_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  rld_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .win_tdata(win_tdata),
    .win_tvalid(win_tvalid),
    .win_tready(win_tready),
    .win_tlast(win_tlast),
    .cmp_tdata(cmp_tdata),
    .cmp_tvalid(cmp_tvalid),
    .cmp_tready(cmp_tready),
    .cmp_tlast(cmp_tlast),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tlast(out_tlast),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // window SRAM pins, where the read of a slot is sampled
  logic [7:0] sram_enable;
  logic [7:0] sram_read;
  logic [7:0] sram_write;
  logic [7:0][7:0] sram_address;

  for (genvar k = 0; k < 8; k++) begin : g_probe
    assign sram_enable[k] = dut.u_window.g_plane[k].u_sram.u_macro.A_MEN;
    assign sram_read[k] = dut.u_window.g_plane[k].u_sram.u_macro.A_REN;
    assign sram_write[k] = dut.u_window.g_plane[k].u_sram.u_macro.A_WEN;
    assign sram_address[k] = dut.u_window.g_plane[k].u_sram.u_macro.A_ADDR;
  end

  // brick under test
  bit mode;
  int depth;
  int unsigned coef[12];
  word_t window_words[];
  word_t companion_words[];
  word_t result_words[];
  int gap_percent = 0;
  int errors = 0;

  typedef struct packed {
    logic [63:0] data;
    logic last;
  } beat_t;

  beat_t window_queue[$];
  beat_t companion_queue[$];

  // measurements of the brick
  realtime read_time[$];
  int beats = 0;
  int beats_fifo_busy = 0;
  int lane_min[LANES];
  int lane_max[LANES];
  int pixel_min[4];
  int pixel_max[4];

  // figures of each sweep, worst over its bricks
  int sweep_lane[2][LANES];
  int sweep_lane_min[2][LANES];
  int sweep_pixel[2][4];
  int sweep_pixel_min[2][4];
  int sweep_bricks[2] = '{0, 0};

  task automatic error(string message);
    errors++;
    $display("latency: %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("latency: FAIL after %0d errors", errors);
      $error("lane latency check failed");
      $finish;
    end
  endtask

  // sources, with optional gaps
  always @(posedge clk) begin
    beat_t beat;

    if (!win_tvalid || win_tready) begin
      if (window_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
        beat = window_queue.pop_front();
        win_tvalid <= 1'b1;
        win_tdata <= beat.data;
        win_tlast <= beat.last;
      end else begin
        win_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    beat_t beat;

    if (!cmp_tvalid || cmp_tready) begin
      if (companion_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
        beat = companion_queue.pop_front();
        cmp_tvalid <= 1'b1;
        cmp_tdata <= beat.data;
        cmp_tlast <= beat.last;
      end else begin
        cmp_tvalid <= 1'b0;
      end
    end
  end

  // E0 of every slot: the edge at which seven window SRAMs sample a read
  always @(posedge dut.u_window.g_plane[0].u_sram.u_macro.A_CLK) begin
    int readers;
    int slot;
    int address;

    readers = 0;
    for (int k = 0; k < 8; k++)
      if (sram_enable[k] === 1'b1 && sram_read[k] === 1'b1 && sram_write[k] === 1'b0)
        readers++;
    if (readers != 0) begin
      slot = read_time.size();
      address = ((slot / SLOTS_PER_BEAT) % 256);
      if (readers != 7)
        error($sformatf("slot %0d: %0d window SRAMs read, expected 7", slot, readers));
      for (int k = 0; k < 8; k++)
        if (sram_enable[k] === 1'b1 && sram_address[k] !== 8'(address))
          error($sformatf("slot %0d: W%0d at address %0d, expected %0d", slot, k, sram_address[k], address));
      read_time.push_back($realtime);
    end
  end

  // output port register: a beat is loaded at the edge after which out_tvalid is high and the
  // register was free before it
  bit port_free = 1'b1;
  bit fifo_empty = 1'b1;
  realtime previous_edge = 0.0;

  always @(posedge clk) begin
    int completing;
    int latency;

    if (rst_n && out_tvalid === 1'b1 && port_free) begin
      if (beats >= result_words.size()) begin
        error($sformatf("output beat %0d is beyond the brick", beats));
      end else begin
        completing = SLOTS_PER_BEAT * (beats + COMPLETING_WORD) + SLOTS_PER_BEAT - 1;
        if (completing >= read_time.size())
          error($sformatf("beat %0d loaded before its completing slot %0d was read", beats, completing));
        if (!fifo_empty)
          beats_fifo_busy++;
        if (out_tlast !== 1'(beats == result_words.size() - 1))
          error($sformatf("beat %0d: out_tlast %b", beats, out_tlast));
        for (int lane = 0; lane < LANES; lane++) begin
          for (int pixel = lane; pixel < 4; pixel += LANES) begin
            if (out_tdata[16 * pixel +: 16] !== result_words[beats][16 * pixel +: 16])
              error($sformatf("beat %0d lane %0d pixel %0d: %h, expected %h", beats, lane, pixel,
                              out_tdata[16 * pixel +: 16], result_words[beats][16 * pixel +: 16]));
            if (completing < read_time.size()) begin
              latency = int'((previous_edge - read_time[completing - last_tap_lag(pixel)]) / CLK_PERIOD);
              if (pixel_min[pixel] > latency)
                pixel_min[pixel] = latency;
              if (pixel_max[pixel] < latency)
                pixel_max[pixel] = latency;
            end
          end
          if (completing < read_time.size()) begin
            latency = int'((previous_edge - read_time[completing]) / CLK_PERIOD);
            if (lane_min[lane] > latency)
              lane_min[lane] = latency;
            if (lane_max[lane] < latency)
              lane_max[lane] = latency;
          end
        end
      end
      beats++;
    end
    port_free = out_tvalid !== 1'b1 || out_tready;
    fifo_empty = dut.u_output.fill == 0;
    previous_edge = $realtime;
  end

  // APB, one access at a time
  task automatic apb(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    read_data = prdata;
    if (pslverr !== 1'b0)
      error($sformatf("APB %s of %h refused", write ? "write" : "read", address));
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;

    apb(1'b1, address, data, unused);
  endtask

  task automatic wait_status(int bit_number, bit value, int polls);
    logic [31:0] status;

    for (int i = 0; i < polls; i++) begin
      apb(1'b0, STATUS, 32'd0, status);
      if (status[bit_number] === value)
        return;
    end
    error($sformatf("STATUS bit %0d never reached %0b (%h)", bit_number, value, status));
  endtask

  // coefficients near unity gain per axis, so that both sweeps stay out of saturation
  function automatic void draw_coefficients();
    int side;

    for (int axis = 0; axis < 3; axis++) begin
      side = 0;
      for (int k = 1; k < 4; k++) begin
        coef[4 * axis + k] = $urandom_range(600);
        side += 2 * coef[4 * axis + k];
      end
      coef[4 * axis] = (side >= 4096) ? $urandom_range(200) : 4096 - side - $urandom_range(1);
    end
  endfunction

  function automatic word_array_t draw_words(int count, int low, int span);
    word_array_t words;

    words = new[count];
    foreach (words[w])
      for (int k = 0; k < 4; k++)
        words[w][16 * k +: 16] = 16'(low + $urandom_range(span));
    return words;
  endfunction

  task automatic run_brick(bit brick_mode, int brick_depth, int gaps);
    int slots;
    string pixel_figures;

    mode = brick_mode;
    depth = brick_depth;
    gap_percent = gaps;
    draw_coefficients();
    window_words = mode ? draw_words(depth * 256, 3000, 2200) : draw_words(depth * 256, 1500, 3000);
    companion_words = draw_words(depth * 256, 1500, 3000);
    result_words = sweep(mode, depth, coef, window_words, companion_words);

    write_register(DEPTH, depth);
    for (int k = 0; k < 12; k++)
      write_register(COEF + 12'(4 * k), coef[k]);
    write_register(CTRL, ENABLE | (32'(mode) << 1));

    read_time.delete();
    beats = 0;
    beats_fifo_busy = 0;
    foreach (lane_min[lane]) begin
      lane_min[lane] = 1 << 30;
      lane_max[lane] = -1;
    end
    foreach (pixel_min[pixel]) begin
      pixel_min[pixel] = 1 << 30;
      pixel_max[pixel] = -1;
    end
    foreach (window_words[w])
      window_queue.push_back({window_words[w], 1'(w == window_words.size() - 1)});
    foreach (companion_words[w])
      companion_queue.push_back({companion_words[w], 1'(w == companion_words.size() - 1)});
    write_register(CTRL, START | ENABLE | (32'(mode) << 1));

    wait_status(DONE, 1'b1, 2 * (depth + 6) * 256);
    write_register(STATUS, FLAGS);

    slots = ((depth + 4) * 256 + 25) * SLOTS_PER_BEAT;
    if (beats != depth * 256)
      error($sformatf("%0d result beats, expected %0d", beats, depth * 256));
    if (read_time.size() != slots)
      error($sformatf("%0d slots read the window, expected %0d", read_time.size(), slots));
    if (beats_fifo_busy != 0)
      error($sformatf("%0d beats left a FIFO that was not empty", beats_fifo_busy));

    pixel_figures = "";
    for (int pixel = 0; pixel < 4; pixel++)
      pixel_figures = {pixel_figures, pixel == 0 ? "" : ", ", $sformatf("%0d..%0d", pixel_min[pixel], pixel_max[pixel])};
    $display("latency: brick %s depth %0d gaps %0d%%: %0d slots, %0d beats, per beat %0d..%0d cycles, pixels 0 to 3 %s",
             mode ? "back" : "forward", depth, gaps, read_time.size(), beats, lane_min[0], lane_max[0],
             pixel_figures);
    for (int lane = 0; lane < LANES; lane++) begin
      if (sweep_bricks[mode] == 0 || sweep_lane[mode][lane] < lane_max[lane])
        sweep_lane[mode][lane] = lane_max[lane];
      if (sweep_bricks[mode] == 0 || sweep_lane_min[mode][lane] > lane_min[lane])
        sweep_lane_min[mode][lane] = lane_min[lane];
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (sweep_bricks[mode] == 0 || sweep_pixel[mode][pixel] < pixel_max[pixel])
        sweep_pixel[mode][pixel] = pixel_max[pixel];
      if (sweep_bricks[mode] == 0 || sweep_pixel_min[mode][pixel] > pixel_min[pixel])
        sweep_pixel_min[mode][pixel] = pixel_min[pixel];
    end
    sweep_bricks[mode]++;
  endtask

  initial begin
    int seed;
    string sweep_name;
    int worst_pixel;
    int lane_pixel;
    bit failed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("latency: rld_top RTL, %0d lanes, seed %0d, out_tready high, limit %0d cycles from a pixel's last tap",
             LANES, seed, LIMIT);

    #300.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    wait_status(CORE_RESET, 1'b0, 100);
    write_register(STATUS, FLAGS);

    run_brick(1'b0, 3, 0);
    run_brick(1'b0, 2, 20);
    run_brick(1'b1, 3, 0);
    run_brick(1'b1, 2, 20);

    failed = errors != 0;
    worst_pixel = -1;
    for (int sweep_mode = 0; sweep_mode < 2; sweep_mode++) begin
      sweep_name = sweep_mode ? "back" : "forward";
      for (int lane = 0; lane < LANES; lane++) begin
        lane_pixel = -1;
        for (int pixel = lane; pixel < 4; pixel += LANES)
          if (lane_pixel < sweep_pixel[sweep_mode][pixel])
            lane_pixel = sweep_pixel[sweep_mode][pixel];
        if (worst_pixel < lane_pixel)
          worst_pixel = lane_pixel;
        $display("FIGURE latency_lane%0d_%s %0d", lane, sweep_name, sweep_lane[sweep_mode][lane]);
        $display("FIGURE latency_lane%0d_pixel_%s %0d", lane, sweep_name, lane_pixel);

        // per beat: the same in every lane and every beat
        if (sweep_lane_min[sweep_mode][lane] != sweep_lane[sweep_mode][lane]) begin
          $display("latency: lane %0d %s varies from %0d to %0d cycles a beat", lane, sweep_name,
                   sweep_lane_min[sweep_mode][lane], sweep_lane[sweep_mode][lane]);
          failed = 1'b1;
        end
        if (sweep_lane[sweep_mode][lane] != sweep_lane[0][0]) begin
          $display("latency: lane %0d %s differs from lane 0 forward", lane, sweep_name);
          failed = 1'b1;
        end

        // per pixel: within the limit from the read of its last tap, the same in every beat
        for (int pixel = lane; pixel < 4; pixel += LANES) begin
          if (sweep_pixel[sweep_mode][pixel] > LIMIT) begin
            $display("latency: lane %0d pixel %0d %s: %0d cycles from its last tap, over the limit of %0d", lane,
                     pixel, sweep_name, sweep_pixel[sweep_mode][pixel], LIMIT);
            failed = 1'b1;
          end
          if (sweep_pixel_min[sweep_mode][pixel] != sweep_pixel[sweep_mode][pixel]) begin
            $display("latency: lane %0d pixel %0d %s varies from %0d to %0d cycles from its last tap", lane, pixel,
                     sweep_name, sweep_pixel_min[sweep_mode][pixel], sweep_pixel[sweep_mode][pixel]);
            failed = 1'b1;
          end
        end
      end
    end

    if (failed) begin
      $display("latency: FAIL");
      $error("lane latency check failed");
    end else begin
      $display("latency: PASS, %0d cycles a beat in every lane and both sweeps, at most %0d from a pixel's last tap",
               sweep_lane[0][0], worst_pixel);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("latency: FAIL, watchdog");
    $error("lane latency check timed out");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module rld_top_tb;

  import rld_ref_pkg::*;

  localparam int LANES = rld_pkg::LANES;
  localparam int SCAN_CHAINS = rld_pkg::TOP_SCAN_CHAINS;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DEPTH = 12'h008;
  localparam logic [11:0] COEF = 12'h010;

  localparam int ENABLE = 0;
  localparam int MODE = 1;
  localparam int IRQ_EN = 2;
  localparam int START = 8;
  localparam int ABORT = 9;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int WIN_ERR = 2;
  localparam int CMP_ERR = 3;
  localparam int ABORTED = 4;
  localparam int LOCK_ERR = 5;
  localparam int CORE_RESET = 6;
  localparam logic [31:0] FLAGS = 32'h3E;

  // data styles of random streams
  localparam int WIDE = 0;
  localparam int SMOOTH = 1;
  localparam int SPARSE = 2;
  localparam int RATIO = 3;

  // ports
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
  logic out_tready = 1'b0;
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

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "forward";
  int seed = 1;
  real clk_period = 6.666;
  real pclk_period = 20.0;
  real pclk_phase = 3.7;
  real core_reset_ns;
  real apb_reset_ns;
  longint cycle = 0;
  bit checks_on = 1'b0;
  bit busy_follows_core = 1'b0;
  bit test_started = 1'b0;
  bit test_done = 1'b0;

  // sources and sink
  typedef struct packed {
    logic [63:0] data;
    logic last;
  } beat_t;

  beat_t window_queue[$];
  beat_t companion_queue[$];
  int window_gap = 0;
  int companion_gap = 0;
  int output_gap = 0;
  bit window_hold = 1'b0;
  bit companion_hold = 1'b0;
  bit output_hold = 1'b0;
  bit random_inputs = 1'b0;
  bit random_apb = 1'b0;
  bit random_apb_idle = 1'b1;

  // expected output
  typedef struct {
    logic [63:0] data;
    bit last;
    bit loose;
    int brick;
    int index;
  } expect_t;

  expect_t expected[$];
  int brick_count = 0;
  int mismatches = 0;
  bit packet_open = 1'b0;
  longint beats_taken = 0;
  longint plane_first_cycle[int];
  realtime last_beat_time;
  event output_closed;
  longint take_cycle = 0;
  int take_run = 0;
  event companion_closed;
  event core_release;
  realtime pclk_edge_time = 0.0;
  bit scan_noise = 1'b0;

  // current brick
  bit cfg_mode;
  bit cfg_irq;
  int cfg_depth;
  int unsigned cfg_coef[12];
  word_t window_words[];
  word_t companion_words[];
  word_t result_words[];

  bit failed = 1'b0;
  longint brick_first_beat = 0;

  // model-generated cases, words 13 + 3 * 256 * depth at most depth 8
  string case_names[3] = '{"tests/cases/forward_depth3.memh", "tests/cases/back_depth2.memh",
                           "tests/cases/forward_depth1.memh"};
  word_t case_words[0:13 + 3 * 8 * 256 - 1];
  word_t reference[];

  // output checks
  logic previous_rst_n = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = '0;
  logic previous_last = 1'b0;

  // APB access posted to the APB process
  logic apb_write;
  logic [11:0] apb_address;
  logic [31:0] apb_data;
  logic [31:0] apb_read_data;
  logic apb_error;
  bit apb_pending = 1'b0;
  int apb_phase = 0;

  // procedures live in a class so that Verilator compiles each once instead of inlining it at every
  // call. They never drive a port with a nonblocking assignment, because a class task resumes after
  // the design's updates for the edge in Verilator.
  class bench;

    // the caller is held here because the simulation only stops at the end of the time step
    static task automatic fail(string message);
      failed = 1'b1;
      $display("%0.3f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $fflush();
      $finish;
      forever #1000;
    endtask

    static function automatic string describe_word(int index);
      return $sformatf("word %0d (plane %0d row %0d beat %0d)", index, index / 256,
                       (index / 8) % 32, index % 8);
    endfunction

    static function automatic void take_output(logic [63:0] data, logic last);
      expect_t entry;

      beats_taken++;
      take_run = (cycle == take_cycle + 1) ? take_run + 1 : 1;
      take_cycle = cycle;
      if (expected.size() == 0) begin
        $display("%0.3f ns: output beat %h last %0b with no brick expecting it", $realtime, data, last);
        mismatches = 1000;
        return;
      end
      entry = expected.pop_front();
      if (entry.index % 256 == 0)
        plane_first_cycle[entry.index / 256] = cycle;

      if (entry.loose) begin
        // an aborted packet is a prefix of the brick, closed by a zero beat with out_tlast
        if (last) begin
          if (data !== 64'd0 && !(entry.last && data === entry.data)) begin
            $display("%0.3f ns: aborted brick %0d closed at %s with %h, expected zero", $realtime,
                     entry.brick, describe_word(entry.index), data);
            mismatches++;
          end
          while (expected.size() != 0 && expected[0].brick == entry.brick)
            void'(expected.pop_front());
        end else if (entry.last || data !== entry.data) begin
          $display("%0.3f ns: aborted brick %0d %s: expected %h last %0b, seen %h last %0b",
                   $realtime, entry.brick, describe_word(entry.index), entry.data, entry.last, data, last);
          mismatches++;
        end
      end else if (data !== entry.data || last !== entry.last) begin
        $display("%0.3f ns: brick %0d %s: expected %h last %0b, seen %h last %0b", $realtime,
                 entry.brick, describe_word(entry.index), entry.data, entry.last, data, last);
        mismatches++;
      end

      packet_open = !last;
      if (last) begin
        last_beat_time = $realtime;
        -> output_closed;
      end
    endfunction

    static task automatic flush_streams();
      window_queue.delete();
      companion_queue.delete();
      expected.delete();
      packet_open = 1'b0;
    endtask

    static task automatic set_gaps(int window_percent, int companion_percent, int output_percent);
      window_gap = window_percent;
      companion_gap = companion_percent;
      output_gap = output_percent;
    endtask

    static task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                                     output logic [31:0] read_data, output logic error);
      apb_write = write;
      apb_address = address;
      apb_data = data;
      apb_pending = 1'b1;
      wait (!apb_pending);
      read_data = apb_read_data;
      error = apb_error;
    endtask

    static task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
      logic [31:0] read_data;
      logic error;

      apb_access(1'b1, address, data, read_data, error);
      if (error !== expect_error)
        fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    endtask

    static task automatic read_register(logic [11:0] address, output logic [31:0] data);
      logic error;

      apb_access(1'b0, address, 32'd0, data, error);
      if (error !== 1'b0)
        fail($sformatf("read of %h: pslverr %b", address, error));
      if ($isunknown(data))
        fail($sformatf("read of %h: unknown data %h", address, data));
    endtask

    static task automatic check_register(logic [11:0] address, logic [31:0] value, string what);
      logic [31:0] data;

      read_register(address, data);
      if (data !== value)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    endtask

    static task automatic read_status(output logic [31:0] status);
      read_register(STATUS, status);
    endtask

    static task automatic wait_status(int field, bit value, real limit_ns, string what,
                                     output logic [31:0] status);
      realtime limit;

      limit = $realtime + limit_ns;
      forever begin
        read_status(status);
        if (status[field] == value)
          break;
        if ($realtime > limit)
          fail($sformatf("%s: status %h, bit %0d never reached %0b", what, status, field, value));
      end
    endtask

    static task automatic random_apb_traffic();
      logic [31:0] data;
      logic error;
      logic [11:0] address;

      forever begin
        wait (random_apb);
        random_apb_idle = 1'b0;
        address = 12'($urandom_range(20)) << 2;
        apb_access($urandom_range(1), address, $urandom, data, error);
        random_apb_idle = 1'b1;
      end
    endtask

    static task automatic core_reset(real length_ns);
      rst_n = 1'b0;
      flush_streams();
      #(length_ns);
      rst_n = 1'b1;
    endtask

    static task automatic apb_reset(real length_ns);
      busy_follows_core = 1'b1;
      presetn = 1'b0;
      #(length_ns);
      presetn = 1'b1;
    endtask

    // a START in the first pclk cycle after the core reset ends is refused
    static task automatic after_core_reset(string what);
      logic [31:0] status;

      write_register(CTRL, ctrl_value(1'b1, 1'b0), 1'b1);
      wait_status(CORE_RESET, 1'b0, 2000.0, {what, ", core reset flag"}, status);
      if (status[BUSY] !== 1'b0)
        fail($sformatf("%s: BUSY still set after the core reset, status %h", what, status));
    endtask

    // an access whose setup phase ends in the first two pclk edges after presetn rises is refused
    static task automatic after_apb_reset(string what, bit write_first = 1'b1);
      logic [31:0] data;
      logic error;

      apb_access(write_first, DEPTH, 32'd5, data, error);
      if (error !== 1'b1 || data !== 32'd0)
        fail($sformatf("%s: first access after the APB reset gives pslverr %b data %h, expected 1 and 0",
                       what, error, data));
      check_register(DEPTH, 1, {what, ", DEPTH after the refused access"});
      if (irq !== 1'b0)
        fail($sformatf("%s: irq high after the APB reset", what));
    endtask

    static function automatic realtime next_pclk_edge(realtime after);
      realtime moment;

      moment = pclk_edge_time;
      while (moment <= after)
        moment += pclk_period;
      return moment;
    endfunction

    // the core-in-reset flag falls at clk edge flag_edge after rst_n rises (4, or 2 in test mode) and
    // reaches CORE_RESET through two pclk flops. rst_n is released so that a pclk edge falls in the
    // cycle before the flag falls (or the cycle after), and the access judged two pclk edges later
    // must see CORE_RESET at 1 (or 0).
    static task automatic core_reset_release(int flag_edge, bit after_flag, bit start, string what);
      realtime clock_edge;
      realtime sample;
      int cycles;
      logic [31:0] status;

      rst_n = 1'b0;
      flush_streams();
      #(core_reset_ns);
      cycles = flag_edge - 1 + after_flag;
      forever begin
        @(posedge clk);
        clock_edge = $realtime;
        sample = next_pclk_edge(clock_edge + cycles * clk_period + 0.05);
        if (sample < clock_edge + (cycles + 1) * clk_period - 0.05)
          break;
      end
      #(clk_period * 0.2);
      -> core_release;

      #(sample - $realtime + 1.0);
      if (start) begin
        write_register(CTRL, ctrl_value(1'b1, 1'b0), 1'b1);
      end else begin
        read_status(status);
        if (status[CORE_RESET] !== !after_flag)
          fail($sformatf("%s: CORE_RESET reads %b one pclk edge %s the flag falls", what, status[CORE_RESET],
                         after_flag ? "after" : "before"));
      end

      read_status(status);
      if (status !== 32'd0)
        fail($sformatf("%s: status %h after the flag has fallen, expected 0", what, status));
      repeat (20) @(posedge clk);
      if (win_tready !== 1'b0 || cmp_tready !== 1'b0)
        fail($sformatf("%s: a brick started", what));
    endtask

    static task automatic initial_reset();
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (4) @(posedge clk);
      checks_on = 1'b1;
      #(apb_reset_ns + 3 * pclk_period);
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
      wait_clear_core_reset();
    endtask

    static task automatic wait_clear_core_reset();
      logic [31:0] status;

      wait_status(CORE_RESET, 1'b0, 2000.0, "core reset flag after reset", status);
      write_register(STATUS, FLAGS);
    endtask

    static function automatic logic [31:0] ctrl_value(bit start, bit abort);
      logic [31:0] value;

      value = '0;
      value[ENABLE] = 1'b1;
      value[MODE] = cfg_mode;
      value[IRQ_EN] = cfg_irq;
      value[START] = start;
      value[ABORT] = abort;
      return value;
    endfunction

    static function automatic int unsigned random_coefficient(int style);
      case ($urandom_range(3))
        0: return 0;
        1: return $urandom_range(style == 1 ? 300 : 500);
        2: return $urandom_range(style == 1 ? 700 : 1800);
        default: return (style == 1) ? $urandom_range(900) : $urandom_range(4095);
      endcase
    endfunction

    // style 0 draws every coefficient, style 1 keeps each axis close to unity gain
    static function automatic void random_coefficients(int style);
      int side;

      for (int axis = 0; axis < 3; axis++) begin
        side = 0;
        for (int k = 1; k < 4; k++) begin
          cfg_coef[4 * axis + k] = random_coefficient(style);
          side += 2 * cfg_coef[4 * axis + k];
        end
        if (style == 1)
          cfg_coef[4 * axis] = (side >= 4096) ? $urandom_range(200) : 4096 - side - $urandom_range(1);
        else
          cfg_coef[4 * axis] = random_coefficient(style);
        if (cfg_coef[4 * axis] > 4095)
          cfg_coef[4 * axis] = 4095;
      end
    endfunction

    static function automatic word_array_t random_words(int count, int style);
      word_array_t words;
      int unsigned pixel;

      words = new[count];
      foreach (words[w])
        for (int k = 0; k < 4; k++) begin
          case (style)
            WIDE: pixel = $urandom_range(65535);
            SMOOTH: pixel = 1500 + $urandom_range(3000);
            SPARSE: pixel = ($urandom_range(9) == 0) ? $urandom_range(65535) : 0;
            default: pixel = 3000 + $urandom_range(2200);
          endcase
          words[w][16 * k +: 16] = pixel[15:0];
        end
      return words;
    endfunction

    static task automatic program_config();
      write_register(DEPTH, cfg_depth);
      for (int k = 0; k < 12; k++)
        write_register(COEF + 12'(4 * k), cfg_coef[k]);
      write_register(CTRL, ctrl_value(1'b0, 1'b0));
    endtask

    static task automatic prepare_brick(bit mode, int depth, int style = -1);
      int data_style;

      cfg_mode = mode;
      cfg_depth = depth;
      cfg_irq = $urandom_range(1);
      random_coefficients($urandom_range(1));
      data_style = (style >= 0) ? style : $urandom_range(2);
      if (data_style == SMOOTH && mode)
        window_words = random_words(depth * 256, RATIO);
      else
        window_words = random_words(depth * 256, data_style);
      companion_words = random_words(depth * 256, (data_style == SPARSE) ? SMOOTH : data_style);
    endtask

    // queue the streams and the expected result, then write START
    static task automatic start_brick(bit aborted = 1'b0, bit silent = 1'b0, logic [31:0] control = '0);
      expect_t entry;

      result_words = sweep(cfg_mode, cfg_depth, cfg_coef, window_words, companion_words);
      brick_count++;
      brick_first_beat = beats_taken;
      plane_first_cycle.delete();
      if (!silent)
        foreach (result_words[w]) begin
          entry.data = result_words[w];
          entry.last = (w == result_words.size() - 1);
          entry.loose = aborted;
          entry.brick = brick_count;
          entry.index = w;
          expected.push_back(entry);
        end
      foreach (window_words[w])
        window_queue.push_back({window_words[w], 1'(w == window_words.size() - 1)});
      foreach (companion_words[w])
        companion_queue.push_back({companion_words[w], 1'(w == companion_words.size() - 1)});
      write_register(CTRL, (control != 0) ? control : ctrl_value(1'b1, 1'b0));
      busy_follows_core = 1'b0;
    endtask

    static function automatic real brick_limit_ns();
      return (cfg_depth + 6) * 256.0 * clk_period * 12.0 + 20000.0;
    endfunction

    // wait for DONE, then check the flags, the output and the drained inputs
    static task automatic finish_brick(logic [31:0] flags, string what);
      logic [31:0] status;

      wait_status(DONE, 1'b1, brick_limit_ns(), what, status);

      // after an APB reset BUSY follows the core until its busy level is seen low
      if (busy_follows_core && status[BUSY])
        wait_status(BUSY, 1'b0, 2000.0, {what, ", BUSY after DONE"}, status);
      if ((status & FLAGS) !== (flags | (32'd1 << DONE)) || status[BUSY] !== 1'b0)
        fail($sformatf("%s: status %h, expected flags %h with BUSY low", what, status,
                       flags | (32'd1 << DONE)));
      if (mismatches != 0)
        fail($sformatf("%s: %0d output mismatches", what, mismatches));
      if (packet_open)
        fail($sformatf("%s: output packet still open at DONE", what));
      while (expected.size() != 0 && expected[0].loose)
        void'(expected.pop_front());
      if (expected.size() != 0)
        fail($sformatf("%s: DONE with %0d result beats missing, next is %s", what, expected.size(),
                       describe_word(expected[0].index)));
      if (window_queue.size() != 0 || win_tvalid || companion_queue.size() != 0 || cmp_tvalid)
        fail($sformatf("%s: DONE with %0d window and %0d companion beats not taken", what,
                       window_queue.size() + win_tvalid, companion_queue.size() + cmp_tvalid));
      @(posedge pclk);
      if (irq !== cfg_irq)
        fail($sformatf("%s: irq %b with IRQ_EN %0b and DONE set", what, irq, cfg_irq));
      write_register(STATUS, FLAGS);
      repeat (2) @(posedge pclk);
      if (irq !== 1'b0)
        fail($sformatf("%s: irq %b after the flags were cleared", what, irq));
      $display("%0.3f ns: brick %0d done (%s, mode %0d, depth %0d, %0d result beats)", $realtime,
               brick_count, what, cfg_mode, cfg_depth, beats_taken - brick_first_beat);
    endtask

    static task automatic run_brick(bit mode, int depth, string what, int style = -1);
      prepare_brick(mode, depth, style);
      program_config();
      start_brick();
      finish_brick(0, what);
    endtask

    static task automatic clean_brick(string what);
      set_gaps(0, 0, 0);
      run_brick($urandom_range(1), 1 + $urandom_range(1), {"clean brick after ", what});
    endtask

    static task automatic test_workload();
      int depth;
      int middle;
      longint plane_cycles;
      realtime busy_start;
      realtime busy_end;
      realtime idle_start;
      logic [31:0] status;

      depth = 48;
      void'($value$plusargs("depth=%d", depth));
      set_gaps(0, 0, 0);
      prepare_brick(1'b0, depth, SMOOTH);
      random_coefficients(1);
      cfg_irq = 1'b0;
      program_config();
      busy_start = $realtime;
      start_brick();
      @(output_closed);
      busy_end = last_beat_time;
      finish_brick(0, "workload");

      middle = depth / 2;
      if (!plane_first_cycle.exists(middle) || !plane_first_cycle.exists(middle + 1))
        fail("workload: plane start times not recorded");
      plane_cycles = plane_first_cycle[middle + 1] - plane_first_cycle[middle];
      $display("FIGURE plane_cycles %0d", plane_cycles);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE cycles %0d", longint'((busy_end - busy_start) / clk_period));
      if (plane_cycles * LANES > 1024)
        fail($sformatf("workload: %0d cycles a plane at %0d lanes", plane_cycles, LANES));

      // enabled, clocked and idle for as long as the brick ran
      idle_start = $realtime;
      #(busy_end - busy_start + 100.0);
      read_status(status);
      if (status[BUSY] !== 1'b0 || win_tready !== 1'b0 || cmp_tready !== 1'b0 || out_tvalid !== 1'b0)
        fail($sformatf("workload: engine not idle, status %h", status));
      $display("FIGURE busy_start_ns %0.1f", busy_start);
      $display("FIGURE busy_end_ns %0.1f", busy_end);
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
    endtask

    static task automatic test_sweep(bit mode);
      int depths[4];

      depths[0] = 1;
      depths[1] = 2;
      depths[2] = 3 + $urandom_range(1);
      depths[3] = 1 + $urandom_range(5);
      foreach (depths[i]) begin
        if (i == 0)
          set_gaps(0, 0, 0);
        else
          set_gaps($urandom_range(40), $urandom_range(40), $urandom_range(40));
        run_brick(mode, depths[i], $sformatf("sweep %0d", i), (i < 3) ? i : -1);
      end

      // deeper than the eight window planes and the four ring planes, with gaps
      set_gaps($urandom_range(30), $urandom_range(30), $urandom_range(30));
      run_brick(mode, 9 + $urandom_range(8), "deep sweep");
      prepare_brick(mode, 2, WIDE);
      cfg_coef = '{default: 4095};
      program_config();
      start_brick();
      finish_brick(0, "saturating coefficients");
    endtask

    // long holds on each stream on top of the random gaps
    static task automatic hold_bursts(int count);
      repeat (count) begin
        repeat ($urandom_range(50, 600)) @(posedge clk);
        case ($urandom_range(2))
          0: output_hold = 1'b1;
          1: window_hold = 1'b1;
          default: companion_hold = 1'b1;
        endcase
        repeat ($urandom_range(20, 400)) @(posedge clk);
        output_hold = 1'b0;
        window_hold = 1'b0;
        companion_hold = 1'b0;
      end
    endtask

    static task automatic test_gaps();
      longint beats_before;

      // scan_in toggles throughout, which must not matter while scan_en is low
      scan_noise = 1'b1;

      for (int i = 0; i < 3; i++) begin
        set_gaps($urandom_range(10, 60), $urandom_range(10, 60), $urandom_range(10, 70));
        prepare_brick(i % 2, 2 + i % 2);
        program_config();
        start_brick();
        hold_bursts(4);
        finish_brick(0, $sformatf("gaps %0d", i));
      end

      // a full FIFO must drain at one beat a cycle once out_tready returns
      set_gaps(0, 0, 0);
      prepare_brick(1'b1, 3);
      program_config();
      beats_before = beats_taken;
      start_brick();
      wait (beats_taken > beats_before + 1);
      repeat (300) @(posedge clk);
      output_hold = 1'b1;
      repeat (200) @(posedge clk);
      output_hold = 1'b0;
      repeat (2) @(posedge clk);
      beats_before = beats_taken;
      repeat (200) @(posedge clk);
      if (beats_taken - beats_before < 200 * LANES / 4 - 2)
        fail($sformatf("recovery: %0d beats in 200 cycles after back-pressure", beats_taken - beats_before));
      finish_brick(0, "recovery");
      scan_noise = 1'b0;
    endtask

    static task automatic test_tlast();
      int cut;

      for (int i = 0; i < 4; i++) begin
        set_gaps($urandom_range(20), $urandom_range(20), $urandom_range(20));
        prepare_brick($urandom_range(1), 2 + $urandom_range(1));
        program_config();
        cut = (i == 0) ? 1 : $urandom_range(1, cfg_depth * 256 - 1);
        case (i)
          0: window_words = new[cut](window_words);
          1: window_words = new[window_words.size() + 1 + $urandom_range(40)](window_words);
          2: companion_words = new[cut](companion_words);
          default: companion_words = new[companion_words.size() + 1 + $urandom_range(300)](companion_words);
        endcase
        start_brick();
        case (i)
          0: finish_brick(32'd1 << WIN_ERR, "early tlast on the window");
          1: finish_brick(32'd1 << WIN_ERR, "late tlast on the window");
          2: finish_brick(32'd1 << CMP_ERR, "early tlast on the companion");
          default: finish_brick(32'd1 << CMP_ERR, "late tlast on the companion");
        endcase
        clean_brick("tlast");
      end
    endtask

    // an abort acts at the clock edge where the output first discards a result. Window beats taken
    // by slots issued before that edge belong to the brick, so an early tlast among them sets WIN_ERR,
    // and later beats are drained without it. With every stream flowing, the first discarded beat n
    // has its slot (window word n + 1049) issued 26 edges earlier, so the slot at the edge would
    // carry word n + 1075.
    static task automatic abort_at_tlast();
      int offsets[8] = '{0, -1, 0, 1, 0, -2, 0, 2};
      int boundary;
      int tlast_word;
      int sent;
      int hits;
      logic [31:0] flags;

      set_gaps(0, 0, 0);
      boundary = 0;
      hits = 0;
      for (int i = -1; i < 8; i++) begin
        prepare_brick($urandom_range(1), 5);
        cfg_irq = 1'b0;
        program_config();
        tlast_word = cfg_depth * 256 - 1;
        if (i >= 0) begin
          tlast_word = boundary + offsets[i];
          window_words = new[tlast_word + 1](window_words);
        end
        start_brick(1'b1);
        wait (beats_taken >= brick_first_beat + 40);
        write_register(CTRL, ctrl_value(1'b0, 1'b1));
        @(output_closed);
        if (take_run < 30)
          fail($sformatf("abort at tlast %0d: output not continuous before the abort", i));
        sent = beats_taken - brick_first_beat - 1;
        boundary = sent + rld_pkg::OUTPUT_OFFSET + rld_pkg::LANE_LATENCY + 1;
        flags = (32'd1 << ABORTED) | ((tlast_word < boundary) ? (32'd1 << WIN_ERR) : 32'd0);
        if (tlast_word == boundary)
          hits++;
        $display("%0.3f ns: abort at tlast %0d: window tlast on word %0d, abort edge at word %0d", $realtime,
                 i, tlast_word, boundary);
        finish_brick(flags, $sformatf("abort at tlast %0d", i));
      end
      $display("%0.3f ns: abort at tlast: %0d bricks with the tlast on the abort edge", $realtime, hits);
    endtask

    static task automatic test_abort();
      // abort while the output is stalled with a beat offered
      set_gaps(10, 10, 0);
      prepare_brick(1'b0, 4);
      program_config();
      start_brick(1'b1);
      wait (beats_taken > 200);
      output_hold = 1'b1;
      wait (out_tvalid === 1'b1);
      repeat (5) @(posedge clk);
      write_register(CTRL, ctrl_value(1'b0, 1'b1));
      write_register(CTRL, ctrl_value(1'b1, 1'b0), 1'b1);
      repeat (60) @(posedge clk);
      if (out_tvalid !== 1'b1)
        fail("abort: offered output beat withdrawn");
      output_hold = 1'b0;
      finish_brick(32'd1 << ABORTED, "abort with the output stalled");
      clean_brick("abort");

      // abort before the first result
      set_gaps(20, 20, 20);
      prepare_brick(1'b1, 2);
      program_config();
      start_brick(1'b1);
      repeat (400) @(posedge clk);
      write_register(CTRL, ctrl_value(1'b0, 1'b1));
      finish_brick(32'd1 << ABORTED, "abort before the first result");
      clean_brick("early abort");

      // abort right behind START, which sends no result
      prepare_brick(1'b0, 1);
      program_config();
      start_brick(1'b1, 1'b1);
      write_register(CTRL, ctrl_value(1'b0, 1'b1));
      finish_brick(32'd1 << ABORTED, "abort behind START");
      clean_brick("abort behind START");

      // ABORT while idle does nothing
      write_register(CTRL, ctrl_value(1'b0, 1'b1));
      check_register(STATUS, 0, "ABORT while idle");
      clean_brick("idle abort");

      if (LANES == 4)
        abort_at_tlast();
      clean_brick("abort at tlast");
    endtask

    static task automatic test_core_reset();
      logic [31:0] status;
      logic [31:0] flags;
      bit drained;
      int first_done;
      int last_aborted;

      // release timing of CORE_RESET from idle
      core_reset_release(4, 1'b0, 1'b0, "CORE_RESET before the flag falls");
      core_reset_release(4, 1'b1, 1'b0, "CORE_RESET after the flag falls");
      core_reset_release(4, 1'b0, 1'b1, "START before the flag falls");

      // in mid-traffic
      set_gaps(15, 15, 15);
      prepare_brick(1'b1, 3);
      program_config();
      start_brick();
      wait (beats_taken > 100);
      repeat ($urandom_range(300)) @(posedge clk);
      #(clk_period * 0.37);
      core_reset(core_reset_ns);
      after_core_reset("core reset in mid-traffic");
      read_status(status);
      if ((status & FLAGS) !== (32'd1 << ABORTED))
        fail($sformatf("core reset in mid-traffic: status %h, expected ABORTED alone", status));
      write_register(STATUS, FLAGS);
      clean_brick("core reset in mid-traffic");

      // in every cycle of the start handshake
      cfg_depth = 1;
      program_config();
      for (int k = 0; k <= 32; k++) begin
        write_register(CTRL, ctrl_value(1'b1, 1'b0));
        repeat (k) @(posedge clk);
        #(clk_period * 0.25);
        core_reset(core_reset_ns);
        after_core_reset($sformatf("core reset %0d cycles after START", k));
        read_status(status);
        if ((status & FLAGS) !== (32'd1 << ABORTED) || status[BUSY] !== 1'b0)
          fail($sformatf("core reset %0d cycles after START: status %h, expected ABORTED alone", k, status));
        repeat (40) begin
          @(posedge clk);
          if (win_tready !== 1'b0 || cmp_tready !== 1'b0)
            fail($sformatf("core reset %0d cycles after START: a brick started after the release", k));
        end
        write_register(STATUS, FLAGS);
      end
      clean_brick("core resets in the start handshake");

      // in every cycle from the last result beat through the done handshake the brick is reported,
      // complete (DONE alone) or aborted (ABORTED, with or without DONE), and nothing is posted again
      set_gaps(0, 0, 0);
      first_done = -1;
      last_aborted = -1;
      for (int k = 0; k <= 44; k++) begin
        prepare_brick($urandom_range(1), 1);
        cfg_irq = 1'b0;
        program_config();
        start_brick();
        @(output_closed);
        repeat (k) @(posedge clk);
        #(clk_period * 0.4);
        core_reset(core_reset_ns);
        after_core_reset($sformatf("core reset %0d cycles after the last beat", k));
        read_status(status);
        flags = status & FLAGS;
        if (flags !== (32'd1 << DONE) && (flags & ~(32'd1 << DONE)) !== (32'd1 << ABORTED))
          fail($sformatf("core reset %0d cycles after the last beat: status %h, expected DONE or ABORTED",
                         k, status));
        if (status[DONE] && !status[ABORTED] && first_done < 0)
          first_done = k;
        if (status[ABORTED])
          last_aborted = k;
        write_register(STATUS, FLAGS);
        repeat (40) begin
          @(posedge clk);
          if (win_tready !== 1'b0 || cmp_tready !== 1'b0)
            fail($sformatf("core reset %0d cycles after the last beat: a brick started", k));
        end
        check_register(STATUS, 0, $sformatf("core reset %0d cycles after the last beat, posted again", k));
      end
      $display("%0.3f ns: core resets after the last beat: DONE alone from %0d cycles, ABORTED up to %0d",
               $realtime, first_done, last_aborted);
      clean_brick("core resets in the done handshake");

      // in the abort phases. Before the inputs have drained the brick ends at once with ABORTED
      // alone; after that DONE can join it, depending on where the done crossing is.
      for (int k = 0; k < 20; k++) begin
        prepare_brick($urandom_range(1), 2);
        cfg_irq = 1'b0;
        program_config();
        start_brick(1'b1);
        wait (window_queue.size() < 300);
        write_register(CTRL, ctrl_value(1'b0, 1'b1));
        drained = (k >= 8);
        if (drained) begin
          @(companion_closed);
          repeat (2 * (k - 8)) @(posedge clk);
        end else begin
          repeat (2 * k) @(posedge clk);
        end
        #(clk_period * 0.4);
        core_reset(core_reset_ns);
        after_core_reset($sformatf("core reset in abort step %0d", k));
        read_status(status);
        flags = status & FLAGS & ~(32'd1 << DONE);
        if (flags !== (32'd1 << ABORTED) || (status[DONE] && !drained))
          fail($sformatf("core reset in abort step %0d (%s): status %h, expected ABORTED%s", k,
                         drained ? "inputs drained" : "inputs open", status,
                         drained ? " with or without DONE" : " alone"));
        $display("%0.3f ns: core reset in abort step %0d, status %h", $realtime, k, status);
        write_register(STATUS, FLAGS);
        repeat (40) begin
          @(posedge clk);
          if (win_tready !== 1'b0 || cmp_tready !== 1'b0)
            fail($sformatf("core reset in abort step %0d: a brick started", k));
        end
        check_register(STATUS, 0, $sformatf("core reset in abort step %0d, posted again", k));
      end
      clean_brick("core resets in the abort phases");
    endtask

    static task automatic test_apb_reset();
      logic [31:0] status;
      bit done_before;
      bit drained;
      longint sent;

      // in mid-traffic the brick runs to its end
      set_gaps(10, 10, 10);
      prepare_brick(1'b0, 3);
      program_config();
      start_brick();
      wait (beats_taken > 50);
      #(pclk_period * 0.6);
      apb_reset(apb_reset_ns);
      after_apb_reset("APB reset in mid-traffic");
      read_status(status);
      if (status[BUSY] !== 1'b1)
        fail($sformatf("APB reset in mid-traffic: BUSY low while the brick runs, status %h", status));
      write_register(DEPTH, 7, 1'b1);
      write_register(CTRL, 32'h100, 1'b1);
      check_register(DEPTH, 1, "DEPTH write while BUSY");
      read_status(status);
      if (status[LOCK_ERR] !== 1'b1)
        fail($sformatf("APB reset in mid-traffic: no LOCK_ERR, status %h", status));
      cfg_irq = 1'b0;
      finish_brick(32'd1 << LOCK_ERR, "APB reset in mid-traffic");
      clean_brick("APB reset in mid-traffic");

      // in every pclk cycle of the start handshake, the brick and its DONE survive
      set_gaps(0, 0, 0);
      for (int k = 0; k <= 12; k++) begin
        prepare_brick($urandom_range(1), 1);
        cfg_irq = 1'b0;
        program_config();
        start_brick();
        repeat (k) @(posedge pclk);
        #(pclk_period * 0.3);
        apb_reset(apb_reset_ns);
        after_apb_reset($sformatf("APB reset %0d cycles after START", k));
        read_status(status);
        if (status[BUSY] !== 1'b1)
          fail($sformatf("APB reset %0d cycles after START: BUSY low, status %h", k, status));
        write_register(CTRL, ctrl_value(1'b1, 1'b0), 1'b1);
        wait_status(DONE, 1'b1, brick_limit_ns(), $sformatf("APB reset %0d cycles after START", k), status);
        wait_status(BUSY, 1'b0, 2000.0, "BUSY after DONE", status);
        if (mismatches != 0 || expected.size() != 0)
          fail($sformatf("APB reset %0d cycles after START: output wrong or missing", k));
        write_register(STATUS, FLAGS);
        repeat (40) @(posedge pclk);
        read_status(status);
        if (status[DONE] !== 1'b0)
          fail($sformatf("APB reset %0d cycles after START: DONE posted twice", k));
      end

      // in every pclk cycle of the done handshake, DONE is never posted twice
      for (int k = 0; k <= 14; k++) begin
        prepare_brick($urandom_range(1), 1);
        cfg_irq = 1'b1;
        program_config();
        start_brick();
        @(output_closed);
        repeat (k) @(posedge pclk);
        #(pclk_period * 0.3);
        done_before = irq;
        apb_reset(apb_reset_ns);
        after_apb_reset($sformatf("APB reset %0d cycles after the last beat", k));
        wait_status(BUSY, 1'b0, 3000.0, $sformatf("APB reset %0d cycles after the last beat", k), status);
        repeat (40) @(posedge pclk);
        read_status(status);
        if (done_before && status[DONE] !== 1'b0)
          fail($sformatf("APB reset %0d cycles after the last beat: DONE posted twice", k));
        $display("%0.3f ns: APB reset %0d pclk cycles after the last beat, DONE %0b before and %0b after",
                 $realtime, k, done_before, status[DONE]);
        if (mismatches != 0 || expected.size() != 0 || packet_open)
          fail($sformatf("APB reset %0d cycles after the last beat: output wrong", k));
        write_register(STATUS, FLAGS);
      end
      clean_brick("APB resets in the handshakes");

      // in the abort phases. Before the core samples the abort the brick may still run to its end;
      // after that it is aborted, and DONE with ABORTED is posted if the done comes after the release.
      // The companion drains one beat a cycle, so its beats left time the done against the release.
      for (int k = 0; k < 16; k++) begin
        prepare_brick($urandom_range(1), 2);
        cfg_irq = 1'b0;
        program_config();
        start_brick(1'b1);
        wait (window_queue.size() < 300);
        write_register(CTRL, ctrl_value(1'b0, 1'b1));
        drained = (k >= 7);
        if (k >= 12) begin
          @(companion_closed);
          repeat (4 * (k - 12)) @(posedge clk);
        end else if (k >= 6) begin
          wait (companion_queue.size() <= 48 - 8 * (k - 6));
        end else begin
          repeat (k) @(posedge clk);
        end
        #(clk_period * 0.3);
        apb_reset(apb_reset_ns);
        after_apb_reset($sformatf("APB reset in abort step %0d", k));
        wait_status(BUSY, 1'b0, brick_limit_ns(), $sformatf("APB reset in abort step %0d", k), status);
        sent = beats_taken - brick_first_beat;
        $display("%0.3f ns: APB reset in abort step %0d, status %h, %0d result beats", $realtime, k, status,
                 sent);
        if (drained) begin
          if ((status & FLAGS) !== 0 && (status & FLAGS) !== ((32'd1 << DONE) | (32'd1 << ABORTED)))
            fail($sformatf("APB reset in abort step %0d: status %h, expected DONE and ABORTED or neither", k,
                           status));
        end else if ((status & FLAGS) === (32'd1 << DONE)) begin
          if (sent != cfg_depth * 256 || packet_open)
            fail($sformatf("APB reset in abort step %0d: DONE alone after %0d result beats", k, sent));
        end else if ((status & FLAGS) !== ((32'd1 << DONE) | (32'd1 << ABORTED)) || sent != 0) begin
          fail($sformatf("APB reset in abort step %0d: status %h after %0d result beats", k, status, sent));
        end
        while (expected.size() != 0 && expected[0].loose)
          void'(expected.pop_front());
        if (mismatches != 0 || expected.size() != 0 || packet_open)
          fail($sformatf("APB reset in abort step %0d: output wrong", k));
        write_register(STATUS, FLAGS);
        repeat (40) @(posedge pclk);
        check_register(STATUS, 0, $sformatf("APB reset in abort step %0d, posted again", k));
      end
      clean_brick("APB resets in the abort phases");
    endtask

    static task automatic test_resets();
      logic [31:0] status;
      realtime core_offset;

      // random inputs and APB traffic from power-up, then both resets
      random_inputs = 1'b1;
      random_apb = 1'b1;
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (200 + $urandom_range(200)) @(posedge clk);
      #($urandom_range(5000) / 1000.0);
      core_offset = $urandom_range(60000) / 1000.0;
      fork
        apb_reset(apb_reset_ns);
        begin
          #(core_offset);
          core_reset(core_reset_ns);
        end
        begin
          random_apb = 1'b0;
          wait (random_apb_idle);
          random_inputs = 1'b0;
        end
      join
      checks_on = 1'b1;
      after_apb_reset("both resets from a random state", 1'b0);
      wait_clear_core_reset();
      clean_brick("both resets from a random state");

      // core reset alone
      set_gaps(10, 10, 10);
      prepare_brick(1'b0, 2);
      program_config();
      start_brick();
      wait (beats_taken > 20);
      #(clk_period * 0.6);
      core_reset(core_reset_ns);
      after_core_reset("minimum core reset");
      write_register(STATUS, FLAGS);
      clean_brick("minimum core reset");

      // APB reset alone
      set_gaps(10, 10, 10);
      prepare_brick(1'b1, 2);
      program_config();
      start_brick();
      wait (beats_taken > 20);
      #(pclk_period * 0.4);
      apb_reset(apb_reset_ns);
      after_apb_reset("minimum APB reset");
      cfg_irq = 1'b0;
      finish_brick(0, "minimum APB reset");
      clean_brick("minimum APB reset");

      // both in mid-traffic, then both from idle with the core reset first
      for (int i = 0; i < 2; i++) begin
        if (i == 0) begin
          prepare_brick(1'b1, 2);
          program_config();
          start_brick();
          wait (beats_taken > 20);
        end
        #(clk_period * 0.3);
        fork
          core_reset(core_reset_ns);
          begin
            #((i == 0) ? 0.0 : core_reset_ns * 0.5);
            apb_reset(apb_reset_ns);
          end
        join
        after_apb_reset("both minimum resets");
        wait_status(CORE_RESET, 1'b0, 2000.0, "both minimum resets", status);
        if (status[BUSY] !== 1'b0 || (status & FLAGS) !== 0)
          fail($sformatf("both minimum resets: status %h, expected idle without flags", status));
        clean_brick("both minimum resets");
      end

      // test mode hands rst_n to the core without the synchronizer
      test_mode = 1'b1;
      core_reset_release(2, 1'b0, 1'b1, "START before the flag falls in test mode");
      core_reset_release(2, 1'b1, 1'b0, "CORE_RESET after the flag falls in test mode");
      test_mode = 1'b0;
      clean_brick("core reset in test mode");
    endtask

    static task automatic test_registers();
      logic [31:0] data;
      logic [31:0] status;
      logic error;
      logic [11:0] unmapped[8];

      // reset values
      check_register(CTRL, 0, "reset value");
      check_register(STATUS, 0, "reset value");
      check_register(DEPTH, 1, "reset value");
      for (int k = 0; k < 12; k++)
        check_register(COEF + 12'(4 * k), 0, "reset value");

      // access types
      write_register(CTRL, 32'hFFFF_FCFF);
      check_register(CTRL, 32'h7, "CTRL read-write fields");
      write_register(CTRL, 32'h0);
      write_register(STATUS, 32'hFFFF_FFFF);
      check_register(STATUS, 0, "STATUS write of ones while idle");
      write_register(DEPTH, 1024);
      check_register(DEPTH, 1024, "DEPTH maximum");
      write_register(DEPTH, 0, 1'b1);
      write_register(DEPTH, 1025, 1'b1);
      write_register(DEPTH, 2047, 1'b1);
      check_register(DEPTH, 1024, "DEPTH after refused writes");
      for (int k = 0; k < 12; k++)
        write_register(COEF + 12'(4 * k), 32'hFFFF_F000 | (12'h9A5 ^ 12'(k * 291)));
      for (int k = 0; k < 12; k++)
        check_register(COEF + 12'(4 * k), 32'(12'h9A5 ^ 12'(k * 291)), "COEF field");

      // unmapped addresses
      unmapped = '{12'h00C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h011};
      foreach (unmapped[i]) begin
        apb_access(1'b0, unmapped[i], 0, data, error);
        if (error !== 1'b1 || data !== 32'd0)
          fail($sformatf("read of unmapped %h: data %h pslverr %b", unmapped[i], data, error));
        write_register(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      end
      check_register(CTRL, 0, "CTRL after unmapped writes");
      check_register(DEPTH, 1024, "DEPTH after unmapped writes");

      // START with ENABLE low is refused and starts nothing
      write_register(CTRL, 32'h100, 1'b1);
      repeat (20) @(posedge pclk);
      read_status(status);
      if (status !== 32'd0 || win_tready !== 1'b0)
        fail($sformatf("START with ENABLE low: status %h win_tready %b", status, win_tready));

      // depth 1, started by one write that sets ENABLE, MODE and START together
      set_gaps(0, 0, 0);
      prepare_brick(1'b1, 1);
      program_config();
      write_register(CTRL, 32'h0);
      start_brick(1'b0, 1'b0, ctrl_value(1'b1, 1'b0));
      finish_brick(0, "depth 1 with ENABLE and MODE in the START write");

      // START and ABORT together while idle start a brick that is not aborted
      prepare_brick(1'b0, 1);
      program_config();
      start_brick(1'b0, 1'b0, ctrl_value(1'b1, 1'b1));
      finish_brick(0, "START and ABORT in one write while idle");

      // configuration is locked while BUSY
      set_gaps(20, 20, 20);
      prepare_brick(1'b1, 2);
      cfg_irq = 1'b0;
      program_config();
      start_brick();
      write_register(DEPTH, 5, 1'b1);
      write_register(COEF + 12'h00C, (cfg_coef[3] + 1) % 4096, 1'b1);
      write_register(CTRL, ctrl_value(1'b0, 1'b0) ^ (32'd1 << MODE), 1'b1);
      write_register(CTRL, ctrl_value(1'b1, 1'b0), 1'b1);
      read_status(status);
      if (status[BUSY] !== 1'b1 || status[LOCK_ERR] !== 1'b1 || irq !== 1'b0)
        fail($sformatf("writes while BUSY: status %h irq %b, expected BUSY and LOCK_ERR", status, irq));
      check_register(DEPTH, 2, "DEPTH write while BUSY");
      check_register(COEF + 12'h00C, cfg_coef[3], "COEF write while BUSY");
      check_register(CTRL, ctrl_value(1'b0, 1'b0), "CTRL write while BUSY");

      // IRQ_EN is writable while BUSY, and LOCK_ERR alone raises no irq
      write_register(CTRL, ctrl_value(1'b0, 1'b0) | (32'd1 << IRQ_EN));
      check_register(CTRL, ctrl_value(1'b0, 1'b0) | (32'd1 << IRQ_EN), "IRQ_EN write while BUSY");
      repeat (2) @(posedge pclk);
      if (irq !== 1'b0)
        fail("irq raised by LOCK_ERR");
      write_register(CTRL, ctrl_value(1'b0, 1'b0));
      write_register(STATUS, 32'd1 << LOCK_ERR);
      read_status(status);
      if (status[LOCK_ERR] !== 1'b0)
        fail($sformatf("LOCK_ERR not cleared while BUSY, status %h", status));

      // START with ABORT while BUSY is refused as a whole
      write_register(CTRL, ctrl_value(1'b1, 1'b1), 1'b1);
      finish_brick(0, "writes while BUSY");

      // irq follows IRQ_EN and the flags
      prepare_brick(1'b0, 1);
      cfg_irq = 1'b0;
      program_config();
      start_brick();
      wait_status(DONE, 1'b1, brick_limit_ns(), "irq brick", status);
      repeat (2) @(posedge pclk);
      if (irq !== 1'b0)
        fail("irq high with IRQ_EN low");
      cfg_irq = 1'b1;
      write_register(CTRL, ctrl_value(1'b0, 1'b0));
      repeat (2) @(posedge pclk);
      if (irq !== 1'b1)
        fail("irq low with IRQ_EN and DONE set");
      write_register(STATUS, 32'd1 << DONE);
      repeat (2) @(posedge pclk);
      if (irq !== 1'b0)
        fail("irq high after DONE was cleared");
      check_register(STATUS, 0, "STATUS after the irq brick");
      if (mismatches != 0 || expected.size() != 0)
        fail("irq brick: output wrong or missing");
      clean_brick("register tests");
    endtask

    static task automatic test_vectors();
      int depth;
      int count;
      int file;
      int differences;

      set_gaps(10, 10, 10);
      foreach (case_names[n]) begin
        file = $fopen(case_names[n], "r");
        if (file == 0)
          fail($sformatf("vectors: %s is missing", case_names[n]));
        $fclose(file);
        foreach (case_words[i])
          case_words[i] = 64'h0123_4567_89AB_CDEF;
        $readmemh(case_names[n], case_words);

        depth = int'(case_words[0][10:0]);
        if (depth < 1 || depth > 8 || case_words[0][63:17] != 0 || case_words[0][15:11] != 0)
          fail($sformatf("vectors: %s has header %h", case_names[n], case_words[0]));
        count = depth * 256;
        if (case_words[13 + 3 * count - 1] == 64'h0123_4567_89AB_CDEF)
          fail($sformatf("vectors: %s is shorter than %0d words", case_names[n], 13 + 3 * count));
        cfg_mode = case_words[0][16];
        cfg_depth = depth;
        cfg_irq = 1'b0;
        for (int k = 0; k < 12; k++) begin
          if (case_words[1 + k][63:12] != 0)
            fail($sformatf("vectors: %s coefficient %0d is %h", case_names[n], k, case_words[1 + k]));
          cfg_coef[k] = int'(case_words[1 + k][11:0]);
        end
        window_words = new[count];
        companion_words = new[count];
        for (int w = 0; w < count; w++) begin
          window_words[w] = case_words[13 + w];
          companion_words[w] = case_words[13 + count + w];
        end

        // the bench's reference against the model's expected words
        reference = sweep(cfg_mode, depth, cfg_coef, window_words, companion_words);
        differences = 0;
        for (int w = 0; w < count; w++)
          if (reference[w] != case_words[13 + 2 * count + w]) begin
            if (differences < 8)
              $display("vectors: %s %s: model %h, bench reference %h", case_names[n], describe_word(w),
                       case_words[13 + 2 * count + w], reference[w]);
            differences++;
          end
        if (differences != 0)
          fail($sformatf("vectors: %s: bench reference differs from the model in %0d words", case_names[n],
                         differences));

        program_config();
        start_brick();
        finish_brick(0, $sformatf("case %0d", n));
      end
    endtask
  endclass

  // stream sources, sink and APB master, kept out of the class because they drive the ports.
  // each source seeds its own generator from the run's seed on its first edge.
  bit [2:0] seeded = '0;

  always @(posedge clk) begin
    beat_t beat;

    if (!seeded[0]) begin
      void'($urandom(seed + 11));
      seeded[0] = 1'b1;
    end

    if (random_inputs) begin
      win_tvalid <= $urandom_range(1);
      win_tdata <= {$urandom, $urandom};
      win_tlast <= ($urandom_range(15) == 0);
    end else if (!rst_n) begin
      win_tvalid <= 1'b0;
    end else if (!win_tvalid || win_tready) begin
      if (window_queue.size() != 0 && !window_hold && $urandom_range(99) >= window_gap) begin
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

    if (!seeded[1]) begin
      void'($urandom(seed + 12));
      seeded[1] = 1'b1;
    end

    if (random_inputs) begin
      cmp_tvalid <= $urandom_range(1);
      cmp_tdata <= {$urandom, $urandom};
      cmp_tlast <= ($urandom_range(15) == 0);
    end else if (!rst_n) begin
      cmp_tvalid <= 1'b0;
    end else if (!cmp_tvalid || cmp_tready) begin
      if (companion_queue.size() != 0 && !companion_hold && $urandom_range(99) >= companion_gap) begin
        beat = companion_queue.pop_front();
        cmp_tvalid <= 1'b1;
        cmp_tdata <= beat.data;
        cmp_tlast <= beat.last;
      end else begin
        cmp_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!seeded[2]) begin
      void'($urandom(seed + 13));
      seeded[2] = 1'b1;
    end

    if (random_inputs)
      out_tready <= $urandom_range(1);
    else
      out_tready <= !output_hold && ($urandom_range(99) >= output_gap);
  end

  // a shift register, so that the sources' random sequences stay as they are
  always @(posedge clk) begin
    if (scan_noise)
      scan_in <= (scan_in == '0) ? SCAN_CHAINS'(1)
                 : {scan_in[SCAN_CHAINS-2:0], scan_in[SCAN_CHAINS-1] ^ scan_in[SCAN_CHAINS-2]};
  end

  // the APB master is clocked like the design, so it samples prdata and pslverr before the edge
  always @(posedge pclk) begin
    if (apb_phase == 0 && apb_pending) begin
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= apb_write;
      paddr <= apb_address;
      pwdata <= apb_write ? apb_data : 32'd0;
      apb_phase <= 1;
    end else if (apb_phase == 1) begin
      penable <= 1'b1;
      apb_phase <= 2;
    end else if (apb_phase == 2) begin
      apb_read_data = prdata;
      apb_error = pslverr;
      psel <= 1'b0;
      penable <= 1'b0;
      apb_phase <= 0;
      apb_pending = 1'b0;
    end
  end

  // output monitor and stream rules
  always @(posedge clk) begin
    cycle++;

    if (checks_on && rst_n && out_tvalid === 1'b1 && out_tready)
      bench::take_output(out_tdata, out_tlast);
    if (rst_n && cmp_tvalid === 1'b1 && cmp_tready === 1'b1 && cmp_tlast === 1'b1)
      -> companion_closed;
    if (mismatches >= 12)
      bench::fail("too many output mismatches");

    if (checks_on) begin
      if (!rst_n && (win_tready !== 1'b0 || cmp_tready !== 1'b0 || out_tvalid !== 1'b0))
        bench::fail($sformatf("in core reset: win_tready %b cmp_tready %b out_tvalid %b", win_tready,
                       cmp_tready, out_tvalid));
      if (rst_n && $isunknown({win_tready, cmp_tready, out_tvalid}))
        bench::fail($sformatf("unknown stream control: win_tready %b cmp_tready %b out_tvalid %b",
                       win_tready, cmp_tready, out_tvalid));
      if (rst_n && out_tvalid === 1'b1 && $isunknown({out_tdata, out_tlast}))
        bench::fail($sformatf("unknown output beat %h last %b", out_tdata, out_tlast));
      if (rst_n && previous_rst_n && previous_valid && !previous_ready) begin
        if (out_tvalid !== 1'b1)
          bench::fail("out_tvalid fell without a transfer");
        if (out_tdata !== previous_data || out_tlast !== previous_last)
          bench::fail($sformatf("output beat changed while stalled: %h last %0b to %h last %0b",
                         previous_data, previous_last, out_tdata, out_tlast));
      end
    end

    previous_rst_n <= rst_n;
    previous_valid <= out_tvalid;
    previous_ready <= out_tready;
    previous_data <= out_tdata;
    previous_last <= out_tlast;
  end

  always @(posedge pclk)
    pclk_edge_time = $realtime;

  // in Verilator a write from a class task reaches the design's continuous assignments only at the
  // next clock edge, which would move the test-mode release by a cycle, so a module process makes it
  always @(core_release)
    rst_n = 1'b1;

  always @(posedge pclk) begin
    if (checks_on && presetn) begin
      if ($isunknown({pready, pslverr, irq}))
        bench::fail($sformatf("unknown APB control: pready %b pslverr %b irq %b", pready, pslverr, irq));
      if (pready !== 1'b1)
        bench::fail("pready low");
    end
  end


  initial begin
    real watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    if (test_name == "resets")
      pclk_period = 20.9;
    else if (test_name == "apb_reset")
      pclk_period = 19.7;
    pclk_phase = 3.7 + $urandom_range(9) * 1.13;
    core_reset_ns = (12 * clk_period > 4 * pclk_period) ? 12 * clk_period : 4 * pclk_period;
    apb_reset_ns = (30 * clk_period > 10 * pclk_period) ? 30 * clk_period : 10 * pclk_period;
    watchdog_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns lanes %0d", test_name, seed, clk_period,
             pclk_period, LANES);

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(pclk_phase);
        forever #(pclk_period / 2) pclk = ~pclk;
      end
      bench::random_apb_traffic();
      begin
        #(watchdog_us * 1000.0);
        bench::fail($sformatf("watchdog after %0.0f us", watchdog_us));
      end
    join_none

    if (!(test_name inside {"workload", "forward", "back", "gaps", "tlast", "abort", "core_reset",
                            "apb_reset", "resets", "registers", "vectors"}))
      bench::fail({"unknown test ", test_name});
    if (test_name != "resets")
      bench::initial_reset();
    test_started = 1'b1;
    wait (test_done);

    repeat (20) @(posedge clk);
    if (mismatches != 0 || expected.size() != 0 || packet_open)
      bench::fail("output left over at the end of the run");
    $display("%0d bricks, %0d result beats", brick_count, beats_taken);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // each test in a process of its own, seeded again from the run's seed
  initial begin
    wait (test_started);
    void'($urandom(seed + 1));
    if (test_name inside {"workload", "forward", "back", "gaps"}) begin
      case (test_name)
        "workload": bench::test_workload();
        "forward": bench::test_sweep(1'b0);
        "back": bench::test_sweep(1'b1);
        default: bench::test_gaps();
      endcase
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 2));
    if (test_name inside {"tlast", "abort", "vectors"}) begin
      case (test_name)
        "tlast": bench::test_tlast();
        "abort": bench::test_abort();
        default: bench::test_vectors();
      endcase
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 3));
    if (test_name inside {"core_reset", "registers"}) begin
      if (test_name == "core_reset")
        bench::test_core_reset();
      else
        bench::test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 4));
    if (test_name == "apb_reset") begin
      bench::test_apb_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    void'($urandom(seed + 5));
    if (test_name == "resets") begin
      bench::test_resets();
      test_done = 1'b1;
    end
  end

endmodule

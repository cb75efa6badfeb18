`timescale 1ns/1ps

module rld_top_tb;

  import rld_ref_pkg::*;

  localparam int LANES = rld_pkg::LANES;
  localparam int SCAN_CHAINS = rld_pkg::TOP_SCAN_CHAINS;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DEPTH = 12'h008;
  localparam logic [11:0] ID = 12'h00C;
  localparam logic [11:0] COEF = 12'h010;
  localparam logic [11:0] MBIST_CTRL = 12'h040;
  localparam logic [11:0] MBIST_STATUS = 12'h044;
  localparam logic [31:0] ID_VALUE = {16'h524C, 8'h01, 8'h04};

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
  localparam logic [31:0] IRQ_FLAGS = 32'h1E;

  // self-test fields; DONE is bit 1 here too
  localparam int TEST_START = 0;
  localparam int RUNNING = 0;
  localparam int STOPPED = 2;
  localparam logic [31:0] TEST_FLAGS = 32'h6;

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
  bit random_start = 1'b1;

  // register contents under random APB traffic
  logic [31:0] held_ctrl;
  int held_depth;
  int unsigned held_coef[12];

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

  // watches of accesses cut by an APB reset
  bit reset_watch = 1'b0;
  int edges_out_of_reset = 0;
  bit brick_held = 1'b0;
  string reset_case;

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
  realtime test_start_end = 0.0;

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
      logic [31:0] value;
      logic error;
      logic [11:0] address;
      bit write;

      forever begin
        wait (random_apb);
        random_apb_idle = 1'b0;
        address = 12'($urandom_range(20)) << 2;
        write = $urandom_range(1);
        value = $urandom;
        if (!random_start && address == CTRL)
          value[START] = 1'b0;
        if (!random_start && address == MBIST_CTRL)
          value[TEST_START] = 1'b0;
        apb_access(write, address, value, data, error);
        if (write && error === 1'b0)
          follow_write(address, value);
        random_apb_idle = 1'b1;
      end
    endtask

    static function automatic void follow_write(logic [11:0] address, logic [31:0] value);
      if (address == CTRL)
        held_ctrl = value & 32'h7;
      else if (address == DEPTH)
        held_depth = int'(value[10:0]);
      else if (address >= COEF && address < COEF + 48)
        held_coef[(address - COEF) / 4] = value[11:0];
    endfunction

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
      check_register(ID, ID_VALUE, {what, ", ID after the refused access"});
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

    // queue the streams and the expected result
    static task automatic offer_brick(bit aborted = 1'b0, bit silent = 1'b0);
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
    endtask

    // the same, then write START
    static task automatic start_brick(bit aborted = 1'b0, bit silent = 1'b0, logic [31:0] control = '0);
      offer_brick(aborted, silent);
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

    // rst_n falls at points from two pclk cycles before a START write to just before the edge that ends
    // its access. An OKAY start must then be reported as aborted, since a lost one would leave software
    // waiting for DONE.
    static task automatic core_reset_in_start_access();
      localparam int POINTS = 7;
      localparam int CYCLES = 4;
      string cycle_names[CYCLES] = '{"second cycle before the setup", "cycle before the setup", "setup cycle",
                                     "access cycle"};
      realtime setup_edge;
      real into_cycle;
      int phase;
      int refused;
      logic [31:0] kept;
      logic [31:0] written;
      logic [31:0] data;
      logic [31:0] status;
      logic error;
      string what;

      refused = 0;
      cfg_depth = 1;
      program_config();
      for (int k = 0; k < CYCLES * POINTS; k++) begin
        phase = k / POINTS - 2;
        into_cycle = 0.05 + (k % POINTS) * (pclk_period - 0.1) / (POINTS - 1);
        what = $sformatf("core reset %0.2f ns into the %s of START", into_cycle, cycle_names[phase + 2]);

        // MODE and IRQ_EN change with START, so a refused write shows in CTRL
        cfg_mode = k % 2;
        cfg_irq = 1'b0;
        kept = ctrl_value(1'b0, 1'b0);
        write_register(CTRL, kept);
        written = ctrl_value(1'b1, 1'b0);
        written[MODE] = !cfg_mode;
        written[IRQ_EN] = (k / 2) % 2;

        // access and reset timed from the setup edge
        @(posedge pclk);
        #(1.0);
        setup_edge = next_pclk_edge($realtime) + 2 * pclk_period;
        fork
          begin
            #(setup_edge - pclk_period + 1.0 - $realtime);
            apb_access(1'b1, CTRL, written, data, error);
          end
          begin
            #(setup_edge + phase * pclk_period + into_cycle - $realtime);
            if (psel !== (phase >= 0) || penable !== (phase == 1))
              fail($sformatf("%s: psel %b penable %b as the reset asserts", what, psel, penable));
            core_reset(core_reset_ns);
          end
        join
        if ($isunknown(error))
          fail($sformatf("%s: pslverr %b", what, error));

        // refused and unchanged, or accepted and aborted
        after_core_reset(what);
        read_status(status);
        if (error) begin
          refused++;
          if ((status & FLAGS) !== 0)
            fail($sformatf("%s: START refused, status %h, expected no flags", what, status));
          check_register(CTRL, kept, {what, ", CTRL after the refused START"});
        end else begin
          if ((status & FLAGS) !== (32'd1 << ABORTED))
            fail($sformatf("%s: START answered OKAY, status %h, expected ABORTED alone", what, status));
          check_register(CTRL, written & ~(32'd1 << START), {what, ", CTRL after the accepted START"});
        end
        if (irq !== (!error && written[IRQ_EN]))
          fail($sformatf("%s: irq %b with status %h and CTRL %h", what, irq, status,
                         error ? kept : written));

        repeat (40) begin
          @(posedge clk);
          if (win_tready !== 1'b0 || cmp_tready !== 1'b0)
            fail($sformatf("%s: a brick started after the release", what));
        end
        write_register(STATUS, FLAGS);
        check_register(STATUS, 0, {what, ", posted again"});
        $display("%0.3f ns: %s: %s", $realtime, what, error ? "PSLVERR" : "OKAY, then ABORTED");
      end
      $display("%0.3f ns: core resets in a START access: %0d refused, %0d accepted and aborted", $realtime,
               refused, CYCLES * POINTS - refused);
      clean_brick("core resets in a START access");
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

      core_reset_in_start_access();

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

      // ID reads in a core reset, from the fall of rst_n until CORE_RESET reads 1
      set_gaps(10, 10, 10);
      prepare_brick(1'b0, 2);
      cfg_irq = 1'b0;
      program_config();
      start_brick();
      wait (beats_taken > 20);
      #(clk_period * 0.3);
      fork
        core_reset(core_reset_ns + 20 * pclk_period);
        begin
          check_register(ID, ID_VALUE, "ID as the core reset asserts");
          wait_status(CORE_RESET, 1'b1, 2000.0, "CORE_RESET in a core reset", status);
          check_register(ID, ID_VALUE, "ID while CORE_RESET reads 1");
          if (rst_n !== 1'b0)
            fail("ID reads in a core reset: rst_n rose before the reads ended");
        end
      join
      after_core_reset("ID reads in a core reset");
      read_status(status);
      if ((status & FLAGS) !== (32'd1 << ABORTED))
        fail($sformatf("ID reads in a core reset: status %h, expected ABORTED alone", status));
      write_register(STATUS, FLAGS);
      clean_brick("ID reads in a core reset");
    endtask

    // presetn falls fall_ns after a pclk edge and rises 0.3 of a cycle after the eleventh edge that follows.
    // The access ends on edge access_edge of that count, so that edges 12 and 13, the first two after the
    // rise, are still in reset, and edge 1 ends an access whose setup phase ended before the fall.
    static task automatic access_in_apb_reset(bit write, logic [11:0] address, logic [31:0] value,
                                             int access_edge, real fall_ns, string what);
      localparam int LOW_EDGES = 11;
      realtime first_edge;
      realtime fall;
      realtime rise;
      realtime access_end;
      logic [31:0] data;
      logic error;

      @(posedge pclk);
      #(1.0);
      first_edge = next_pclk_edge($realtime) + 3 * pclk_period;
      fall = first_edge - pclk_period + fall_ns;
      rise = first_edge + (LOW_EDGES - 0.7) * pclk_period;
      access_end = first_edge + (access_edge - 1) * pclk_period;
      if (rise - fall < apb_reset_ns)
        fail($sformatf("%s: APB reset of %0.1f ns, below the minimum of %0.1f ns", what, rise - fall,
                       apb_reset_ns));
      fork
        begin
          #(fall - $realtime);
          if (psel !== (access_edge <= 2) || penable !== (access_edge == 1))
            fail($sformatf("%s: psel %b penable %b as presetn falls", what, psel, penable));
          apb_reset(rise - fall);
        end
        begin
          #(access_end - 3 * pclk_period + 1.0 - $realtime);
          apb_access(write, address, value, data, error);
          if ($realtime < access_end - 0.5 || $realtime > access_end + 0.5)
            fail($sformatf("%s: access ended at %0.3f ns, expected %0.3f ns", what, $realtime, access_end));
        end
      join
      if (error !== 1'b1 || data !== 32'd0)
        fail($sformatf("%s: pslverr %b data %h, expected 1 and 0", what, error, data));
    endtask

    // nothing started or flagged, and every register at its reset value
    static task automatic check_apb_reset_state(string what, bit running);
      logic [31:0] status;

      repeat (4) @(posedge pclk);
      read_status(status);
      if ((status & FLAGS) !== 0 || status[BUSY] !== running || status[CORE_RESET] !== 1'b0)
        fail($sformatf("%s: status %h after the reset, expected %s", what, status, running ? "BUSY alone" : "0"));
      check_register(MBIST_STATUS, 0, {what, ", MBIST_STATUS after the reset"});
      check_register(CTRL, 0, {what, ", CTRL after the reset"});
      check_register(DEPTH, 1, {what, ", DEPTH after the reset"});
      for (int k = 0; k < 12; k++)
        check_register(COEF + 12'(4 * k), 0, {what, ", COEF after the reset"});
      if (irq !== 1'b0)
        fail($sformatf("%s: irq high after the reset", what));
    endtask

    // accesses that an APB reset meets in either phase, each refused without effect. The sources offer
    // one brick throughout, and software starts it after each reset. An ABORT is written while it runs.
    static task automatic accesses_in_apb_reset();
      localparam int CASES = 18;
      localparam int BRICK_START = 0;
      localparam int TEST_START_WRITE = 1;
      localparam int BRICK_ABORT = 2;
      localparam int ID_READ = 3;
      localparam int DEPTH_WRITE = 4;
      string names[5] = '{"brick START", "self-test START", "ABORT", "ID read", "DEPTH write"};
      int kinds[CASES] = '{0, 1, 2, 3, 4, 0, 1, 2, 0, 0, 3, 0, 1, 0, 2, 0, 4, 1};
      int edges[CASES] = '{1, 1, 1, 1, 1, 1, 1, 1, 2, 11, 11, 12, 12, 13, 13, 14, 14, 14};
      real fall_ns;
      string what;

      set_gaps(0, 0, 0);
      prepare_brick(1'b1, 2);
      foreach (cfg_coef[c])
        if (cfg_coef[c] == 0)
          cfg_coef[c] = 1 + c;
      reset_watch = 1'b1;
      for (int k = 0; k < CASES; k++) begin
        fall_ns = (k < 5) ? 1.5 : (edges[k] == 1) ? 0.45 * pclk_period : 0.3 * pclk_period;
        what = $sformatf("%s ending on pclk edge %0d of an APB reset", names[kinds[k]], edges[k]);
        reset_case = what;
        cfg_irq = 1'b1;
        program_config();
        if (kinds[k] == BRICK_ABORT) begin
          start_brick();
          wait (beats_taken > brick_first_beat + 20);
        end else begin
          offer_brick();
          brick_held = 1'b1;
        end

        case (kinds[k])
          BRICK_START: access_in_apb_reset(1'b1, CTRL, ctrl_value(1'b1, 1'b0), edges[k], fall_ns, what);
          TEST_START_WRITE: access_in_apb_reset(1'b1, MBIST_CTRL, 32'd1 << TEST_START, edges[k], fall_ns, what);
          BRICK_ABORT: access_in_apb_reset(1'b1, CTRL, ctrl_value(1'b0, 1'b1), edges[k], fall_ns, what);
          ID_READ: access_in_apb_reset(1'b0, ID, 32'd0, edges[k], fall_ns, what);
          default: access_in_apb_reset(1'b1, DEPTH, 7, edges[k], fall_ns, what);
        endcase
        check_apb_reset_state(what, kinds[k] == BRICK_ABORT);
        $display("%0.3f ns: %s (presetn fell %0.2f ns into the cycle): PSLVERR, no effect", $realtime, what,
                 fall_ns);

        // the brick in flight ends complete with IRQ_EN reset, and is offered again
        if (kinds[k] == BRICK_ABORT) begin
          cfg_irq = 1'b0;
          finish_brick(0, what);
          cfg_irq = 1'b1;
          offer_brick();
        end

        program_config();
        brick_held = 1'b0;
        write_register(CTRL, ctrl_value(1'b1, 1'b0));
        busy_follows_core = 1'b0;
        finish_brick(0, {what, ", then started"});
      end
      reset_watch = 1'b0;
    endtask

    static task automatic test_apb_reset();
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] value;
      logic [11:0] address;
      logic error;
      bit done_before;
      bit drained;
      longint sent;
      real length;
      int setup_edge;
      string what;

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

      // reads of DEPTH and ID whose setup phase ends on pclk edge 0 to 3 after presetn rises (edge 0
      // is the last one in reset). The release falls 0.3 of a cycle after an edge, and only the read
      // ending its setup on edge 3 is accepted.
      length = $ceil(apb_reset_ns / pclk_period) * pclk_period;
      for (int k = 0; k < 8; k++) begin
        address = (k % 2) ? ID : DEPTH;
        setup_edge = k / 2;
        what = $sformatf("read of %h ending its setup on pclk edge %0d after the APB reset", address,
                         setup_edge);
        @(posedge pclk);
        #(pclk_period * 0.3);
        fork
          apb_reset(length);
          begin
            #(length + (setup_edge - 1.8) * pclk_period);
            apb_access(1'b0, address, 32'd0, data, error);
          end
        join
        value = (setup_edge < 3) ? 32'd0 : (address == ID) ? ID_VALUE : 32'd1;
        if (error !== (setup_edge < 3) || data !== value)
          fail($sformatf("%s: pslverr %b data %h, expected %b and %h", what, error, data, setup_edge < 3,
                         value));
        repeat (4) @(posedge pclk);
      end
      clean_brick("reads at the end of the APB reset");

      accesses_in_apb_reset();
    endtask

    // a one-plane brick with random gaps, stopped anywhere from its START to past its end, with random
    // APB accesses leading up to that point
    static task automatic random_point_in_brick(bit allow_start);
      set_gaps($urandom_range(30), $urandom_range(30), $urandom_range(30));
      prepare_brick($urandom_range(1), 1);
      program_config();
      held_ctrl = ctrl_value(1'b0, 1'b0);
      held_depth = cfg_depth;
      held_coef = cfg_coef;
      random_start = allow_start;
      start_brick(1'b1);
      repeat ($urandom_range(1700)) @(posedge clk);
      random_apb = 1'b1;
      repeat ($urandom_range(120)) @(posedge clk);
      #($urandom_range(6000) / 1000.0);
      $display("%0.3f ns: random point after %0d result beats", $realtime, beats_taken - brick_first_beat);
    endtask

    // the configuration stays as the random writes left it, and no brick starts after the release
    static task automatic core_reset_from_random_state();
      logic [31:0] status;

      random_point_in_brick(1'b1);
      fork
        core_reset(core_reset_ns);
        begin
          random_apb = 1'b0;
          wait (random_apb_idle);
        end
      join
      after_core_reset("core reset from a random state");

      // registers as the random writes left them
      check_register(CTRL, held_ctrl, "CTRL after a core reset from a random state");
      check_register(DEPTH, held_depth, "DEPTH after a core reset from a random state");
      for (int k = 0; k < 12; k++)
        check_register(COEF + 12'(4 * k), held_coef[k], "COEF after a core reset from a random state");
      read_status(status);
      if (irq !== (held_ctrl[IRQ_EN] && (status & IRQ_FLAGS) != 0))
        fail($sformatf("core reset from a random state: irq %b with status %h and CTRL %h", irq, status,
                       held_ctrl));

      repeat (40) begin
        @(posedge clk);
        if (win_tready !== 1'b0 || cmp_tready !== 1'b0)
          fail("core reset from a random state: a brick started after the release");
      end
      $display("%0.3f ns: core reset from a random state, status %h", $realtime, status);
      write_register(STATUS, FLAGS);
      clean_brick("core reset from a random state");
    endtask

    // the brick runs to its end and is reported complete, aborted or not at all. A random START is
    // kept out, because a brick started without inputs would hold BUSY until a core reset.
    static task automatic apb_reset_from_random_state();
      logic [31:0] status;
      logic [31:0] flags;
      longint sent;

      random_point_in_brick(1'b0);
      fork
        apb_reset(apb_reset_ns);
        begin
          random_apb = 1'b0;
          wait (random_apb_idle);
        end
      join
      random_start = 1'b1;
      after_apb_reset("APB reset from a random state");

      // reset values while the brick runs on
      check_register(CTRL, 0, "CTRL after an APB reset from a random state");
      for (int k = 0; k < 12; k++)
        check_register(COEF + 12'(4 * k), 0, "COEF after an APB reset from a random state");

      // flags and output once the core is idle
      wait_status(BUSY, 1'b0, brick_limit_ns(), "APB reset from a random state", status);
      sent = beats_taken - brick_first_beat;
      flags = status & FLAGS;
      $display("%0.3f ns: APB reset from a random state, status %h, %0d result beats", $realtime, status, sent);
      if (flags !== 0 && flags !== (32'd1 << DONE) && flags !== ((32'd1 << DONE) | (32'd1 << ABORTED)))
        fail($sformatf("APB reset from a random state: status %h, expected DONE, DONE and ABORTED, or neither",
                       status));
      if (flags === (32'd1 << DONE) && (sent != cfg_depth * 256 || packet_open))
        fail($sformatf("APB reset from a random state: DONE alone after %0d result beats", sent));

      while (expected.size() != 0 && expected[0].loose)
        void'(expected.pop_front());
      if (mismatches != 0 || expected.size() != 0 || packet_open)
        fail("APB reset from a random state: output wrong");
      if (window_queue.size() != 0 || win_tvalid || companion_queue.size() != 0 || cmp_tvalid)
        fail("APB reset from a random state: inputs not drained when BUSY fell");
      if (irq !== 1'b0)
        fail("APB reset from a random state: irq high with IRQ_EN reset");
      write_register(STATUS, FLAGS);
      clean_brick("APB reset from a random state");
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
      core_reset_from_random_state();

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
      apb_reset_from_random_state();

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
      logic [11:0] unmapped[13];
      logic [11:0] mapped[17];
      logic [31:0] kept[17];

      // reset values
      check_register(CTRL, 0, "reset value");
      check_register(STATUS, 0, "reset value");
      check_register(DEPTH, 1, "reset value");
      check_register(ID, ID_VALUE, "reset value");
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

      // ID is read-only, and a refused write leaves every register as it was
      write_register(CTRL, 32'h6);
      mapped[0] = CTRL;
      mapped[1] = STATUS;
      mapped[2] = DEPTH;
      mapped[3] = MBIST_CTRL;
      mapped[4] = MBIST_STATUS;
      for (int k = 0; k < 12; k++)
        mapped[5 + k] = COEF + 12'(4 * k);
      foreach (mapped[i])
        read_register(mapped[i], kept[i]);
      write_register(ID, 32'hFFFF_FFFF, 1'b1);
      check_register(ID, ID_VALUE, "ID after a write of ones");
      write_register(ID, 32'h0, 1'b1);
      check_register(ID, ID_VALUE, "ID after a write of zeros");
      foreach (mapped[i])
        check_register(mapped[i], kept[i], "after the refused ID writes");
      if (irq !== 1'b0 || win_tready !== 1'b0)
        fail($sformatf("refused ID writes: irq %b win_tready %b", irq, win_tready));
      write_register(CTRL, 32'h0);

      // unmapped addresses, with aliases of ID and of the self-test registers
      unmapped = '{12'h048, 12'h04C, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h011, 12'h00D, 12'h00E, 12'h80C,
                   12'h041, 12'h046, 12'h840};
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

      // an ID write while BUSY is refused without LOCK_ERR
      write_register(ID, 32'hFFFF_FFFF, 1'b1);
      read_status(status);
      if (status[BUSY] !== 1'b1 || status[LOCK_ERR] !== 1'b0)
        fail($sformatf("ID write while BUSY: status %h, expected BUSY without LOCK_ERR", status));
      check_register(ID, ID_VALUE, "ID write while BUSY");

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

    // the edge that sets DONE of a self-test, counted from the pclk edge that ends the START access
    static function automatic real test_shortest_ns();
      return 5128 * clk_period + 2 * pclk_period;
    endfunction

    static function automatic real test_longest_ns();
      return 5130 * clk_period + 4 * pclk_period;
    endfunction

    static task automatic wait_until(realtime moment);
      if (moment > $realtime)
        #(moment - $realtime);
    endtask

    static task automatic start_test();
      write_register(MBIST_CTRL, 32'd1 << TEST_START);
      test_start_end = $realtime;
    endtask

    // poll MBIST_STATUS back to back until DONE or STOPPED. The read that first shows DONE ends one to
    // four pclk periods after the edge that set it (one poll takes three, and read data may be taken in
    // the setup or the access phase), so the bounds are widened by that much.
    static task automatic finish_test(string what, bit follows_core, output real length_ns);
      logic [31:0] status;
      realtime limit;

      limit = test_start_end + test_longest_ns() + 4000.0;
      forever begin
        read_register(MBIST_STATUS, status);
        if (status[DONE] || status[STOPPED])
          break;
        if (status !== (32'd1 << RUNNING))
          fail($sformatf("%s: MBIST_STATUS %h while the test runs, expected RUNNING alone", what, status));
        if (win_tready !== 1'b0 || cmp_tready !== 1'b0 || out_tvalid !== 1'b0 || irq !== 1'b0)
          fail($sformatf("%s: win_tready %b cmp_tready %b out_tvalid %b irq %b while the test runs", what,
                         win_tready, cmp_tready, out_tvalid, irq));
        if ($realtime > limit)
          fail($sformatf("%s: no DONE %0.1f ns after START", what, $realtime - test_start_end));
      end
      length_ns = $realtime - test_start_end;
      if (length_ns - pclk_period < test_shortest_ns() - 0.01
          || length_ns - 4 * pclk_period > test_longest_ns() + 0.01)
        fail($sformatf("%s: DONE read %0.1f ns after the START access, set %0.1f to %0.1f ns after it, expected %0.1f to %0.1f ns",
                       what, length_ns, length_ns - 4 * pclk_period, length_ns - pclk_period, test_shortest_ns(),
                       test_longest_ns()));

      // after an APB reset RUNNING follows the core until its test level is seen low
      while (follows_core && status[RUNNING]) begin
        if ($realtime > limit)
          fail($sformatf("%s: RUNNING still set after DONE, MBIST_STATUS %h", what, status));
        read_register(MBIST_STATUS, status);
      end
      if (status !== (32'd1 << DONE))
        fail($sformatf("%s: MBIST_STATUS %h at the end of the test, expected DONE alone", what, status));
      check_register(STATUS, 0, {what, ", STATUS after the test"});
      repeat (2) @(posedge pclk);
      if (irq !== 1'b0)
        fail($sformatf("%s: irq high after the test", what));
      $display("%0.3f ns: self-test done (%s), DONE read %0.1f ns after the START access", $realtime, what,
               length_ns);
    endtask

    // rst_n falls from two pclk cycles before a test START to the end of its access, then from 0 to 31 clk
    // cycles after it. A refused START leaves MBIST_STATUS at 0; an accepted one ends with STOPPED alone.
    static task automatic core_resets_in_test_start();
      realtime setup_edge;
      real into_cycle;
      int phase;
      int refused;
      logic [31:0] data;
      logic [31:0] status;
      logic error;
      string what;

      refused = 0;
      for (int k = 0; k < 12; k++) begin
        phase = k / 3 - 2;
        into_cycle = 0.05 + (k % 3) * (pclk_period - 0.1) / 2;
        what = $sformatf("core reset %0.2f ns into pclk cycle %0d of a test START", into_cycle, phase);
        @(posedge pclk);
        #(1.0);
        setup_edge = next_pclk_edge($realtime) + 2 * pclk_period;
        fork
          begin
            #(setup_edge - pclk_period + 1.0 - $realtime);
            apb_access(1'b1, MBIST_CTRL, 32'd1 << TEST_START, data, error);
          end
          begin
            #(setup_edge + phase * pclk_period + into_cycle - $realtime);
            core_reset(core_reset_ns);
          end
        join
        if ($isunknown(error))
          fail($sformatf("%s: pslverr %b", what, error));
        after_core_reset(what);
        read_status(status);
        if ((status & FLAGS) !== 0)
          fail($sformatf("%s: STATUS %h, expected no flags", what, status));
        check_register(MBIST_STATUS, error ? 32'd0 : (32'd1 << STOPPED), what);
        refused += error;
        write_register(MBIST_STATUS, TEST_FLAGS);
      end
      $display("%0.3f ns: core resets in a test START access: %0d refused, %0d accepted and stopped", $realtime,
               refused, 12 - refused);

      for (int k = 0; k < 32; k++) begin
        what = $sformatf("core reset %0d clk cycles after a test START", k);
        start_test();
        repeat (k) @(posedge clk);
        #(clk_period * 0.25);
        core_reset(core_reset_ns);
        after_core_reset(what);
        read_status(status);
        if ((status & FLAGS) !== 0)
          fail($sformatf("%s: STATUS %h, expected no flags", what, status));
        check_register(MBIST_STATUS, 32'd1 << STOPPED, what);
        write_register(MBIST_STATUS, 32'd1 << STOPPED);
        check_register(MBIST_STATUS, 0, {what, ", STOPPED written with 1"});
      end
    endtask

    static task automatic test_mbist();
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] kept;
      logic [31:0] written;
      logic error;
      real length;
      realtime released;

      // idle values and accepted writes
      check_register(MBIST_CTRL, 0, "MBIST_CTRL after reset");
      check_register(MBIST_STATUS, 0, "MBIST_STATUS after reset");
      write_register(MBIST_CTRL, 32'hFFFF_FFFE);
      write_register(MBIST_STATUS, 32'hFFFF_FFFF);
      repeat (10) @(posedge pclk);
      check_register(MBIST_CTRL, 0, "MBIST_CTRL after a write with START low");
      check_register(MBIST_STATUS, 0, "MBIST_STATUS after a write of ones while idle");

      // fault-free test with IRQ_EN set
      set_gaps(0, 0, 0);
      cfg_mode = 1'b0;
      cfg_irq = 1'b1;
      kept = ctrl_value(1'b0, 1'b0);
      write_register(CTRL, kept);
      written = ctrl_value(1'b1, 1'b0) ^ (32'd1 << MODE);
      start_test();
      write_register(CTRL, written, 1'b1);
      check_register(MBIST_STATUS, 32'd1 << RUNNING, "MBIST_STATUS after START");
      write_register(MBIST_CTRL, 32'd1 << TEST_START, 1'b1);
      write_register(MBIST_CTRL, 32'h0);
      write_register(MBIST_STATUS, 32'hFFFF_FFFF);
      check_register(MBIST_STATUS, 32'd1 << RUNNING, "MBIST_STATUS after refused and accepted writes");
      check_register(CTRL, kept, "CTRL after a brick START refused while RUNNING");
      check_register(STATUS, 0, "STATUS while a test runs");
      finish_test("fault-free test", 1'b0, length);
      $display("FIGURE mbist_done_ns %0.1f", length);
      $display("FIGURE mbist_start_ns %0.1f", test_start_end);
      $display("FIGURE mbist_end_ns %0.1f", test_start_end + length - 4 * pclk_period);

      // second test over DONE
      start_test();
      check_register(MBIST_STATUS, 32'd1 << RUNNING, "MBIST_STATUS after a START over DONE");
      repeat (2000) @(posedge clk);
      write_register(CTRL, written, 1'b1);
      write_register(MBIST_CTRL, 32'd1 << TEST_START, 1'b1);
      check_register(CTRL, kept, "CTRL after a brick START in mid-test");

      // only BUSY locks the configuration, so the next brick is programmed while the test runs
      prepare_brick(1'b1, 2);
      program_config();
      finish_test("test over an earlier DONE", 1'b0, length);

      // a brick right after a test
      start_brick();
      finish_brick(0, "brick right after a test");

      // test STARTs refused while BUSY
      prepare_brick(1'b0, 2);
      program_config();
      start_brick();
      write_register(MBIST_CTRL, 32'd1 << TEST_START, 1'b1);
      wait (beats_taken > brick_first_beat + 100);
      write_register(MBIST_CTRL, 32'd1 << TEST_START, 1'b1);
      write_register(MBIST_CTRL, 32'h0);
      check_register(MBIST_STATUS, 32'd1 << DONE, "MBIST_STATUS after test STARTs refused while BUSY");
      finish_brick(0, "brick beside refused test STARTs");

      // test and brick back to back
      prepare_brick(1'b1, 1 + $urandom_range(2));
      start_test();
      check_register(MBIST_STATUS, 32'd1 << RUNNING, "MBIST_STATUS after a START right after a brick");
      program_config();
      finish_test("test right after a brick", 1'b0, length);
      start_brick();
      finish_brick(0, "brick right after a test");
      write_register(MBIST_STATUS, 32'd1 << DONE);
      check_register(MBIST_STATUS, 0, "MBIST_STATUS after DONE was written with 1");

      core_resets_in_test_start();
      clean_brick("core resets in a test START");

      // core reset in mid-test. A test restarted after the release would take the SRAMs from the brick or
      // post DONE, so both are watched for a test's length.
      start_test();
      repeat (2500) @(posedge clk);
      #(clk_period * 0.37);
      core_reset(core_reset_ns);
      released = $realtime;
      write_register(MBIST_CTRL, 32'd1 << TEST_START, 1'b1);
      wait_status(CORE_RESET, 1'b0, 2000.0, "core reset in mid-test", status);
      if (status !== 32'd0)
        fail($sformatf("core reset in mid-test: STATUS %h, expected 0", status));
      check_register(MBIST_STATUS, 32'd1 << STOPPED, "core reset in mid-test");
      clean_brick("core reset in mid-test");
      wait_until(released + test_longest_ns() + 10 * pclk_period);
      check_register(MBIST_STATUS, 32'd1 << STOPPED, "core reset in mid-test, a test's length later");

      // APB reset across the done request
      start_test();
      check_register(MBIST_STATUS, 32'd1 << RUNNING, "MBIST_STATUS after a START over STOPPED");
      wait_until(test_start_end + 5128 * clk_period - 100.0);
      apb_reset(2 * clk_period + 220.0);
      apb_access(1'b1, MBIST_CTRL, 32'd1 << TEST_START, data, error);
      if (error !== 1'b1 || data !== 32'd0)
        fail($sformatf("APB reset around the done request: first access gives pslverr %b data %h", error, data));
      forever begin
        read_register(MBIST_STATUS, status);
        if ((status & ~(32'd1 << RUNNING)) !== 32'd0)
          fail($sformatf("APB reset around the done request: MBIST_STATUS %h, expected the result lost",
                         status));
        if (!status[RUNNING])
          break;
        if ($realtime > test_start_end + test_longest_ns() + 4000.0)
          fail("APB reset around the done request: RUNNING never fell");
      end
      repeat (40) @(posedge pclk);
      check_register(MBIST_STATUS, 0, "APB reset around the done request, later");

      // APB reset early in a test
      start_test();
      #(pclk_period * 0.3);
      apb_reset(apb_reset_ns);
      apb_access(1'b1, CTRL, ctrl_value(1'b1, 1'b0), data, error);
      if (error !== 1'b1 || data !== 32'd0)
        fail($sformatf("APB reset early in a test: first access gives pslverr %b data %h", error, data));
      write_register(CTRL, ctrl_value(1'b1, 1'b0), 1'b1);
      check_register(MBIST_STATUS, 32'd1 << RUNNING, "APB reset early in a test");
      check_register(CTRL, 0, "CTRL after brick STARTs refused while RUNNING");
      if (irq !== 1'b0)
        fail("APB reset early in a test: irq high");
      finish_test("APB reset early in a test", 1'b1, length);
      clean_brick("APB reset early in a test");

      // both resets in mid-test
      start_test();
      repeat (1500) @(posedge clk);
      #(clk_period * 0.3);
      fork
        core_reset(core_reset_ns);
        apb_reset(apb_reset_ns);
      join
      after_apb_reset("both resets in mid-test");
      wait_status(CORE_RESET, 1'b0, 2000.0, "both resets in mid-test", status);
      if (status !== 32'd0)
        fail($sformatf("both resets in mid-test: STATUS %h, expected 0", status));
      check_register(MBIST_STATUS, 0, "both resets in mid-test");
      clean_brick("both resets in mid-test");
      wait_until(test_start_end + test_longest_ns() + 10 * pclk_period);
      check_register(MBIST_STATUS, 0, "both resets in mid-test, a test's length later");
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

  // pslverr and prdata while the APB logic is in reset, which ends at the second pclk edge after presetn rises
  always @(posedge pclk) begin
    if (reset_watch && (!presetn || edges_out_of_reset < 2) && (pslverr !== 1'b1 || prdata !== 32'd0))
      bench::fail($sformatf("%s: pslverr %b prdata %h in the reset", reset_case, pslverr, prdata));
    edges_out_of_reset <= !presetn ? 0 : (edges_out_of_reset < 2) ? edges_out_of_reset + 1 : 2;
  end

  // a brick offered across an APB reset stays untaken until software starts it
  always @(posedge clk)
    if (brick_held && (win_tready !== 1'b0 || cmp_tready !== 1'b0))
      bench::fail($sformatf("%s: the offered brick was taken, win_tready %b cmp_tready %b", reset_case,
                            win_tready, cmp_tready));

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
                            "apb_reset", "resets", "registers", "vectors", "mbist"}))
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

  initial begin
    wait (test_started);
    void'($urandom(seed + 6));
    if (test_name == "mbist") begin
      bench::test_mbist();
      test_done = 1'b1;
    end
  end

endmodule

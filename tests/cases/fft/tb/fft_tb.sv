// Testbench of fft_top against a fixed-point reference model
`timescale 1ns/1ps

module fft_tb;

`ifdef FFT_REDUCED
  localparam int LOG2N = 4;
  localparam int WIDTH = 8;
  localparam int TWIDDLE_WIDTH = 8;
`else
  localparam int LOG2N = 10;
  localparam int WIDTH = 10;
  localparam int TWIDDLE_WIDTH = 10;
`endif

  localparam int N = 2 ** LOG2N;
  // Bin 0 of a frame is registered at the outputs this many core edges after
  // the edge that accepts sample N - 2 of the next frame
  localparam int LATENCY = 3 * LOG2N - 1;
  localparam int HISTORY = 4 * N;
  localparam int MAX_VALUE = 2 ** (WIDTH - 1) - 1;
  localparam int MIN_VALUE = -MAX_VALUE - 1;
  localparam int TW_MAX = 2 ** (TWIDDLE_WIDTH - 1) - 1;
  localparam int SLOTS = 16;
  localparam logic [LOG2N-1:0] ALL_SCALED = '1;

  // DUT
  logic clk_pll = 0, clk_ref = 0, clk_sel = 0;
  logic rst_core_n = 0, rst_ctrl_n = 0;
  logic in_valid = 0, in_ready;
  logic [WIDTH-1:0] in_re = '0, in_im = '0;
  logic out_valid, out_first;
  logic [WIDTH-1:0] out_re, out_im;
  logic clk_ctrl, cfg_valid = 0, cfg_ready;
  logic [LOG2N-1:0] cfg_scale = '0;
  logic [15:0] stat_frames;
  logic stat_overflow;

  fft_top dut (.*);

  wire clk_core = clk_sel ? clk_ref : clk_pll;

  real period_ns = 1.0;
  real ref_period_ns = 1.0;
  string test = "stream";
  int seed = 1;
  int passed = 0, failed = 0;
  int cycle = 0;

  function automatic void fail(input string text);
    failed++;
    if (failed <= 20)
      $display("ERROR at %0t: %s", $time, text);
  endfunction

  // Reference model ---------------------------------------------------------

  // The netlist drop rounds half to even in the four stages before the last
  // (those that exist at reduced size). +drop switches the model to it.
  localparam int DROP_FIRST = LOG2N - 5 > 0 ? LOG2N - 5 : 0;
  localparam int DROP_LAST = LOG2N - 2;
  bit drop = 0;

  // Halving of stage s: 0 none, 1 rounding half up, 2 rounding half to even
  function automatic int halving(input int s, input logic [LOG2N-1:0] sched, input bit drop_model);
    if (!sched[s])
      return 0;
    return drop_model && s >= DROP_FIRST && s <= DROP_LAST ? 2 : 1;
  endfunction

  function automatic int shape(input int value, input int halve, inout bit overflow);
    if (halve == 1)
      value = (value + 1) >>> 1;
    else if (halve == 2)
      value = (value + int'(value[1])) >>> 1;
    if (value > MAX_VALUE) begin
      overflow = 1;
      return MAX_VALUE;
    end
    if (value < MIN_VALUE) begin
      overflow = 1;
      return MIN_VALUE;
    end
    return value;
  endfunction

  function automatic int round_away(input real value);
    return value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
  endfunction

  function automatic int clamp_twiddle(input int value);
    return value > TW_MAX ? TW_MAX : value < -TW_MAX ? -TW_MAX : value;
  endfunction

  function automatic int bit_reverse(input int value);
    int result = 0;
    for (int i = 0; i < LOG2N; i++)
      result |= ((value >> i) & 1) << (LOG2N - 1 - i);
    return result;
  endfunction

  // In-place radix-2^2 decimation in frequency with the block's rounding:
  // each radix-2 stage halves with rounding half up (half to even in the
  // drop's stages under +drop) when its schedule bit is set and saturates
  // otherwise, and each twiddle product is rounded half up at
  // TWIDDLE_WIDTH-1 fraction bits and saturated.
  task automatic reference(input int x_re[N], input int x_im[N], input logic [LOG2N-1:0] sched,
                           input bit drop_model, output int y_re[N], output int y_im[N],
                           output bit overflow);
    /* verilator no_inline_task */
    int a_re[N], a_im[N];
    a_re = x_re;
    a_im = x_im;
    overflow = 0;
    for (int g = 0; g < LOG2N / 2; g++) begin
      int m = N >> (2 * g);
      int q = m / 4;
      for (int base = 0; base < N; base += m)
        for (int n = 0; n < q; n++) begin
          int i0 = base + n, i1 = i0 + q, i2 = i0 + 2 * q, i3 = i0 + 3 * q;
          int s_re, s_im, d_re, d_im;
          int h0 = halving(2 * g, sched, drop_model), h1 = halving(2 * g + 1, sched, drop_model);

          // First stage of the pair
          for (int k = 0; k < 2; k++) begin
            int lo = k ? i1 : i0, hi = k ? i3 : i2;
            s_re = shape(a_re[lo] + a_re[hi], h0, overflow);
            s_im = shape(a_im[lo] + a_im[hi], h0, overflow);
            d_re = shape(a_re[lo] - a_re[hi], h0, overflow);
            d_im = shape(a_im[lo] - a_im[hi], h0, overflow);
            a_re[lo] = s_re; a_im[lo] = s_im; a_re[hi] = d_re; a_im[hi] = d_im;
          end

          // Second stage, with -j on the second operand of the upper half
          s_re = shape(a_re[i0] + a_re[i1], h1, overflow);
          s_im = shape(a_im[i0] + a_im[i1], h1, overflow);
          d_re = shape(a_re[i0] - a_re[i1], h1, overflow);
          d_im = shape(a_im[i0] - a_im[i1], h1, overflow);
          a_re[i0] = s_re; a_im[i0] = s_im; a_re[i1] = d_re; a_im[i1] = d_im;
          s_re = shape(a_re[i2] + a_im[i3], h1, overflow);
          s_im = shape(a_im[i2] - a_re[i3], h1, overflow);
          d_re = shape(a_re[i2] - a_im[i3], h1, overflow);
          d_im = shape(a_im[i2] + a_re[i3], h1, overflow);
          a_re[i2] = s_re; a_im[i2] = s_im; a_re[i3] = d_re; a_im[i3] = d_im;
        end

      // Twiddles W_N^e with e = bitreverse2(quarter) * offset * 4^g
      if (g < LOG2N / 2 - 1)
        for (int t = 0; t < N; t++) begin
          int quarter = (t % m) / q;
          int e = ((quarter & 1) * 2 + (quarter >> 1)) * (t % q) * (N / m);
          real angle = 2.0 * 3.14159265358979323846 * e / N;
          longint w_re = clamp_twiddle(round_away($cos(angle) * (TW_MAX + 1)));
          longint w_im = -clamp_twiddle(round_away($sin(angle) * (TW_MAX + 1)));
          longint half = 64'd1 << (TWIDDLE_WIDTH - 2);
          longint p_re = a_re[t] * w_re - a_im[t] * w_im + half;
          longint p_im = a_re[t] * w_im + a_im[t] * w_re + half;
          a_re[t] = shape(int'(p_re >>> (TWIDDLE_WIDTH - 1)), 0, overflow);
          a_im[t] = shape(int'(p_im >>> (TWIDDLE_WIDTH - 1)), 0, overflow);
        end
    end
    for (int k = 0; k < N; k++) begin
      y_re[k] = a_re[bit_reverse(k)];
      y_im[k] = a_im[bit_reverse(k)];
    end
  endtask

  // With every stage halving, the model must stay within BOUND of the exact
  // DFT divided by N. Each stage adds at most half an LSB and each twiddle
  // product sqrt(2)*2^(WIDTH-TWIDDLE_WIDTH) plus half an LSB, taken again
  // times sqrt(2) for the complex error.
  real dft_bound;

  function automatic real dft_error(input int x_re[N], input int x_im[N], input int y_re[N], input int y_im[N]);
    /* verilator no_inline_task */
    real worst = 0.0;
    for (int k = 0; k < N; k++) begin
      real sum_re = 0.0, sum_im = 0.0;
      for (int n = 0; n < N; n++) begin
        real angle = 2.0 * 3.14159265358979323846 * ((n * k) % N) / N;
        real c = $cos(angle), s = $sin(angle);
        sum_re += x_re[n] * c + x_im[n] * s;
        sum_im += x_im[n] * c - x_re[n] * s;
      end
      sum_re = sum_re / N - y_re[k];
      sum_im = sum_im / N - y_im[k];
      if (sum_re > worst || -sum_re > worst) worst = sum_re > 0.0 ? sum_re : -sum_re;
      if (sum_im > worst || -sum_im > worst) worst = sum_im > 0.0 ? sum_im : -sum_im;
    end
    return worst;
  endfunction

  task automatic check_dft(input int x_re[N], input int x_im[N], input int y_re[N], input int y_im[N]);
    real worst = dft_error(x_re, x_im, y_re, y_im);
    if (worst > dft_bound)
      fail($sformatf("model is %f LSB from the exact DFT, bound %f", worst, dft_bound));
    else
      passed++;
  endtask

  // Expected frames, pushed by the source and taken by the output monitor
  int expect_re[SLOTS][N];
  int expect_im[SLOTS][N];
  bit expect_flush[SLOTS];
  int head = 0, tail = 0;
  int frames_checked = 0, frames_dropped = 0, data_frames_sent = 0;
  bit overflow_expected = 0;

  // Control side ------------------------------------------------------------

  bit ctrl_write_request = 0, ctrl_release_request = 0;
  logic [LOG2N-1:0] ctrl_write_value;
  int ctrl_write_edge = -1;
  bit ctrl_write_done = 0;
  bit ctrl_running_seen = 0;
  bit ctrl_write_driven = 0;
  int write_cycle = 0;
  int ctrl_release_edges = -1;
  int ctrl_release_cycle = -1;
  int ctrl_assert_edge = -1;
  int frames_since_release = 0;

  // A release and a write are carried out at a falling edge of the divided
  // clock, and the write is accepted at the next rising edge. A write with
  // ctrl_write_edge set is offered for that edge only.
  always @(negedge clk_ctrl) begin
    ctrl_write_driven = 0;
    cfg_valid <= 0;
    if (ctrl_release_request) begin
      rst_ctrl_n = 1;
      ctrl_release_request = 0;
      ctrl_release_edges = 0;
      ctrl_release_cycle = cycle;
    end
    #1ps;
    if (!rst_ctrl_n && cfg_ready)
      fail("cfg_ready high in control reset");

    // cfg_ready rises on the second clk_ctrl edge after the release
    if (ctrl_release_edges >= 0) begin
      if (cfg_ready != (ctrl_release_edges >= 2))
        fail($sformatf("cfg_ready %0d after %0d clk_ctrl edges from release", cfg_ready, ctrl_release_edges));
      ctrl_release_edges = cfg_ready ? -1 : ctrl_release_edges + 1;
    end
    ctrl_running_seen = cfg_ready;
    if (!cfg_ready)
      frames_since_release = 0;
    if (!cfg_ready) begin
      // Writes offered in reset must be ignored
      cfg_valid <= 1;
      cfg_scale <= LOG2N'($urandom);
    end else if (ctrl_write_request && (ctrl_write_edge < 0 || ctrl_write_edge == cycle + 1)) begin
      cfg_valid <= 1;
      cfg_scale <= ctrl_write_value;
      ctrl_write_driven = 1;
    end
  end

  // The assertion is made at a falling core edge, so R is the next core edge
  always @(negedge clk_core)
    if (ctrl_assert_edge == cycle + 1) begin
      rst_ctrl_n = 0;
      ctrl_assert_edge = -1;
    end

  always @(negedge rst_ctrl_n) begin
    #1ps;
    if (cfg_ready)
      fail("cfg_ready still high after rst_ctrl_n fell");
  end

  // Control domain model, stepped at every core edge with the values from
  // before the edge. u_sync_run takes the control run signal on the core
  // clock, and the core takes the schedule register only while its output
  // is high. The clk_ctrl registers run after the core registers of the same
  // edge in zero-delay simulation, so they see u_sync_run's new value.
  bit [1:0] ctrl_sync = 0, run_sync = 0;
  logic [LOG2N-1:0] sched_register = ALL_SCALED;
  logic [LOG2N-1:0] write_value_q = '0;
  bit write_valid_q = 0;
  int ctrl_reset_cycle = -1;

  // Schedule that a frame taking it at an edge gets, by edge
  logic [LOG2N-1:0] take_log [HISTORY];

  task automatic control_edge();
    bit ctrl_run;
    take_log[cycle % HISTORY] = run_sync[1] ? sched_register : ALL_SCALED;
    if (!rst_ctrl_n)
      ctrl_sync = 0;
    ctrl_run = ctrl_sync[1];
    if (cfg_ready != ctrl_run)
      fail($sformatf("cfg_ready %0d, model %0d", cfg_ready, ctrl_run));
    if (run_sync[0] && !ctrl_run)
      ctrl_reset_cycle = cycle;
    run_sync = {run_sync[0], ctrl_run};

    // clk_ctrl still holds its value from before the edge
    if (!clk_ctrl) begin
      if (!run_sync[1])
        sched_register = ALL_SCALED;
      else if (write_valid_q)
        sched_register = write_value_q;
      write_valid_q = cfg_valid && ctrl_run;
      write_value_q = cfg_scale;
      if (write_valid_q && ctrl_write_driven) begin
        write_cycle = cycle;
        ctrl_write_request = 0;
        ctrl_write_done = 1;
      end
      ctrl_sync = rst_ctrl_n ? {ctrl_sync[0], 1'b1} : 2'b00;
    end
  endtask

  // The schedule register against the model, from the edge where power-up
  // values have settled, reported where it first differs
  bit register_wrong = 0;

  always @(negedge clk_core) begin
    if (cycle >= 4 && dut.scale_q !== sched_register && !register_wrong)
      fail($sformatf("schedule register %b, model %b", dut.scale_q, sched_register));
    register_wrong = cycle >= 4 && dut.scale_q !== sched_register;
  end

  task automatic write_schedule(input logic [LOG2N-1:0] value);
    ctrl_write_value = value;
    ctrl_write_done = 0;
    ctrl_write_request = 1;
    wait (ctrl_write_done);
    @(negedge clk_core);
  endtask

  // Output monitor ----------------------------------------------------------

  int got_re[N], got_im[N];
  int out_count = 0;
  int quiet_cycles = 0;
  int edges_in_reset = 0;

  always @(posedge clk_core)
    edges_in_reset <= rst_core_n ? 0 : edges_in_reset + 1;

  // The edge that accepted each sample since the last core reset. Inputs are
  // driven at falling edges, and in_ready is a register, so both still hold
  // their values from before the edge here.
  int accepted = 0;
  int accept_cycle[HISTORY];
  int frames_out = 0;
  int take_check_cycle = -1;
  bit take_check_due = 0;

  always @(posedge clk_core) begin
    cycle++;
    take_check_due = take_check_cycle == cycle && in_ready;
    if (!rst_core_n) begin
      accepted = 0;
      if (in_ready)
        fail("in_ready high at a core edge in reset");
    end else if (in_valid && in_ready) begin
      accept_cycle[accepted % HISTORY] = cycle;
      if (accepted % N == 0)
        take_check_cycle = cycle + 1;
      accepted++;
    end
    control_edge();
  end

  // Stage 0 takes the schedule of each frame at the edge after sample 0
  always @(negedge clk_core)
    if (take_check_due) begin
      if (dut.u_core.g_stage[0].frame_scale !== take_log[cycle % HISTORY])
        fail($sformatf("stage 0 took schedule %b at edge %0d, model %b",
                       dut.u_core.g_stage[0].frame_scale, cycle, take_log[cycle % HISTORY]));
      take_check_due = 0;
    end

  task automatic check_latency();
    int sample = frames_out * N + 2 * N - 2;
    if (sample >= accepted)
      fail($sformatf("bin 0 of frame %0d before sample %0d was accepted", frames_out, sample));
    else if (cycle != accept_cycle[sample % HISTORY] + LATENCY)
      fail($sformatf("bin 0 of frame %0d at edge %0d, %0d edges after sample %0d, expected %0d",
                     frames_out, cycle, cycle - accept_cycle[sample % HISTORY], sample, LATENCY));
    else
      passed++;
  endtask

  bit core_reset_seen = 0, core_reset_seen_last = 0;

  // The source asserts rst_core_n at a falling edge too, so the outputs are
  // taken as in reset only from the first core edge in reset. A last bin
  // registered at the edge before the assertion is still checked and counted.
  always @(negedge clk_core) begin
    quiet_cycles = out_valid ? 0 : quiet_cycles + 1;
    core_reset_seen = !rst_core_n && core_reset_seen_last;
    core_reset_seen_last = !rst_core_n;
    if (core_reset_seen && in_ready)
      fail("in_ready high in core reset");
    if (edges_in_reset > 0) begin
      if (out_valid)
        fail("out_valid high in core reset");
      out_count = 0;
      frames_out = 0;
      for (int i = head; i < tail; i++)
        if (!expect_flush[i % SLOTS])
          frames_dropped++;
      head = tail;
    end else if (out_valid) begin
      if (out_first != (out_count == 0))
        fail($sformatf("out_first %0d at bin %0d", out_first, out_count));
      if (out_count == 0) begin
        check_latency();
        frames_out++;
      end
      got_re[out_count] = $signed(out_re);
      got_im[out_count] = $signed(out_im);
      out_count++;
      if (out_count == N) begin
        int errors;
        errors = 0;
        out_count = 0;
        if (head == tail)
          fail("output frame with none expected");
        else begin
          int slot;
          slot = head % SLOTS;
          for (int k = 0; k < N; k++)
            if (got_re[k] != expect_re[slot][k] || got_im[k] != expect_im[slot][k]) begin
              if (errors < 4)
                $display("  bin %0d: got %0d %0d, expected %0d %0d", k, got_re[k], got_im[k],
                         expect_re[slot][k], expect_im[slot][k]);
              errors++;
            end
          if (errors != 0)
            fail($sformatf("frame %0d: %0d bins differ", head, errors));
          else
            passed++;
          if (!expect_flush[slot])
            frames_checked++;
          head++;
        end
        if (ctrl_running_seen)
          frames_since_release++;
      end
    end else if (out_count != 0)
      fail("gap inside an output frame");
  end

  // Source ------------------------------------------------------------------

  int gap_percent = 25;
  int frame_re[N], frame_im[N];
  int sample_index = 0;
  int frame_start_cycle = 0, frame_take_cycle = 0;
  logic [LOG2N-1:0] frame_sched;

  function automatic void make_frame(input int amplitude);
    for (int n = 0; n < N; n++) begin
      frame_re[n] = int'($urandom % (2 * amplitude + 1)) - amplitude;
      frame_im[n] = int'($urandom % (2 * amplitude + 1)) - amplitude;
      if (frame_re[n] < MIN_VALUE) frame_re[n] = MIN_VALUE;
      if (frame_im[n] < MIN_VALUE) frame_im[n] = MIN_VALUE;
      if (frame_re[n] > MAX_VALUE) frame_re[n] = MAX_VALUE;
      if (frame_im[n] > MAX_VALUE) frame_im[n] = MAX_VALUE;
    end
  endfunction

  // Offers junk while in_ready is low, as a source that ignores it would
  task automatic offer_junk();
    in_valid = 1;
    in_re = WIDTH'($urandom);
    in_im = WIDTH'($urandom);
  endtask

  // in_ready rises on the second core edge after the release of rst_core_n,
  // which happens at a falling edge. Junk is offered until then.
  task automatic release_core();
    rst_core_n = 1;
    for (int c = 0; c < 2; c++) begin
      if (in_ready)
        fail($sformatf("in_ready high %0d core edges after reset release", c));
      offer_junk();
      @(negedge clk_core);
    end
    if (!in_ready)
      fail("in_ready low two core edges after reset release");
  endtask

  // Sends frame_re/frame_im with random gaps, the first sample at once if
  // start_now is set. With reset_at set, a core reset is asserted before that
  // sample, the frame is started again after the release, and its first
  // sample goes in the first cycle with in_ready high. The core takes the
  // schedule at the edge after the one that accepts sample 0.
  task automatic send_frame(input bit flush, input int reset_at = -1, input bit start_now = 0);
    logic [LOG2N-1:0] sched;
    bit send_now = start_now;
    sample_index = 0;
    while (sample_index < N) begin
      @(negedge clk_core);
      if (sample_index == reset_at) begin
        rst_core_n = 0;
        #1ps;
        if (in_ready)
          fail("in_ready still high after rst_core_n fell");
        for (int c = 0; c < 5; c++) begin
          offer_junk();
          @(negedge clk_core);
        end
        release_core();
        sample_index = 0;
        reset_at = -1;
        send_now = 1;
      end
      if (!in_ready)
        offer_junk();
      else if (send_now || $urandom % 100 >= gap_percent) begin
        if (sample_index == 0)
          frame_start_cycle = cycle + 1;
        in_valid = 1;
        in_re = WIDTH'(frame_re[sample_index]);
        in_im = WIDTH'(frame_im[sample_index]);
        sample_index++;
        send_now = 0;
      end else begin
        in_valid = 0;
        in_re = WIDTH'($urandom);
        in_im = WIDTH'($urandom);
      end
    end
    @(negedge clk_core);
    in_valid = 0;
    frame_take_cycle = frame_start_cycle + 1;
    if (cycle - frame_take_cycle >= HISTORY)
      fail("frame took longer to send than the schedule log holds");
    sched = take_log[frame_take_cycle % HISTORY];
    frame_sched = sched;
    begin
      int slot = tail % SLOTS;
      int y_re[N], y_im[N];
      bit overflow;
      reference(frame_re, frame_im, sched, drop, y_re, y_im, overflow);
      expect_re[slot] = y_re;
      expect_im[slot] = y_im;
      expect_flush[slot] = flush;
      tail++;
      overflow_expected |= overflow;
      if (!flush) begin
        data_frames_sent++;
        if (sched == ALL_SCALED && !overflow)
          check_dft(frame_re, frame_im, y_re, y_im);
      end
    end
  endtask

  task automatic send_data(input int amplitude, input int reset_at = -1, input bit start_now = 0);
    make_frame(amplitude);
    send_frame(0, reset_at, start_now);
  endtask

  // Zero frames push the last data frame through the pipeline
  task automatic flush_pipeline();
    make_frame(0);
    send_frame(1);
    send_frame(1);
    repeat (N + 50) @(negedge clk_core);
  endtask

  // No frame has ended in the last 8 cycles, and none can end in the next N
  task automatic wait_quiet();
    while (quiet_cycles < 8)
      @(negedge clk_core);
  endtask

  task automatic check_status(input bit overflow);
    wait_quiet();
    repeat (8) @(negedge clk_core);
    if (stat_frames != 16'(frames_since_release))
      fail($sformatf("stat_frames %0d, expected %0d", stat_frames, frames_since_release));
    else
      passed++;
    if (stat_overflow != overflow)
      fail($sformatf("stat_overflow %0d, expected %0d", stat_overflow, overflow));
    else
      passed++;
  endtask

  // Tests -------------------------------------------------------------------

  // Amplitude that no schedule with this many unhalved stages can saturate
  function automatic int safe_amplitude(input int unhalved);
    return (MAX_VALUE * 6 / 10) >> unhalved;
  endfunction

  task automatic test_stream();
    for (int f = 0; f < 5; f++)
      send_data(safe_amplitude(0));
    flush_pipeline();
  endtask

  task automatic test_schedule();
    logic [LOG2N-1:0] sched = ALL_SCALED;
    sched[0] = 0;
    sched[LOG2N-1] = 0;
    write_schedule(sched);
    send_data(safe_amplitude(2));
    send_data(safe_amplitude(2));
    for (int s = 0; s < LOG2N; s += 2)
      sched[s] = 0;
    write_schedule(sched);
    send_data(MAX_VALUE);
    write_schedule('0);
    send_data(MAX_VALUE);
    send_data(safe_amplitude(LOG2N));
    write_schedule(ALL_SCALED);
    send_data(MAX_VALUE + 1);

    // Frames that start on either side of the edge from which a write applies
    sched = ALL_SCALED;
    sched[0] = 0;
    for (int offset = -1; offset <= 3; offset++)
      cross_frame(offset % 2 == 0 ? ALL_SCALED : sched, offset, safe_amplitude(1));
    flush_pipeline();
  endtask

  // Sends a frame whose sample 0 is accepted offset core edges after the
  // clk_ctrl edge that accepts a write of value. The frame must keep the old
  // schedule up to offset 1 and take the new one from offset 2 on.
  task automatic cross_frame(input logic [LOG2N-1:0] value, input int offset, input int amplitude);
    logic [LOG2N-1:0] old_value = sched_register;
    logic [LOG2N-1:0] wanted = offset >= 2 ? value : old_value;

    // With clk_ctrl low at this falling edge it rises at the next core edge,
    // the driver offers the write at the one after, and the write is
    // accepted at the third. send_frame sends sample 0 at its first falling
    // edge.
    do
      @(negedge clk_core);
    while (clk_ctrl);
    ctrl_write_value = value;
    ctrl_write_done = 0;
    ctrl_write_request = 1;
    repeat (offset + 1)
      @(negedge clk_core);
    send_data(amplitude, -1, 1);
    wait (ctrl_write_done);
    if (frame_start_cycle - write_cycle != offset)
      fail($sformatf("sample 0 accepted %0d core edges after the write, meant %0d",
                     frame_start_cycle - write_cycle, offset));
    else if (frame_sched != wanted)
      fail($sformatf("frame %0d core edges after a write of %b has schedule %b, expected %b",
                     offset, value, frame_sched, wanted));
    else
      passed++;
  endtask

  task automatic test_core_reset();
    logic [LOG2N-1:0] sched = ALL_SCALED;
    sched[1] = 0;
    write_schedule(sched);
    send_data(safe_amplitude(1));
    send_data(safe_amplitude(1));
    send_data(safe_amplitude(1), N / 3);
    for (int f = 0; f < 3; f++)
      send_data(safe_amplitude(1));
    send_data(safe_amplitude(1), 2);
    for (int f = 0; f < 3; f++)
      send_data(safe_amplitude(1));
    flush_pipeline();
  endtask

  function automatic bit same_output(input int a_re[N], input int a_im[N], input int b_re[N], input int b_im[N]);
    for (int k = 0; k < N; k++)
      if (a_re[k] != b_re[k] || a_im[k] != b_im[k])
        return 0;
    return 1;
  endfunction

  // Makes a frame whose output under wanted differs from its output under
  // every other schedule that takes each bit from first, second or the
  // reset value, so that a frame with wrong or mixed bits cannot pass
  task automatic make_telling_frame(input int amplitude, input logic [LOG2N-1:0] wanted,
                                    input logic [LOG2N-1:0] first, input logic [LOG2N-1:0] second);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int want_re[N], want_im[N];
      bit overflow, apart = 1;
      make_frame(amplitude);
      reference(frame_re, frame_im, wanted, drop, want_re, want_im, overflow);
      for (int value = 0; value < 2 ** LOG2N && apart; value++) begin
        logic [LOG2N-1:0] sched = LOG2N'(value);
        if (sched != wanted && (~sched & first & second) == '0) begin
          int y_re[N], y_im[N];
          reference(frame_re, frame_im, sched, drop, y_re, y_im, overflow);
          apart = !same_output(want_re, want_im, y_re, y_im);
        end
      end
      if (apart)
        return;
    end
    fail($sformatf("no frame tells schedule %b apart", wanted));
  endtask

  // One control reset, with a frame that takes its schedule at edge
  // R + offset. A write of new_sched is accepted 2 + phase core edges before
  // R. With phase 0, R is the clk_ctrl edge at which the write reaches the
  // register, so a frame at R keeps old_sched and one at R + 1 takes the
  // write. With phase 1 the write is in the register a cycle before R.
  task automatic reset_event(input int phase, input int offset, input logic [LOG2N-1:0] old_sched,
                             input logic [LOG2N-1:0] new_sched);
    logic [LOG2N-1:0] wanted;
    int amplitude = safe_amplitude(2);
    int write_edge, reset_edge, first_edge;

    if (offset >= 2)
      wanted = ALL_SCALED;
    else if (phase == 1 || offset == 1)
      wanted = new_sched;
    else
      wanted = old_sched;
    repeat (3)
      @(negedge clk_core);
    if (sched_register != old_sched)
      fail($sformatf("schedule register %b before the reset, meant %b", sched_register, old_sched));
    make_telling_frame(amplitude, wanted, old_sched, new_sched);

    // clk_ctrl high at this falling edge means that it rose at this core edge
    @(negedge clk_core);
    write_edge = cycle + (clk_ctrl ? 4 : 3);
    reset_edge = write_edge + 2 + phase;
    first_edge = reset_edge + offset - 1;
    ctrl_write_value = new_sched;
    ctrl_write_edge = write_edge;
    ctrl_write_done = 0;
    ctrl_write_request = 1;
    ctrl_assert_edge = reset_edge;
    while (cycle + 2 < first_edge)
      @(negedge clk_core);
    send_frame(0, -1, 1);
    ctrl_write_request = 0;
    ctrl_write_edge = -1;
    overflow_expected = 0;
    if (!ctrl_write_done || write_cycle != write_edge || ctrl_reset_cycle != reset_edge
        || frame_start_cycle != first_edge)
      fail($sformatf("write at edge %0d, R %0d and sample 0 at %0d, meant %0d, %0d and %0d",
                     write_cycle, ctrl_reset_cycle, frame_start_cycle, write_edge, reset_edge, first_edge));
    else if (frame_sched != wanted)
      fail($sformatf("frame taking its schedule at R + %0d, phase %0d, has %b, expected %b",
                     offset, phase, frame_sched, wanted));
    else
      passed++;

    // A frame well inside the reset
    send_data(amplitude);
    if (frame_sched != ALL_SCALED)
      fail($sformatf("frame inside the control reset has schedule %b", frame_sched));
    else
      passed++;

    // Release at a quiet point of the output, with a write of old_sched
    // offered from the first cycle with cfg_ready high. cfg_ready rises at
    // the second clk_ctrl edge after the release, so the write is accepted
    // five core edges after it. The frame that follows takes its schedule
    // two or three edges after the write, so it gets the register's reset
    // value or the write.
    wanted = offset % 2 ? old_sched : ALL_SCALED;
    make_telling_frame(amplitude, wanted, old_sched, ALL_SCALED);
    wait_quiet();
    ctrl_write_value = old_sched;
    ctrl_write_done = 0;
    ctrl_write_request = 1;
    ctrl_release_request = 1;
    wait (!ctrl_release_request);
    @(negedge clk_core);
    write_edge = ctrl_release_cycle + 5;
    first_edge = write_edge + 1 + offset % 2;
    while (cycle + 2 < first_edge)
      @(negedge clk_core);
    send_frame(0, -1, 1);
    if (!ctrl_write_done || write_cycle != write_edge || frame_start_cycle != first_edge)
      fail($sformatf("first write at edge %0d and sample 0 at %0d, meant %0d and %0d",
                     write_cycle, frame_start_cycle, write_edge, first_edge));
    else if (frame_sched != wanted)
      fail($sformatf("frame %0d edges after the first write has schedule %b, expected %b",
                     first_edge - write_edge, frame_sched, wanted));
    else
      passed++;
    check_status(0);
  endtask

  task automatic test_ctrl_reset();
    logic [LOG2N-1:0] old_sched = ALL_SCALED, new_sched = ALL_SCALED;

    // Saturate first so that the reset has a flag to clear
    write_schedule('0);
    send_data(MAX_VALUE);
    write_schedule(ALL_SCALED);
    send_data(safe_amplitude(0));
    send_data(safe_amplitude(0));
    check_status(1);

    // Each schedule leaves two stages unhalved, and not the same two, so
    // that it differs from the other and from the reset value. Wider gaps
    // leave quiet spells at the output even with short frames.
    old_sched[0] = 0;
    old_sched[2] = 0;
    new_sched[1] = 0;
    new_sched[3] = 0;
    gap_percent = 50;
    write_schedule(old_sched);
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset < 4; offset++)
        reset_event(phase, offset, old_sched, new_sched);
    flush_pipeline();
  endtask

  // Clocks, watchdog and sequence ---------------------------------------------

  initial begin
    real half, ref_half;
    void'($value$plusargs("period_ns=%f", period_ns));
    ref_period_ns = period_ns;
    void'($value$plusargs("ref_period_ns=%f", ref_period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_sel=%d", clk_sel));
    void'($value$plusargs("gap=%d", gap_percent));
    drop = $test$plusargs("drop");
    void'($urandom(seed));
    half = period_ns / 2.0;
    ref_half = ref_period_ns / 2.0;
    fork
      forever #(half * 1ns) clk_pll = !clk_pll;
      begin
        #(ref_half * 0.6ns);
        forever #(ref_half * 1ns) clk_ref = !clk_ref;
      end
    join_none
  end

  initial begin
    // Wait for the plusargs to be read
    #1ps;
    #(20.0 * (8 * N + 4000) * (period_ns > ref_period_ns ? period_ns : ref_period_ns) * 1ns);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    dft_bound = 1.4143 * (0.5 * LOG2N + (LOG2N / 2 - 1) * (1.4143 * 2.0 ** (WIDTH - TWIDDLE_WIDTH) + 0.5));

    repeat (4) begin
      offer_junk();
      @(negedge clk_core);
    end
    ctrl_release_request = 1;
    release_core();
    in_valid = 0;
    wait (cfg_ready);
    @(negedge clk_core);

    case (test)
      "stream":     test_stream();
      "schedule":   test_schedule();
      "core_reset": test_core_reset();
      "ctrl_reset": test_ctrl_reset();
      default:      fail({"unknown test ", test});
    endcase

    check_status(overflow_expected);
    if (frames_checked + frames_dropped != data_frames_sent || frames_checked < 4)
      fail($sformatf("%0d data frames checked and %0d dropped of %0d sent",
                     frames_checked, frames_dropped, data_frames_sent));
    else
      passed++;
    if (drop)
      $display("drop model, stages %0d to %0d rounding half to even", DROP_FIRST, DROP_LAST);
    $display("test %s, seed %0d, period %0.3f ns, clk_sel %0d: %0d passed, %0d failed",
             test, seed, period_ns, clk_sel, passed, failed);
    $display("%s", failed == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule

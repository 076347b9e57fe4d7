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

  logic [LOG2N-1:0] sched_model = '1;
  bit ctrl_write_request = 0, ctrl_reset_request = 0, ctrl_release_request = 0;
  logic [LOG2N-1:0] ctrl_write_value;
  bit ctrl_write_done = 0;
  bit ctrl_running_seen = 0;
  bit ctrl_write_driven = 0;
  bit write_taken = 0;
  logic [LOG2N-1:0] taken_value;
  int write_cycle = 0;
  int ctrl_release_edges = -1;
  int frames_since_release = 0;

  // Requests are carried out at a falling edge of the divided clock. A write
  // is accepted at the next rising edge and reaches the schedule register at
  // the one after, where the model follows the register.
  always @(negedge clk_ctrl) begin
    ctrl_write_driven = 0;
    cfg_valid <= 0;
    if (ctrl_reset_request) begin
      rst_ctrl_n = 0;
      ctrl_reset_request = 0;
    end else if (ctrl_release_request) begin
      rst_ctrl_n = 1;
      ctrl_release_request = 0;
      ctrl_release_edges = 0;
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
    end else if (ctrl_write_request && cfg_ready) begin
      cfg_valid <= 1;
      cfg_scale <= ctrl_write_value;
      ctrl_write_driven = 1;
    end
  end

  always @(posedge clk_ctrl) begin
    if (!ctrl_running_seen) begin
      sched_model = '1;
      write_taken = 0;
    end else begin
      if (write_taken)
        sched_model = taken_value;
      write_taken = 0;
      if (ctrl_write_driven) begin
        taken_value = ctrl_write_value;
        write_taken = 1;
        write_cycle = cycle;
        ctrl_write_request = 0;
        ctrl_write_done = 1;
      end
    end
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

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      accepted = 0;
      if (in_ready)
        fail("in_ready high at a core edge in reset");
    end else if (in_valid && in_ready) begin
      accept_cycle[accepted % HISTORY] = cycle;
      accepted++;
    end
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

  always @(negedge clk_core) begin
    quiet_cycles = out_valid ? 0 : quiet_cycles + 1;
    core_reset_seen = !rst_core_n && core_reset_seen_last;
    core_reset_seen_last = !rst_core_n;
    if (!rst_core_n) begin
      if (core_reset_seen && in_ready)
        fail("in_ready high in core reset");
      if (edges_in_reset > 0 && out_valid)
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
  int frame_start_cycle = 0;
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
  // schedule register at the edge after the one that accepts sample 0, so
  // the frame's schedule is read from the model once that edge has passed.
  task automatic send_frame(input bit flush, input int reset_at = -1, input bit start_now = 0);
    logic [LOG2N-1:0] sched;
    bit send_now = start_now;
    bit first_sent = 0;
    sample_index = 0;
    while (sample_index < N) begin
      @(negedge clk_core);
      if (first_sent)
        sched = sched_model;
      first_sent = 0;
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
        if (sample_index == 0) begin
          first_sent = 1;
          frame_start_cycle = cycle + 1;
        end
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
    logic [LOG2N-1:0] old_value = sched_model;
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

  // Waits until the source is in the middle half of a frame and the output
  // is quiet
  task automatic wait_mid_frame();
    while (sample_index < N / 4 || sample_index > 3 * N / 4 || quiet_cycles < 8)
      @(negedge clk_core);
  endtask

  task automatic test_ctrl_reset();
    logic [LOG2N-1:0] sched = ALL_SCALED;

    // Saturate first so that the reset has a flag to clear
    write_schedule('0);
    send_data(MAX_VALUE);
    write_schedule(ALL_SCALED);
    send_data(safe_amplitude(0));
    send_data(safe_amplitude(0));
    check_status(1);

    // Reset in mid-stream, held across a frame start, and a write in the
    // first cycle after it ends. Wider gaps leave quiet spells at the output
    // even with short frames.
    sched[0] = 0;
    gap_percent = 50;
    fork
      begin
        send_data(safe_amplitude(1));
        send_data(safe_amplitude(1));
        send_data(safe_amplitude(1));
        send_data(safe_amplitude(1));
      end
      begin
        wait_mid_frame();
        ctrl_reset_request = 1;
        wait (sample_index < N / 4);
        wait_mid_frame();
        ctrl_write_value = sched;
        ctrl_write_done = 0;
        ctrl_write_request = 1;
        ctrl_release_request = 1;
        wait (ctrl_write_done);
      end
    join
    overflow_expected = 0;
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

// Testbench of fec_top against a bit-exact model of the decoder
`timescale 1ns/1ps

// State of the divider flop in the cell model, set at time zero by +divider
`ifndef FEC_DIVIDER_STATE
`define FEC_DIVIDER_STATE dut.u_clkdiv.u_flop.IQ
`endif

module fec_tb;

`ifdef FEC_REDUCED
  localparam int Z = 4;
`else
  localparam int Z = 32;
`endif

  localparam int LAYERS = 8;
  localparam int COLUMNS = 24;
  localparam int INFO_COLUMNS = 16;
  localparam int DEGREE = 8;
  localparam int N = COLUMNS * Z;
  localparam int BEATS = N / 4;
  localparam int ITERATION_CYCLES = 168;
  localparam int SLOTS = 8;
  localparam int SERIALS = 1024;
  localparam int MAX_EDGES = 400000;
  localparam real PI = 3.14159265358979323846;

  // Configuration register fields {max iterations - 1, offset, early stop}
  localparam logic [7:0] RESET_CONFIG = {4'd7, 3'd1, 1'b1};

  // DUT
  logic clk_pll = 0, clk_ref = 0, clk_sel = 0;
  logic rst_core_n = 0, rst_ctrl_n = 0;
  logic in_valid = 0, in_ready;
  logic [23:0] in_llr = '0;
  logic out_valid, out_first, out_last, out_fail;
  logic [Z-1:0] out_bits;
  logic [4:0] out_iterations;
  logic clk_ctrl, cfg_valid = 0, cfg_ready;
  logic [3:0] cfg_max_iterations = '0;
  logic [2:0] cfg_offset = '0;
  logic cfg_early_stop = 0;
  logic [15:0] stat_frames, stat_failed;

  fec_top dut (.*);

  wire clk_core = clk_sel ? clk_ref : clk_pll;

  real period_ns = 10.0;
  real ref_period_ns = 10.0;
  string test = "stream";
  int seed = 1;
  int divider = 0;
  int gap_percent = 25;
  int passed = 0, failed = 0;

  function automatic void fail(input string text);
    failed++;
    if (failed <= 30)
      $display("ERROR at edge %0d: %s", edge_count, text);
  endfunction

  // Base matrix ---------------------------------------------------------------

  // Shifts at Z = 32, -1 for a zero block
  localparam int BASE [LAYERS][COLUMNS] = '{
    '{30, -1, 11, 14, -1,  0, -1, -1,  5, -1, -1, -1, 18, -1, 11, -1,  0, -1, -1, -1, -1, -1, -1, -1},
    '{ 4, -1, -1, -1, 10, -1, -1,  0, 28, -1,  8, -1, -1, -1,  4, -1,  0,  0, -1, -1, -1, -1, -1, -1},
    '{10, -1, -1,  8, -1, -1, -1, 17, -1,  7, -1, -1, 25, -1, -1,  2, -1,  0,  0, -1, -1, -1, -1, -1},
    '{-1, 30, -1, 20, -1, -1, 10, -1, -1, -1, 24, 20, -1,  8, -1, -1, -1, -1,  0,  0, -1, -1, -1, -1},
    '{-1, 29, -1, -1, 12, -1, 29, -1, -1,  3, -1, -1, 18, -1, 31, -1, -1, -1, -1,  0,  0, -1, -1, -1},
    '{30, -1, -1, -1, -1, 28, -1, 27, -1, 30, -1,  9, -1, -1, -1, 31, -1, -1, -1, -1,  0,  0, -1, -1},
    '{-1, -1, 29, -1, 31, -1, 13, -1, -1, -1, 26, -1, -1,  4, -1,  2, -1, -1, -1, -1, -1,  0,  0, -1},
    '{-1, 29, 27, -1, -1, 30, -1, -1,  1, -1, -1, 17, -1,  9, -1, -1, -1, -1, -1, -1, -1, -1,  0,  0}};

  int block_column [LAYERS][DEGREE];
  int block_shift [LAYERS][DEGREE];

  task automatic build_matrix();
    for (int l = 0; l < LAYERS; l++) begin
      int k = 0;
      for (int j = 0; j < COLUMNS; j++)
        if (BASE[l][j] >= 0) begin
          if (k < DEGREE) begin
            block_column[l][k] = j;
            block_shift[l][k] = BASE[l][j] % Z;
          end
          k++;
        end
      if (k != DEGREE)
        fail($sformatf("layer %0d of the base matrix has %0d blocks", l, k));
    end
  endtask

  // Model ---------------------------------------------------------------------

  bit code_bits [N];

  // Parity by accumulation over the staircase, then every check verified
  task automatic make_codeword();
    bit parity [Z];
    bit sum [Z];
    for (int n = 0; n < INFO_COLUMNS * Z; n++)
      code_bits[n] = 1'($urandom);
    for (int r = 0; r < Z; r++)
      parity[r] = 0;
    for (int l = 0; l < LAYERS; l++) begin
      for (int r = 0; r < Z; r++)
        sum[r] = 0;
      for (int k = 0; k < DEGREE; k++)
        if (block_column[l][k] < INFO_COLUMNS)
          for (int r = 0; r < Z; r++)
            sum[r] ^= code_bits[block_column[l][k] * Z + (r + block_shift[l][k]) % Z];
      for (int r = 0; r < Z; r++) begin
        parity[r] ^= sum[r];
        code_bits[(INFO_COLUMNS + l) * Z + r] = parity[r];
      end
    end

    for (int l = 0; l < LAYERS; l++)
      for (int r = 0; r < Z; r++) begin
        bit check = 0;
        for (int k = 0; k < DEGREE; k++)
          check ^= code_bits[block_column[l][k] * Z + (r + block_shift[l][k]) % Z];
        if (check)
          fail($sformatf("encoder: check %0d of layer %0d fails", r, l));
      end
  endtask

  // Saturations the model has met
  bit seen_t_high, seen_t_low, seen_app_high, seen_app_low, seen_clip, seen_cut;

  function automatic int saturate(input int value);
    return value > 127 ? 127 : value < -127 ? -127 : value;
  endfunction

  int node_t [DEGREE];
  int node_message [DEGREE];

  // New messages of one check from node_t into node_message
  function automatic void check_node(input int beta);
    int magnitude [DEGREE];
    int min1 = 32, min2 = 32, index = 0;
    int min1_cut, min2_cut;
    bit parity = 0;
    for (int k = 0; k < DEGREE; k++) begin
      magnitude[k] = node_t[k] < 0 ? -node_t[k] : node_t[k];
      if (magnitude[k] > 31) begin
        magnitude[k] = 31;
        seen_clip = 1;
      end
      parity ^= node_t[k] < 0;
      if (magnitude[k] < min1) begin
        min2 = min1;
        min1 = magnitude[k];
        index = k;
      end else if (magnitude[k] < min2)
        min2 = magnitude[k];
    end
    min1_cut = min1 > beta ? min1 - beta : 0;
    min2_cut = min2 > beta ? min2 - beta : 0;
    if ((min1 > 0 && min1_cut == 0) || (min2 > 0 && min2_cut == 0))
      seen_cut = 1;
    for (int k = 0; k < DEGREE; k++) begin
      int size = k == index ? min2_cut : min1_cut;
      node_message[k] = (parity ^ (node_t[k] < 0)) ? -size : size;
    end
  endfunction

  int model_llr [N];
  int app [N];
  int message [LAYERS][Z][DEGREE];
  bit [Z-1:0] model_bits [INFO_COLUMNS];
  int model_iterations;
  bit model_failed;

  task automatic decode(input int max_iterations, input int beta, input bit early_stop);
    for (int n = 0; n < N; n++)
      app[n] = model_llr[n] == -32 ? -31 : model_llr[n];

    for (int iteration = 1; iteration <= max_iterations; iteration++) begin
      bit held = 1;
      for (int l = 0; l < LAYERS; l++)
        for (int r = 0; r < Z; r++) begin
          int index [DEGREE];
          int l_value [DEGREE];
          bit parity = 0;
          for (int k = 0; k < DEGREE; k++) begin
            int difference;
            index[k] = block_column[l][k] * Z + (r + block_shift[l][k]) % Z;
            l_value[k] = app[index[k]];
            difference = l_value[k] - (iteration == 1 ? 0 : message[l][r][k]);
            if (difference > 127) seen_t_high = 1;
            if (difference < -127) seen_t_low = 1;
            node_t[k] = saturate(difference);
            parity ^= l_value[k] < 0;
          end
          if (parity)
            held = 0;
          check_node(beta);
          for (int k = 0; k < DEGREE; k++) begin
            int sum = node_t[k] + node_message[k];
            if (sum > 127) seen_app_high = 1;
            if (sum < -127) seen_app_low = 1;
            message[l][r][k] = node_message[k];
            app[index[k]] = saturate(sum);
            if ((app[index[k]] < 0) != (l_value[k] < 0))
              held = 0;
          end
        end
      model_iterations = iteration;
      model_failed = !held;
      if (held && early_stop)
        break;
    end

    for (int j = 0; j < INFO_COLUMNS; j++)
      for (int r = 0; r < Z; r++)
        model_bits[j][r] = app[j * Z + r] < 0;
  endtask

  // The worked example of one check with beta = 1
  task automatic check_example();
    int t [DEGREE] = '{12, -3, 40, 7, -20, 5, 9, 15};
    int wanted [DEGREE] = '{2, -4, 2, 2, -2, 2, 2, 2};
    int app_wanted [DEGREE] = '{14, -7, 42, 9, -22, 7, 11, 17};
    node_t = t;
    check_node(1);
    for (int k = 0; k < DEGREE; k++)
      if (node_message[k] != wanted[k] || saturate(t[k] + node_message[k]) != app_wanted[k])
        fail($sformatf("model: example block %0d gets %0d, expected %0d", k, node_message[k], wanted[k]));
    passed++;

    // Coverage counts decoded frames only
    seen_clip = 0;
    seen_cut = 0;
  endtask

  // Frame records ---------------------------------------------------------------

  // Frames since the last core reset, slot f % SLOTS
  int frame_serial [SLOTS];
  int frame_llr [SLOTS][N];
  int accept_edge [SLOTS];
  int end_edge [SLOTS];
  int frame_iterations [SLOTS];
  bit frame_failed [SLOTS];
  bit [Z-1:0] frame_bits [SLOTS][INFO_COLUMNS];
  int frame_errors [SLOTS];

  int frames_complete = 0, frames_started = 0, frames_released = 0, frames_retired = 0;
  int beats_accepted = 0, frame_beat = 0, frame_beat_serial = -1;
  bit ready_q = 1;

  // Results by source serial, for the tests' own checks
  bit serial_decided [SERIALS];
  bit serial_checked [SERIALS];
  int serial_iterations [SERIALS];
  bit serial_failed [SERIALS];
  logic [7:0] serial_config [SERIALS];
  int serial_start [SERIALS];
  int frames_checked = 0, frames_lost = 0;

  // Control domain model
  logic [7:0] config_register = RESET_CONFIG;
  logic [7:0] pending_config;
  bit write_pending = 0;
  int last_write_edge = -1;
  int outputs_in_ctrl_reset = 0;

  // Status counts. A frame's pulse may meet a control reset edge, and then
  // it may or may not be counted.
  int count_frames = 0, count_failed = 0, maybe_frames = 0, maybe_failed = 0;
  int pending_edge [$];
  bit pending_failed [$];
  int ctrl_history [8];

  // Synchronizer stages. run_sync is u_sync_run, the control run signal on
  // the core clock, and ctrl_reset_seen the last edge R at which its first
  // stage took a low after a high.
  bit [1:0] core_sync = 0, ctrl_sync = 0, run_sync = 0;
  int ctrl_reset_seen = -1;
  logic [7:0] copy_model;
  bit copy_known = 0;

  // Edge model ------------------------------------------------------------------

  int edge_count = 0;
  bit sample_in_valid, sample_in_ready, sample_cfg_valid, sample_cfg_ready;
  bit sample_rst_core_n, sample_rst_ctrl_n;
  logic [23:0] sample_llr;
  logic [7:0] sample_config;
  int sample_serial, sample_index;

  int driven_serial = -1, driven_index = -1;

  // Inputs are driven at falling edges and in_ready and cfg_ready come from
  // registers, so all hold their values from before the edge here
  always @(posedge clk_core) begin
    edge_count++;
    sample_in_valid = in_valid;
    sample_in_ready = in_ready;
    sample_llr = in_llr;
    sample_serial = driven_serial;
    sample_index = driven_index;
    sample_cfg_valid = cfg_valid;
    sample_cfg_ready = cfg_ready;
    sample_config = {cfg_max_iterations, cfg_offset, cfg_early_stop};
    sample_rst_core_n = rst_core_n;
    sample_rst_ctrl_n = rst_ctrl_n;
  end

  task automatic lose_frames();
    frames_lost += frames_complete - frames_retired;
    frames_complete = 0;
    frames_started = 0;
    frames_released = 0;
    frames_retired = 0;
    beats_accepted = 0;
    frame_beat = 0;
    ready_q = 1;
  endtask

  task automatic start_frame(input int f, input int edge_number);
    int slot = f % SLOTS;
    int serial = frame_serial[slot];
    logic [7:0] copy = run_sync[1] ? config_register : RESET_CONFIG;
    model_llr = frame_llr[slot];
    decode(int'(copy[7:4]) + 1, int'(copy[3:1]), copy[0]);
    end_edge[slot] = edge_number + ITERATION_CYCLES * model_iterations;
    frame_iterations[slot] = model_iterations;
    frame_failed[slot] = model_failed;
    frame_bits[slot] = model_bits;
    frame_errors[slot] = 0;
    serial_decided[serial] = 1;
    serial_iterations[serial] = model_iterations;
    serial_failed[serial] = model_failed;
    serial_config[serial] = copy;
    serial_start[serial] = edge_number + 1;
    copy_model = copy;
    copy_known = 1;
  endtask

  task automatic model_edge();
    int e = edge_count;
    bit core_run = core_sync[1];
    bit ctrl_run = ctrl_sync[1];
    bit ctrl_edge = clk_ctrl;

    if (e == 1 && clk_ctrl != 1'(divider))
      fail($sformatf("clk_ctrl %0d after the first core edge with +divider=%0d", clk_ctrl, divider));

    // Core domain
    core_sync = sample_rst_core_n ? {core_sync[0], 1'b1} : 2'b00;
    if (!core_run) begin
      if (sample_in_valid && sample_in_ready)
        fail("beat accepted at a core edge in reset");
      lose_frames();
    end else begin
      bit ready_next = (2 + frames_released) * BEATS - beats_accepted - int'(sample_in_ready) >= 1;

      if (sample_in_valid && sample_in_ready) begin
        int slot = frames_complete % SLOTS;
        if (sample_index != frame_beat || (frame_beat > 0 && sample_serial != frame_beat_serial))
          fail($sformatf("beat %0d of serial %0d accepted as beat %0d", sample_index, sample_serial, frame_beat));
        for (int i = 0; i < 4; i++)
          frame_llr[slot][4 * frame_beat + i] = int'($signed(sample_llr[6 * i +: 6]));
        frame_beat_serial = sample_serial;
        frame_beat++;
        beats_accepted++;
        if (frame_beat == BEATS) begin
          accept_edge[slot] = e;
          frame_serial[slot] = sample_serial;
          frame_beat = 0;
          frames_complete++;
        end
      end
      ready_q = ready_next;

      // Start edge S = max(A + 4, T of the previous frame + 1), copy at S - 1
      if (frames_started < frames_complete) begin
        int slot = frames_started % SLOTS;
        int start = accept_edge[slot] + 4;
        if (frames_started > 0 && end_edge[(frames_started - 1) % SLOTS] + 1 > start)
          start = end_edge[(frames_started - 1) % SLOTS] + 1;
        if (e == start - 1) begin
          start_frame(frames_started, e);
          frames_started++;
        end else if (e > start - 1)
          fail("model missed a frame start");
      end

      // A bank released at U = T + 16 counts from the next edge
      if (frames_released < frames_started && end_edge[frames_released % SLOTS] + 16 == e)
        frames_released++;
    end

    // The control run signal on the core clock
    if (run_sync[0] && !ctrl_run)
      ctrl_reset_seen = e;
    run_sync = {run_sync[0], ctrl_run};

    // Control domain. In zero-delay simulation its registers run after the
    // core registers of the same edge, so the configuration register sees
    // the new run_sync.
    ctrl_history[e % 8] = 0;
    if (ctrl_edge) begin
      ctrl_sync = sample_rst_ctrl_n ? {ctrl_sync[0], 1'b1} : 2'b00;
      ctrl_history[e % 8] = ctrl_run ? 1 : 2;
      if (!run_sync[1])
        config_register = RESET_CONFIG;
      else if (write_pending)
        config_register = pending_config;
      write_pending = ctrl_run && sample_cfg_valid;
      if (write_pending) begin
        pending_config = sample_config;
        last_write_edge = e;
      end
      if (!ctrl_run) begin
        if (sample_cfg_valid && sample_cfg_ready)
          fail("write accepted at a clk_ctrl edge in reset");
        count_frames = 0;
        count_failed = 0;
        maybe_frames = 0;
        maybe_failed = 0;
      end
    end

    // Status pulses, settled three edges after the last column
    while (pending_edge.size() > 0 && pending_edge[0] + 3 <= e) begin
      int running = 0, resetting = 0;
      for (int x = pending_edge[0]; x <= pending_edge[0] + 3; x++) begin
        running += ctrl_history[x % 8] == 1;
        resetting += ctrl_history[x % 8] == 2;
      end
      if (resetting == 0) begin
        count_frames++;
        count_failed += pending_failed[0];
      end else if (running > 0) begin
        maybe_frames++;
        maybe_failed += pending_failed[0];
      end
      void'(pending_edge.pop_front());
      void'(pending_failed.pop_front());
    end
  endtask

  // Output checks ---------------------------------------------------------------

  int quiet_cycles = 0;
  bit saw_backpressure = 0;
  bit register_wrong, register_was_wrong = 0, copy_wrong, copy_was_wrong = 0;

  task automatic check_status();
    if (pending_edge.size() != 0)
      return;
    if (stat_frames < 16'(count_frames) || stat_frames > 16'(count_frames + maybe_frames))
      fail($sformatf("stat_frames %0d, expected %0d to %0d", stat_frames, count_frames,
                     count_frames + maybe_frames));
    else
      passed++;
    if (stat_failed < 16'(count_failed) || stat_failed > 16'(count_failed + maybe_failed))
      fail($sformatf("stat_failed %0d, expected %0d to %0d", stat_failed, count_failed,
                     count_failed + maybe_failed));
    else
      passed++;
  endtask

  task automatic check_outputs();
    int e = edge_count;
    bit column_due = 0;
    int column = 0, slot = 0;

    if (in_ready !== (core_sync[1] && ready_q))
      fail($sformatf("in_ready %b, expected %b", in_ready, core_sync[1] && ready_q));
    if (cfg_ready !== ctrl_sync[1])
      fail($sformatf("cfg_ready %b, expected %b", cfg_ready, ctrl_sync[1]));

    // The configuration register from the edge where power-up values have
    // settled, and the decoder's copy once a frame has taken one. Each is
    // reported where it first differs.
    register_wrong = e >= 3 && {dut.max_iterations_q, dut.offset_q, dut.early_stop_q} !== config_register;
    if (register_wrong && !register_was_wrong)
      fail($sformatf("configuration register %h, model %h",
                     {dut.max_iterations_q, dut.offset_q, dut.early_stop_q}, config_register));
    register_was_wrong = register_wrong;
    copy_wrong = copy_known
                 && {dut.u_control.max_iterations, dut.u_control.beta, dut.u_control.early_stop} !== copy_model;
    if (copy_wrong && !copy_was_wrong)
      fail($sformatf("decoder's copy %h, model %h",
                     {dut.u_control.max_iterations, dut.u_control.beta, dut.u_control.early_stop}, copy_model));
    copy_was_wrong = copy_wrong;
    if (core_sync[1] && !in_ready && beat_word.size() > 0)
      saw_backpressure = 1;

    if (frames_retired < frames_started) begin
      slot = frames_retired % SLOTS;
      column = e - end_edge[slot] - 2;
      column_due = column >= 0 && column < INFO_COLUMNS;
    end

    if (out_valid !== column_due)
      fail($sformatf("out_valid %b, expected %b", out_valid, column_due));
    if (!column_due) begin
      if (out_first !== 1'b0 || out_last !== 1'b0)
        fail($sformatf("out_first %b and out_last %b with no column", out_first, out_last));
      quiet_cycles++;
      if (quiet_cycles == 12)
        check_status();
      return;
    end
    quiet_cycles = 0;

    if (out_first !== (column == 0) || out_last !== (column == INFO_COLUMNS - 1)
        || out_bits !== frame_bits[slot][column] || out_fail !== frame_failed[slot]
        || out_iterations !== 5'(frame_iterations[slot])) begin
      if (frame_errors[slot] < 3)
        $display("  serial %0d column %0d: bits %h fail %b iterations %0d first %b last %b, expected %h %b %0d",
                 frame_serial[slot], column, out_bits, out_fail, out_iterations, out_first, out_last,
                 frame_bits[slot][column], frame_failed[slot], frame_iterations[slot]);
      frame_errors[slot]++;
    end

    if (column == INFO_COLUMNS - 1) begin
      int serial = frame_serial[slot];
      if (frame_errors[slot] != 0)
        fail($sformatf("serial %0d: %0d columns differ", serial, frame_errors[slot]));
      else begin
        passed++;
        frames_checked++;
        serial_checked[serial] = 1;
      end
      outputs_in_ctrl_reset += !ctrl_sync[1];
      pending_edge.push_back(e);
      pending_failed.push_back(frame_failed[slot]);
      frames_retired++;
    end
  endtask

  // Driver ----------------------------------------------------------------------

  logic [23:0] beat_word [$];
  int beat_serial [$];
  int beat_index [$];
  int next_serial = 0;
  int hold_beats = 0;
  int last_beat_edge = -1;
  bit send_now = 0;

  int core_reset_edge = -1, core_release_edge = -1;
  int ctrl_reset_edge = -1, ctrl_release_edge = -1;

  bit write_requested = 0;
  logic [7:0] write_value;
  int write_at_edge = -1;

  event driven;

  task automatic drive();
    int next_edge = edge_count + 1;
    bit ready_now, cfg_ready_now;

    // Resets, asserted and released at falling edges. Assertion clears the
    // synchronizer at once.
    if (next_edge == core_reset_edge) begin
      rst_core_n = 0;
      core_sync = 0;
      while (beat_index.size() > 0 && beat_index[0] != 0) begin
        void'(beat_word.pop_front());
        void'(beat_serial.pop_front());
        void'(beat_index.pop_front());
      end
    end
    if (next_edge == core_release_edge) begin
      rst_core_n = 1;
      send_now = 1;
    end
    if (next_edge == ctrl_reset_edge) begin
      rst_ctrl_n = 0;
      ctrl_sync = 0;
    end
    if (next_edge == ctrl_release_edge)
      rst_ctrl_n = 1;

    // Beats, with junk while in_ready is low
    ready_now = in_ready && rst_core_n;
    driven_serial = -1;
    driven_index = -1;
    if (!ready_now) begin
      in_valid = 1;
      in_llr = 24'($urandom);
    end else if (beat_word.size() > 0 && (next_edge == last_beat_edge
             || (beat_word.size() > hold_beats
                 && (send_now || gap_percent == 0 || $urandom % 100 >= gap_percent)))) begin
      in_valid = 1;
      in_llr = beat_word.pop_front();
      driven_serial = beat_serial.pop_front();
      driven_index = beat_index.pop_front();
      send_now = 0;
    end else begin
      in_valid = 0;
      in_llr = 24'($urandom);
    end

    // Writes, with junk while cfg_ready is low
    cfg_ready_now = cfg_ready && rst_ctrl_n;
    if (!cfg_ready_now) begin
      cfg_valid = 1;
      {cfg_max_iterations, cfg_offset, cfg_early_stop} = 8'($urandom);
    end else if (write_requested && next_edge >= write_at_edge) begin
      cfg_valid = 1;
      {cfg_max_iterations, cfg_offset, cfg_early_stop} = write_value;
    end else begin
      cfg_valid = 0;
      {cfg_max_iterations, cfg_offset, cfg_early_stop} = 8'($urandom);
    end
  endtask

  always @(negedge clk_core) begin
    model_edge();
    check_outputs();
    if (write_requested && last_write_edge == edge_count && pending_config == write_value)
      write_requested = 0;
    drive();
    -> driven;
  end

  // in_ready and cfg_ready fall as soon as their reset is asserted
  always @(negedge rst_core_n) begin
    #1ps;
    if (in_ready !== 1'b0)
      fail("in_ready high after rst_core_n fell");
  end

  always @(negedge rst_ctrl_n) begin
    #1ps;
    if (cfg_ready !== 1'b0)
      fail("cfg_ready high after rst_ctrl_n fell");
  end

  // Sources and waits --------------------------------------------------------------

  int source_llr [N];

  function automatic int clamp_llr(input int value);
    return value > 31 ? 31 : value < -32 ? -32 : value;
  endfunction

  function automatic real gaussian();
    real u1 = (real'($urandom) + 1.0) / 4294967296.0;
    real u2 = real'($urandom) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  // BPSK at 8 LSB a unit
  task automatic make_noisy(input real sigma);
    make_codeword();
    for (int n = 0; n < N; n++) begin
      real y = (code_bits[n] ? -8.0 : 8.0) + 8.0 * sigma * gaussian();
      source_llr[n] = clamp_llr(int'(y >= 0.0 ? y + 0.5 : y - 0.5));
    end
  endtask

  task automatic make_clean();
    make_codeword();
    for (int n = 0; n < N; n++)
      source_llr[n] = code_bits[n] ? -1 - int'($urandom % 32) : int'($urandom % 32);
  endtask

  task automatic make_random();
    for (int n = 0; n < N; n++)
      source_llr[n] = int'($urandom % 64) - 32;
  endtask

  // Full-scale LLRs of a codeword, flip_percent of them with the wrong sign
  task automatic make_strong(input int flip_percent);
    make_codeword();
    for (int n = 0; n < N; n++) begin
      bit one = code_bits[n] ^ ($urandom % 100 < flip_percent);
      source_llr[n] = one ? ($urandom % 2 ? -32 : -31) : 31;
    end
  endtask

  function automatic int push_frame();
    int serial = next_serial++;
    for (int b = 0; b < BEATS; b++) begin
      logic [23:0] word;
      for (int i = 0; i < 4; i++)
        word[6 * i +: 6] = 6'(source_llr[4 * b + i]);
      beat_word.push_back(word);
      beat_serial.push_back(serial);
      beat_index.push_back(b);
    end
    serial_decided[serial] = 0;
    serial_checked[serial] = 0;
    return serial;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(driven);
  endtask

  // Everything sent has left the outputs or been lost, and the status settled
  task automatic wait_drained();
    int limit = edge_count + BEATS * 8 + 40 * ITERATION_CYCLES * 16;
    while (beat_word.size() > 0 || frame_beat != 0 || frames_retired < frames_complete
           || pending_edge.size() > 0 || quiet_cycles < 12) begin
      if (edge_count > limit) begin
        fail("frames did not drain");
        return;
      end
      @(driven);
    end
  endtask

  task automatic wait_decided(input int serial);
    int limit = edge_count + BEATS * 8 + 3 * ITERATION_CYCLES * 16;
    while (!serial_decided[serial]) begin
      if (edge_count > limit) begin
        fail($sformatf("serial %0d never started", serial));
        return;
      end
      @(driven);
    end
  endtask

  task automatic write_config(input int iterations, input int offset, input bit early_stop);
    int limit = edge_count + 40;
    write_value = {4'(iterations - 1), 3'(offset), early_stop};
    write_at_edge = -1;
    write_requested = 1;
    while (write_requested && edge_count < limit)
      @(driven);
    if (write_requested)
      fail("write not accepted");
    write_requested = 0;
    wait_cycles(3);
  endtask

  // First clk_ctrl edge at or after the given core edge. clk_ctrl high at
  // this falling edge means it rose at edge_count.
  function automatic int ctrl_edge_from(input int edge_number);
    int phase = clk_ctrl ? edge_count % 2 : (edge_count + 1) % 2;
    return edge_number % 2 == phase ? edge_number : edge_number + 1;
  endfunction

  function automatic int head_slot();
    return frames_retired % SLOTS;
  endfunction

  // Tests -------------------------------------------------------------------------

  task automatic test_stream();
    real sigma [4] = '{0.3, 0.5, 0.6, 0.7};
    foreach (sigma[s])
      repeat (3) begin
        make_noisy(sigma[s]);
        void'(push_frame());
      end
    wait_drained();

    gap_percent = 0;
    repeat (5) begin
      make_noisy(0.5);
      void'(push_frame());
    end
    wait_drained();
    if (!saw_backpressure)
      fail("in_ready never held back a valid source");
  endtask

  task automatic test_early_stop();
    int clean [$], noisy [$], fixed [$], short [$];
    int counts [int];

    write_config(16, 1, 1);
    repeat (3) begin
      make_clean();
      clean.push_back(push_frame());
    end
    foreach (clean[i]) begin
      make_noisy(0.45 + 0.1 * (i % 3));
      noisy.push_back(push_frame());
      make_noisy(0.6);
      noisy.push_back(push_frame());
    end
    wait_drained();

    // Early stop off, so the flag tells whether the last iteration ended on a codeword
    write_config(8, 1, 0);
    make_clean();
    fixed.push_back(push_frame());
    make_noisy(0.5);
    fixed.push_back(push_frame());
    make_noisy(1.0);
    fixed.push_back(push_frame());
    wait_drained();

    write_config(3, 2, 0);
    make_clean();
    short.push_back(push_frame());
    wait_drained();

    foreach (clean[i])
      if (serial_iterations[clean[i]] != 1 || serial_failed[clean[i]])
        fail($sformatf("codeword serial %0d ran %0d iterations", clean[i], serial_iterations[clean[i]]));
    foreach (noisy[i])
      counts[serial_iterations[noisy[i]]] = 1;
    if (counts.num() < 2)
      fail("noisy frames all stopped at one iteration count");
    foreach (fixed[i])
      if (serial_iterations[fixed[i]] != 8)
        fail($sformatf("serial %0d ran %0d iterations with early stop off", fixed[i], serial_iterations[fixed[i]]));
    if (serial_failed[fixed[0]])
      fail("codeword marked failed with early stop off");
    if (serial_iterations[short[0]] != 3)
      fail("codeword with early stop off did not run 3 iterations");
    passed++;
  endtask

  task automatic test_max_iter();
    int limits [4] = '{1, 2, 8, 16};
    foreach (limits[i]) begin
      int serials [$];
      int failures = 0;

      // We empty the queue by hand, because the Verilator 5.032 of the
      // distribution keeps a queue declared in a loop body from one pass to
      // the next.
      serials.delete();
      write_config(limits[i], 1, 1);
      repeat (3) begin
        make_random();
        serials.push_back(push_frame());
      end
      wait_drained();
      foreach (serials[s])
        if (serial_failed[serials[s]]) begin
          failures++;
          if (serial_iterations[serials[s]] != limits[i])
            fail($sformatf("failed serial %0d ran %0d iterations of %0d", serials[s],
                           serial_iterations[serials[s]], limits[i]));
        end
      if (failures == 0)
        fail($sformatf("no random frame failed at %0d iterations", limits[i]));
      else
        passed++;
    end
  endtask

  // T_k cannot reach either end. With LLRs within 31 and at most three
  // other checks a bit, abs(L_k - R_k) stays within 124 even after the APP
  // value has been clipped, so those two are reported and not required.
  task automatic test_saturation();
    int frames = 0;
    while (frames < 4 || !(seen_app_high && seen_app_low && seen_clip && seen_cut)) begin
      int serial;
      if (frames == 16) begin
        fail($sformatf("saturations not all met: APP %b %b, clip %b, cut %b", seen_app_high,
                       seen_app_low, seen_clip, seen_cut));
        break;
      end
      wait_drained();
      write_config(16, frames % 2 ? 7 : 0, 0);
      if (frames % 4 == 3) begin
        for (int n = 0; n < N; n++)
          source_llr[n] = $urandom % 3 == 0 ? 31 : $urandom % 2 ? -32 : -31;
      end else
        make_strong(5 * (frames % 4));
      serial = push_frame();
      wait_decided(serial);
      frames++;
    end
    wait_drained();
    $display("saturations met in %0d frames: T %b %b, APP %b %b, clip %b, cut %b", frames, seen_t_high,
             seen_t_low, seen_app_high, seen_app_low, seen_clip, seen_cut);
    passed++;
  endtask

  // Sends a frame whose start edge is offset core edges after the clk_ctrl
  // edge that accepts a write. The old settings run 2 iterations and the new
  // ones 3, so the output shows which the frame copied.
  task automatic cross_frame(input int offset);
    logic [7:0] old_config = {4'd1, 3'd1, 1'b0};
    logic [7:0] new_config = {4'd2, 3'd3, 1'b0};
    int serial, write_edge;

    write_config(2, 1, 0);
    wait_drained();
    hold_beats = 1;
    make_noisy(0.5);
    serial = push_frame();
    while (beat_word.size() > 1)
      @(driven);
    @(driven);

    // The last beat is accepted at W + offset - 4, so the idle decoder
    // starts at W + offset
    write_edge = ctrl_edge_from(edge_count + 2) + 2;
    write_value = new_config;
    write_at_edge = write_edge;
    write_requested = 1;
    last_beat_edge = write_edge + offset - 4;
    wait_decided(serial);
    hold_beats = 0;
    last_beat_edge = -1;
    write_at_edge = -1;
    wait_drained();

    if (last_write_edge != write_edge)
      fail($sformatf("write accepted at edge %0d, meant %0d", last_write_edge, write_edge));
    else if (serial_start[serial] - write_edge != offset)
      fail($sformatf("frame started %0d edges after the write, meant %0d", serial_start[serial] - write_edge, offset));
    else if (serial_config[serial] != (offset >= 4 ? new_config : old_config))
      fail($sformatf("frame %0d edges after a write copied %h", offset, serial_config[serial]));
    else if (serial_iterations[serial] != (offset >= 4 ? 3 : 2) || !serial_checked[serial])
      fail($sformatf("frame %0d edges after a write ran %0d iterations", offset, serial_iterations[serial]));
    else
      passed++;
  endtask

  task automatic test_config();
    int serial, next;
    for (int offset = 2; offset <= 6; offset++)
      cross_frame(offset);

    // Writes while a frame decodes leave it alone
    write_config(4, 2, 0);
    make_noisy(0.5);
    serial = push_frame();
    make_clean();
    next = push_frame();
    wait_decided(serial);
    wait_cycles(20);
    write_config(1, 0, 1);
    wait_cycles(200);
    write_config(2, 5, 1);
    wait_drained();
    if (serial_iterations[serial] != 4 || serial_config[serial] != {4'd3, 3'd2, 1'b0})
      fail($sformatf("write during decoding changed serial %0d: %0d iterations", serial, serial_iterations[serial]));
    else if (!serial_decided[next] || serial_config[next][7:4] == 4'd3)
      fail("frame after the writes kept the old settings");
    else
      passed++;
  endtask

  task automatic reset_core_at(input int edge_number);
    core_reset_edge = edge_number;
    core_release_edge = edge_number + 2 + int'($urandom % 5);
    while (edge_count < core_release_edge + 2)
      @(driven);
    if (!in_ready)
      fail("in_ready low two core edges after the release");
  endtask

  task automatic test_core_reset();
    int lost_before, limit;
    write_config(4, 2, 1);

    // During loading
    make_noisy(0.5);
    void'(push_frame());
    make_noisy(0.5);
    void'(push_frame());
    while (beat_index.size() == 0 || beat_index[0] < BEATS / 2)
      @(driven);
    reset_core_at(edge_count + 2);
    wait_drained();

    // During decoding with both banks full
    gap_percent = 0;
    repeat (4) begin
      make_noisy(0.6);
      void'(push_frame());
    end
    limit = edge_count + 4 * BEATS + 3 * ITERATION_CYCLES * 16;
    while (!(frames_complete - frames_released == 2 && frames_started > frames_retired && !in_ready)
           && edge_count < limit)
      @(driven);
    if (edge_count >= limit)
      fail("both banks never full");
    lost_before = frames_lost;
    reset_core_at(edge_count + 2 + int'($urandom % 20));
    if (frames_lost - lost_before < 2)
      fail("reset with both banks full lost fewer than two frames");
    wait_drained();

    // During output
    gap_percent = 25;
    make_noisy(0.3);
    void'(push_frame());
    make_noisy(0.3);
    void'(push_frame());
    while (frames_started <= frames_retired || !out_valid)
      @(driven);
    reset_core_at(end_edge[head_slot()] + 2 + 8);
    wait_drained();

    // Right after the edge that accepts the last beat of a frame
    make_noisy(0.3);
    void'(push_frame());
    make_noisy(0.3);
    void'(push_frame());
    while (driven_index != BEATS - 1)
      @(driven);
    lost_before = frames_lost;
    reset_core_at(edge_count + 2);
    if (frames_lost == lost_before)
      fail("frame whose last beat met the reset was not lost");
    wait_drained();

    // Right after the last column of a frame, which must still be counted.
    // T has the parity of A + 3, so the last beat picks whether a clk_ctrl
    // edge coincides with the first edge in reset.
    for (int phase = 0; phase < 2; phase++) begin
      int serial;
      hold_beats = 1;
      make_noisy(0.3);
      serial = push_frame();
      while (beat_word.size() > 1)
        @(driven);
      @(driven);
      last_beat_edge = ctrl_edge_from(edge_count + 2) + phase;
      wait_decided(serial);
      hold_beats = 0;
      last_beat_edge = -1;
      reset_core_at(end_edge[head_slot()] + 2 + INFO_COLUMNS);
      wait_drained();
    end

    repeat (2) begin
      make_noisy(0.5);
      void'(push_frame());
    end
    wait_drained();
  endtask

  // Makes a noisy frame whose output under wanted differs from its output
  // under each of the other settings given
  task automatic make_telling_frame(input logic [7:0] wanted, input logic [7:0] first,
                                    input logic [7:0] second);
    logic [7:0] others [3];
    others[0] = first;
    others[1] = second;
    others[2] = RESET_CONFIG;
    for (int attempt = 0; attempt < 32; attempt++) begin
      bit [Z-1:0] bits [INFO_COLUMNS];
      int iterations;
      bit frame_fails, apart = 1;
      make_noisy(0.6);
      model_llr = source_llr;
      decode(int'(wanted[7:4]) + 1, int'(wanted[3:1]), wanted[0]);
      bits = model_bits;
      iterations = model_iterations;
      frame_fails = model_failed;
      foreach (others[i])
        if (others[i] != wanted) begin
          decode(int'(others[i][7:4]) + 1, int'(others[i][3:1]), others[i][0]);
          if (model_bits == bits && model_iterations == iterations && model_failed == frame_fails)
            apart = 0;
        end
      if (apart)
        return;
    end
    fail($sformatf("no frame tells settings %h apart", wanted));
  endtask

  // One control reset, with a frame that copies the configuration at edge
  // R + offset. A write of new_config is accepted 2 + phase core edges
  // before R. With phase 0, R is the clk_ctrl edge at which the write
  // reaches the register, so a copy at R keeps old_config and one at R + 1
  // takes the write. With phase 1 the write is in the register a cycle
  // before R.
  task automatic reset_event(input int phase, input int offset, input logic [7:0] old_config,
                             input logic [7:0] new_config);
    logic [7:0] wanted;
    int serial, held, after, write_edge, reset_edge, copy_edge, outputs_before;

    if (offset >= 2)
      wanted = RESET_CONFIG;
    else if (phase == 1 || offset == 1)
      wanted = new_config;
    else
      wanted = old_config;
    wait_drained();
    if (config_register != old_config)
      fail($sformatf("configuration register %h before the reset, meant %h", config_register, old_config));

    // The last beat is held back so that the idle decoder copies at R + offset
    make_telling_frame(wanted, old_config, new_config);
    hold_beats = 1;
    serial = push_frame();
    while (beat_word.size() > 1)
      @(driven);
    @(driven);
    write_edge = ctrl_edge_from(edge_count + 2) + 2;
    reset_edge = write_edge + 2 + phase;
    copy_edge = reset_edge + offset;
    write_value = new_config;
    write_at_edge = write_edge;
    write_requested = 1;
    ctrl_reset_edge = reset_edge;
    last_beat_edge = copy_edge - 3;
    outputs_before = outputs_in_ctrl_reset;
    wait_decided(serial);
    hold_beats = 0;
    last_beat_edge = -1;
    write_at_edge = -1;
    write_requested = 0;
    if (last_write_edge != write_edge || ctrl_reset_seen != reset_edge || serial_start[serial] - 1 != copy_edge)
      fail($sformatf("write at edge %0d, R %0d and copy at %0d, meant %0d, %0d and %0d", last_write_edge,
                     ctrl_reset_seen, serial_start[serial] - 1, write_edge, reset_edge, copy_edge));
    else if (serial_config[serial] != wanted)
      fail($sformatf("frame copying at R + %0d, phase %0d, has %h, expected %h", offset, phase,
                     serial_config[serial], wanted));
    else
      passed++;

    // A frame well inside the reset, and both output before the release
    make_telling_frame(RESET_CONFIG, old_config, new_config);
    held = push_frame();
    wait_drained();
    if (serial_config[held] != RESET_CONFIG)
      fail($sformatf("frame inside the control reset copied %h", serial_config[held]));
    else if (outputs_in_ctrl_reset < outputs_before + 2)
      fail("fewer than two frames output in control reset");
    else
      passed++;

    // Release with a write of old_config offered from the first cycle with
    // cfg_ready high. cfg_ready rises at the second clk_ctrl edge after the
    // release and the write is accepted at the next. The frame that follows
    // copies two or three edges after the write, so it gets the register's
    // reset values or the write.
    wanted = offset % 2 ? old_config : RESET_CONFIG;
    make_telling_frame(wanted, old_config, new_config);
    hold_beats = 1;
    after = push_frame();
    while (beat_word.size() > 1)
      @(driven);
    @(driven);
    ctrl_release_edge = edge_count + 2;
    write_edge = ctrl_edge_from(ctrl_release_edge) + 4;
    copy_edge = write_edge + 2 + offset % 2;
    write_value = old_config;
    write_requested = 1;
    last_beat_edge = copy_edge - 3;
    wait_decided(after);
    hold_beats = 0;
    last_beat_edge = -1;
    write_requested = 0;
    if (last_write_edge != write_edge || serial_start[after] - 1 != copy_edge)
      fail($sformatf("first write at edge %0d and copy at %0d, meant %0d and %0d", last_write_edge,
                     serial_start[after] - 1, write_edge, copy_edge));
    else if (serial_config[after] != wanted)
      fail($sformatf("frame copying %0d edges after the first write has %h, expected %h",
                     copy_edge - write_edge, serial_config[after], wanted));
    else
      passed++;
    wait_drained();
    check_status();
  endtask

  task automatic test_ctrl_reset();
    logic [7:0] old_config = {4'd2, 3'd2, 1'b0};
    logic [7:0] new_config = {4'd4, 3'd3, 1'b0};
    logic [7:0] after_config = {4'd4, 3'd2, 1'b1};

    write_config(3, 3, 0);
    repeat (2) begin
      make_noisy(0.6);
      void'(push_frame());
    end
    wait_drained();
    check_status();

    // Every field differs between the two settings and the reset values,
    // early stop aside, which is off in both
    write_config(3, 2, 0);
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 0; offset < 4; offset++)
        reset_event(phase, offset, old_config, new_config);

    // A short reset with a write waiting, then frames on the new settings
    write_value = after_config;
    write_requested = 1;
    ctrl_reset_edge = edge_count + 2;
    ctrl_release_edge = edge_count + 4;
    while (write_requested && edge_count < ctrl_release_edge + 12)
      @(driven);
    write_requested = 0;
    wait_cycles(4);
    repeat (2) begin
      make_noisy(0.5);
      void'(push_frame());
    end
    wait_drained();
    if (config_register != after_config)
      fail("write after the short reset did not reach the register");
    else
      passed++;
  endtask

  // Clocks, watchdog and sequence ---------------------------------------------------

  initial begin
    real half, ref_half;
    void'($value$plusargs("period_ns=%f", period_ns));
    ref_period_ns = period_ns;
    void'($value$plusargs("ref_period_ns=%f", ref_period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("clk_sel=%d", clk_sel));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("divider=%d", divider));
    void'($urandom(seed));
    `FEC_DIVIDER_STATE = 1'(divider);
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
    #1ps;
    #(MAX_EDGES * (period_ns > ref_period_ns ? period_ns : ref_period_ns) * 1ns);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    build_matrix();
    check_example();

    // Both resets held with junk offered, then released together
    wait_cycles(6);
    core_release_edge = edge_count + 2;
    ctrl_release_edge = edge_count + 2;
    while (!in_ready)
      @(driven);
    if (edge_count != core_release_edge + 1)
      fail($sformatf("in_ready rose %0d core edges after the release", edge_count - core_release_edge + 1));
    while (!cfg_ready)
      @(driven);
    wait_cycles(2);

    case (test)
      "stream":     test_stream();
      "early_stop": test_early_stop();
      "max_iter":   test_max_iter();
      "saturation": test_saturation();
      "config":     test_config();
      "core_reset": test_core_reset();
      "ctrl_reset": test_ctrl_reset();
      default:      fail({"unknown test ", test});
    endcase

    wait_drained();
    wait_cycles(4);
    check_status();
    if (frames_checked < 3)
      fail($sformatf("only %0d frames checked", frames_checked));
    $display("test %s, seed %0d, clk_sel %0d, divider %0d: %0d frames checked, %0d lost, %0d passed, %0d failed",
             test, seed, clk_sel, divider, frames_checked, frames_lost, passed, failed);
    $display("%s", failed == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule

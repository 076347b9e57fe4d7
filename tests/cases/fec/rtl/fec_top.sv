// LDPC decoder test block: clocks, resets, boundary registers, control domain and the datapath
module fec_top #(
`ifdef FEC_REDUCED
  parameter int LANES = 4
`else
  parameter int LANES = 32
`endif
) (
  input  logic             clk_pll,
  input  logic             clk_ref,
  input  logic             clk_sel,
  input  logic             rst_core_n,
  input  logic             rst_ctrl_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [23:0]      in_llr,

  output logic             out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic [LANES-1:0] out_bits,
  output logic             out_fail,
  output logic [4:0]       out_iterations,

  output logic             clk_ctrl,
  input  logic             cfg_valid,
  output logic             cfg_ready,
  input  logic [3:0]       cfg_max_iterations,
  input  logic [2:0]       cfg_offset,
  input  logic             cfg_early_stop,
  output logic [15:0]      stat_frames,
  output logic [15:0]      stat_failed
);

  localparam int BEATS = 6 * LANES;
  localparam int SW = $clog2(LANES);
  localparam int WORD = 8 * LANES;

  // Clocks
  logic clk_core;

  fec_clkmux u_clkmux (.clk_pll(clk_pll), .clk_ref(clk_ref), .clk_sel(clk_sel), .clk_out(clk_core));

  fec_clkdiv u_clkdiv (.clk_in(clk_core), .clk_out(clk_ctrl));

  // Resets
  logic core_run, ctrl_run, core_reset;

  fec_reset_sync u_sync_core (.clk(clk_core), .rst_n(rst_core_n), .run(core_run));

  fec_reset_sync u_sync_ctrl (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .run(ctrl_run));

  assign core_reset = !core_run;
  assign cfg_ready = ctrl_run;

  // Control port, registered at the boundary
  logic cfg_valid_q, early_stop_q, early_stop_in_q;
  logic [3:0] max_iterations_q, max_iterations_in_q;
  logic [2:0] offset_q, offset_in_q;

  always_ff @(posedge clk_ctrl) begin
    cfg_valid_q <= cfg_valid && ctrl_run;
    max_iterations_in_q <= cfg_max_iterations;
    offset_in_q <= cfg_offset;
    early_stop_in_q <= cfg_early_stop;
  end

  // The control run signal falls at once with rst_ctrl_n, at any time
  // against the core clock. The configuration register and the frame's copy
  // take the control reset only through this synchronizer, so every bit of
  // the copy switches at one core edge.
  logic ctrl_run_core;

  fec_sync u_sync_run (.clk(clk_core), .d(ctrl_run), .q(ctrl_run_core));

  // Control domain
  logic frame_event, failed_event;

  always_ff @(posedge clk_ctrl)
    if (!ctrl_run_core) begin
      max_iterations_q <= 4'd7;
      offset_q <= 3'd1;
      early_stop_q <= 1'b1;
    end else if (cfg_valid_q) begin
      max_iterations_q <= max_iterations_in_q;
      offset_q <= offset_in_q;
      early_stop_q <= early_stop_in_q;
    end

  always_ff @(posedge clk_ctrl)
    if (!ctrl_run) begin
      stat_frames <= '0;
      stat_failed <= '0;
    end else begin
      if (frame_event)
        stat_frames <= stat_frames + 16'd1;
      if (failed_event)
        stat_failed <= stat_failed + 16'd1;
    end

  // The copy takes the reset values from the core edge at which the
  // synchronized run signal is low, before the register itself clears.
  logic [3:0] config_max_iterations;
  logic [2:0] config_offset;
  logic config_early_stop;

  assign config_max_iterations = ctrl_run_core ? max_iterations_q : 4'd7;
  assign config_offset = ctrl_run_core ? offset_q : 3'd1;
  assign config_early_stop = ctrl_run_core ? early_stop_q : 1'b1;

  // Streaming port, registered at the boundary
  logic in_valid_q;
  logic [23:0] in_llr_q;
  logic ready_q;

  assign in_ready = core_run && ready_q;

  always_ff @(posedge clk_core) begin
    in_valid_q <= in_valid && in_ready;
    in_llr_q <= in_llr;
  end

  // Input credit. space is (2 + R) B - A, counting the beats accepted and the
  // banks released at earlier edges, and ready_q leaves room for the beat
  // that the current edge may accept.
  localparam int SPACE_W = $clog2(3 * BEATS);

  logic [SPACE_W-1:0] space, space_next;
  logic release_bank;

  assign space_next = space + (release_bank ? SPACE_W'(BEATS) : '0) - SPACE_W'(in_valid_q);

  always_ff @(posedge clk_core)
    if (core_reset) begin
      space <= SPACE_W'(2 * BEATS);
      ready_q <= 1'b1;
    end else begin
      space <= space_next;
      ready_q <= space_next >= SPACE_W'(ready_q) + 1'b1;
    end

  // Loader
  logic load_write, load_bank, frame_loaded;
  logic [4:0] load_column;
  logic [WORD-1:0] load_word;

  fec_loader #(.LANES(LANES)) u_loader (
    .clk(clk_core), .reset(core_reset), .valid(in_valid_q), .llr(in_llr_q),
    .write(load_write), .write_bank(load_bank), .write_column(load_column), .write_word(load_word),
    .frame_loaded(frame_loaded)
  );

  // Decoder schedule
  logic decode_bank, decode_read, decode_write;
  logic [4:0] read_column, write_column;
  logic [SW-1:0] read_shift, write_shift;
  logic [2:0] layer, calc_block, node_block, app_block, beta;
  logic calc_first, node_take, node_first, message_write, changed_check, changed_clear;
  logic [LANES-1:0] changed;
  logic finish, finish_fail;
  logic [4:0] finish_iterations;

  fec_control #(.LANES(LANES)) u_control (
    .clk(clk_core), .reset(core_reset), .frame_loaded(frame_loaded),
    .config_max_iterations(config_max_iterations), .config_offset(config_offset),
    .config_early_stop(config_early_stop),
    .bank(decode_bank), .read(decode_read), .read_column(read_column), .read_shift(read_shift),
    .write(decode_write), .write_column(write_column), .write_shift(write_shift),
    .layer(layer), .calc_first(calc_first), .calc_block(calc_block),
    .node_take(node_take), .node_first(node_first), .node_block(node_block), .beta(beta),
    .app_block(app_block), .message_write(message_write), .changed_check(changed_check),
    .changed_clear(changed_clear), .changed(changed),
    .finish(finish), .finish_fail(finish_fail), .finish_iterations(finish_iterations)
  );

  // APP banks
  logic unload_read, unload_bank;
  logic [3:0] unload_column;
  logic [LANES-1:0] unload_signs;
  logic [WORD-1:0] decode_data, rotated, new_app, rotated_back;

  fec_app #(.LANES(LANES)) u_app (
    .clk(clk_core),
    .load_write(load_write), .load_bank(load_bank), .load_column(load_column), .load_word(load_word),
    .decode_bank(decode_bank), .decode_read(decode_read), .decode_read_column(read_column),
    .decode_write(decode_write), .decode_write_column(write_column), .decode_word(rotated_back),
    .decode_data(decode_data),
    .unload_bank(unload_bank), .unload_read(unload_read), .unload_column(unload_column),
    .unload_signs(unload_signs)
  );

  // Rotation onto the lanes and back
  fec_rotator #(.LANES(LANES), .WIDTH(8)) u_rotate (
    .clk(clk_core), .shift(read_shift), .in_word(decode_data), .out_word(rotated)
  );

  fec_rotator #(.LANES(LANES), .WIDTH(8)) u_rotate_back (
    .clk(clk_core), .shift(write_shift), .in_word(new_app), .out_word(rotated_back)
  );

  // Lanes and their message arrays
  logic [LANES*10-1:0] store_mag, message_mag;
  logic [LANES*11-1:0] store_sign, message_sign;

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    fec_lane u_lane (
      .clk(clk_core),
      .app_in(rotated[8*r +: 8]),
      .message_mag(message_mag[10*r +: 10]), .message_sign(message_sign[11*r +: 11]),
      .calc_first(calc_first), .calc_block(calc_block),
      .node_take(node_take), .node_first(node_first), .node_block(node_block), .beta(beta),
      .app_block(app_block), .parity_check(message_write), .changed_check(changed_check),
      .changed_clear(changed_clear),
      .app_out(new_app[8*r +: 8]), .changed(changed[r]),
      .store_mag(store_mag[10*r +: 10]), .store_sign(store_sign[11*r +: 11])
    );
  end

  fec_messages #(.LANES(LANES)) u_msg (
    .clk(clk_core), .write(message_write), .layer(layer),
    .store_mag(store_mag), .store_sign(store_sign),
    .message_mag(message_mag), .message_sign(message_sign)
  );

  // Unloader and output registers
  logic frame_done, frame_failed;

  fec_unloader #(.LANES(LANES)) u_unloader (
    .clk(clk_core), .reset(core_reset),
    .finish(finish), .finish_bank(decode_bank), .finish_fail(finish_fail),
    .finish_iterations(finish_iterations),
    .read(unload_read), .bank(unload_bank), .column(unload_column), .release_bank(release_bank),
    .signs(unload_signs),
    .out_valid(out_valid), .out_first(out_first), .out_last(out_last), .out_bits(out_bits),
    .out_fail(out_fail), .out_iterations(out_iterations),
    .frame_done(frame_done), .frame_failed(frame_failed)
  );

  // Events for the control domain are held two core cycles, so exactly one
  // edge of clk_ctrl sees each whatever the divider's phase. They have no
  // reset, so that a frame whose last column left just before a core reset
  // is still counted.
  logic frame_done_q, frame_failed_q;

  always_ff @(posedge clk_core) begin
    frame_done_q <= frame_done;
    frame_failed_q <= frame_failed;
    frame_event <= frame_done || frame_done_q;
    failed_event <= frame_failed || frame_failed_q;
  end

endmodule

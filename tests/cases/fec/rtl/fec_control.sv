// Decoder schedule. A layer takes 21 steps, with eight block reads from step 0
// and eight block writes from step 13. The step counter drives the APP bank
// directly and the lanes through registers loaded one step ahead. After the
// last layer the lanes' changed flags decide whether the frame runs another
// iteration or goes to the unloader, and a waiting frame starts at once.
module fec_control #(
  parameter int LANES = 32,
  localparam int SW = $clog2(LANES)
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             frame_loaded,
  input  logic [3:0]       config_max_iterations,
  input  logic [2:0]       config_offset,
  input  logic             config_early_stop,

  output logic             bank,
  output logic             read,
  output logic [4:0]       read_column,
  output logic [SW-1:0]    read_shift,
  output logic             write,
  output logic [4:0]       write_column,
  output logic [SW-1:0]    write_shift,

  output logic [2:0]       layer,
  output logic             calc_first,
  output logic [2:0]       calc_block,
  output logic             node_take,
  output logic             node_first,
  output logic [2:0]       node_block,
  output logic [2:0]       beta,
  output logic [2:0]       app_block,
  output logic             message_write,
  output logic             changed_check,
  output logic             changed_clear,
  input  logic [LANES-1:0] changed,

  output logic             finish,
  output logic             finish_fail,
  output logic [4:0]       finish_iterations
);

  // Base matrix, {column, shift at Z = 32} by layer and block
  function automatic logic [9:0] base_entry(input logic [2:0] row, input logic [2:0] block);
    logic [9:0] entry [64];

    entry = '{
      {5'd0, 5'd30}, {5'd2, 5'd11}, {5'd3, 5'd14}, {5'd5, 5'd0},
      {5'd8, 5'd5},  {5'd12, 5'd18}, {5'd14, 5'd11}, {5'd16, 5'd0},
      {5'd0, 5'd4},  {5'd4, 5'd10}, {5'd7, 5'd0},  {5'd8, 5'd28},
      {5'd10, 5'd8}, {5'd14, 5'd4}, {5'd16, 5'd0}, {5'd17, 5'd0},
      {5'd0, 5'd10}, {5'd3, 5'd8},  {5'd7, 5'd17}, {5'd9, 5'd7},
      {5'd12, 5'd25}, {5'd15, 5'd2}, {5'd17, 5'd0}, {5'd18, 5'd0},
      {5'd1, 5'd30}, {5'd3, 5'd20}, {5'd6, 5'd10}, {5'd10, 5'd24},
      {5'd11, 5'd20}, {5'd13, 5'd8}, {5'd18, 5'd0}, {5'd19, 5'd0},
      {5'd1, 5'd29}, {5'd4, 5'd12}, {5'd6, 5'd29}, {5'd9, 5'd3},
      {5'd12, 5'd18}, {5'd14, 5'd31}, {5'd19, 5'd0}, {5'd20, 5'd0},
      {5'd0, 5'd30}, {5'd5, 5'd28}, {5'd7, 5'd27}, {5'd9, 5'd30},
      {5'd11, 5'd9}, {5'd15, 5'd31}, {5'd20, 5'd0}, {5'd21, 5'd0},
      {5'd2, 5'd29}, {5'd4, 5'd31}, {5'd6, 5'd13}, {5'd10, 5'd26},
      {5'd13, 5'd4}, {5'd15, 5'd2}, {5'd21, 5'd0}, {5'd22, 5'd0},
      {5'd1, 5'd29}, {5'd2, 5'd27}, {5'd5, 5'd30}, {5'd8, 5'd1},
      {5'd11, 5'd17}, {5'd13, 5'd9}, {5'd22, 5'd0}, {5'd23, 5'd0}
    };
    return entry[{row, block}];
  endfunction

  // Frame state
  logic busy, waiting, start_bank, clean;
  logic [4:0] step;
  logic [3:0] iteration;
  logic [3:0] max_iterations;
  logic early_stop;
  logic layer_end, iteration_end, last, start;

  assign layer_end = busy && step == 5'd20;
  assign iteration_end = layer_end && layer == 3'd7;
  assign last = (early_stop && clean) || iteration == max_iterations;
  assign finish = iteration_end && last;
  assign start = waiting && (!busy || finish);

  always_ff @(posedge clk)
    if (reset) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      start_bank <= 1'b0;
      step <= '0;
      layer <= '0;
      iteration <= '0;
    end else begin
      waiting <= (waiting && !start) || frame_loaded;

      if (busy) begin
        step <= layer_end ? 5'd0 : step + 5'd1;
        if (layer_end)
          layer <= layer + 3'd1;
        if (iteration_end)
          iteration <= iteration + 4'd1;
        if (finish)
          busy <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
        step <= '0;
        layer <= '0;
        iteration <= '0;
        start_bank <= !start_bank;
      end
    end

  // Frame copy of the configuration, taken at the edge before its first read
  always_ff @(posedge clk)
    if (start) begin
      bank <= start_bank;
      max_iterations <= config_max_iterations;
      beta <= config_offset;
      early_stop <= config_early_stop;
    end

  // Stop rule result. At step 20 it holds the flags as they stood after
  // their last update at step 18.
  always_ff @(posedge clk)
    clean <= !(|changed);

  assign finish_fail = !clean;
  assign finish_iterations = {1'b0, iteration} + 5'd1;

  // Block reads and the write-back share one table lookup
  logic [2:0] block;
  // The reduced size takes each shift modulo LANES and leaves the upper bits unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SW-1:0] shift;

  assign block = step < 5'd8 ? step[2:0] : 3'(step - 5'd11);
  assign entry = base_entry(layer, block);
  assign shift = entry[SW-1:0];
  assign read = busy && step < 5'd8;
  assign read_column = entry[9:5];
  assign write = busy && step >= 5'd13;

  logic [4:0] back_column;

  always_ff @(posedge clk) begin
    read_shift <= shift;
    write_shift <= SW'(-shift);
    back_column <= entry[9:5];
    write_column <= back_column;
  end

  // Lane controls, each loaded at the step before it applies
  always_ff @(posedge clk) begin
    calc_first <= iteration == 4'd0;
    calc_block <= 3'(step - 5'd1);
    node_block <= 3'(step - 5'd2);
    app_block <= 3'(step - 5'd10);
  end

  always_ff @(posedge clk)
    if (reset) begin
      node_take <= 1'b0;
      node_first <= 1'b0;
      message_write <= 1'b0;
      changed_check <= 1'b0;
      changed_clear <= 1'b0;
    end else begin
      node_take <= busy && step >= 5'd2 && step <= 5'd9;
      node_first <= busy && step == 5'd2;
      message_write <= busy && step == 5'd10;
      changed_check <= busy && step >= 5'd10 && step <= 5'd17;
      changed_clear <= busy && step == 5'd0 && layer == 3'd0;
    end

endmodule

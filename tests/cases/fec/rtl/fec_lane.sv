// One check-node lane. For block k of a layer it forms T_k = L_k - R_k from
// the rotated APP value and the stored message, folds T_k into the running
// min1, min2, idx and signs, and holds it in an eight-stage delay line. Once
// the last block is in, the delayed T_k come out one a cycle and get the new
// message added to give the new APP values. The lane also flags odd parity
// and changed hard decisions for the stop rule.
module fec_lane (
  input  logic        clk,

  input  logic [7:0]  app_in,
  input  logic [9:0]  message_mag,
  input  logic [10:0] message_sign,
  input  logic        calc_first,
  input  logic [2:0]  calc_block,

  input  logic        node_take,
  input  logic        node_first,
  input  logic [2:0]  node_block,
  input  logic [2:0]  beta,

  input  logic [2:0]  app_block,
  input  logic        parity_check,
  input  logic        changed_check,
  input  logic        changed_clear,

  output logic [7:0]  app_out,
  output logic        changed,
  output logic [9:0]  store_mag,
  output logic [10:0] store_sign
);

  function automatic logic [7:0] saturate(input logic signed [8:0] value);
    if (value > 9'sd127)
      return 8'sd127;
    else if (value < -9'sd127)
      return -8'sd127;
    else
      return value[7:0];
  endfunction

  // Message of a block from a compressed word
  function automatic logic signed [5:0] message(input logic [4:0] min1, input logic [4:0] min2,
                                                input logic [2:0] idx, input logic [7:0] signs,
                                                input logic [2:0] block);
    logic [4:0] magnitude;

    magnitude = block == idx ? min2 : min1;
    return (^signs ^ signs[block]) ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  // T_k and the hard decision of L_k
  logic signed [5:0] old_message;
  logic [7:0] t_q;
  logic decision_q;

  assign old_message = calc_first ? 6'sd0 :
                       message(message_mag[4:0], message_mag[9:5], message_sign[10:8], message_sign[7:0], calc_block);

  always_ff @(posedge clk) begin
    t_q <= saturate($signed({app_in[7], app_in}) - 9'(old_message));
    decision_q <= app_in[7];
  end

  // Check node
  logic [4:0] magnitude;
  logic [4:0] min1_q, min2_q;
  logic [2:0] idx_q;
  logic [7:0] signs_q;
  logic parity_q;

  always_comb begin
    magnitude = t_q[7] ? 5'(-t_q) : 5'(t_q);
    if ($signed(t_q) > 8'sd31 || $signed(t_q) < -8'sd31)
      magnitude = 5'd31;
  end

  always_ff @(posedge clk)
    if (node_take) begin
      signs_q <= {t_q[7], signs_q[7:1]};
      if (node_first) begin
        min1_q <= magnitude;
        min2_q <= 5'd31;
        idx_q <= 3'd0;
        parity_q <= decision_q;
      end else begin
        parity_q <= parity_q ^ decision_q;
        if (magnitude < min1_q) begin
          min1_q <= magnitude;
          min2_q <= min1_q;
          idx_q <= node_block;
        end else if (magnitude < min2_q) begin
          min2_q <= magnitude;
        end
      end
    end

  // Offset, ahead of both the array and the new APP values
  logic [4:0] min1_offset, min2_offset;

  assign min1_offset = min1_q > 5'(beta) ? min1_q - 5'(beta) : 5'd0;
  assign min2_offset = min2_q > 5'(beta) ? min2_q - 5'(beta) : 5'd0;
  assign store_mag = {min2_offset, min1_offset};
  assign store_sign = {idx_q, signs_q};

  // T delay line, with the hard decision of L_k beside it
  logic [8*9-1:0] delay_q;
  logic [7:0] t_delayed;
  logic decision_delayed;

  always_ff @(posedge clk)
    delay_q <= {delay_q[7*9-1:0], decision_q, t_q};

  assign {decision_delayed, t_delayed} = delay_q[8*9-1 -: 9];

  // New APP value
  logic signed [5:0] new_message;
  logic [7:0] app_next;

  assign new_message = message(min1_offset, min2_offset, idx_q, signs_q, app_block);
  assign app_next = saturate($signed({t_delayed[7], t_delayed}) + 9'(new_message));

  always_ff @(posedge clk)
    app_out <= app_next;

  // Stop rule
  always_ff @(posedge clk)
    if (changed_clear)
      changed <= 1'b0;
    else if ((parity_check && parity_q) || (changed_check && app_next[7] != decision_delayed))
      changed <= 1'b1;

endmodule

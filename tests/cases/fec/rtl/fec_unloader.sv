// Unloader. Reads the 16 information columns of a decoded frame on
// consecutive cycles and registers their sign bits at the outputs.
module fec_unloader #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             finish,
  input  logic             finish_bank,
  input  logic             finish_fail,
  input  logic [4:0]       finish_iterations,

  output logic             read,
  output logic             bank,
  output logic [3:0]       column,
  output logic             release_bank,
  input  logic [LANES-1:0] signs,

  output logic             out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic [LANES-1:0] out_bits,
  output logic             out_fail,
  output logic [4:0]       out_iterations,
  output logic             frame_done,
  output logic             frame_failed
);

  logic fail;
  logic [4:0] iterations;
  logic read_q, first_q, last_q;

  // Column reads
  always_ff @(posedge clk)
    if (reset) begin
      read <= 1'b0;
      column <= '0;
      release_bank <= 1'b0;
      read_q <= 1'b0;
    end else begin
      release_bank <= read && column == 4'd15;
      read_q <= read;
      if (finish) begin
        read <= 1'b1;
        column <= '0;
      end else if (read) begin
        read <= column != 4'd15;
        column <= column + 4'd1;
      end
    end

  always_ff @(posedge clk) begin
    if (finish) begin
      bank <= finish_bank;
      fail <= finish_fail;
      iterations <= finish_iterations;
    end
    first_q <= column == 4'd0;
    last_q <= column == 4'd15;
  end

  // Outputs
  always_ff @(posedge clk)
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= read_q;
      out_first <= read_q && first_q;
      out_last <= read_q && last_q;
    end

  always_ff @(posedge clk) begin
    out_bits <= signs;
    out_fail <= fail;
    out_iterations <= iterations;
  end

  // The column about to leave is the frame's last, and it is not lost to a reset
  assign frame_done = !reset && read_q && last_q;
  assign frame_failed = frame_done && fail;

endmodule

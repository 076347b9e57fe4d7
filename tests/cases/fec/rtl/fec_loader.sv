// Loader. Accepted beats shift into a Z-LLR input word, and each completed
// word is written as one column of the frame's bank at the next edge.
// Frame f goes to bank f mod 2.
module fec_loader #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               valid,
  input  logic [23:0]        llr,

  output logic               write,
  output logic               write_bank,
  output logic [4:0]         write_column,
  output logic [LANES*8-1:0] write_word,
  output logic               frame_loaded
);

  localparam int COLUMN_BEATS = LANES / 4;
  localparam int BW = COLUMN_BEATS > 1 ? $clog2(COLUMN_BEATS) : 1;

  logic [LANES*6-1:0] word;
  logic [BW-1:0] beat;
  logic [4:0] column;
  logic bank, write_last;

  // Input word, newest beat at the top
  if (COLUMN_BEATS == 1) begin : g_one_beat
    always_ff @(posedge clk)
      if (valid)
        word <= llr;
  end else begin : g_beats
    always_ff @(posedge clk)
      if (valid)
        word <= {llr, word[LANES*6-1:24]};
  end

  // Column and bank counts
  always_ff @(posedge clk)
    if (reset) begin
      beat <= '0;
      column <= '0;
      bank <= 1'b0;
      write <= 1'b0;
    end else begin
      write <= valid && beat == BW'(COLUMN_BEATS - 1);
      if (valid) begin
        beat <= beat == BW'(COLUMN_BEATS - 1) ? '0 : beat + 1'b1;
        if (beat == BW'(COLUMN_BEATS - 1)) begin
          column <= column == 5'd23 ? 5'd0 : column + 5'd1;
          if (column == 5'd23)
            bank <= !bank;
        end
      end
    end

  always_ff @(posedge clk) begin
    write_bank <= bank;
    write_column <= column;
    write_last <= column == 5'd23;
  end

  assign frame_loaded = write && write_last;

  // Sign extension, with -32 read as -31
  for (genvar r = 0; r < LANES; r++) begin : g_lane
    logic [5:0] value;

    assign value = word[6*r +: 6];
    assign write_word[8*r +: 8] = value == 6'b100000 ? 8'b1110_0001 : {{2{value[5]}}, value};
  end

endmodule

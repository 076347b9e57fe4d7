// Registered cyclic rotation across lanes: output lane r takes input lane
// (r + shift) mod LANES
module fec_rotator #(
  parameter int LANES = 32,
  parameter int WIDTH = 8,
  localparam int SW = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic [SW-1:0]          shift,
  input  logic [LANES*WIDTH-1:0] in_word,
  output logic [LANES*WIDTH-1:0] out_word
);

  logic [LANES*WIDTH-1:0] level [SW+1];

  assign level[0] = in_word;

  // Barrel shifter, one level per shift bit
  for (genvar i = 0; i < SW; i++) begin : g_level
    localparam int STEP = 2 ** i;

    for (genvar r = 0; r < LANES; r++) begin : g_lane
      assign level[i+1][r*WIDTH +: WIDTH] = shift[i] ? level[i][((r + STEP) % LANES)*WIDTH +: WIDTH]
                                                     : level[i][r*WIDTH +: WIDTH];
    end
  end

  always_ff @(posedge clk)
    out_word <= level[SW];

endmodule

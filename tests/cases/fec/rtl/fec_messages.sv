// Check-to-variable message store, two latch arrays a lane with one word a layer
module fec_messages #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                write,
  input  logic [2:0]          layer,
  input  logic [LANES*10-1:0] store_mag,
  input  logic [LANES*11-1:0] store_sign,
  output logic [LANES*10-1:0] message_mag,
  output logic [LANES*11-1:0] message_sign
);

  for (genvar r = 0; r < LANES; r++) begin : g_lane
    fec_latch_array #(.WORDS(8), .WIDTH(10)) u_mag_array (
      .clk(clk), .we(write), .waddr(layer), .wdata(store_mag[10*r +: 10]),
      .raddr(layer), .rdata(message_mag[10*r +: 10])
    );

    fec_latch_array #(.WORDS(8), .WIDTH(11)) u_sign_array (
      .clk(clk), .we(write), .waddr(layer), .wdata(store_sign[11*r +: 11]),
      .raddr(layer), .rdata(message_sign[11*r +: 11])
    );
  end

endmodule

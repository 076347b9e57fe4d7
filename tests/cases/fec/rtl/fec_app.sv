// APP banks. Each bank is one frame in RM_IHPSG13 macros of eight lanes each,
// shared in time by the loader, the decoder and the unloader.
module fec_app #(
  parameter int LANES = 32,
  localparam int WORD = LANES * 8
) (
  input  logic             clk,

  input  logic             load_write,
  input  logic             load_bank,
  input  logic [4:0]       load_column,
  input  logic [WORD-1:0]  load_word,

  input  logic             decode_bank,
  input  logic             decode_read,
  input  logic [4:0]       decode_read_column,
  input  logic             decode_write,
  input  logic [4:0]       decode_write_column,
  input  logic [WORD-1:0]  decode_word,
  output logic [WORD-1:0]  decode_data,

  input  logic             unload_bank,
  input  logic             unload_read,
  input  logic [3:0]       unload_column,
  output logic [LANES-1:0] unload_signs
);

  localparam int PARTS = (LANES + 7) / 8;

  logic [PARTS*64-1:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic load, read, write, unload;
    logic [5:0] address;
    logic [PARTS*64-1:0] din;

    // Port select
    assign load = load_write && load_bank == 1'(b);
    assign read = decode_read && decode_bank == 1'(b);
    assign write = decode_write && decode_bank == 1'(b);
    assign unload = unload_read && unload_bank == 1'(b);

    always_comb begin
      address = {2'b00, unload_column};
      if (load)
        address = {1'b0, load_column};
      else if (read)
        address = {1'b0, decode_read_column};
      else if (write)
        address = {1'b0, decode_write_column};
    end

    // Lanes beyond LANES are written as 0
    assign din = (PARTS*64)'(load ? load_word : decode_word);

    for (genvar q = 0; q < PARTS; q++) begin : g_part
      RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (
        .A_CLK(clk),
        .A_MEN(load || read || write || unload),
        .A_WEN(load || write),
        .A_REN(read || unload),
        .A_ADDR(address),
        .A_DIN(din[q*64 +: 64]),
        .A_DLY(1'b1),
        .A_DOUT(bank_data[b][q*64 +: 64]),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(6'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
      );
    end
  end

  // Read data. Each bank select is steady for a whole frame.
  assign decode_data = bank_data[decode_bank][WORD-1:0];

  for (genvar r = 0; r < LANES; r++) begin : g_sign
    assign unload_signs[r] = bank_data[unload_bank][8*r + 7];
  end

endmodule

// RAIM code tables

package raim_code_pkg;

  // Elastic buffer depth, the sizing parameter of both levels
  localparam int SLICE_ELASTIC_DEPTH = 12;

  // Slot types in the CRC initial value
  localparam logic [2:0] TYPE_READ    = 3'd1;
  localparam logic [2:0] TYPE_WRITE   = 3'd2;
  localparam logic [2:0] TYPE_COMMAND = 3'd3;
  localparam logic [2:0] TYPE_ERROR   = 3'd4;
  localparam logic [2:0] TYPE_ALIGN   = 3'd7;

  localparam logic [15:0] ALIGN_WORD = 16'hF628;

  // Hsiao columns: byte values of weight three or five, ascending
  function automatic logic [63:0][7:0] build_hsiao_columns();
    logic [63:0][7:0] columns;
    logic [7:0] candidate;
    int found;
    int ones;
    columns = '0;
    found = 0;
    for (int value = 1; value < 256; value++) begin
      candidate = 8'(value);
      ones = 0;
      for (int index = 0; index < 8; index++) begin
        ones = ones + int'(candidate[index]);
      end
      if ((ones == 3 || ones == 5) && found < 64) begin
        columns[found] = candidate;
        found = found + 1;
      end
    end
    return columns;
  endfunction

  // CRC signature of codeword bit j: x^(j+8) mod x^8+x^2+x+1
  function automatic logic [79:0][7:0] build_crc_columns();
    logic [79:0][7:0] columns;
    logic [7:0] value;
    value = 8'h07;
    for (int position = 0; position < 80; position++) begin
      columns[position] = value;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h07 : 8'h00);
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] HSIAO_COLUMNS = build_hsiao_columns();
  localparam logic [79:0][7:0] CRC_COLUMNS = build_crc_columns();

  // Transpose into one mask per check bit
  function automatic logic [7:0][63:0] build_check_masks();
    logic [7:0][63:0] masks;
    for (int check = 0; check < 8; check++) begin
      for (int index = 0; index < 64; index++) begin
        masks[check][index] = HSIAO_COLUMNS[index][check];
      end
    end
    return masks;
  endfunction

  // Transpose into one mask per CRC bit over the 72 codeword bits
  function automatic logic [7:0][79:0] build_crc_masks();
    logic [7:0][79:0] masks;
    masks = '0;
    for (int crc_bit = 0; crc_bit < 8; crc_bit++) begin
      for (int position = 0; position < 72; position++) begin
        masks[crc_bit][position] = CRC_COLUMNS[position][crc_bit];
      end
    end
    return masks;
  endfunction

  // The initial value enters like the first eight message bits
  function automatic logic [7:0][7:0] build_init_masks();
    logic [7:0][7:0] masks;
    for (int crc_bit = 0; crc_bit < 8; crc_bit++) begin
      for (int index = 0; index < 8; index++) begin
        masks[crc_bit][index] = CRC_COLUMNS[64 + index][crc_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] CHECK_MASKS = build_check_masks();
  localparam logic [7:0][79:0] CRC_MASKS = build_crc_masks();
  localparam logic [7:0][7:0] INIT_MASKS = build_init_masks();

  // Column of codeword bit j in the parity-check matrix
  function automatic logic [7:0] code_column(input int position);
    if (position < 64) begin
      return HSIAO_COLUMNS[position];
    end
    return 8'h01 << (position - 64);
  endfunction

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check;
    for (int index = 0; index < 8; index++) begin
      check[index] = ^(data & CHECK_MASKS[index]);
    end
    return check;
  endfunction

  // CRC from a zero initial value over codeword bits 71 down to 0
  function automatic logic [7:0] crc_of_codeword(input logic [71:0] codeword);
    logic [7:0] crc;
    for (int index = 0; index < 8; index++) begin
      crc[index] = ^(codeword & CRC_MASKS[index][71:0]);
    end
    return crc;
  endfunction

  // Share of CRC from lane word k of a frame
  function automatic logic [7:0] crc_of_word(input int word_index, input logic [15:0] word);
    logic [7:0] crc;
    for (int index = 0; index < 8; index++) begin
      crc[index] = ^(word & CRC_MASKS[index][16 * word_index +: 16]);
    end
    return crc;
  endfunction

  // Residue of a correct frame: CRC of 72 zero bits from init
  function automatic logic [7:0] crc_of_init(input logic [7:0] init);
    logic [7:0] crc;
    for (int index = 0; index < 8; index++) begin
      crc[index] = ^(init & INIT_MASKS[index]);
    end
    return crc;
  endfunction

  // Sixteen PRBS23 steps, first bit to word bit 0
  function automatic logic [15:0] prbs_word(input logic [22:0] state);
    logic [22:0] shift;
    logic [15:0] word;
    shift = state;
    for (int index = 0; index < 16; index++) begin
      word[index] = shift[22] ^ shift[17];
      shift = {shift[21:0], word[index]};
    end
    return word;
  endfunction

  function automatic logic [22:0] prbs_next(input logic [22:0] state);
    logic [22:0] shift;
    shift = state;
    for (int index = 0; index < 16; index++) begin
      shift = {shift[21:0], shift[22] ^ shift[17]};
    end
    return shift;
  endfunction

endpackage

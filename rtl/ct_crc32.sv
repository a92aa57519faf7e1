// Parallel CRC-32 of a fixed-width message, most significant bit first.
module ct_crc32 #(
  parameter logic [31:0] POLY = 32'h04C11DB7,
  parameter int MSG_BITS = 112
) (
  input  logic [MSG_BITS-1:0] message,
  output logic [31:0]         crc
);

  function automatic logic [31:0] shift_in(logic [31:0] value, logic message_bit);
    logic feedback;
    feedback = value[31] ^ message_bit;
    shift_in = {value[30:0], 1'b0};
    if (feedback) begin
      shift_in = shift_in ^ POLY;
    end
  endfunction

  // CRC of an all-zero message from the all-ones start value
  function automatic logic [31:0] start_term();
    logic [31:0] value;
    value = '1;
    for (int i = 0; i < MSG_BITS; i++) begin
      value = shift_in(value, 1'b0);
    end
    return value;
  endfunction

  // Message bits that flip one crc bit
  function automatic logic [MSG_BITS-1:0] taps(logic [4:0] crc_bit);
    logic [MSG_BITS-1:0] result;
    logic [31:0] column;
    column = POLY;
    result = '0;
    for (int i = 0; i < MSG_BITS; i++) begin
      result[i] = column[crc_bit];
      column = shift_in(column, 1'b0);
    end
    return result;
  endfunction

  localparam logic [31:0] START = start_term();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [MSG_BITS-1:0] TAPS = taps(5'(j));

    assign crc[j] = START[j] ^ (^(message & TAPS));
  end

endmodule

// CRC-32 steps of the forward container, one link word or its upper half per cycle.
module scheduler_crc (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_word,    // after bytes 0 to 7
  output logic [31:0] crc_final    // after bytes 4 to 7, final XOR applied
);

  // Reflected polynomial, bits taken LSB first as zlib does
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Each output bit is the XOR of a fixed set of state and data bits. The sets are worked out
  // here from the serial register, which makes each bit one balanced XOR tree.
  function automatic logic [95:0] crc_terms(logic [4:0] out_bit, int first_data_bit);
    logic [95:0] state [32];
    logic [95:0] feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = 96'd1 << i;
    end
    for (int d = first_data_bit; d < 64; d++) begin
      feedback = state[0] ^ (96'd1 << (32 + d));
      for (int i = 0; i < 31; i++) begin
        state[i] = state[i + 1];
      end
      state[31] = 96'd0;
      for (int i = 0; i < 32; i++) begin
        if (POLYNOMIAL[i]) begin
          state[i] = state[i] ^ feedback;
        end
      end
    end
    return state[out_bit];
  endfunction

  logic [95:0] inputs;

  assign inputs = {data, crc_in};

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [95:0] WORD_TERMS = crc_terms(5'(j), 0);
    localparam logic [95:0] HALF_TERMS = crc_terms(5'(j), 32);

    assign crc_word[j]  = ^(inputs & WORD_TERMS);
    assign crc_final[j] = ~^(inputs & HALF_TERMS);
  end

endmodule

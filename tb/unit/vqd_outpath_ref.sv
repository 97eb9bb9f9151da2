// Reference arithmetic for the Hadamard, column sign and BF16 steps.
package vqd_outpath_ref;

  // UNNORMALIZED WALSH-HADAMARD TRANSFORM
  function automatic int hadamard(int weights[64], int row);
    int total;
    total = 0;
    for (int column = 0; column < 64; column++) begin
      if ($countones(row & column) % 2 == 1) begin
        total = total - weights[column];
      end else begin
        total = total + weights[column];
      end
    end
    return total;
  endfunction

  // BF16 OF z * 2^(offset - 10)
  function automatic logic [15:0] bf16(int value, int offset);
    logic        sign;
    int          magnitude;
    int          lead;
    int          exponent;
    int          significand;
    int          drop;
    int          remainder;
    int          half;

    if (value == 0) begin
      return 16'h0000;
    end

    sign      = value < 0;
    magnitude = sign ? -value : value;
    lead      = 0;
    for (int position = 0; position < 31; position++) begin
      if (magnitude >= (1 << position)) begin
        lead = position;
      end
    end

    exponent = 127 + lead - 10 + offset;
    if (lead <= 7) begin
      significand = magnitude << (7 - lead);
    end else begin
      drop        = lead - 7;
      significand = magnitude >> drop;
      remainder   = magnitude & ((1 << drop) - 1);
      half        = 1 << (drop - 1);
      if (remainder > half || (remainder == half && significand % 2 == 1)) begin
        significand = significand + 1;
      end
      if (significand == 256) begin
        significand = 128;
        exponent    = exponent + 1;
      end
    end

    return {sign, 8'(exponent), 7'(significand)};
  endfunction

endpackage

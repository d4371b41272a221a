package npa_ref_pkg;

  typedef struct {
    longint p00;
    longint p01;
    longint p11;
    longint w0;
    longint w1;
    longint s;
  } context_t;

  typedef struct {
    context_t next;
    bit diagonal_saturated;
    bit matrix_saturated;
  } update_t;

  localparam logic [63:0] MATRIX_INIT = 64'h2000_0000_0008_0000;
  localparam logic [63:0] TAPS_INIT = 64'h0000_0000_0004_0000;
  localparam int LAMBDA_RESET = 'hFF00;

  // ROUNDING AND CLAMPS
  function automatic longint rnd(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int width);
    longint high = (64'sd1 <<< (width - 1)) - 1;
    longint low = -(64'sd1 <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint usat(longint value, int width);
    longint high = (64'sd1 <<< width) - 1;
    if (value > high) return high;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic bit in_range(longint value, int width);
    return value == sat(value, width);
  endfunction

  function automatic longint signed_field(logic [63:0] word, int low, int width);
    longint value = longint'((word >> low) & ((64'd1 << width) - 1));
    if (value >= (64'sd1 <<< (width - 1))) value -= (64'sd1 <<< width);
    return value;
  endfunction

  // WORD PACKING
  function automatic context_t unpack(logic [63:0] matrix_word, logic [63:0] taps_word);
    context_t value;
    value.p00 = signed_field(matrix_word, 0, 21);
    value.p01 = signed_field(matrix_word, 21, 21);
    value.p11 = signed_field(matrix_word, 42, 21);
    value.s = longint'(taps_word[23:0]);
    value.w0 = signed_field(taps_word, 24, 18);
    value.w1 = signed_field(taps_word, 42, 18);
    return value;
  endfunction

  function automatic logic [63:0] matrix_word(context_t value);
    return {1'b0, value.p11[20:0], value.p01[20:0], value.p00[20:0]};
  endfunction

  function automatic logic [63:0] taps_word(context_t value);
    return {4'b0, value.w1[17:0], value.w0[17:0], value.s[23:0]};
  endfunction

  function automatic logic [51:0] tap_output(logic [6:0] index, context_t value);
    return {index, value.w0[17:2], value.w1[17:2], value.s[23:11]};
  endfunction

  function automatic context_t initial_context();
    return unpack(MATRIX_INIT, TAPS_INIT);
  endfunction

  function automatic int lambda_inverse(int lambda);
    longint quotient;
    if (lambda == 0) return (1 << 18) - 1;
    quotient = (64'sd1 <<< 32) / lambda;
    if (quotient > (1 << 18) - 1) return (1 << 18) - 1;
    return int'(quotient);
  endfunction

  function automatic longint seed(int index);
    return (2 * 65536 + 129 + 2 * index) / (2 * (129 + 2 * index));
  endfunction

  function automatic longint to_signed10(int code);
    longint value = longint'(code & 'h3FF);
    if (value >= 512) value -= 1024;
    return value;
  endfunction

  // ONE UPDATE
  // Samples are ten-bit codes, lambda is u16.16 and lambda_inv u18.16.
  function automatic update_t update(context_t old, int n_code, int n1_code, int n2_code, int lambda,
                                     int lambda_inv);
    update_t result;
    longint n = to_signed10(n_code);
    longint n1 = to_signed10(n1_code);
    longint n2 = to_signed10(n2_code);
    longint pi0, pi1, b, e, c, d, m, r0, h, t, r_m;
    longint g00, g01, g11, f0, f1, q00, q01, q11, e00, e01, e11;
    longint es, diff, v;
    int q, ed, index;
    bit in_bounds;

    // pi
    pi0 = sat(rnd(old.p00 * n1 + old.p01 * n2, 11), 20);
    pi1 = sat(rnd(old.p01 * n1 + old.p11 * n2, 11), 20);

    // error
    b = old.w0 * n1 + old.w1 * n2;
    e = sat(rnd((n <<< 16) - b, 14), 14);

    // denominator and range floor
    c = n1 * pi0 + n2 * pi1;
    d = (longint'(lambda) <<< 7) + c;
    if (d < (64'sd1 <<< 15)) d = 64'sd1 <<< 15;
    q = 15;
    for (int bit_index = 15; bit_index < 40; bit_index++) begin
      if (d >= (64'sd1 <<< bit_index)) q = bit_index;
    end
    ed = q - 23;
    m = d >>> (q - 15);

    // reciprocal
    index = int'((m >>> 9) & 63);
    r0 = seed(index);
    h = (m * r0) >>> 8;
    t = 131071 - h;
    r_m = rnd(r0 * t, 9);

    // scaled outer products
    g00 = sat(rnd(pi0 * pi0, 12 + ed), 22);
    g01 = sat(rnd(pi0 * pi1, 12 + ed), 22);
    g11 = sat(rnd(pi1 * pi1, 12 + ed), 22);
    f0 = sat(rnd(pi0 * e, 9 + ed), 22);
    f1 = sat(rnd(pi1 * e, 9 + ed), 22);

    // matrix before scaling
    q00 = sat(rnd((old.p00 <<< 16) - r_m * g00, 16), 22);
    q01 = sat(rnd((old.p01 <<< 16) - r_m * g01, 16), 22);
    q11 = sat(rnd((old.p11 <<< 16) - r_m * g11, 16), 22);

    // taps
    result.next.w0 = sat(rnd((old.w0 <<< 16) + r_m * f0, 16), 18);
    result.next.w1 = sat(rnd((old.w1 <<< 16) + r_m * f1, 16), 18);

    // matrix scaling and saturation
    e00 = rnd(q00 * longint'(lambda_inv), 16);
    e01 = rnd(q01 * longint'(lambda_inv), 16);
    e11 = rnd(q11 * longint'(lambda_inv), 16);
    in_bounds = in_range(e00, 21) && in_range(e01, 21) && in_range(e11, 21);
    result.matrix_saturated = !in_bounds;
    result.diagonal_saturated = !in_range(e00, 21) || !in_range(e11, 21);
    if (in_bounds) begin
      result.next.p00 = e00;
      result.next.p01 = e01;
      result.next.p11 = e11;
    end else begin
      result.next.p00 = sat(q00, 21);
      result.next.p01 = sat(q01, 21);
      result.next.p11 = sat(q11, 21);
    end

    // variance
    es = usat(e * e, 24);
    diff = es - old.s;
    v = longint'(65536 - lambda) * diff;
    result.next.s = usat(rnd((old.s <<< 16) + v, 16), 24);
    return result;
  endfunction

endpackage

// Zabrze-SCD reference model

package scd_model_pkg;

  localparam int BINS = 32;
  localparam int FRAMES = 8;
  localparam int OFFSETS = 26;
  localparam int PAIRS = 507;
  localparam int PROFILE_WORDS = 104;
  localparam longint TWIDDLE = 23170;

  // Plane values are held in units of 2^-29 and profile values in units of 2^-142,
  // so that every value of either format is an exact integer.
  typedef logic [127:0] plane_value_t;
  typedef logic [287:0] profile_value_t;

  // Rounding steps

  function automatic longint twiddle_round(longint value);
    longint product;
    product = value * TWIDDLE;
    if (product >= 0)
      return (product + (64'sd1 <<< 14)) >>> 15;
    return -(((-product) + (64'sd1 <<< 14)) >>> 15);
  endfunction

  function automatic longint shift_round_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic bit fits_12(longint value, int exponent);
    longint limit;
    limit = 64'sd1 <<< (11 + exponent);
    return (value >= -limit) && (value < limit);
  endfunction

  // Block-float rounding and power of one kept output
  function automatic longint output_power(longint y_i, longint y_q);
    int exponent;
    longint r_i;
    longint r_q;
    exponent = 0;
    while (!(fits_12(y_i, exponent) && fits_12(y_q, exponent)))
      exponent++;
    r_i = shift_round_even(y_i, exponent);
    r_q = shift_round_even(y_q, exponent);
    if (r_i == 2048)
      r_i = 2047;
    if (r_q == 2048)
      r_q = 2047;
    return (r_i * r_i + r_q * r_q) <<< (2 * exponent);
  endfunction

  // Plane format

  function automatic int msb_plane(plane_value_t value);
    for (int bit_index = 127; bit_index >= 0; bit_index--)
      if (value[bit_index])
        return bit_index;
    return -1;
  endfunction

  function automatic logic [15:0] cvt16_scaled(plane_value_t value);
    int top;
    int shift;
    plane_value_t quotient;
    plane_value_t remainder;
    plane_value_t half;
    int exponent;
    if (value < 2048)
      return value[15:0];
    top = msb_plane(value);
    shift = top - 10;
    quotient = value >> shift;
    remainder = value & ((128'd1 << shift) - 1);
    half = 128'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    if (quotient == 2048) begin
      quotient = 1024;
      top++;
    end
    exponent = top - 9;
    if (exponent > 63)
      return 16'hFFFF;
    return {exponent[5:0], quotient[9:0]};
  endfunction

  function automatic plane_value_t value16(logic [15:0] word);
    if (word[15:10] == 0)
      return plane_value_t'(word[9:0]);
    return plane_value_t'({1'b1, word[9:0]}) << (word[15:10] - 1);
  endfunction

  function automatic logic [15:0] cvt16(longint unsigned power);
    return cvt16_scaled(plane_value_t'(power) << 29);
  endfunction

  function automatic logic [15:0] add16(logic [15:0] a, logic [15:0] b);
    return cvt16_scaled(value16(a) + value16(b));
  endfunction

  // Profile format

  function automatic int msb_profile(profile_value_t value);
    for (int chunk = 8; chunk >= 0; chunk--)
      if (value[chunk*32 +: 32] != 0)
        for (int bit_index = 31; bit_index >= 0; bit_index--)
          if (value[chunk*32 + bit_index])
            return chunk * 32 + bit_index;
    return -1;
  endfunction

  function automatic logic [23:0] cvt24_scaled(profile_value_t value);
    int top;
    int shift;
    profile_value_t quotient;
    profile_value_t remainder;
    profile_value_t half;
    int exponent;
    if (value < (1 << 17))
      return value[23:0];
    top = msb_profile(value);
    shift = top - 16;
    quotient = value >> shift;
    remainder = value & ((288'd1 << shift) - 1);
    half = 288'd1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    if (quotient == (1 << 17)) begin
      quotient = 1 << 16;
      top++;
    end
    exponent = top - 15;

    // Report an exponent past the field, which no integration can reach
    if (exponent > 255) begin
      $error("model: profile sum exceeds the P24 range");
      return 24'hFFFFFF;
    end
    return {exponent[7:0], quotient[15:0]};
  endfunction

  function automatic profile_value_t value24(logic [23:0] word);
    if (word[23:16] == 0)
      return profile_value_t'(word[15:0]);
    return profile_value_t'({1'b1, word[15:0]}) << (word[23:16] - 1);
  endfunction

  function automatic logic [23:0] cvt24(longint unsigned power);
    return cvt24_scaled(profile_value_t'(power) << 142);
  endfunction

  function automatic logic [23:0] add24(logic [23:0] a, logic [23:0] b);
    return cvt24_scaled(value24(a) + value24(b));
  endfunction

  // Plane word address of a pair
  function automatic int plane_address(int bin, int offset);
    return 32 * offset - offset * (offset - 1) / 2 + bin;
  endfunction

  // Block processing, framing and accumulation

  class scd_model;

    // Pair issue order
    int order_bin[PAIRS];
    int order_offset[PAIRS];

    // Accumulated results
    logic [31:0] plane0[PAIRS];
    logic [31:0] plane1[PAIRS];
    logic [23:0] profile[OFFSETS][4];
    int blocks;
    logic [15:0] dropped;

    // Integration state
    int length;
    bit active;
    logic [15:0] frame_beats[BINS];
    int beat_count;
    logic [15:0] block_frames[FRAMES][BINS];
    int frame_count;

    // Formats of the last block computed, indexed by pair and q = -2, -1, 0, +1
    logic [15:0] block_p16[PAIRS][4];
    logic [23:0] block_p24[PAIRS][4];
    logic [15:0] cached_frames[FRAMES][BINS];
    bit cache_valid;

    function new();
      int index;
      index = 0;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        if (offset == 0) begin
          for (int bin = 0; bin < BINS; bin++) begin
            order_bin[index] = bin;
            order_offset[index] = offset;
            index++;
          end
        end else if (offset % 2 == 1) begin
          for (int bin = 31 - offset; bin >= 0; bin--) begin
            order_bin[index] = bin;
            order_offset[index] = offset;
            index++;
          end
        end else begin
          for (int chain = 0; chain <= ((offset - 1 < 31 - offset) ? offset - 1 : 31 - offset); chain++) begin
            for (int bin = chain; bin + offset <= 31; bin += offset) begin
              order_bin[index] = bin;
              order_offset[index] = offset;
              index++;
            end
          end
        end
      end
      if (index != PAIRS)
        $error("model: pair order has %0d pairs", index);
      for (int address = 0; address < PAIRS; address++) begin
        plane0[address] = 0;
        plane1[address] = 0;
      end
      for (int offset = 0; offset < OFFSETS; offset++)
        for (int q = 0; q < 4; q++)
          profile[offset][q] = 0;
      blocks = 0;
      dropped = 0;
      active = 0;
      cache_valid = 0;
    endfunction

    // Start an integration of the given number of blocks
    function void start(int block_count);
      length = block_count;
      active = (block_count > 0);
      blocks = 0;
      dropped = 0;
      beat_count = 0;
      frame_count = 0;
    endfunction

    // Take one accepted stream beat
    function void push_beat(logic [15:0] data, bit last);
      if (!active)
        return;
      if (beat_count < BINS)
        frame_beats[beat_count] = data;
      beat_count++;
      if (!last)
        return;

      // Drop the block in progress on an early or long frame
      if (beat_count != BINS) begin
        dropped = dropped + 1;
        frame_count = 0;
        beat_count = 0;
        return;
      end

      beat_count = 0;
      for (int bin = 0; bin < BINS; bin++)
        block_frames[frame_count][bin] = frame_beats[bin];
      frame_count++;
      if (frame_count == FRAMES) begin
        frame_count = 0;
        accumulate_block();
        blocks++;
        if (blocks == length)
          active = 0;
      end
    endfunction

    // Lane product of frame r for bins k and l
    function void lane_product(int frame, int bin_k, int bin_l, output longint re, output longint im);
      longint a;
      longint b;
      longint c;
      longint d;
      a = longint'($signed(block_frames[frame][bin_k][7:0]));
      b = longint'($signed(block_frames[frame][bin_k][15:8]));
      c = longint'($signed(block_frames[frame][bin_l][7:0]));
      d = longint'($signed(block_frames[frame][bin_l][15:8]));
      re = a * c + b * d;
      im = b * c - a * d;
    endfunction

    // Powers of the four kept outputs of one pair
    function void pair_powers(int bin_k, int bin_l, output longint unsigned power[4]);
      longint p_re[FRAMES];
      longint p_im[FRAMES];
      longint even_re;
      longint even_im;
      longint odd_re;
      longint odd_im;
      longint rot_re;
      longint rot_im;

      for (int frame = 0; frame < FRAMES; frame++)
        lane_product(frame, bin_k, bin_l, p_re[frame], p_im[frame]);

      // Output q = -2
      even_re = p_re[0] - p_re[2] + p_re[4] - p_re[6];
      even_im = p_im[0] - p_im[2] + p_im[4] - p_im[6];
      odd_re = p_re[1] - p_re[3] + p_re[5] - p_re[7];
      odd_im = p_im[1] - p_im[3] + p_im[5] - p_im[7];
      power[0] = output_power(even_re - odd_im, even_im + odd_re);

      // Output q = -1
      even_re = p_re[0] - p_im[2] - p_re[4] + p_im[6];
      even_im = p_im[0] + p_re[2] - p_im[4] - p_re[6];
      odd_re = p_re[1] - p_im[3] - p_re[5] + p_im[7];
      odd_im = p_im[1] + p_re[3] - p_im[5] - p_re[7];
      rot_re = twiddle_round(odd_re - odd_im);
      rot_im = twiddle_round(odd_re + odd_im);
      power[1] = output_power(even_re + rot_re, even_im + rot_im);

      // Output q = 0
      even_re = p_re[0] + p_re[2] + p_re[4] + p_re[6];
      even_im = p_im[0] + p_im[2] + p_im[4] + p_im[6];
      odd_re = p_re[1] + p_re[3] + p_re[5] + p_re[7];
      odd_im = p_im[1] + p_im[3] + p_im[5] + p_im[7];
      power[2] = output_power(even_re + odd_re, even_im + odd_im);

      // Output q = +1
      even_re = p_re[0] + p_im[2] - p_re[4] - p_im[6];
      even_im = p_im[0] - p_re[2] - p_im[4] + p_re[6];
      odd_re = p_re[1] + p_im[3] - p_re[5] - p_im[7];
      odd_im = p_im[1] - p_re[3] - p_im[5] + p_re[7];
      rot_re = twiddle_round(odd_re + odd_im);
      rot_im = twiddle_round(odd_im - odd_re);
      power[3] = output_power(even_re + rot_re, even_im + rot_im);
    endfunction

    // Compute the powers of every pair, reusing the last block when its frames repeat
    function void compute_block();
      longint unsigned power[4];
      bit same;
      same = cache_valid;
      for (int frame = 0; frame < FRAMES; frame++)
        for (int bin = 0; bin < BINS; bin++)
          if (cached_frames[frame][bin] !== block_frames[frame][bin])
            same = 0;
      if (same)
        return;
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_powers(order_bin[pair], order_bin[pair] + order_offset[pair], power);
        for (int q = 0; q < 4; q++) begin
          block_p16[pair][q] = cvt16(power[q]);
          block_p24[pair][q] = cvt24(power[q]);
        end
      end
      cached_frames = block_frames;
      cache_valid = 1;
    endfunction

    // Add one block into plane and profile
    function void accumulate_block();
      logic [23:0] sums[4];
      int address;
      int offset;
      bit first_block;
      first_block = (blocks == 0);
      compute_block();
      for (int pair = 0; pair < PAIRS; pair++) begin
        offset = order_offset[pair];
        address = plane_address(order_bin[pair], offset);

        // Plane words
        if (first_block) begin
          plane0[address] = {block_p16[pair][1], block_p16[pair][0]};
          plane1[address] = {block_p16[pair][3], block_p16[pair][2]};
        end else begin
          plane0[address] = {add16(plane0[address][31:16], block_p16[pair][1]),
                             add16(plane0[address][15:0], block_p16[pair][0])};
          plane1[address] = {add16(plane1[address][31:16], block_p16[pair][3]),
                             add16(plane1[address][15:0], block_p16[pair][2])};
        end

        // Profile sums along the offset
        if (pair == 0 || order_offset[pair - 1] != offset)
          for (int q = 0; q < 4; q++)
            sums[q] = first_block ? 24'd0 : profile[offset][q];
        for (int q = 0; q < 4; q++)
          sums[q] = add24(sums[q], block_p24[pair][q]);
        if (pair == PAIRS - 1 || order_offset[pair + 1] != offset)
          for (int q = 0; q < 4; q++)
            profile[offset][q] = sums[q];
      end
    endfunction

    // Readout views at the register map
    function logic [31:0] profile_word(int word);
      return {8'd0, profile[word / 4][word % 4]};
    endfunction

  endclass

endpackage

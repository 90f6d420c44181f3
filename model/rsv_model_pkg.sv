// Reference model of the resolve, the surfaces and the job checks
package rsv_model_pkg;

  typedef logic [39:0] byte_addr_t;
  typedef logic [34:0] sector_t;

  localparam int FORMAT_RGBA8 = 0;
  localparam int FORMAT_RGB10A2 = 1;
  localparam int FORMAT_RGBA16F = 2;

  localparam int SWIZZLE_LINEAR = 0;
  localparam int SWIZZLE_STANDARD = 1;
  localparam int SWIZZLE_DISPLAY = 2;

  // source memory

  // Sectors that a test has written explicitly. Every other sector reads a
  // hash of its address.
  logic [255:0] source_override [sector_t];

  function automatic logic [31:0] hash_word(input logic [37:0] word_index);
    logic [63:0] h;
    h = {26'd0, word_index} * 64'h9E37_79B9_7F4A_7C15;
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    h = h ^ (h >> 32);
    return h[31:0];
  endfunction

  // Address bit 38 selects a tame range for RGBA16F: bit 14 of every
  // half-word is cleared, so no sample is infinite or a NaN.
  function automatic logic [255:0] source_sector(input sector_t sector);
    logic [255:0] data;
    if (source_override.exists(sector)) begin
      return source_override[sector];
    end
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = hash_word({sector, 3'(i)});
    end
    if (sector[33]) begin
      for (int i = 0; i < 16; i++) begin
        data[16*i + 14] = 1'b0;
      end
    end
    return data;
  endfunction

  // address hashes

  function automatic int l2_port(input sector_t sector);
    return int'(sector[2:1] ^ sector[4:3] ^ sector[6:5] ^ sector[8:7]);
  endfunction

  function automatic int write_channel(input sector_t sector);
    return int'(sector[2:0] ^ sector[5:3] ^ sector[8:6] ^ sector[11:9] ^ sector[14:12]);
  endfunction

  // UNORM resolve

  function automatic logic [31:0] resolve_rgba8(input logic [63:0] samples [8], input int count);
    logic [31:0] result;
    for (int c = 0; c < 4; c++) begin
      int sum;
      sum = 0;
      for (int s = 0; s < count; s++) begin
        sum += int'(samples[s][8*c +: 8]);
      end
      result[8*c +: 8] = 8'(sum / count);
    end
    return result;
  endfunction

  function automatic logic [31:0] resolve_rgb10a2(input logic [63:0] samples [8], input int count);
    int sum_r;
    int sum_g;
    int sum_b;
    int sum_a;
    sum_r = 0;
    sum_g = 0;
    sum_b = 0;
    sum_a = 0;
    for (int s = 0; s < count; s++) begin
      sum_r += int'(samples[s][9:0]);
      sum_g += int'(samples[s][19:10]);
      sum_b += int'(samples[s][29:20]);
      sum_a += int'(samples[s][31:30]);
    end
    return {2'(sum_a / count), 10'(sum_b / count), 10'(sum_g / count), 10'(sum_r / count)};
  endfunction

  // FP16 resolve

  // Finite binary16 as a signed multiple of 2^-24. Every partial sum of the
  // tree is also a multiple of 2^-24, and eight samples of 65504 stay below 2^43.
  function automatic longint fp16_to_fixed(input logic [15:0] value);
    longint magnitude;
    if (value[14:10] == 5'd0) begin
      magnitude = longint'(value[9:0]);
    end else begin
      magnitude = longint'({1'b1, value[9:0]}) << (int'(value[14:10]) - 1);
    end
    return value[15] ? -magnitude : magnitude;
  endfunction

  function automatic int bit_length(input longint magnitude);
    int length;
    length = 0;
    for (int i = 0; i < 63; i++) begin
      if (magnitude[i]) begin
        length = i + 1;
      end
    end
    return length;
  endfunction

  // Shift right by drop bits, rounding to nearest with ties to even.
  function automatic longint shift_round_even(input longint magnitude, input int drop);
    longint quotient;
    longint remainder;
    longint half;
    if (drop <= 0) begin
      return magnitude << (-drop);
    end
    quotient = magnitude >> drop;
    remainder = magnitude & ((longint'(1) << drop) - 1);
    half = longint'(1) << (drop - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  // Round to an 11-bit significand with an unbounded exponent.
  function automatic longint round_significand(input longint value);
    longint magnitude;
    int drop;
    magnitude = value < 0 ? -value : value;
    drop = bit_length(magnitude) - 11;
    if (drop > 0) begin
      magnitude = shift_round_even(magnitude, drop) << drop;
    end
    return value < 0 ? -magnitude : magnitude;
  endfunction

  function automatic logic [15:0] resolve_fp16_channel(input logic [15:0] samples [8], input int count);
    bit any_nan;
    bit any_positive_infinity;
    bit any_negative_infinity;
    bit all_negative_zero;
    longint level [8];
    longint magnitude;
    int width;
    int scale;
    int exponent;
    int ulp_exponent;
    longint quotient;
    longint encoded;
    bit negative;

    any_nan = 0;
    any_positive_infinity = 0;
    any_negative_infinity = 0;
    all_negative_zero = 1;
    for (int s = 0; s < count; s++) begin
      if (samples[s][14:10] == 5'h1f) begin
        if (samples[s][9:0] != 0) begin
          any_nan = 1;
        end else if (samples[s][15]) begin
          any_negative_infinity = 1;
        end else begin
          any_positive_infinity = 1;
        end
      end
      if (samples[s] != 16'h8000) begin
        all_negative_zero = 0;
      end
    end

    // special values
    if (any_nan || (any_positive_infinity && any_negative_infinity)) begin
      return 16'h7E00;
    end
    if (any_positive_infinity) begin
      return 16'h7C00;
    end
    if (any_negative_infinity) begin
      return 16'hFC00;
    end

    // pairwise tree
    for (int s = 0; s < count; s++) begin
      level[s] = fp16_to_fixed(samples[s]);
    end
    for (int width_left = count; width_left > 1; width_left = width_left / 2) begin
      for (int i = 0; i < width_left / 2; i++) begin
        level[i] = round_significand(level[2*i] + level[2*i+1]);
      end
    end

    if (level[0] == 0) begin
      return all_negative_zero ? 16'h8000 : 16'h0000;
    end

    // Divide by the count exactly, then round once to binary16. The value
    // is magnitude * 2^-scale, and a result that underflows to zero keeps
    // the sign of the sum. No average exceeds 65504, so nothing overflows.
    negative = level[0] < 0;
    magnitude = negative ? -level[0] : level[0];
    scale = count == 8 ? 27 : 26;
    width = bit_length(magnitude);
    exponent = width - 1 - scale;
    ulp_exponent = exponent < -14 ? -24 : exponent - 10;
    quotient = shift_round_even(magnitude, ulp_exponent + scale);
    encoded = (longint'(ulp_exponent + 24) << 10) + quotient;
    return {negative, encoded[14:0]};
  endfunction

  function automatic logic [63:0] resolve_rgba16f(input logic [63:0] samples [8], input int count);
    logic [63:0] result;
    logic [15:0] channel [8];
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 8; s++) begin
        channel[s] = samples[s][16*c +: 16];
      end
      result[16*c +: 16] = resolve_fp16_channel(channel, count);
    end
    return result;
  endfunction

  function automatic logic [63:0] resolve_pixel(input int format, input logic [63:0] samples [8], input int count);
    case (format)
      FORMAT_RGBA8: return {32'd0, resolve_rgba8(samples, count)};
      FORMAT_RGB10A2: return {32'd0, resolve_rgb10a2(samples, count)};
      default: return resolve_rgba16f(samples, count);
    endcase
  endfunction

  // tile offsets

  function automatic int tile_offset(input int swizzle, input int bytes, input int x, input int y);
    logic [4:0] tx;
    logic [4:0] ty;
    tx = 5'(x);
    ty = 5'(y);
    if (swizzle == SWIZZLE_STANDARD && bytes == 4) begin
      return int'({ty[4], tx[4], ty[3], tx[3], ty[2], tx[2], ty[1], ty[0], tx[1], tx[0], 2'b00});
    end
    if (swizzle == SWIZZLE_STANDARD) begin
      return int'({tx[4], ty[3], tx[3], ty[2], tx[2], ty[1], tx[1], ty[0], tx[0], 3'b000});
    end
    if (bytes == 4) begin
      return int'({ty[4], ty[3], ty[2], tx[4], ty[1], tx[3], ty[0], tx[2], tx[1], tx[0], 2'b00});
    end
    return int'({ty[3], ty[2], tx[4], tx[3], ty[1], tx[2], ty[0], tx[1], tx[0], 3'b000});
  endfunction

  // jobs

  class rsv_job;
    logic [31:0] src_base;
    logic [31:0] dst_base;
    int wcol;
    int height;
    int x0;
    int x1;
    int y0;
    int y1;
    int format;
    int samples8;
    int swizzle;
    logic [31:0] surface_bits;
    logic [31:0] format_bits;

    int bytes;
    int count;
    int width;
    int tile_height;
    int region_columns;
    int regions;

    // expected destination, by sector
    logic [255:0] image [sector_t];
    int sector_region [sector_t];
    // expected reads, by source sector, with their tags and regions
    logic [15:0] read_tag [sector_t];
    int read_region [sector_t];
    // covered sectors of each region
    int region_sectors [int];

    function new();
      src_base = 0;
      dst_base = 0;
      wcol = 1;
      height = 2;
      x0 = 0;
      x1 = 8;
      y0 = 0;
      y1 = 2;
      format = 0;
      samples8 = 0;
      swizzle = 0;
    endfunction

    // register values as a driver writes them
    function logic [31:0] surface_register();
      return {2'b00, 14'(height), 7'd0, 9'(wcol)};
    endfunction

    function logic [31:0] rect_x_register();
      return {2'b00, 14'(x1), 2'b00, 14'(x0)};
    endfunction

    function logic [31:0] rect_y_register();
      return {2'b00, 14'(y1), 2'b00, 14'(y0)};
    endfunction

    function logic [31:0] format_register();
      return {22'd0, 2'(swizzle), 3'd0, 1'(samples8), 2'd0, 2'(format)};
    endfunction

    // Job checks of the interface specification, on the register fields
    function bit rejected();
      int block_width;
      int surface_width;
      if (format == 3 || swizzle == 3 || wcol == 0) begin
        return 1;
      end
      block_width = format == FORMAT_RGBA16F ? 4 : 8;
      surface_width = 32 * wcol;
      if (x0 >= x1 || y0 >= y1) begin
        return 1;
      end
      if (x0 % block_width != 0 || x1 % block_width != 0 || y0 % 2 != 0 || y1 % 2 != 0) begin
        return 1;
      end
      if (x1 > surface_width || y1 > height) begin
        return 1;
      end
      return 0;
    endfunction

    function byte_addr_t source_address(int x, int y, int sample);
      return {src_base, 8'd0} + byte_addr_t'((longint'(y) * width + x) * bytes * count + sample * bytes);
    endfunction

    function byte_addr_t destination_address(int x, int y);
      if (swizzle == SWIZZLE_LINEAR) begin
        return {dst_base, 8'd0} + byte_addr_t'((longint'(y) * width + x) * bytes);
      end
      return {dst_base, 8'd0}
             + byte_addr_t'((longint'(y / tile_height) * wcol + x / 32) * 4096)
             + byte_addr_t'(tile_offset(swizzle, bytes, x % 32, y % tile_height));
    endfunction

    function int region_of(int x, int y);
      return (y / tile_height - y0 / tile_height) * region_columns + (x / 32 - x0 / 32);
    endfunction

    // Slice and bank word of the slice bank layout
    function int slice_of(int x, int y);
      int bx;
      int by;
      if (bytes == 4) begin
        bx = (x % 32) / 8;
        by = (y % 32) / 2;
      end else begin
        bx = (x % 32) / 4;
        by = (y % 16) / 2;
      end
      return (bx + by) % 4;
    endfunction

    function int word_of(int x, int y);
      int sib;
      int w;
      int xb;
      xb = x % 32;
      if (bytes == 4) begin
        if (swizzle == SWIZZLE_STANDARD) begin
          sib = (xb >> 2) & 1;
          w = ((y & 1) << 1) | ((xb >> 1) & 1);
        end else begin
          sib = y & 1;
          w = (xb >> 1) & 3;
        end
        return (((y % 32) >> 1) << 3) | (sib << 2) | w;
      end
      if (swizzle == SWIZZLE_STANDARD) begin
        sib = (xb >> 1) & 1;
        w = ((y & 1) << 1) | (xb & 1);
      end else begin
        sib = y & 1;
        w = xb & 3;
      end
      return (((y % 16) >> 1) << 4) | (((xb >> 4) & 1) << 3) | (sib << 2) | w;
    endfunction

    function logic [15:0] tag_of(int x, int y, int part);
      return {1'b0, 5'(region_of(x, y)), 1'(part), 7'(word_of(x, y)), 2'(slice_of(x, y))};
    endfunction

    function logic [63:0] sample_at(int x, int y, int sample);
      byte_addr_t address;
      logic [255:0] data;
      address = source_address(x, y, sample);
      data = source_sector(address[39:5]);
      return data[8 * int'(address[4:0]) +: 64];
    endfunction

    function logic [63:0] expected_pixel(int x, int y);
      logic [63:0] samples [8];
      for (int s = 0; s < 8; s++) begin
        samples[s] = s < count ? sample_at(x, y, s) : 64'd0;
      end
      return resolve_pixel(format, samples, count);
    endfunction

    function void derive();
      bytes = format == FORMAT_RGBA16F ? 8 : 4;
      count = samples8 ? 8 : 4;
      width = 32 * wcol;
      tile_height = bytes == 4 ? 32 : 16;
      region_columns = (x1 - 1) / 32 - x0 / 32 + 1;
      regions = ((y1 - 1) / tile_height - y0 / tile_height + 1) * region_columns;
    endfunction

    // Expected destination sectors and expected reads of an accepted job
    function void build();
      derive();
      image.delete();
      sector_region.delete();
      read_tag.delete();
      read_region.delete();
      region_sectors.delete();
      for (int y = y0; y < y1; y++) begin
        for (int x = x0; x < x1; x++) begin
          byte_addr_t address;
          sector_t sector;
          logic [63:0] pixel;
          address = destination_address(x, y);
          sector = address[39:5];
          pixel = expected_pixel(x, y);
          if (!image.exists(sector)) begin
            image[sector] = 'x;
            sector_region[sector] = region_of(x, y);
            if (!region_sectors.exists(region_of(x, y))) begin
              region_sectors[region_of(x, y)] = 0;
            end
            region_sectors[region_of(x, y)]++;
          end
          if (bytes == 4) begin
            image[sector][8 * int'(address[4:0]) +: 32] = pixel[31:0];
          end else begin
            image[sector][8 * int'(address[4:0]) +: 64] = pixel;
          end
          for (int s = 0; s < count; s++) begin
            byte_addr_t source;
            int part;
            source = source_address(x, y, s);
            part = 0;
            if (count == 8 && bytes == 4) begin
              part = x & 1;
            end
            if (count == 8 && bytes == 8) begin
              part = s / 4;
            end
            read_tag[source[39:5]] = tag_of(x, y, part);
            read_region[source[39:5]] = region_of(x, y);
          end
        end
      end
    endfunction

    function string describe();
      return $sformatf("format %0d samples %0d swizzle %0d x %0d..%0d y %0d..%0d wcol %0d height %0d",
                       format, samples8 ? 8 : 4, swizzle, x0, x1, y0, y1, wcol, height);
    endfunction
  endclass

endpackage

// Reed-Solomon arithmetic of the testbench, written from the interface specification
package prehnite_tb_pkg;

  typedef bit [7:0] byte_t;
  typedef byte_t word_t [240];

  typedef struct {
    int       length;
    int       roots;
    bit       correctable;
    bit [239:0] root_map;
  } decode_t;

  // Generator polynomial with the roots alpha^0 to alpha^9, coefficient k of x^k
  localparam byte_t GENERATOR [11] = '{8'hC1, 8'h9D, 8'h71, 8'h5F, 8'h5E, 8'hC7, 8'h6F, 8'h9F,
                                       8'hC2, 8'hD8, 8'h01};

  // Field x^8 + x^4 + x^3 + x^2 + 1. The functions use no tables, so the simulator can
  // keep them out of line.
  function automatic byte_t gf_mul(byte_t a, byte_t b);
    /*verilator no_inline_task*/
    bit [7:0] product;
    bit [7:0] shifted;
    product = 0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic byte_t alpha_pow(int e);
    /*verilator no_inline_task*/
    byte_t result;
    e = e % 255;
    if (e < 0)
      e = e + 255;
    result = 1;
    for (int i = 0; i < e; i++)
      result = {result[6:0], 1'b0} ^ (result[7] ? 8'h1D : 8'h00);
    return result;
  endfunction

  function automatic byte_t gf_inv(byte_t a);
    /*verilator no_inline_task*/
    byte_t power;
    power = a;
    for (int i = 1; i < 254; i++)
      power = gf_mul(power, a);
    return power;
  endfunction

  // Systematic encoder: bytes 0 to n-11 are the message, the last ten the parity
  function automatic void rs_encode(inout word_t w, input int n);
    /*verilator no_inline_task*/
    byte_t remainder [10];
    byte_t feedback;
    for (int k = 0; k < 10; k++)
      remainder[k] = 0;
    for (int j = 0; j < n - 10; j++) begin
      feedback = w[j] ^ remainder[9];
      for (int k = 9; k > 0; k--)
        remainder[k] = remainder[k - 1] ^ gf_mul(feedback, GENERATOR[k]);
      remainder[0] = gf_mul(feedback, GENERATOR[0]);
    end
    for (int k = 0; k < 10; k++)
      w[n - 10 + k] = remainder[9 - k];
  endfunction

  function automatic void rs_syndromes(input word_t w, input int n, output byte_t syndrome [10]);
    /*verilator no_inline_task*/
    byte_t root;
    root = 1;
    for (int i = 0; i < 10; i++) begin
      syndrome[i] = 0;
      for (int j = 0; j < n; j++)
        syndrome[i] = gf_mul(syndrome[i], root) ^ w[j];
      root = gf_mul(root, 8'h02);
    end
  endfunction

  // Berlekamp-Massey length and the roots of the locator among the n positions
  function automatic decode_t rs_check(input word_t w, input int n);
    /*verilator no_inline_task*/
    decode_t result;
    byte_t syndrome [10];
    byte_t locator [11];
    byte_t previous [11];
    byte_t saved [11];
    byte_t discrepancy;
    byte_t last_discrepancy;
    byte_t scale;
    byte_t sum;
    byte_t position;
    int length;
    int shift;

    rs_syndromes(w, n, syndrome);
    for (int k = 0; k < 11; k++) begin
      locator[k] = 0;
      previous[k] = 0;
    end
    locator[0] = 1;
    previous[0] = 1;
    length = 0;
    shift = 1;
    last_discrepancy = 1;

    for (int r = 0; r < 10; r++) begin
      discrepancy = syndrome[r];
      for (int i = 1; i <= length; i++)
        discrepancy = discrepancy ^ gf_mul(locator[i], syndrome[r - i]);
      if (discrepancy == 0) begin
        shift++;
      end else begin
        saved = locator;
        scale = gf_mul(discrepancy, gf_inv(last_discrepancy));
        for (int k = 0; k + shift < 11; k++)
          locator[k + shift] = locator[k + shift] ^ gf_mul(scale, previous[k]);
        if (2 * length <= r) begin
          length = r + 1 - length;
          previous = saved;
          last_discrepancy = discrepancy;
          shift = 1;
        end else begin
          shift++;
        end
      end
    end

    result.length = length;
    result.roots = 0;
    result.root_map = '0;
    // Byte j has the locator alpha^(n-1-j), so its root is alpha^(j+1-n)
    position = alpha_pow(1 - n);
    for (int j = 0; j < n; j++) begin
      sum = 0;
      for (int k = 10; k >= 0; k--)
        sum = gf_mul(sum, position) ^ locator[k];
      position = gf_mul(position, 8'h02);
      if (sum == 0) begin
        result.roots++;
        result.root_map[j] = 1;
      end
    end
    result.correctable = (length <= 5) && (result.roots == length);
    return result;
  endfunction

endpackage

module butterfly_unit (
  input  logic               clk,
  input  logic               inverse,
  input  logic        [31:0] lower_word,
  input  logic        [31:0] upper_word,
  input  logic signed [13:0] cosine,
  input  logic signed [13:0] sine,
  output logic        [31:0] sum_word,
  output logic        [31:0] difference_word
);

  localparam int PRODUCT_ROWS = 17;

  // Wide sums use a parallel prefix adder, because a ripple carry of more than
  // about 16 bits does not fit the period at the slow corner.
  function automatic logic [31:0] fast_add(input logic [31:0] left, input logic [31:0] right, input logic carry);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [31:0] carries;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int position = 31; position >= distance; position--) begin
        group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[position - distance]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - distance];
      end
    end
    carries = {group_generate[30:0] | (group_propagate[30:0] & {31{carry}}), carry};
    return propagate_bits ^ carries;
  endfunction

  // radix-4 Booth digits of a twiddle, {negative, single, double} for each
  function automatic logic [20:0] booth_digits(input logic [13:0] twiddle);
    logic [14:0] extended;
    logic [20:0] digits;
    extended = {twiddle, 1'b0};
    for (int digit = 0; digit < 7; digit++) begin
      digits[3 * digit + 2] = extended[2 * digit + 2];
      digits[3 * digit + 1] = extended[2 * digit + 1] ^ extended[2 * digit];
      if (extended[2 * digit + 2]) begin
        digits[3 * digit] = ~(extended[2 * digit + 1] | extended[2 * digit]);
      end else begin
        digits[3 * digit] = extended[2 * digit + 1] & extended[2 * digit];
      end
    end
    return digits;
  endfunction

  // first_value * first_twiddle + second_value * second_twiddle + constant, as a
  // sum and a carry word, from the Booth digits of the twiddles. Each row has
  // its sign bit inverted, the missing sign extension is folded into the constant
  // (which must include 0xaaac0000 for the two products), and the one that
  // completes a negated row is placed in a free bit of the next row.
  function automatic logic [63:0] carry_save_product(
    input logic [16:0] first_value,
    input logic [20:0] first_digits,
    input logic [16:0] second_value,
    input logic [20:0] second_digits,
    input logic [31:0] constant
  );
    logic [31:0] rows [PRODUCT_ROWS];
    logic [31:0] next_rows [PRODUCT_ROWS];
    logic [17:0] value;
    logic [20:0] digits;
    logic        negative;
    logic        single;
    logic        double;
    logic [17:0] multiple;
    logic [17:0] row_bits;
    int count;
    int next_count;
    for (int row = 0; row < PRODUCT_ROWS; row++) begin
      rows[row] = 32'd0;
      next_rows[row] = 32'd0;
    end
    for (int product = 0; product < 2; product++) begin
      value = (product == 0) ? {first_value[16], first_value} : {second_value[16], second_value};
      digits = (product == 0) ? first_digits : second_digits;
      for (int digit = 0; digit < 7; digit++) begin
        negative = digits[3 * digit + 2];
        single = digits[3 * digit + 1];
        double = digits[3 * digit];
        multiple = (value & {18{single}}) | ({value[16:0], 1'b0} & {18{double}});
        row_bits = negative ? ~multiple : multiple;
        rows[7 * product + digit] = rows[7 * product + digit] | ({14'd0, ~row_bits[17], row_bits[16:0]} << (2 * digit));
        if (digit < 6) begin
          rows[7 * product + digit + 1] = {31'd0, negative} << (2 * digit);
        end else begin
          rows[15 + product] = {31'd0, negative} << (2 * digit);
        end
      end
    end
    rows[14] = constant;
    count = PRODUCT_ROWS;
    for (int level = 0; level < 6; level++) begin
      next_count = 0;
      for (int group = 0; group < count / 3; group++) begin
        next_rows[next_count] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
        next_rows[next_count + 1] = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2]) | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
        next_count = next_count + 2;
      end
      for (int row = 3 * (count / 3); row < count; row++) begin
        next_rows[next_count] = rows[row];
        next_count = next_count + 1;
      end
      for (int row = 0; row < PRODUCT_ROWS; row++) begin
        rows[row] = next_rows[row];
      end
      count = next_count;
    end
    return {rows[1], rows[0]};
  endfunction

  function automatic logic [15:0] saturate(input logic [31:0] value);
    if (!value[31] && value[30:15] != 16'h0000) begin
      return 16'h7fff;
    end
    if (value[31] && value[30:15] != 16'hffff) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // sum and difference
  // The operands are 17 bits wide, zero-extended into the 32-bit adder, whose
  // upper part then folds away. Bits above 16 of the result are dropped.
  logic [31:0] lower_real;
  logic [31:0] lower_imag;
  logic [31:0] upper_real;
  logic [31:0] upper_imag;
  logic [16:0] add_real;
  logic [16:0] add_imag;
  logic [16:0] subtract_real;
  logic [16:0] subtract_imag;

  assign lower_real = {15'd0, lower_word[15], lower_word[15:0]};
  assign lower_imag = {15'd0, lower_word[31], lower_word[31:16]};
  assign upper_real = {15'd0, upper_word[15], upper_word[15:0]};
  assign upper_imag = {15'd0, upper_word[31], upper_word[31:16]};

  assign add_real = 17'(fast_add(lower_real, upper_real, 1'b0));
  assign add_imag = 17'(fast_add(lower_imag, upper_imag, 1'b0));
  assign subtract_real = 17'(fast_add(lower_real, {15'd0, ~upper_real[16:0]}, 1'b1));
  assign subtract_imag = 17'(fast_add(lower_imag, {15'd0, ~upper_imag[16:0]}, 1'b1));

  logic [33:0] sum_first;
  logic [16:0] difference_real;
  logic [16:0] difference_imag;
  logic [20:0] cosine_digits;
  logic [20:0] sine_digits;
  logic        inverse_first;

  always_ff @(posedge clk) begin
    sum_first <= {add_imag, add_real};
    difference_real <= subtract_real;
    difference_imag <= subtract_imag;
    cosine_digits <= booth_digits(cosine);
    sine_digits <= booth_digits(sine);
    inverse_first <= inverse;
  end

  // The forward transform uses the conjugate twiddle. A Booth digit is negated
  // by its sign bit alone, so -S needs no encoding of its own.
  logic [20:0] sign_flip;
  logic [20:0] twiddle_sine_digits;
  logic [20:0] twiddle_sine_negated_digits;

  assign sign_flip = {7{3'b100}};
  assign twiddle_sine_digits = inverse_first ? sine_digits : sine_digits ^ sign_flip;
  assign twiddle_sine_negated_digits = inverse_first ? sine_digits ^ sign_flip : sine_digits;

  // sum scaling
  // The inverse transform halves the sum, rounding half to even: the carry-in is
  // the dropped bit when the kept lowest bit is one. It is added here rather than
  // in the first stage, so that the shared inverse flag does not enter the carry
  // chain of the adders behind the operand registers.
  function automatic logic [15:0] saturate_sum(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] halve_sum(input logic [16:0] value);
    logic [15:0] halved;
    logic        carry;
    carry = value[0] & value[1];
    for (int position = 0; position < 16; position++) begin
      halved[position] = value[position + 1] ^ carry;
      carry = carry & value[position + 1];
    end
    return halved;
  endfunction

  logic [31:0] sum_scaled;

  always_comb begin
    if (inverse_first) begin
      sum_scaled = {halve_sum(sum_first[33:17]), halve_sum(sum_first[16:0])};
    end else begin
      sum_scaled = {saturate_sum(sum_first[33:17]), saturate_sum(sum_first[16:0])};
    end
  end

  // complex product in carry-save form
  logic [31:0] round_constant;
  logic [31:0] sum_second;
  logic [63:0] product_real;
  logic [63:0] product_imag;
  logic        inverse_second;

  assign round_constant = inverse_first ? 32'haaac1000 : 32'haaac0800;

  always_ff @(posedge clk) begin
    sum_second <= sum_scaled;
    product_real <= carry_save_product(difference_real, cosine_digits, difference_imag, twiddle_sine_negated_digits, round_constant);
    product_imag <= carry_save_product(difference_real, twiddle_sine_digits, difference_imag, cosine_digits, round_constant);
    inverse_second <= inverse_first;
  end

  // final add, scale and saturate
  // The inverse product is rounded half to even: the constant adds one half, and
  // a tie (the thirteen bits below the kept ones all zero after it) clears the
  // kept lowest bit. The forward product stays rounded half up.
  logic [31:0] total_real;
  logic [31:0] total_imag;
  logic [19:0] rounded_real;
  logic [19:0] rounded_imag;
  logic        tie_real;
  logic        tie_imag;
  logic [31:0] scaled_real;
  logic [31:0] scaled_imag;

  assign total_real = fast_add(product_real[31:0], product_real[63:32], 1'b0);
  assign total_imag = fast_add(product_imag[31:0], product_imag[63:32], 1'b0);
  assign rounded_real = total_real[31:12];
  assign rounded_imag = total_imag[31:12];
  assign tie_real = total_real[12:0] == 13'd0;
  assign tie_imag = total_imag[12:0] == 13'd0;
  assign scaled_real = inverse_second ? {{13{rounded_real[19]}}, rounded_real[19:2], rounded_real[1] & !tie_real}
                                      : {{12{rounded_real[19]}}, rounded_real};
  assign scaled_imag = inverse_second ? {{13{rounded_imag[19]}}, rounded_imag[19:2], rounded_imag[1] & !tie_imag}
                                      : {{12{rounded_imag[19]}}, rounded_imag};

  always_ff @(posedge clk) begin
    sum_word <= sum_second;
    difference_word <= {saturate(scaled_imag), saturate(scaled_real)};
  end

endmodule

module soft_demapper
  import channel_tracker_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            demap_valid,
  input  bin_tag_t        demap_tag,
  input  logic [23:0]     demap_sample,
  input  context_config_t [CONTEXTS-1:0] slot_settings,

  output logic            estimate_read_en,
  output logic [7:0]      estimate_read_address,
  input  logic [31:0]     estimate_read_data,

  output logic            demapped_valid,
  output bin_tag_t        demapped_tag,
  output logic [23:0]     demapped_sample,
  output logic [31:0]     demapped_estimate,
  output logic [5:0][4:0] demapped_llr
);

  localparam int STAGES = 10;

  // estimate read, skipped where the LLRs are forced to zero or not sent
  assign estimate_read_en = demap_valid && demap_tag.locked && !demap_tag.unoccupied && !demap_tag.training;
  assign estimate_read_address = {demap_tag.context_id, demap_tag.bin};

  // valid bits, on the free clock
  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], demap_valid};
    end
  end

  assign demapped_valid = stage_valid[STAGES-1];

  // datapath clock
  logic pipeline_busy;
  logic gated_clk;

  assign pipeline_busy = demap_valid || |stage_valid[STAGES-2:0];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // values that travel with the bin
  bin_tag_t    tag_pipe [STAGES];
  logic [23:0] sample_pipe [STAGES];
  logic [31:0] estimate_pipe [2:STAGES-1];

  always_ff @(posedge gated_clk) begin
    tag_pipe[0] <= demap_tag;
    sample_pipe[0] <= demap_sample;
    for (int s = 1; s < STAGES; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
      sample_pipe[s] <= sample_pipe[s-1];
    end

    estimate_pipe[2] <= estimate_read_data;
    for (int s = 3; s < STAGES; s++) begin
      estimate_pipe[s] <= estimate_pipe[s-1];
    end
  end

  assign demapped_tag = tag_pipe[STAGES-1];

  // modulation of the bin in stages 3, 4 and 8, and its zero flag in stage 8
  // (copies of whole stages, since Icarus cannot select a member of an array element)
  // verilator lint_off UNUSEDSIGNAL
  bin_tag_t   tag_3;
  bin_tag_t   tag_4;
  bin_tag_t   tag_5;
  bin_tag_t   tag_8;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0] modulation_3;
  logic [1:0] modulation_4;
  logic [1:0] modulation_8;
  logic       zero_8;

  assign tag_3 = tag_pipe[3];
  assign tag_4 = tag_pipe[4];
  assign tag_5 = tag_pipe[5];
  assign tag_8 = tag_pipe[8];
  assign modulation_3 = tag_3.modulation;
  assign modulation_4 = tag_4.modulation;
  assign modulation_8 = tag_8.modulation;
  assign zero_8 = !tag_8.locked || tag_8.unoccupied;

  // shift and scale of the bin's symbol, read in stage 5
  // verilator lint_off UNUSEDSIGNAL
  context_config_t settings_5;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]      shift_6;
  logic [5:0]      mult_6;
  logic [5:0]      mult_7;

  assign settings_5 = slot_settings[tag_5.context_id];

  always_ff @(posedge gated_clk) begin
    shift_6 <= settings_5.llr_shift;
    mult_6 <= settings_5.llr_mult;
    mult_7 <= mult_6;
  end
  assign demapped_sample = sample_pipe[STAGES-1];
  assign demapped_estimate = estimate_pipe[STAGES-1];

  // partial products
  // each 12 x 12 product is split at bit 6 of its second factor into two 12 x 6 products, so that a stage holds no
  // more than one small partial-product tree (products Yr Hr, Yq Hq, Yq Hr, Yr Hq)
  logic signed [11:0] sample_real;
  logic signed [11:0] sample_imag;
  logic signed [11:0] channel_real;
  logic signed [11:0] channel_imag;
  logic signed [11:0] factor_first [4];
  logic signed [11:0] factor_second [4];
  logic signed [17:0] partial_high [4];
  logic signed [17:0] partial_low [4];

  assign sample_real = sample_pipe[1][11:0];
  assign sample_imag = sample_pipe[1][23:12];
  assign channel_real = estimate_read_data[15:4];
  assign channel_imag = estimate_read_data[31:20];

  always_comb begin
    factor_first = '{sample_real, sample_imag, sample_imag, sample_real};
    factor_second = '{channel_real, channel_imag, channel_real, channel_imag};
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      partial_high[k] <= factor_first[k] * $signed(factor_second[k][11:6]);
      partial_low[k] <= factor_first[k] * $signed({1'b0, factor_second[k][5:0]});
    end
  end

  // squares of the channel parts
  // A negative part x is squared as its complement y = -x - 1, so x^2 = y^2 + 2y + 1,
  // which needs about half the partial products of a general product.
  function automatic logic [22:0] square(input logic signed [11:0] value);
    logic [10:0] folded;
    logic [22:0] total;
    folded = value[10:0] ^ {11{value[11]}};
    total = value[11] ? {11'd0, folded, 1'b1} : 23'd0;
    for (int i = 0; i < 11; i++) begin
      total = total + (23'(folded[i]) << (2 * i));
      for (int j = i + 1; j < 11; j++) begin
        total = total + (23'(folded[i] & folded[j]) << (i + j + 1));
      end
    end
    return total;
  endfunction

  logic [22:0] square_real;
  logic [22:0] square_imag;

  always_ff @(posedge gated_clk) begin
    square_real <= square(channel_real);
    square_imag <= square(channel_imag);
  end

  // equalizer products and channel power
  function automatic logic signed [24:0] combine(input logic signed [17:0] high, input logic signed [17:0] low);
    return (25'(high) <<< 6) + 25'(low);
  endfunction

  logic signed [24:0] equalized_real [3:6];
  logic signed [24:0] equalized_imag [3:6];
  logic [23:0]        power;

  always_ff @(posedge gated_clk) begin
    equalized_real[3] <= combine(partial_high[0], partial_low[0]) + combine(partial_high[1], partial_low[1]);
    equalized_imag[3] <= combine(partial_high[2], partial_low[2]) - combine(partial_high[3], partial_low[3]);
    power <= 24'(square_real) + 24'(square_imag);
    for (int s = 4; s <= 6; s++) begin
      equalized_real[s] <= equalized_real[s-1];
      equalized_imag[s] <= equalized_imag[s-1];
    end
  end

  // decision boundary T = (p G) >> 9, with G = 1295 = 1024 + 256 + 16 - 1 and 632 = 512 + 128 - 8,
  // as one sum whose terms the modulation picks
  logic [33:0] power_wide;
  logic        qam16_3;
  logic [33:0] term_first;
  logic [33:0] term_second;
  logic [33:0] term_third;
  logic [33:0] term_subtracted;
  logic [24:0] boundary_product;
  logic [24:0] boundary [4:6];
  logic [23:0] magnitude_real;
  logic [23:0] magnitude_imag;

  assign power_wide = 34'(power);
  assign qam16_3 = modulation_3 == MOD_QAM16;
  assign term_first = qam16_3 ? power_wide << 10 : power_wide << 9;
  assign term_second = qam16_3 ? power_wide << 8 : power_wide << 7;
  assign term_third = qam16_3 ? power_wide << 4 : 34'd0;
  assign term_subtracted = qam16_3 ? power_wide : power_wide << 3;
  assign boundary_product = 25'((term_first + term_second + term_third - term_subtracted) >> 9);

  always_ff @(posedge gated_clk) begin
    if (modulation_3 == MOD_QAM16 || modulation_3 == MOD_QAM64) begin
      boundary[4] <= boundary_product;
    end else begin
      boundary[4] <= '0;
    end
    magnitude_real <= equalized_real[3][24] ? 24'(-equalized_real[3]) : equalized_real[3][23:0];
    magnitude_imag <= equalized_imag[3][24] ? 24'(-equalized_imag[3]) : equalized_imag[3][23:0];
    boundary[5] <= boundary[4];
    boundary[6] <= boundary[5];
  end

  // outer LLRs T - |z| (16-QAM) or 2T - |z| (64-QAM), and |z| - 2T for the inner 64-QAM LLRs
  logic signed [26:0] boundary_single;
  logic signed [26:0] boundary_double;
  logic signed [26:0] outer_real [5:6];
  logic signed [26:0] outer_imag [5:6];
  logic signed [26:0] offset_real;
  logic signed [26:0] offset_imag;

  assign boundary_single = 27'(boundary[4]);
  assign boundary_double = 27'({boundary[4], 1'b0});

  always_ff @(posedge gated_clk) begin
    if (modulation_4 == MOD_QAM64) begin
      outer_real[5] <= boundary_double - 27'(magnitude_real);
      outer_imag[5] <= boundary_double - 27'(magnitude_imag);
    end else begin
      outer_real[5] <= boundary_single - 27'(magnitude_real);
      outer_imag[5] <= boundary_single - 27'(magnitude_imag);
    end
    offset_real <= 27'(magnitude_real) - boundary_double;
    offset_imag <= 27'(magnitude_imag) - boundary_double;
    outer_real[6] <= outer_real[5];
    outer_imag[6] <= outer_imag[5];
  end

  // inner 64-QAM LLRs T - ||z| - 2T|
  logic signed [26:0] inner_real;
  logic signed [26:0] inner_imag;

  always_ff @(posedge gated_clk) begin
    inner_real <= offset_real[26] ? 27'(boundary[5]) + offset_real : 27'(boundary[5]) - offset_real;
    inner_imag <= offset_imag[26] ? 27'(boundary[5]) + offset_imag : 27'(boundary[5]) - offset_imag;
  end

  // shift and saturation of every candidate LLR
  // A shifted LLR is saturated to 9 bits rather than 12. Since llr_mult is at
  // least 1 whenever it is not 0, any value beyond -256 to 255 is clamped to
  // -15 or 15 at the end either way, so the result is that of sat12. The six
  // candidates (zr, zi, the outer and the inner LLRs) are scaled before the
  // modulation places them, which keeps the wide values out of the selection.
  logic signed [26:0] candidate [6];
  logic        [25:0] overflow_mask;
  logic        [8:0]  window [6];
  logic               overflow [6];
  logic signed [8:0]  saturated [6];

  // bits that must equal the sign for the shifted value to fit 9 bits
  assign overflow_mask = ~26'((27'd1 << (5'd8 + 5'(shift_6))) - 27'd1);

  always_comb begin
    candidate[0] = 27'(equalized_real[6]);
    candidate[1] = 27'(equalized_imag[6]);
    candidate[2] = outer_real[6];
    candidate[3] = outer_imag[6];
    candidate[4] = inner_real;
    candidate[5] = inner_imag;
    for (int k = 0; k < 6; k++) begin
      window[k] = 9'(candidate[k] >> shift_6);
      overflow[k] = |((candidate[k][25:0] ^ {26{candidate[k][26]}}) & overflow_mask);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (overflow[k]) begin
        saturated[k] <= candidate[k][26] ? -9'sd256 : 9'sd255;
      end else begin
        saturated[k] <= window[k];
      end
    end
  end

  // scale
  logic signed [15:0] scaled [6];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 6; k++) begin
      scaled[k] <= saturated[k] * $signed({1'b0, mult_7});
    end
  end

  // clamp to 5 bits and place by modulation, zero for unlocked contexts and unoccupied bins
  logic signed [11:0] quotient [6];
  logic signed [4:0]  clamped [6];
  logic signed [4:0]  llr_value [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      quotient[k] = scaled[k][15:4];
      if (quotient[k] > 12'sd15) begin
        clamped[k] = 5'sd15;
      end else if (quotient[k] < -12'sd15) begin
        clamped[k] = -5'sd15;
      end else begin
        clamped[k] = quotient[k][4:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 6; k++) begin
      llr_value[k] <= '0;
    end
    if (!zero_8) begin
      llr_value[0] <= clamped[0];
      case (modulation_8)
        MOD_QPSK: begin
          llr_value[1] <= clamped[1];
        end
        MOD_QAM16: begin
          llr_value[1] <= clamped[2];
          llr_value[2] <= clamped[1];
          llr_value[3] <= clamped[3];
        end
        MOD_QAM64: begin
          llr_value[1] <= clamped[2];
          llr_value[2] <= clamped[4];
          llr_value[3] <= clamped[1];
          llr_value[4] <= clamped[3];
          llr_value[5] <= clamped[5];
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_llr
    assign demapped_llr[k] = llr_value[k];
  end

endmodule

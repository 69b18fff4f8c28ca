module reliability_gate
  import channel_tracker_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 demapped_valid,
  input  bin_tag_t             demapped_tag,
  input  logic [23:0]          demapped_sample,
  input  logic [31:0]          demapped_estimate,
  input  logic [5:0][4:0]      demapped_llr,
  input  context_config_t [CONTEXTS-1:0] slot_settings,
  input  logic [CONTEXTS-1:0][7:0] slot_stale_limit,

  output logic                 reliability_read_en,
  output logic [7:0]           reliability_read_address,
  input  logic [15:0]          reliability_read_data,
  output logic                 reliability_write_en,
  output logic [7:0]           reliability_write_address,
  output logic [15:0]          reliability_write_data,

  output logic                 load_valid,
  input  logic                 load_ready,
  output logic [1:0]           load_context,
  output logic [3:0]           load_word,
  output logic [3:0]           load_mask,
  output logic [3:0][31:0]     load_data,

  output logic [1:0]           load_credit_return,
  output logic                 symbol_retired,
  output logic [1:0]           symbol_retired_context,
  output logic                 symbol_loaded,
  output logic [1:0]           symbol_loaded_context,
  output logic [CONTEXTS-1:0]  stale_event
);

  localparam int INDEX_BITS = $clog2(LOAD_ENTRIES);

  typedef struct packed {
    logic [1:0] context_id;
    logic [5:0] bin;
    logic       training;
    logic       last;
    logic       marked;
    logic       locked;
    logic       load;
    logic       load_charged;
    logic       update;
  } value_tag_t;

  function automatic logic signed [14:0] times_level(input logic signed [11:0] value, input logic [1:0] level);
    logic signed [14:0] wide;
    wide = 15'(value);
    case (level)
      2'd0:    return wide;
      2'd1:    return (wide <<< 1) + wide;
      2'd2:    return (wide <<< 2) + wide;
      default: return (wide <<< 3) - wide;
    endcase
  endfunction

  // ls factor floor(1024 / (g |d|^2) + 0.5), by modulation and the levels of the decided point (|d| = 2 level + 1)
  function automatic logic [11:0] ls_factor(input logic [1:0] modulation, input logic [1:0] level_real,
                                            input logic [1:0] level_imag);
    logic [1:0] low;
    logic [1:0] high;
    low = (level_real < level_imag) ? level_real : level_imag;
    high = (level_real < level_imag) ? level_imag : level_real;
    case (modulation)
      MOD_BPSK:  return 12'd1024;
      MOD_QPSK:  return 12'd724;
      MOD_QAM16: begin
        case ({low[0], high[0]})
          2'b00:   return 12'd1619;
          2'b01:   return 12'd324;
          default: return 12'd180;
        endcase
      end
      default: begin
        case ({low, high})
          4'b0000: return 12'd3318;
          4'b0001: return 12'd664;
          4'b0010: return 12'd255;
          4'b0011: return 12'd133;
          4'b0101: return 12'd369;
          4'b0110: return 12'd195;
          4'b0111: return 12'd114;
          4'b1010: return 12'd133;
          4'b1011: return 12'd90;
          default: return 12'd68;
        endcase
      end
    endcase
  endfunction

  function automatic logic [3:0] smaller(input logic [3:0] first, input logic [3:0] second);
    return (first < second) ? first : second;
  endfunction

  // reliability read, only for unmarked data bins of locked contexts
  logic input_access;

  assign input_access = !demapped_tag.out_of_order && !demapped_tag.unoccupied;
  assign reliability_read_en = demapped_valid && input_access && !demapped_tag.training && demapped_tag.locked;
  assign reliability_read_address = {demapped_tag.context_id, demapped_tag.bin};

  // hard decision and weakest LLR
  logic [4:0]         llr_value [6];
  logic [5:0]         used;
  logic [5:0]         decision;
  logic [3:0]         magnitude [6];
  logic [3:0]         weakest;
  logic               sign_real;
  logic               sign_imag;
  logic [1:0]         level_real;
  logic [1:0]         level_imag;
  logic               imag_zero;
  logic signed [11:0] input_real;
  logic signed [11:0] input_imag;

  for (genvar k = 0; k < 6; k++) begin : g_llr
    assign llr_value[k] = demapped_llr[k];
  end

  assign input_real = demapped_sample[11:0];
  assign input_imag = demapped_sample[23:12];

  always_comb begin
    case (demapped_tag.modulation)
      MOD_BPSK:  used = 6'b000001;
      MOD_QPSK:  used = 6'b000011;
      MOD_QAM16: used = 6'b001111;
      default:   used = 6'b111111;
    endcase

    for (int k = 0; k < 6; k++) begin
      decision[k] = !llr_value[k][4];
      if (!used[k]) begin
        magnitude[k] = 4'd15;
      end else if (llr_value[k][4]) begin
        magnitude[k] = 4'(-llr_value[k]);
      end else begin
        magnitude[k] = llr_value[k][3:0];
      end
    end
    weakest = smaller(smaller(smaller(magnitude[0], magnitude[1]), smaller(magnitude[2], magnitude[3])),
                      smaller(magnitude[4], magnitude[5]));

    // gray levels of IEEE Std 802.11 clause 17, sign bit first
    sign_real = decision[0];
    sign_imag = decision[1];
    level_real = 2'd0;
    level_imag = 2'd0;
    imag_zero = 1'b0;
    case (demapped_tag.modulation)
      MOD_BPSK: begin
        imag_zero = 1'b1;
      end
      MOD_QAM16: begin
        sign_imag = decision[2];
        level_real = {1'b0, !decision[1]};
        level_imag = {1'b0, !decision[3]};
      end
      MOD_QAM64: begin
        sign_imag = decision[3];
        level_real = {!decision[1], !(decision[1] ^ decision[2])};
        level_imag = {!decision[4], !(decision[4] ^ decision[5])};
      end
      default: begin
      end
    endcase
  end

  // settings of the bin's symbol
  // verilator lint_off UNUSEDSIGNAL
  context_config_t    settings;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]         threshold;

  assign settings = slot_settings[demapped_tag.context_id];
  assign threshold = settings.threshold;

  // stage 1
  logic               valid_1;
  value_tag_t         tag_1;
  logic [31:0]        fallback_1;
  logic [3:0]         weakest_1;
  logic               accepted_1;
  logic               sign_real_1;
  logic               sign_imag_1;
  logic               imag_zero_1;
  logic signed [14:0] real_by_real_level;
  logic signed [14:0] imag_by_imag_level;
  logic signed [14:0] imag_by_real_level;
  logic signed [14:0] real_by_imag_level;
  logic [11:0]        factor_1;

  // the value loaded when no LS product is: 4Y signed by the training value, else the estimate
  logic signed [15:0] training_real;
  logic signed [15:0] training_imag;
  logic [31:0]        fallback;

  assign training_real = {{2{input_real[11]}}, input_real, 2'b00};
  assign training_imag = {{2{input_imag[11]}}, input_imag, 2'b00};

  always_comb begin
    if (!demapped_tag.training) begin
      fallback = demapped_estimate;
    end else if (TRAINING_POSITIVE[demapped_tag.bin]) begin
      fallback = {training_imag, training_real};
    end else begin
      fallback = {-training_imag, -training_real};
    end
  end

  always_ff @(posedge clk) begin
    tag_1.context_id <= demapped_tag.context_id;
    tag_1.bin <= demapped_tag.bin;
    tag_1.training <= demapped_tag.training;
    tag_1.last <= demapped_tag.last;
    tag_1.marked <= !input_access;
    tag_1.locked <= demapped_tag.locked;
    tag_1.load <= demapped_tag.load;
    tag_1.load_charged <= demapped_tag.load_charged;
    tag_1.update <= demapped_tag.update;
    fallback_1 <= fallback;
    weakest_1 <= weakest;
    accepted_1 <= !demapped_tag.training && weakest > threshold;
    sign_real_1 <= sign_real;
    sign_imag_1 <= sign_imag;
    imag_zero_1 <= imag_zero;
    real_by_real_level <= times_level(input_real, level_real);
    imag_by_imag_level <= times_level(input_imag, level_imag);
    imag_by_real_level <= times_level(input_imag, level_real);
    real_by_imag_level <= times_level(input_real, level_imag);
    factor_1 <= ls_factor(demapped_tag.modulation, level_real, level_imag);
  end

  // stage 2: c = Y conj(d)
  logic               valid_2;
  value_tag_t         tag_2;
  logic [31:0]        fallback_2;
  logic [3:0]         weakest_2;
  logic               accepted_2;
  logic [11:0]        factor_2;
  logic signed [16:0] rotated_real;
  logic signed [16:0] rotated_imag;
  logic signed [16:0] term_real_real;
  logic signed [16:0] term_imag_imag;
  logic signed [16:0] term_imag_real;
  logic signed [16:0] term_real_imag;

  always_comb begin
    term_real_real = sign_real_1 ? 17'(real_by_real_level) : -17'(real_by_real_level);
    term_imag_real = sign_real_1 ? 17'(imag_by_real_level) : -17'(imag_by_real_level);
    if (imag_zero_1) begin
      term_imag_imag = '0;
      term_real_imag = '0;
    end else begin
      term_imag_imag = sign_imag_1 ? 17'(imag_by_imag_level) : -17'(imag_by_imag_level);
      term_real_imag = sign_imag_1 ? 17'(real_by_imag_level) : -17'(real_by_imag_level);
    end
  end

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    fallback_2 <= fallback_1;
    weakest_2 <= weakest_1;
    accepted_2 <= accepted_1;
    factor_2 <= factor_1;
    rotated_real <= term_real_real + term_imag_imag;
    rotated_imag <= term_imag_real - term_real_imag;
  end

  // stage 3: c R as two partial products, and the reliability word
  typedef struct packed {
    logic [1:0] context_id;
    logic [5:0] bin;
    logic       last;
    logic       loaded;
    logic       load_charged;
    logic       update;
  } batch_tag_t;

  logic               valid_3;
  batch_tag_t         tag_3;
  logic [31:0]        fallback_3;
  logic               accepted_3;
  logic signed [22:0] product_real_high;
  logic signed [22:0] product_real_low;
  logic signed [22:0] product_imag_high;
  logic signed [22:0] product_imag_low;
  logic               access_2;
  logic [7:0]         old_age;
  logic [7:0]         new_age;
  logic               writes_2;

  // verilator lint_off UNUSEDSIGNAL
  logic [15:0]        old_word;
  // verilator lint_on UNUSEDSIGNAL

  assign old_word = reliability_read_data;
  assign old_age = old_word[11:4];
  assign access_2 = !tag_2.marked;
  assign writes_2 = valid_2 && access_2 && (tag_2.training || tag_2.locked);

  logic [7:0] stale_limit;

  assign stale_limit = slot_stale_limit[tag_2.context_id];

  always_comb begin
    if (tag_2.training || accepted_2) begin
      new_age = '0;
    end else if (old_age == 8'd255) begin
      new_age = old_age;
    end else begin
      new_age = old_age + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    tag_3.context_id <= tag_2.context_id;
    tag_3.bin <= tag_2.bin;
    tag_3.last <= tag_2.last;
    tag_3.loaded <= tag_2.load && access_2;
    tag_3.load_charged <= tag_2.load_charged;
    tag_3.update <= tag_2.update;
    fallback_3 <= fallback_2;
    accepted_3 <= accepted_2;
    product_real_high <= rotated_real * $signed({1'b0, factor_2[11:6]});
    product_real_low <= rotated_real * $signed({1'b0, factor_2[5:0]});
    product_imag_high <= rotated_imag * $signed({1'b0, factor_2[11:6]});
    product_imag_low <= rotated_imag * $signed({1'b0, factor_2[5:0]});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reliability_write_en <= 1'b0;
      reliability_write_address <= '0;
      reliability_write_data <= '0;
      stale_event <= '0;
      symbol_retired <= 1'b0;
      symbol_retired_context <= '0;
    end else begin
      reliability_write_en <= writes_2;
      if (writes_2) begin
        reliability_write_address <= {tag_2.context_id, tag_2.bin};
        reliability_write_data <= {4'd0, new_age, tag_2.training ? 4'd15 : weakest_2};
      end

      stale_event <= '0;
      if (writes_2 && stale_limit != 8'd0 && new_age == stale_limit) begin
        stale_event[tag_2.context_id] <= 1'b1;
      end

      symbol_retired <= valid_2 && tag_2.last;
      symbol_retired_context <= tag_2.context_id;
    end
  end

  // stage 4: LS value
  function automatic logic [15:0] saturate_ls(input logic signed [22:0] high, input logic signed [22:0] low);
    logic signed [28:0] full;
    logic signed [20:0] shifted;
    full = (29'(high) <<< 6) + 29'(low);
    shifted = 21'(full >>> 8);
    if (shifted > 21'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -21'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic               valid_4;
  batch_tag_t         tag_4;
  logic [31:0]        ls_4;

  always_ff @(posedge clk) begin
    tag_4 <= tag_3;
    if (accepted_3) begin
      ls_4 <= {saturate_ls(product_imag_high, product_imag_low), saturate_ls(product_real_high, product_real_low)};
    end else begin
      ls_4 <= fallback_3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= demapped_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // load batches
  // the entries form a ring. the entry at collect_index fills while collect_open is set, and closed entries wait
  // from read_index on for load_ready. a batch closes when a value of another context or batch arrives, when its
  // last location is filled, or at the last bin of its symbol.
  logic [31:0]             entry_data [LOAD_ENTRIES][4];
  logic [3:0]              entry_mask [LOAD_ENTRIES];
  logic [1:0]              entry_context [LOAD_ENTRIES];
  logic [3:0]              entry_word [LOAD_ENTRIES];
  logic [LOAD_ENTRIES-1:0] entry_update;
  logic [LOAD_ENTRIES-1:0] entry_closed;
  logic [INDEX_BITS-1:0]   read_index;
  logic [INDEX_BITS-1:0]   collect_index;
  logic                    collect_open;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(LOAD_ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  logic                  value_loaded;
  logic [1:0]            value_lane;
  logic                  same_batch;
  logic                  opens;
  logic                  closes;
  logic                  closes_on_last;
  logic [INDEX_BITS-1:0] target;
  logic                  pop;

  always_comb begin
    value_loaded = valid_4 && tag_4.loaded;
    value_lane = tag_4.bin[1:0];
    same_batch = collect_open && entry_context[collect_index] == tag_4.context_id
                 && entry_word[collect_index] == tag_4.bin[5:2];
    opens = value_loaded && !same_batch;
    target = (opens && collect_open) ? next_index(collect_index) : collect_index;
    closes = value_loaded && (value_lane == 2'd3 || tag_4.bin == 6'd26 || tag_4.last);
    closes_on_last = !value_loaded && valid_4 && tag_4.last && collect_open
                     && entry_context[collect_index] == tag_4.context_id;
    pop = load_valid && load_ready;
  end

  always_ff @(posedge clk) begin
    if (value_loaded) begin
      entry_data[target][value_lane] <= ls_4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < LOAD_ENTRIES; e++) begin
        entry_mask[e] <= '0;
        entry_context[e] <= '0;
        entry_word[e] <= '0;
      end
      entry_update <= '0;
      entry_closed <= '0;
      read_index <= '0;
      collect_index <= '0;
      collect_open <= 1'b0;
      load_credit_return <= '0;
      symbol_loaded <= 1'b0;
      symbol_loaded_context <= '0;
    end else begin
      if (pop) begin
        entry_closed[read_index] <= 1'b0;
        read_index <= next_index(read_index);
      end

      if (opens && collect_open) begin
        entry_closed[collect_index] <= 1'b1;
      end

      if (value_loaded) begin
        if (opens) begin
          entry_mask[target] <= 4'(1 << value_lane);
          entry_context[target] <= tag_4.context_id;
          entry_word[target] <= tag_4.bin[5:2];
          entry_update[target] <= 1'b0;
        end else begin
          entry_mask[target] <= entry_mask[target] | 4'(1 << value_lane);
        end
        if (closes) begin
          entry_closed[target] <= 1'b1;
          entry_update[target] <= tag_4.last && tag_4.update;
          collect_index <= next_index(target);
          collect_open <= 1'b0;
        end else begin
          collect_index <= target;
          collect_open <= 1'b1;
        end
      end else if (closes_on_last) begin
        entry_closed[collect_index] <= 1'b1;
        collect_index <= next_index(collect_index);
        collect_open <= 1'b0;
      end

      load_credit_return <= 2'(pop) + 2'(valid_4 && tag_4.load_charged && !opens);
      symbol_loaded <= pop && entry_update[read_index];
      symbol_loaded_context <= entry_context[read_index];
    end
  end

  assign load_valid = entry_closed[read_index];
  assign load_context = entry_context[read_index];
  assign load_word = entry_word[read_index];
  assign load_mask = entry_mask[read_index];

  for (genvar j = 0; j < 4; j++) begin : g_load_data
    assign load_data[j] = entry_data[read_index][j];
  end

  // the scheduler charges a batch entry for every bin that can open one
  always_ff @(posedge clk) begin
    if (opens) begin
      assert (tag_4.load_charged)
        else $error("reliability_gate: uncharged bin %0d of context %0d opens a batch", tag_4.bin, tag_4.context_id);
      assert (!entry_closed[target])
        else $error("reliability_gate: load batch entries overflow");
    end
    if (valid_4 && tag_4.last && tag_4.update) begin
      assert (value_loaded)
        else $error("reliability_gate: last bin of an updating symbol of context %0d is not loaded", tag_4.context_id);
    end
  end

endmodule

module update_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             unload_request,
  output logic             unload_ready,
  input  logic             unload_valid,
  input  logic [1:0]       unload_context,
  input  logic [3:0]       unload_word,
  input  logic             unload_last,
  input  logic             unload_training,
  input  logic [3:0]       unload_weight,
  input  logic [3:0][31:0] unload_data,

  output logic             estimate_en,
  output logic             estimate_write,
  output logic [7:0]       estimate_address,
  output logic [31:0]      estimate_write_data,
  input  logic [31:0]      estimate_read_data,

  output logic             update_done,
  output logic [1:0]       update_done_context,
  output logic             update_done_training
);

  import channel_tracker_pkg::*;

  localparam int BUFFERS = 2;
  localparam int BLEND_ROWS = 10;

  // Sums wider than about 16 bits use a parallel prefix adder, because a ripple
  // carry does not fit the period at the slow corner.
  function automatic logic [23:0] fast_add(input logic [23:0] left, input logic [23:0] right);
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    logic [23:0] group_generate;
    logic [23:0] group_propagate;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance < 24; distance = distance * 2) begin
      for (int position = 23; position >= distance; position--) begin
        group_generate[position] = group_generate[position] | (group_propagate[position] & group_generate[position - distance]);
        group_propagate[position] = group_propagate[position] & group_propagate[position - distance];
      end
    end
    return propagate_bits ^ {group_generate[22:0], 1'b0};
  endfunction

  // result * (weight + 1) + old * (15 - weight) + 8 as a sum and a carry word.
  // Each row has its sign bit inverted and the missing sign extension is folded
  // into the constant.
  function automatic logic [47:0] carry_save_blend(input logic [15:0] result, input logic [15:0] old,
                                                   input logic [4:0] result_factor, input logic [3:0] old_factor);
    logic [23:0] rows [BLEND_ROWS];
    logic [23:0] next_rows [BLEND_ROWS];
    int count;
    int next_count;
    for (int row = 0; row < 5; row++) begin
      rows[row] = {8'd0, ~(result_factor[row] & result[15]), result[14:0] & {15{result_factor[row]}}} << row;
    end
    for (int row = 0; row < 4; row++) begin
      rows[5 + row] = {8'd0, ~(old_factor[row] & old[15]), old[14:0] & {15{old_factor[row]}}} << row;
    end
    rows[9] = 24'he90008;
    for (int row = 0; row < BLEND_ROWS; row++) begin
      next_rows[row] = 24'd0;
    end
    count = BLEND_ROWS;
    for (int level = 0; level < 5; level++) begin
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
      for (int row = 0; row < BLEND_ROWS; row++) begin
        rows[row] = next_rows[row];
      end
      count = next_count;
    end
    return {rows[1], rows[0]};
  endfunction

  // clock gate
  logic unit_clock;
  logic clock_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // batch buffers
  logic [BUFFERS-1:0]            buffer_full;
  logic [BUFFERS-1:0][3:0]       buffer_lanes;
  logic [BUFFERS-1:0][3:0][31:0] buffer_data;
  logic [BUFFERS-1:0][1:0]       buffer_context;
  logic [BUFFERS-1:0][3:0]       buffer_word;
  logic [BUFFERS-1:0]            buffer_last;
  logic [BUFFERS-1:0]            buffer_training;
  logic [BUFFERS-1:0][3:0]       buffer_weight;
  logic                          write_pointer;
  logic                          read_pointer;
  logic [1:0]                    reserved;

  logic [3:0] occupied_lanes;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      occupied_lanes[lane] = bin_occupied({unload_word, 2'(lane)});
    end
  end

  // Port B reads on cycles of one phase and writes five cycles later, on the
  // other phase, so a read never meets a write.
  logic       phase;
  logic       issue;
  logic [1:0] lane;
  logic [3:0] head_lanes;
  logic [3:0] remaining_lanes;

  assign head_lanes = buffer_lanes[read_pointer];

  always_comb begin
    lane = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (head_lanes[index]) begin
        lane = 2'(index);
      end
    end
  end

  assign issue = !phase && buffer_full[read_pointer];
  assign remaining_lanes = head_lanes & ~(4'd1 << lane);

  // ready counts the buffers that are full or asked for, as a batch arrives three cycles after its request
  logic       release_buffer;
  logic [1:0] taken_next;

  assign release_buffer = issue && remaining_lanes == 4'd0;
  assign taken_next = 2'(buffer_full[0]) + 2'(buffer_full[1]) + reserved + 2'(unload_request) - 2'(release_buffer);

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      reserved <= 2'd0;
      unload_ready <= 1'b1;
      phase <= 1'b0;
    end else begin
      phase <= !phase;
      reserved <= reserved + 2'(unload_request) - 2'(unload_valid);
      unload_ready <= taken_next < 2'(BUFFERS);
      if (unload_valid) begin
        buffer_full[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (release_buffer) begin
        buffer_full[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (unload_valid) begin
      buffer_lanes[write_pointer] <= occupied_lanes;
      buffer_data[write_pointer] <= unload_data;
      buffer_context[write_pointer] <= unload_context;
      buffer_word[write_pointer] <= unload_word;
      buffer_last[write_pointer] <= unload_last;
      buffer_training[write_pointer] <= unload_training;
      buffer_weight[write_pointer] <= unload_weight;
    end
    if (issue) begin
      buffer_lanes[read_pointer] <= remaining_lanes;
    end
  end

  // bin pipeline, stage n is n cycles after the read request
  logic [4:0]       stage_valid;
  logic [4:0]       stage_last;
  logic [4:0][7:0]  stage_address;
  logic [1:0][3:0]  stage_weight;
  logic [1:0]       stage_pointer;
  logic [1:0][1:0]  stage_lane;
  logic [31:0]      result_2;
  logic [4:0]       result_factor_2;
  logic [3:0]       old_factor_2;
  logic [7:0]       issue_address;
  logic [3:0]       issue_weight;

  // a training result is blended with weight 15 over an old value that is not read
  assign issue_address = {buffer_context[read_pointer], buffer_word[read_pointer], lane};
  assign issue_weight = buffer_training[read_pointer] ? 4'd15 : buffer_weight[read_pointer];

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue};
    end
  end

  always_ff @(posedge unit_clock) begin
    stage_last <= {stage_last[3:0], buffer_last[read_pointer] && remaining_lanes == 4'd0};
    stage_address <= {stage_address[3:0], issue_address};
    stage_weight <= {stage_weight[0], issue_weight};
    stage_pointer <= {stage_pointer[0], read_pointer};
    stage_lane <= {stage_lane[0], lane};
  end

  // The result is read from its buffer two cycles after the issue, when the
  // buffer may already be released. An unload refills it at the earliest six
  // cycles after the release, so the word is still there.
  logic [3:0][31:0] issued_data;

  assign issued_data = buffer_data[stage_pointer[1]];

  always_ff @(posedge unit_clock) begin
    result_2 <= issued_data[stage_lane[1]];
    result_factor_2 <= {1'b0, stage_weight[1]} + 5'd1;
    old_factor_2 <= ~stage_weight[1];
  end

  // new = (result * (weight + 1) + old * (15 - weight) + 8) >>> 4
  logic [47:0] blend_real;
  logic [47:0] blend_imag;
  logic [47:0] blend_real_held;
  logic [47:0] blend_imag_held;
  logic [15:0] total_real;
  logic [15:0] total_imag;
  logic [31:0] blended;

  assign blend_real = carry_save_blend(result_2[15:0], estimate_read_data[15:0], result_factor_2, old_factor_2);
  assign blend_imag = carry_save_blend(result_2[31:16], estimate_read_data[31:16], result_factor_2, old_factor_2);

  always_ff @(posedge unit_clock) begin
    blend_real_held <= blend_real;
    blend_imag_held <= blend_imag;
  end

  assign total_real = 16'(fast_add(blend_real_held[23:0], blend_real_held[47:24]) >> 4);
  assign total_imag = 16'(fast_add(blend_imag_held[23:0], blend_imag_held[47:24]) >> 4);

  // the blend lies between the old value and the result, so it cannot overflow
  always_ff @(posedge unit_clock) begin
    blended <= {total_imag, total_real};
  end

  // estimate port B
  logic write_last;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      estimate_en <= 1'b0;
      estimate_write <= 1'b0;
      write_last <= 1'b0;
      update_done <= 1'b0;
    end else begin
      estimate_en <= (issue && !buffer_training[read_pointer]) || stage_valid[4];
      estimate_write <= stage_valid[4];
      write_last <= stage_valid[4] && stage_last[4];
      update_done <= write_last;
    end
  end

  always_ff @(posedge unit_clock) begin
    estimate_address <= stage_valid[4] ? stage_address[4] : issue_address;
    estimate_write_data <= blended;
    if (write_last) begin
      update_done_context <= estimate_address[7:6];
    end
  end

  // training flag of the job whose last write is in flight
  logic [4:0] stage_training;
  logic       write_training;

  always_ff @(posedge unit_clock) begin
    stage_training <= {stage_training[3:0], buffer_training[read_pointer]};
    write_training <= stage_training[4];
    if (write_last) begin
      update_done_training <= write_training;
    end
  end

  assign clock_enable = unload_request | unload_valid | (|buffer_full) | (reserved != 2'd0) | (|stage_valid) | estimate_en | write_last | update_done | ~rst_n;

endmodule

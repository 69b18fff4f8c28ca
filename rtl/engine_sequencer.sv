module engine_sequencer #(
  parameter int UNITS = 2,
  parameter int WRITE_DELAY = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      job_valid,
  output logic                      job_ready,
  input  logic [1:0]                job_context,
  input  logic                      job_training,
  input  logic [3:0]                job_weight,
  input  logic [6:0]                job_length,

  input  logic                      load_pending,
  input  logic [1:0]                load_context,

  input  logic                      unload_ready,
  input  logic                      final_written,
  input  logic [3:0]                final_written_cycle,

  output logic                      issue_butterfly,
  output logic                      issue_fill,
  output logic                      issue_unload,
  output logic [2:0]                issue_fill_slot,
  output logic [3:0]                issue_fill_word,
  output logic [3:0]                issue_fill_mask,
  output logic                      issue_inverse,
  output logic [1:0]                issue_context,
  output logic                      issue_final,
  output logic [3:0]                issue_cycle,
  output logic                      issue_last,
  output logic                      issue_training,
  output logic [3:0]                issue_weight,
  output logic [2*UNITS-1:0]        issue_enable,
  output logic [2*UNITS-1:0][5:0]   issue_location,
  output logic [2*UNITS-1:0]        issue_zero,
  output logic [UNITS-1:0][4:0]     issue_twiddle,

  output logic                      busy
);

  localparam int CYCLES = (UNITS == 2) ? 16 : 11;
  localparam int STAGES = 12;
  localparam int FINAL_STAGE = STAGES - 1;
  localparam int FIRST_FORWARD = 6;
  localparam int FILL_SLOTS = 5;
  localparam int BATCHES = 14;
  localparam int ENTRY = 6;

  // schedule tables

  // bit position of the pair in a stage: inverse 5 down to 0, forward 0 up to 5
  function automatic int position_of(input int stage);
    return (stage < FIRST_FORWARD) ? 5 - stage : stage - FIRST_FORWARD;
  endfunction

  function automatic logic [5:0] insert_zero(input logic [4:0] index, input int position);
    logic [5:0] wide;
    wide = {1'b0, index};
    return ((wide >> position) << (position + 1)) | (wide & ((6'd1 << position) - 6'd1));
  endfunction

  // Three units take, in each stage of distance above one, triples of pairs whose
  // lower locations have equal parity and distinct a[5:1] mod 3, alternating the
  // two parities, and pair the two odd ones out in the last cycle.
  function automatic logic [ENTRY-1:0] schedule_entry(input int position, input int cycle, input int unit);
    int member;
    int wanted;
    int residue;
    int parity;
    int crowded;
    int counts [3];
    logic [5:0] lower;
    if (UNITS == 2) begin
      return {1'b1, 5'(2 * cycle + unit)};
    end
    if (position == 0) begin
      if (3 * cycle + unit < 32) begin
        return {1'b1, 5'(3 * cycle + unit)};
      end
      return '0;
    end
    for (int value = 0; value < 3; value++) begin
      counts[value] = 0;
    end
    for (int index = 0; index < 32; index++) begin
      lower = insert_zero(5'(index), position);
      if (!(^lower)) begin
        counts[int'(lower[5:1]) % 3]++;
      end
    end
    crowded = 0;
    for (int value = 0; value < 3; value++) begin
      if (counts[value] == 6) begin
        crowded = value;
      end
    end
    if (cycle < 10) begin
      parity = cycle % 2;
      residue = unit;
      wanted = cycle / 2;
    end else if (unit < 2) begin
      parity = unit;
      residue = crowded;
      wanted = 5;
    end else begin
      return '0;
    end
    member = 0;
    for (int index = 0; index < 32; index++) begin
      lower = insert_zero(5'(index), position);
      if (int'(^lower) == parity && int'(lower[5:1]) % 3 == residue) begin
        if (member == wanted) begin
          return {1'b1, 5'(index)};
        end
        member++;
      end
    end
    return '0;
  endfunction

  localparam int TABLE_BITS = 6 * CYCLES * UNITS * ENTRY;

  function automatic logic [TABLE_BITS-1:0] build_schedule();
    logic [TABLE_BITS-1:0] table_bits;
    for (int position = 0; position < 6; position++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        for (int unit = 0; unit < UNITS; unit++) begin
          table_bits[((position * CYCLES + cycle) * UNITS + unit) * ENTRY +: ENTRY] = schedule_entry(position, cycle, unit);
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [TABLE_BITS-1:0] SCHEDULE = build_schedule();

  // cycle of the stage in which a location is read and written
  function automatic logic [6 * 64 * 4 - 1:0] build_cycle_table();
    logic [6 * 64 * 4 - 1:0] cycles;
    logic [ENTRY-1:0] entry;
    logic [5:0] lower;
    cycles = '0;
    for (int position = 0; position < 6; position++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        for (int unit = 0; unit < UNITS; unit++) begin
          entry = SCHEDULE[((position * CYCLES + cycle) * UNITS + unit) * ENTRY +: ENTRY];
          lower = insert_zero(entry[4:0], position);
          if (entry[5]) begin
            cycles[(position * 64 + int'(lower)) * 4 +: 4] = 4'(cycle);
            cycles[(position * 64 + int'(lower) + (1 << position)) * 4 +: 4] = 4'(cycle);
          end
        end
      end
    end
    return cycles;
  endfunction

  localparam logic [6 * 64 * 4 - 1:0] CYCLE_TABLE = build_cycle_table();

  function automatic int cycle_of(input int position, input int location);
    return int'(CYCLE_TABLE[(position * 64 + location) * 4 +: 4]);
  endfunction

  // Stall before a stage, so that no location is read before the previous stage
  // has written it. The issue cycles of all stages before it are replayed with
  // their own stalls; free cycles taken later only add distance.
  function automatic int stage_stall(input int stage);
    int ready [64];
    int now;
    int need;
    for (int location = 0; location < 64; location++) begin
      ready[location] = 0;
    end
    now = 0;
    need = 0;
    for (int step = 0; step <= stage; step++) begin
      need = 0;
      for (int location = 0; location < 64; location++) begin
        if (ready[location] - (now + cycle_of(position_of(step), location)) > need) begin
          need = ready[location] - (now + cycle_of(position_of(step), location));
        end
      end
      now = now + need;
      for (int location = 0; location < 64; location++) begin
        ready[location] = now + cycle_of(position_of(step), location) + WRITE_DELAY + 1;
      end
      now = now + CYCLES;
    end
    return need;
  endfunction

  // Null fill writes one word in each slot. Slot 0 reads locations 1, 26 and 63
  // and slot 1 reads 38, so each slot writes only what its own read or an
  // earlier one has brought, whatever free cycles come between the slots.
  function automatic logic [3:0] fill_word(input int slot);
    case (slot)
      0: return 4'd0;
      1: return 4'd8;
      2: return 4'd9;
      3: return 4'd6;
      default: return 4'd7;
    endcase
  endfunction

  function automatic logic [3:0] fill_mask(input int slot);
    case (slot)
      0: return 4'b0001;
      1: return 4'b1111;
      2: return 4'b0011;
      3: return 4'b1000;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic int fill_stall();
    int need;
    int wait_cycles;
    logic [3:0] mask;
    need = 0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      mask = fill_mask(slot);
      for (int lane = 0; lane < 4; lane++) begin
        if (mask[lane]) begin
          wait_cycles = slot + WRITE_DELAY + 1 - FILL_SLOTS - cycle_of(5, 4 * int'(fill_word(slot)) + lane);
          if (wait_cycles > need) begin
            need = wait_cycles;
          end
        end
      end
    end
    return need;
  endfunction

  function automatic logic [4 * STAGES - 1:0] build_stalls();
    logic [4 * STAGES - 1:0] stalls;
    for (int stage = 0; stage < STAGES; stage++) begin
      stalls[4 * stage +: 4] = 4'(stage_stall(stage));
    end
    return stalls;
  endfunction

  // last cycle of the final stage that writes each word
  function automatic logic [63:0] build_word_done();
    logic [63:0] done;
    int last;
    for (int word = 0; word < 16; word++) begin
      last = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (cycle_of(position_of(FINAL_STAGE), 4 * word + lane) > last) begin
          last = cycle_of(position_of(FINAL_STAGE), 4 * word + lane);
        end
      end
      done[4 * word +: 4] = 4'(last);
    end
    return done;
  endfunction

  localparam logic [4 * STAGES - 1:0] STAGE_STALL = build_stalls();
  localparam logic [3:0] FILL_STALL = 4'(fill_stall());
  localparam logic [63:0] WORD_DONE = build_word_done();

  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  // issue side
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    FILL,
    TRANSFORM
  } state_t;

  state_t     state;
  logic [1:0] context_register;
  logic       training_register;
  logic [3:0] weight_register;
  logic [6:0] length_register;
  logic [3:0] stage;
  logic [3:0] cycle;
  logic [3:0] stall;
  logic [2:0] fill_slot;
  logic       load_reserved;

  // unload side
  logic       unload_active;
  logic [1:0] unload_context;
  logic       unload_training;
  logic [3:0] unload_weight;
  logic [3:0] unload_batch;
  logic [4:0] unload_progress;
  logic       unload_issued;

  logic [3:0] unload_word;
  logic       unload_now;
  logic       job_can_issue;
  logic       load_wants;
  logic       issue_job;
  logic       stage_end;
  logic       claim;
  logic [2:0] position;

  assign job_ready = (state == IDLE);
  assign busy = (state != IDLE) || unload_active || unload_issued;
  assign position = 3'(position_of(int'(stage)));

  assign unload_word = (unload_batch < 4'd7) ? unload_batch : unload_batch + 4'd2;
  assign unload_now = unload_active && unload_ready && !unload_issued && unload_progress > {1'b0, WORD_DONE[4 * unload_word +: 4]};

  assign job_can_issue = (state == FILL) || (state == TRANSFORM && stall == 4'd0);
  assign load_wants = load_pending && !load_reserved;
  assign issue_job = job_can_issue && !unload_now && !load_wants;
  assign stage_end = (state == TRANSFORM) && issue_job && cycle == 4'(CYCLES - 1);
  assign claim = stage == 4'(FINAL_STAGE - 1) && stage_end;

  // operation of the next cycle
  logic [ENTRY-1:0] entry;
  logic [5:0]       lower;
  logic [5:0]       upper;

  always_comb begin
    issue_butterfly = 1'b0;
    issue_fill = 1'b0;
    issue_unload = 1'b0;
    issue_fill_slot = fill_slot;
    issue_fill_word = fill_word(int'(fill_slot));
    issue_fill_mask = fill_mask(int'(fill_slot));
    issue_inverse = stage < 4'(FIRST_FORWARD);
    issue_context = context_register;
    issue_final = stage == 4'(FINAL_STAGE);
    issue_cycle = cycle;
    issue_last = unload_batch == 4'(BATCHES - 1);
    issue_training = unload_training;
    issue_weight = unload_weight;
    issue_enable = '0;
    issue_location = '0;
    issue_zero = '0;
    issue_twiddle = '0;
    entry = '0;
    lower = '0;
    upper = '0;
    if (unload_now) begin
      issue_unload = 1'b1;
      issue_context = unload_context;
      for (int lane = 0; lane < 4; lane++) begin
        issue_enable[lane] = 1'b1;
        issue_location[lane] = {unload_word, 2'(lane)};
      end
    end else if (issue_job && state == FILL) begin
      issue_fill = 1'b1;
      if (fill_slot == 3'd0) begin
        issue_enable[2:0] = 3'b111;
        issue_location[0] = 6'd1;
        issue_location[1] = 6'd26;
        issue_location[2] = 6'd63;
      end
      if (fill_slot == 3'd1) begin
        issue_enable[0] = 1'b1;
        issue_location[0] = 6'd38;
      end
    end else if (issue_job) begin
      issue_butterfly = 1'b1;
      for (int unit = 0; unit < UNITS; unit++) begin
        entry = SCHEDULE[((int'(position) * CYCLES + int'(cycle)) * UNITS + unit) * ENTRY +: ENTRY];
        lower = insert_zero(entry[4:0], int'(position));
        upper = lower | (6'd1 << position);
        issue_enable[2 * unit] = entry[5];
        issue_enable[2 * unit + 1] = entry[5];
        issue_location[2 * unit] = lower;
        issue_location[2 * unit + 1] = upper;
        if (stage == 4'(FIRST_FORWARD)) begin
          issue_zero[2 * unit] = {1'b0, bit_reverse(lower)} >= length_register;
          issue_zero[2 * unit + 1] = {1'b0, bit_reverse(upper)} >= length_register;
        end
        if (stage < 4'(FIRST_FORWARD)) begin
          issue_twiddle[unit] = 5'((lower & ((6'd1 << position) - 6'd1)) << (3'd5 - position));
        end else begin
          issue_twiddle[unit] = 5'((bit_reverse(lower) & ((6'd1 << (3'd5 - position)) - 6'd1)) << position);
        end
      end
    end
  end

  // job state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stage <= 4'd0;
      cycle <= 4'd0;
      stall <= 4'd0;
      fill_slot <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!(load_pending && load_context == context_register)) begin
            if (training_register) begin
              state <= FILL;
            end else begin
              state <= TRANSFORM;
            end
            stage <= 4'd0;
            cycle <= 4'd0;
            stall <= 4'd0;
            fill_slot <= 3'd0;
          end
        end
        FILL: begin
          if (issue_job) begin
            fill_slot <= fill_slot + 3'd1;
            if (fill_slot == 3'(FILL_SLOTS - 1)) begin
              state <= TRANSFORM;
              stall <= FILL_STALL;
            end
          end
        end
        default: begin
          if (stall != 4'd0) begin
            stall <= stall - 4'd1;
          end else if (issue_job) begin
            cycle <= cycle + 4'd1;
            if (stage_end) begin
              cycle <= 4'd0;
              stage <= stage + 4'd1;
              if (stage == 4'(FINAL_STAGE)) begin
                state <= IDLE;
              end else begin
                stall <= STAGE_STALL[4 * (int'(stage) + 1) +: 4];
              end
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && job_valid) begin
      context_register <= job_context;
      training_register <= job_training;
      weight_register <= job_weight;
      length_register <= job_length;
    end
  end

  // A free issue cycle leaves port B free WRITE_DELAY cycles later, which the
  // waiting load batch takes. One free cycle is asked for each batch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_reserved <= 1'b0;
    end else begin
      load_reserved <= load_pending && (load_reserved || !issue_job);
    end
  end

  // unload side, which takes the job as it enters its final stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_active <= 1'b0;
      unload_batch <= 4'd0;
      unload_progress <= 5'd0;
      unload_issued <= 1'b0;
    end else begin
      unload_issued <= unload_now;
      if (claim) begin
        unload_active <= 1'b1;
        unload_batch <= 4'd0;
        unload_progress <= 5'd0;
      end else begin
        if (final_written) begin
          unload_progress <= {1'b0, final_written_cycle} + 5'd1;
        end
        if (unload_now) begin
          unload_batch <= unload_batch + 4'd1;
          if (unload_batch == 4'(BATCHES - 1)) begin
            unload_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      unload_context <= context_register;
      unload_training <= training_register;
      unload_weight <= weight_register;
    end
  end

  // The unload of a job takes at most 14 batches of eight cycles, which always
  // ends before the next job has run the eleven stages before its final one.
  always_ff @(posedge clk) begin
    if (claim) begin
      assert (!unload_active)
        else $error("engine_sequencer: final stage reached while the previous unload runs");
    end
  end

  // the load interface keeps a context's region untouched while its job runs
  always_ff @(posedge clk) begin
    if (load_pending) begin
      assert (!((state == FILL || state == TRANSFORM) && load_context == context_register))
        else $error("engine_sequencer: load batch for context %0d during its job", load_context);
      assert (!(unload_active && load_context == unload_context))
        else $error("engine_sequencer: load batch for context %0d during its unload", load_context);
    end
  end

endmodule

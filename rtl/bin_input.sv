module bin_input
  import channel_tracker_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        bin_tvalid,
  output logic                        bin_tready,
  input  logic [23:0]                 bin_tdata,
  input  logic [8:0]                  bin_tuser,
  input  logic                        bin_tlast,

  input  core_config_t                core_config,
  input  logic                        config_valid,

  output logic                        symbol_buffer_write_en,
  output logic [7:0]                  symbol_buffer_write_address,
  output logic [31:0]                 symbol_buffer_write_data,

  output symbol_slot_t [CONTEXTS-1:0] oldest_slot,
  input  logic                        issue_valid,
  input  logic [1:0]                  issue_context,
  input  logic                        slot_release,
  input  logic [1:0]                  slot_release_context,

  output logic [CONTEXTS-1:0]         error_event
);

  // edge registers, loaded in every cycle
  logic        port_valid;
  logic        port_ready;
  logic [23:0] port_data;
  logic [8:0]  port_user;
  logic        port_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= bin_tvalid;
      port_ready <= bin_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= bin_tdata;
    port_user <= bin_tuser;
    port_last <= bin_tlast;
  end

  // context state
  logic [CONTEXTS-1:0] in_symbol;
  logic [CONTEXTS-1:0] dropping;
  logic [CONTEXTS-1:0] conforming;
  logic [CONTEXTS-1:0] first_training;
  logic [5:0]          expected_bin [CONTEXTS];
  logic [CONTEXTS-1:0] newest;
  logic [CONTEXTS-1:0] oldest;
  logic [6:0]          occupancy [CONTEXTS];
  logic [5:0]          write_pointer [CONTEXTS];

  // two symbol slots per context
  logic [1:0]          slot_valid [CONTEXTS];
  logic [1:0]          slot_training [CONTEXTS];
  logic [1:0]          slot_closed [CONTEXTS];
  logic [1:0]          slot_well_formed [CONTEXTS];
  logic [6:0]          slot_count [CONTEXTS][2];
  symbol_config_t      slot_config [CONTEXTS][2];

  // write stage
  logic                write_valid;
  logic [1:0]          write_context;
  logic                write_slot;
  logic                write_last;
  logic                write_conforming;

  // settings of every context, from the configuration copy
  logic [CONTEXTS-1:0] context_enable;
  context_config_t     context_settings [CONTEXTS];

  assign context_enable = core_config.enable;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_settings
    assign context_settings[c] = core_config.context_config[c];
  end

  // accepted beat
  logic           beat_accepted;
  logic [1:0]     beat_context;
  logic [5:0]     beat_bin;
  logic           beat_training;
  logic           beat_first;
  logic           beat_enabled;
  logic           beat_queued;
  logic           beat_slot;
  logic [5:0]     beat_expected;
  logic           beat_conforming;
  symbol_config_t beat_snapshot;

  assign beat_accepted = port_valid & port_ready;
  assign beat_context = port_user[1:0];
  assign beat_bin = port_user[7:2];
  assign beat_training = port_user[8];

  always_comb begin
    beat_first = !in_symbol[beat_context];
    beat_enabled = beat_first ? context_enable[beat_context] : !dropping[beat_context];
    beat_queued = beat_accepted && beat_enabled;

    if (!beat_first) begin
      beat_slot = newest[beat_context];
    end else if (slot_valid[beat_context][oldest[beat_context]]) begin
      beat_slot = !oldest[beat_context];
    end else begin
      beat_slot = oldest[beat_context];
    end

    beat_expected = beat_first ? 6'd1 : expected_bin[beat_context];
    beat_conforming = (beat_first || (conforming[beat_context] && beat_training == first_training[beat_context]))
                      && beat_bin == beat_expected
                      && port_last == (beat_bin == 6'd63);

    beat_snapshot.stale_limit = core_config.stale_limit;
    beat_snapshot.trunc_length = core_config.trunc_length;
    beat_snapshot.weight = core_config.weight;
    beat_snapshot.context_config = context_settings[beat_context];
  end

  // state after this edge, needed for the ready decision
  logic [CONTEXTS-1:0] in_symbol_next;
  logic [CONTEXTS-1:0] oldest_next;
  logic [1:0]          slot_valid_next [CONTEXTS];
  logic [6:0]          occupancy_next [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      in_symbol_next[c] = in_symbol[c];
      oldest_next[c] = oldest[c];
      slot_valid_next[c] = slot_valid[c];
      occupancy_next[c] = occupancy[c];

      if (slot_release && slot_release_context == 2'(c)) begin
        slot_valid_next[c][oldest[c]] = 1'b0;
        oldest_next[c] = !oldest[c];
      end

      if (issue_valid && issue_context == 2'(c)) begin
        occupancy_next[c] = occupancy_next[c] - 7'd1;
      end

      if (beat_accepted && beat_context == 2'(c)) begin
        in_symbol_next[c] = !port_last;
        if (beat_queued) begin
          occupancy_next[c] = occupancy_next[c] + 7'd1;
        end
        if (beat_queued && beat_first) begin
          slot_valid_next[c][beat_slot] = 1'b1;
        end
      end
    end
  end

  // ready decision
  // bin_tready is a register, so the beat it accepts is not known yet. it stays high only while any beat of any
  // context would fit, counting a beat that may be accepted in this cycle (which can be a symbol of one bin), and
  // is otherwise raised for a beat seen waiting with bin_tready low in two cycles in a row, which cannot change.
  // The tests of the queue count after this edge are taken from the count
  // before it, one for each step of -1, 0 and +1, so that the ready decision
  // waits for the step and not for the sum (the 7-bit sum was the slow path to
  // bin_tready). Counts wrap as the sum does.
  logic [CONTEXTS-1:0] queue_add;
  logic [CONTEXTS-1:0] queue_take;
  logic [CONTEXTS-1:0] queue_full_next;
  logic [CONTEXTS-1:0] queue_low_next;
  logic [CONTEXTS-1:0] slots_empty;
  logic [CONTEXTS-1:0] slots_full;
  logic [CONTEXTS-1:0] context_clear;
  logic [CONTEXTS-1:0] context_fits;
  logic                ready_next;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      queue_add[c] = beat_queued && beat_context == 2'(c);
      queue_take[c] = issue_valid && issue_context == 2'(c);
      case ({queue_add[c], queue_take[c]})
        2'b10: begin
          queue_full_next[c] = occupancy[c] == 7'd63;
          queue_low_next[c] = occupancy[c] < 7'd62 || occupancy[c] == 7'd127;
        end
        2'b01: begin
          queue_full_next[c] = occupancy[c] == 7'd65;
          queue_low_next[c] = occupancy[c] != 7'd0 && occupancy[c] < 7'd64;
        end
        default: begin
          queue_full_next[c] = occupancy[c] == 7'd64;
          queue_low_next[c] = occupancy[c] < 7'd63;
        end
      endcase
      slots_empty[c] = !slot_valid_next[c][0] && !slot_valid_next[c][1];
      slots_full[c] = slot_valid_next[c][0] && slot_valid_next[c][1];
      context_fits[c] = !queue_full_next[c] && (in_symbol_next[c] || !slots_full[c]);
      if (bin_tready) begin
        context_clear[c] = queue_low_next[c] && (in_symbol_next[c] ? !slots_full[c] : slots_empty[c]);
      end else begin
        context_clear[c] = context_fits[c];
      end
    end
    ready_next = config_valid
                 && (&context_clear || (port_valid && !port_ready && !bin_tready && context_fits[beat_context]));
  end

  logic [1:0] slot_written [CONTEXTS];
  logic [1:0] slot_issued [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int s = 0; s < 2; s++) begin
        slot_written[c][s] = write_valid && write_context == 2'(c) && write_slot == 1'(s);
        slot_issued[c][s] = issue_valid && issue_context == 2'(c) && oldest[c] == 1'(s);
      end
    end
  end

  // context and slot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_tready <= 1'b0;
      in_symbol <= '0;
      dropping <= '0;
      conforming <= '0;
      first_training <= '0;
      newest <= '0;
      oldest <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        expected_bin[c] <= '0;
        occupancy[c] <= '0;
        write_pointer[c] <= '0;
        slot_valid[c] <= '0;
        slot_training[c] <= '0;
        slot_closed[c] <= '0;
        slot_well_formed[c] <= '0;
        for (int s = 0; s < 2; s++) begin
          slot_count[c][s] <= '0;
          slot_config[c][s] <= '0;
        end
      end
    end else begin
      bin_tready <= ready_next;
      in_symbol <= in_symbol_next;
      oldest <= oldest_next;
      for (int c = 0; c < CONTEXTS; c++) begin
        slot_valid[c] <= slot_valid_next[c];
        occupancy[c] <= occupancy_next[c];
      end

      // symbol checks and slot allocation
      if (beat_accepted) begin
        conforming[beat_context] <= beat_conforming;
        expected_bin[beat_context] <= next_occupied_bin(beat_expected);
        if (beat_first) begin
          dropping[beat_context] <= !beat_enabled;
          first_training[beat_context] <= beat_training;
        end
      end

      if (beat_queued) begin
        write_pointer[beat_context] <= write_pointer[beat_context] + 6'd1;
        if (beat_first) begin
          newest[beat_context] <= beat_slot;
          slot_training[beat_context][beat_slot] <= beat_training;
          slot_closed[beat_context][beat_slot] <= 1'b0;
          slot_config[beat_context][beat_slot] <= beat_snapshot;
        end
      end

      // a bin counts in its slot once the buffer holds it
      if (write_valid) begin
        slot_well_formed[write_context][write_slot] <= write_conforming;
        if (write_last) begin
          slot_closed[write_context][write_slot] <= 1'b1;
        end
      end

      for (int c = 0; c < CONTEXTS; c++) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_written[c][s] && !slot_issued[c][s]) begin
            slot_count[c][s] <= slot_count[c][s] + 7'd1;
          end else if (slot_issued[c][s] && !slot_written[c][s]) begin
            slot_count[c][s] <= slot_count[c][s] - 7'd1;
          end
        end
      end
    end
  end

  // symbol buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_context <= '0;
      write_slot <= 1'b0;
      write_last <= 1'b0;
      write_conforming <= 1'b0;
      symbol_buffer_write_address <= '0;
      symbol_buffer_write_data <= '0;
      error_event <= '0;
    end else begin
      write_valid <= beat_queued;
      if (beat_queued) begin
        write_context <= beat_context;
        write_slot <= beat_slot;
        write_last <= port_last;
        write_conforming <= beat_conforming;
        symbol_buffer_write_address <= {beat_context, write_pointer[beat_context]};
        symbol_buffer_write_data <= {port_last, beat_training, beat_bin, port_data};
      end

      error_event <= '0;
      if (write_valid && write_last && !write_conforming) begin
        error_event[write_context] <= 1'b1;
      end
    end
  end

  assign symbol_buffer_write_en = write_valid;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_oldest
    assign oldest_slot[c].valid = slot_valid[c][oldest[c]];
    assign oldest_slot[c].closed = slot_closed[c][oldest[c]];
    assign oldest_slot[c].well_formed = slot_well_formed[c][oldest[c]];
    assign oldest_slot[c].training = slot_training[c][oldest[c]];
    assign oldest_slot[c].count = slot_count[c][oldest[c]];
    assign oldest_slot[c].symbol_config = slot_config[c][oldest[c]];
  end

  // the ready rule leaves a free queue entry and a free slot for every queued beat
  always_ff @(posedge clk) begin
    if (beat_queued) begin
      assert (occupancy[beat_context] != 7'd64)
        else $error("bin_input: queue of context %0d overflows", beat_context);
      assert (!beat_first || !(slot_valid[beat_context][0] && slot_valid[beat_context][1]))
        else $error("bin_input: context %0d has no free symbol slot", beat_context);
    end
  end

endmodule

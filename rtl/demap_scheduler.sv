module demap_scheduler
  import channel_tracker_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [CONTEXTS-1:0]         context_enable,
  input  logic                        config_valid,

  input  symbol_slot_t [CONTEXTS-1:0] oldest_slot,
  output logic                        issue_valid,
  output logic [1:0]                  issue_context,
  output logic                        slot_release,
  output logic [1:0]                  slot_release_context,

  output logic                        symbol_buffer_read_en,
  output logic [7:0]                  symbol_buffer_read_address,
  input  logic [31:0]                 symbol_buffer_read_data,

  output logic                        demap_valid,
  output bin_tag_t                    demap_tag,
  output logic [23:0]                 demap_sample,

  input  logic [1:0]                  output_credit_return,
  input  logic [1:0]                  load_credit_return,
  input  logic                        symbol_retired,
  input  logic [1:0]                  symbol_retired_context,
  input  logic                        symbol_loaded,
  input  logic [1:0]                  symbol_loaded_context,

  output logic                        job_valid,
  input  logic                        job_ready,
  output logic [1:0]                  job_context,
  output logic                        job_training,
  output logic [3:0]                  job_weight,
  output logic [6:0]                  job_length,

  input  logic                        update_done,
  input  logic [1:0]                  update_done_context,
  input  logic                        update_done_training,

  output logic [CONTEXTS-1:0]         locked,
  output logic [CONTEXTS-1:0]         locked_event
);

  localparam int OUTPUT_CREDIT_BITS = $clog2(LLR_CREDITS + 1);
  localparam int LOAD_CREDIT_BITS = $clog2(LOAD_ENTRIES + 1);

  typedef struct packed {
    logic [1:0]      context_id;
    logic            first;
    logic            last;
    logic            locked;
    logic            load;
    logic            load_charged;
    logic            update;
    logic [1:0]      modulation;
  } read_tag_t;

  // oldest slot of every context
  logic [CONTEXTS-1:0] slot_valid;
  logic [CONTEXTS-1:0] slot_closed;
  logic [CONTEXTS-1:0] slot_well_formed;
  logic [CONTEXTS-1:0] slot_training;
  logic [6:0]          slot_count [CONTEXTS];
  logic [1:0]          slot_modulation [CONTEXTS];
  logic [3:0]          slot_weight [CONTEXTS];
  logic [6:0]          slot_length [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_slot
    assign slot_valid[c] = oldest_slot[c].valid;
    assign slot_closed[c] = oldest_slot[c].closed;
    assign slot_well_formed[c] = oldest_slot[c].well_formed;
    assign slot_training[c] = oldest_slot[c].training;
    assign slot_count[c] = oldest_slot[c].count;
    assign slot_modulation[c] = oldest_slot[c].symbol_config.context_config.modulation;
    assign slot_weight[c] = oldest_slot[c].symbol_config.weight;
    assign slot_length[c] = oldest_slot[c].symbol_config.trunc_length;
  end

  // context state
  logic [CONTEXTS-1:0] pending;
  logic [CONTEXTS-1:0] symbol_started;
  logic [CONTEXTS-1:0] symbol_started_next;
  logic [CONTEXTS-1:0] locked_next;
  // the lock that a symbol's bins are issued with: the live lock between symbols,
  // held from the symbol's first issued bin to its last, so that a disable in mid-symbol
  // changes neither its loads nor its demapping
  logic [CONTEXTS-1:0] symbol_locked;
  logic [5:0]          read_pointer [CONTEXTS];
  logic [5:0]          expected_bin [CONTEXTS];
  logic [1:0]          current_context;

  // credits
  logic [OUTPUT_CREDIT_BITS-1:0] output_credit;
  logic [LOAD_CREDIT_BITS-1:0]   load_credit;
  logic                          output_credit_available;
  logic                          load_credit_available;

  // last load-eligible bin issued, and its batch if it was predictable
  logic       record_valid;
  logic [1:0] record_context;
  logic [3:0] record_group;

  // issue decision
  // a bin of a slot that is still well formed has a known index, so the scheduler knows whether it joins the gate's
  // open load batch. every other load-eligible bin is charged one batch entry, which the gate returns when the bin
  // opens no batch.
  logic [CONTEXTS-1:0] loads;
  logic [CONTEXTS-1:0] merges;
  logic [CONTEXTS-1:0] charged;
  logic [CONTEXTS-1:0] candidate;
  logic                chosen_training;
  logic                issue_last;
  logic                issue_update;

  assign output_credit_available = output_credit != '0 || output_credit_return != 2'd0;
  assign load_credit_available = load_credit != '0 || load_credit_return != 2'd0;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      loads[c] = slot_training[c] || symbol_locked[c];
      merges[c] = slot_well_formed[c] && record_valid && record_context == 2'(c)
                  && record_group == expected_bin[c][5:2];
      charged[c] = loads[c] && !merges[c];
      candidate[c] = slot_valid[c] && slot_count[c] != 7'd0 && !pending[c]
                     && output_credit_available && (!charged[c] || load_credit_available);
    end

    // stay on one context while it has bins, so load batches fill up
    issue_valid = |candidate;
    issue_context = current_context;
    if (!candidate[current_context]) begin
      for (int offset = CONTEXTS - 1; offset >= 1; offset--) begin
        if (candidate[2'(current_context + 2'(offset))]) begin
          issue_context = 2'(current_context + 2'(offset));
        end
      end
    end

    chosen_training = slot_training[issue_context];
    issue_last = slot_valid[issue_context] && slot_closed[issue_context] && slot_count[issue_context] == 7'd1;
    issue_update = issue_last && slot_well_formed[issue_context] && loads[issue_context];
  end

  // read request
  logic      read_valid [3];
  read_tag_t read_tag [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      symbol_started <= '0;
      current_context <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        read_pointer[c] <= '0;
        expected_bin[c] <= 6'd1;
      end
      output_credit <= OUTPUT_CREDIT_BITS'(LLR_CREDITS);
      load_credit <= LOAD_CREDIT_BITS'(LOAD_ENTRIES);
      record_valid <= 1'b0;
      record_context <= '0;
      record_group <= '0;
      slot_release <= 1'b0;
      slot_release_context <= '0;
      symbol_buffer_read_address <= '0;
    end else begin
      if (issue_valid) begin
        current_context <= issue_context;
        read_pointer[issue_context] <= read_pointer[issue_context] + 6'd1;
        symbol_buffer_read_address <= {issue_context, read_pointer[issue_context]};
        symbol_started[issue_context] <= !issue_last;
        expected_bin[issue_context] <= issue_last ? 6'd1 : next_occupied_bin(expected_bin[issue_context]);
        if (loads[issue_context]) begin
          record_valid <= slot_well_formed[issue_context] && !issue_last;
          record_context <= issue_context;
          record_group <= expected_bin[issue_context][5:2];
        end
        if (issue_update) begin
          pending[issue_context] <= 1'b1;
        end
      end

      output_credit <= output_credit - OUTPUT_CREDIT_BITS'(issue_valid)
                       + OUTPUT_CREDIT_BITS'(output_credit_return);
      load_credit <= load_credit - LOAD_CREDIT_BITS'(issue_valid && charged[issue_context])
                     + LOAD_CREDIT_BITS'(load_credit_return);

      // after its last bin the oldest slot is closed and empty, which holds the context. the slot is freed only
      // once the gate has written that bin's reliability word, so the next symbol never reads a word still to be
      // written.
      slot_release <= symbol_retired;
      slot_release_context <= symbol_retired_context;

      if (update_done) begin
        pending[update_done_context] <= 1'b0;
      end
    end
  end

  // read pipeline tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        read_valid[s] <= 1'b0;
      end
    end else begin
      read_valid[0] <= issue_valid;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  read_tag_t issue_tag;
  read_tag_t data_tag;

  always_comb begin
    issue_tag.context_id = issue_context;
    issue_tag.first = !symbol_started[issue_context];
    issue_tag.last = issue_last;
    issue_tag.locked = symbol_locked[issue_context];
    issue_tag.load = loads[issue_context];
    issue_tag.load_charged = charged[issue_context];
    issue_tag.update = issue_update;
    issue_tag.modulation = slot_modulation[issue_context];
  end

  always_ff @(posedge clk) begin
    read_tag[0] <= issue_tag;
    read_tag[1] <= read_tag[0];
    read_tag[2] <= read_tag[1];
  end

  assign data_tag = read_tag[2];

  assign symbol_buffer_read_en = read_valid[0];

  // marks, derived again from the bins as they are read
  logic [5:0] highest_bin [CONTEXTS];
  logic [5:0] word_bin;
  logic       word_training;
  logic       word_last;
  logic       out_of_order;

  assign word_bin = symbol_buffer_read_data[29:24];
  assign word_training = symbol_buffer_read_data[30];
  assign word_last = symbol_buffer_read_data[31];
  assign out_of_order = !data_tag.first && word_bin <= highest_bin[data_tag.context_id];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        highest_bin[c] <= '0;
      end
      demap_valid <= 1'b0;
    end else begin
      demap_valid <= read_valid[2];
      if (read_valid[2] && !out_of_order) begin
        highest_bin[data_tag.context_id] <= word_bin;
      end
    end
  end

  always_ff @(posedge clk) begin
    demap_tag.context_id <= data_tag.context_id;
    demap_tag.bin <= word_bin;
    demap_tag.training <= word_training;
    demap_tag.last <= data_tag.last;
    demap_tag.out_of_order <= out_of_order;
    demap_tag.unoccupied <= !bin_occupied(word_bin);
    demap_tag.locked <= data_tag.locked;
    demap_tag.load <= data_tag.load;
    demap_tag.load_charged <= data_tag.load_charged;
    demap_tag.update <= data_tag.update;
    demap_tag.modulation <= data_tag.modulation;
    demap_sample <= symbol_buffer_read_data[23:0];
  end

  // lock and status
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      symbol_started_next[c] = (issue_valid && issue_context == 2'(c)) ? !issue_last : symbol_started[c];
      locked_next[c] = locked[c];
      if (config_valid && !context_enable[c]) begin
        locked_next[c] = 1'b0;
      end else if (update_done && update_done_training && update_done_context == 2'(c)) begin
        locked_next[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= '0;
      symbol_locked <= '0;
      locked_event <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        locked[c] <= locked_next[c];
        if (!symbol_started_next[c]) begin
          symbol_locked[c] <= locked_next[c];
        end
        locked_event[c] <= update_done && update_done_training && update_done_context == 2'(c);
      end
    end
  end

  // engine jobs, requested once the last load batch of the symbol has been accepted
  logic [CONTEXTS-1:0] job_armed;
  logic [CONTEXTS-1:0] job_slot_training;
  logic [3:0]          job_slot_weight [CONTEXTS];
  logic [6:0]          job_slot_length [CONTEXTS];
  logic                job_pick_valid;
  logic [1:0]          job_pick;

  always_comb begin
    job_pick_valid = |job_armed;
    job_pick = job_context;
    for (int offset = CONTEXTS; offset >= 1; offset--) begin
      if (job_armed[2'(job_context + 2'(offset))]) begin
        job_pick = 2'(job_context + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_armed <= '0;
      job_slot_training <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        job_slot_weight[c] <= '0;
        job_slot_length[c] <= '0;
      end
      job_valid <= 1'b0;
      job_context <= '0;
      job_training <= 1'b0;
      job_weight <= '0;
      job_length <= '0;
    end else begin
      if (issue_valid && issue_update) begin
        job_slot_training[issue_context] <= chosen_training;
        job_slot_weight[issue_context] <= slot_weight[issue_context];
        job_slot_length[issue_context] <= slot_length[issue_context];
      end

      if (!job_valid || job_ready) begin
        job_valid <= job_pick_valid;
        if (job_pick_valid) begin
          job_armed[job_pick] <= 1'b0;
          job_context <= job_pick;
          job_training <= job_slot_training[job_pick];
          job_weight <= job_slot_weight[job_pick];
          job_length <= job_slot_length[job_pick];
        end
      end

      if (symbol_loaded) begin
        job_armed[symbol_loaded_context] <= 1'b1;
      end
    end
  end

  // the buffer's last flag and the slot count must agree
  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      assert (word_last == data_tag.last)
        else $error("demap_scheduler: last flag of context %0d disagrees with its slot", data_tag.context_id);
    end
  end

endmodule

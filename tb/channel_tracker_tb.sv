module channel_tracker_tb;
  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    COMMAND_BIN,
    COMMAND_WRITE,
    COMMAND_READ,
    COMMAND_READERR,
    COMMAND_WAIT,
    COMMAND_DRAIN,
    COMMAND_CORE_RESET,
    COMMAND_APB_RESET,
    COMMAND_APB_RESET_START,
    COMMAND_APB_RESET_END,
    COMMAND_FIGURE_START,
    COMMAND_FIGURE_END,
    COMMAND_LLR_HOLD,
    COMMAND_LLR_RELEASE,
    COMMAND_ORDER,
    COMMAND_APB_RESET_RELEASE
  } command_kind_t;

  typedef struct packed {
    command_kind_t kind;
    int            part;
    int            line;
    int            context_id;
    int            bin;
    int            training;
    int            last;
    int            i_part;
    int            q_part;
    int            address;
    int            data;
    int            mask;
    int            count;
    int            figure;
  } command_t;

  typedef struct packed {
    int              part;
    int              line;
    bit              is_mark;
    int              mark;
    int              bin;
    int              last;
    logic [5:0][4:0] llr;
    int              source;
  } expected_t;

  localparam int CONTEXTS = 4;
  localparam int QUIET_CYCLES = 600;
  localparam int STALL_CYCLES = 5000;
  localparam int WAITING_CYCLES = 16;
  localparam int ERROR_LIMIT = 10;

  // update latency without contention (Channel tracker interface, section "Figures at the ports")
  localparam int TRAINING_UPDATE_CYCLES = 357;
  localparam int DATA_UPDATE_CYCLES = 348;

  localparam int FIGURE_SYMBOL_CYCLES = 0;
  localparam int FIGURE_UPDATE_LATENCY = 1;
  localparam int FIGURE_OTHER = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_HOLD = 1;
  localparam int READY_RANDOM = 2;

  localparam int DOMAIN_NONE = 0;
  localparam int DOMAIN_CLK = 1;
  localparam int DOMAIN_PCLK = 2;

  // clocks
  real  clk_period_ns = 7.142;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.0;
    forever #10.0 pclk = ~pclk;
  end

  // design
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        bin_tvalid = 1'b0;
  logic        bin_tready;
  logic [23:0] bin_tdata = '0;
  logic [8:0]  bin_tuser = '0;
  logic        bin_tlast = 1'b0;

  logic        llr_tvalid;
  logic        llr_tready = 1'b0;
  logic [35:0] llr_tdata;
  logic [1:0]  llr_tuser;
  logic        llr_tlast;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  channel_tracker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .bin_tvalid  (bin_tvalid),
    .bin_tready  (bin_tready),
    .bin_tdata   (bin_tdata),
    .bin_tuser   (bin_tuser),
    .bin_tlast   (bin_tlast),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (llr_tready),
    .llr_tdata   (llr_tdata),
    .llr_tuser   (llr_tuser),
    .llr_tlast   (llr_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string     test_name = "";
  string     case_folder = "tests/cases";
  string     part_names[$];
  int        pace = 0;
  int        ready_mode = READY_ALWAYS;
  int        seed = 1;
  logic [31:0] pace_state = 32'h1;
  logic [31:0] ready_state = 32'h2;

  command_t  script[$];
  expected_t expected[CONTEXTS][$];
  int        expected_head[CONTEXTS] = '{default: 0};
  int        reset_command[$];
  int        accept_cycle[];
  int        symbol_first[];
  int        previous_last[];

  int        cycle = 0;
  int        last_progress = 0;
  int        cycle_budget = 32'h7fff_ffff;
  int        position = 0;
  int        domain = DOMAIN_NONE;
  int        core_resets_done = 0;
  int        beats_received = 0;
  int        beats_dropped = 0;
  int        error_count = 0;
  int        bin_rule_errors;
  int        llr_rule_errors;
  bit        finished = 1'b0;

  int        window_start[3] = '{default: 0};
  int        window_end[3] = '{default: 32'h7fff_ffff};
  bit        window_given[3] = '{default: 1'b0};
  bit        output_in_symbol[CONTEXTS] = '{default: 1'b0};
  int        symbol_end_cycles[CONTEXTS][$];
  int        latency_samples = 0;
  int        latency_max = 0;
  int        queued_samples = 0;
  int        queued_max = 0;
  bit        llr_held = 1'b0;
  int        order_due[$];
  int        order_left = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int total_errors();
    return error_count + bin_rule_errors + llr_rule_errors;
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (total_errors() >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic string beat_text(int context_id, int bin, int last, logic [5:0][4:0] llr);
    return $sformatf("llr %0d %0d %0d %0d %0d %0d %0d %0d %0d", context_id, bin, last,
                     $signed(llr[0]), $signed(llr[1]), $signed(llr[2]),
                     $signed(llr[3]), $signed(llr[4]), $signed(llr[5]));
  endfunction

  function automatic string part_file(int part, string file);
    return part == 0 ? file : {part_names[part], "/", file};
  endfunction

  function automatic string command_text(int index);
    if (script[index].line == 0) return {"the resets before ", part_names[script[index].part]};
    return $sformatf("%s line %0d", part_file(script[index].part, "script.txt"), script[index].line);
  endfunction

  function automatic string expected_text(expected_t entry);
    if (entry.line == 0) return {"the resets before ", part_names[entry.part]};
    return $sformatf("%s line %0d", part_file(entry.part, "expected.txt"), entry.line);
  endfunction

  // case files
  function automatic void read_script(string path, int part);
    int       fd;
    int       line_number;
    int       fields;
    int       values[6];
    string    text;
    string    word;
    string    name;
    command_t command;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      line_number++;
      if ($sscanf(text, "%s", word) < 1 || text.substr(0, 0) == "#") continue;
      command = '0;
      command.part = part;
      command.line = line_number;
      fields = 0;
      case (word)
        "bin": begin
          command.kind = COMMAND_BIN;
          fields = $sscanf(text, "%s %d %d %d %d %d %d", word, values[0], values[1], values[2], values[3],
                           values[4], values[5]) - 7;
          command.context_id = values[0];
          command.bin = values[1];
          command.training = values[2];
          command.last = values[3];
          command.i_part = values[4];
          command.q_part = values[5];
          if (values[0] < 0 || values[0] >= CONTEXTS || values[1] < 0 || values[1] > 63 ||
              values[2] < 0 || values[2] > 1 || values[3] < 0 || values[3] > 1 ||
              values[4] < -2048 || values[4] > 2047 || values[5] < -2048 || values[5] > 2047)
            fields = -1;
        end
        "write": begin
          command.kind = COMMAND_WRITE;
          fields = $sscanf(text, "%s %h %h", word, values[0], values[1]) - 3;
          command.address = values[0];
          command.data = values[1];
        end
        "read": begin
          command.kind = COMMAND_READ;
          fields = $sscanf(text, "%s %h %h %h", word, values[0], values[1], values[2]) - 4;
          command.address = values[0];
          command.data = values[1];
          command.mask = values[2];
        end
        "readerr": begin
          command.kind = COMMAND_READERR;
          fields = $sscanf(text, "%s %h", word, values[0]) - 2;
          command.address = values[0];
        end
        "wait", "core_reset", "apb_reset": begin
          command.kind = word == "wait" ? COMMAND_WAIT : word == "core_reset" ? COMMAND_CORE_RESET : COMMAND_APB_RESET;
          fields = $sscanf(text, "%s %d", word, values[0]) - 2;
          command.count = values[0];
          if (values[0] < 0) fields = -1;
        end
        "drain": command.kind = COMMAND_DRAIN;
        "apb_reset_start": command.kind = COMMAND_APB_RESET_START;
        "apb_reset_end": command.kind = COMMAND_APB_RESET_END;
        "apb_reset_release": command.kind = COMMAND_APB_RESET_RELEASE;
        "figure_start": command.kind = COMMAND_FIGURE_START;
        "llr_hold": command.kind = COMMAND_LLR_HOLD;
        "llr_release": command.kind = COMMAND_LLR_RELEASE;
        "order": begin
          command.kind = COMMAND_ORDER;
          fields = $sscanf(text, "%s %d %d", word, values[0], values[1]) - 3;
          command.context_id = values[0];
          command.count = values[1];
          if (values[0] < 0 || values[0] >= CONTEXTS || values[1] < 1) fields = -1;
        end
        "figure_end": begin
          command.kind = COMMAND_FIGURE_END;
          fields = $sscanf(text, "%s %s", word, name) - 2;
          command.figure = name == "symbol_cycles" ? FIGURE_SYMBOL_CYCLES :
                           name == "update_latency" ? FIGURE_UPDATE_LATENCY : FIGURE_OTHER;
        end
        default: fields = -1;
      endcase
      if (fields != 0 || (command.address & ~32'hfff) != 0) begin
        fail($sformatf("%s line %0d not understood: %s", path, line_number, text));
        continue;
      end
      if (command.kind == COMMAND_CORE_RESET) reset_command.push_back(script.size());
      script.push_back(command);
    end
    $fclose(fd);
  endfunction

  function automatic void read_expected(string path, int part, int mark_offset);
    int        fd;
    int        line_number;
    int        values[9];
    string     text;
    string     word;
    expected_t entry;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      line_number++;
      if ($sscanf(text, "%s", word) < 1 || text.substr(0, 0) == "#") continue;
      entry = '0;
      entry.part = part;
      entry.line = line_number;
      entry.source = -1;
      if (word == "mark" && $sscanf(text, "%s %d", word, values[0]) == 2 &&
          values[0] >= 1 && values[0] + mark_offset <= reset_command.size()) begin
        entry.is_mark = 1;
        entry.mark = values[0] + mark_offset;
        entry.source = reset_command[entry.mark - 1];
        for (int c = 0; c < CONTEXTS; c++) expected[c].push_back(entry);
      end else if (word == "llr" && $sscanf(text, "%s %d %d %d %d %d %d %d %d %d", word, values[0], values[1],
                                            values[2], values[3], values[4], values[5], values[6], values[7],
                                            values[8]) == 10 &&
                   values[0] >= 0 && values[0] < CONTEXTS && values[1] >= 0 && values[1] <= 63 &&
                   values[2] >= 0 && values[2] <= 1) begin
        entry.bin = values[1];
        entry.last = values[2];
        for (int i = 0; i < 6; i++) begin
          if (values[3 + i] < -15 || values[3 + i] > 15)
            fail($sformatf("%s line %0d has an LLR out of range", path, line_number));
          entry.llr[i] = values[3 + i][4:0];
        end
        expected[values[0]].push_back(entry);
      end else begin
        fail($sformatf("%s line %0d not understood: %s", path, line_number, text));
      end
    end
    $fclose(fd);
  endfunction

  // a case played after another starts from both resets, once every beat has arrived and the last
  // update has finished, so that it meets the design as after power-up
  function automatic void separate(int part);
    command_t  command;
    expected_t entry;

    command = '0;
    command.part = part;
    command.kind = COMMAND_DRAIN;
    script.push_back(command);
    command.kind = COMMAND_WAIT;
    command.count = 2000;
    script.push_back(command);
    command.kind = COMMAND_CORE_RESET;
    command.count = 8;
    reset_command.push_back(script.size());
    script.push_back(command);
    command.kind = COMMAND_APB_RESET;
    script.push_back(command);

    entry = '0;
    entry.part = part;
    entry.is_mark = 1;
    entry.mark = reset_command.size();
    entry.source = reset_command[entry.mark - 1];
    for (int c = 0; c < CONTEXTS; c++) expected[c].push_back(entry);
  endfunction

  function automatic void read_case(string name, int part);
    int mark_offset;
    string folder;

    part_names.push_back(name);
    if (part != 0) separate(part);
    mark_offset = reset_command.size();
    folder = {case_folder, "/", name};
    read_script({folder, "/script.txt"}, part);
    read_expected({folder, "/expected.txt"}, part, mark_offset);
  endfunction

  // each expected beat is tied to the latest script bin that can have produced it. A drain waits for the
  // beats whose latest source has been sent, which never asks for a beat that is not yet due.
  function automatic bit match_sources(int context_id, bit data_only);
    int source;
    int limit;
    source = script.size() - 1;
    limit = script.size();
    for (int e = expected[context_id].size() - 1; e >= 0; e--) begin
      if (expected[context_id][e].is_mark) begin
        if (expected[context_id][e].source < limit) limit = expected[context_id][e].source;
        continue;
      end
      if (source >= limit) source = limit - 1;
      while (source >= 0 && !(script[source].kind == COMMAND_BIN && script[source].context_id == context_id &&
                              script[source].bin == expected[context_id][e].bin &&
                              script[source].last == expected[context_id][e].last &&
                              (!data_only || script[source].training == 0)))
        source--;
      if (source < 0) return 1'b0;
      expected[context_id][e].source = source;
      source--;
    end
    return 1'b1;
  endfunction

  function automatic void prepare();
    int first[CONTEXTS];
    int last[CONTEXTS];
    int budget;
    int start;
    string shown;

    accept_cycle = new[script.size()];
    symbol_first = new[script.size()];
    previous_last = new[script.size()];
    first = '{default: -1};
    last = '{default: -1};
    budget = 0;
    start = 0;

    foreach (script[i]) begin
      accept_cycle[i] = -1;
      symbol_first[i] = -1;
      previous_last[i] = -1;
      case (script[i].kind)
        COMMAND_BIN: begin
          if (first[script[i].context_id] < 0) begin
            first[script[i].context_id] = i;
            previous_last[i] = last[script[i].context_id];
          end
          symbol_first[i] = first[script[i].context_id];
          if (script[i].last != 0) begin
            last[script[i].context_id] = i;
            first[script[i].context_id] = -1;
          end
          budget += 2 + pace;
        end
        COMMAND_CORE_RESET: begin
          first = '{default: -1};
          last = '{default: -1};
          budget += script[i].count + 200;
        end
        COMMAND_WRITE, COMMAND_READ, COMMAND_READERR: budget += 12;
        COMMAND_WAIT: budget += script[i].count;
        COMMAND_DRAIN: budget += 2 * QUIET_CYCLES + 1000;
        COMMAND_APB_RESET: budget += 3 * script[i].count + 20;
        COMMAND_APB_RESET_END, COMMAND_APB_RESET_RELEASE: budget += 20;
        COMMAND_FIGURE_START: start = i;
        COMMAND_FIGURE_END: begin
          window_start[script[i].figure] = start;
          window_end[script[i].figure] = i;
          window_given[script[i].figure] = 1'b1;
        end
        default: ;
      endcase
    end

    for (int c = 0; c < CONTEXTS; c++) begin
      if (!match_sources(c, 1'b1) && !match_sources(c, 1'b0))
        fail($sformatf("expected.txt holds beats of context %0d that no bin of script.txt can produce", c));
    end

    cycle_budget = 3 * budget + 20000;
    if (ready_mode == READY_HOLD) cycle_budget = 3 * cycle_budget;
    shown = test_name;
    for (int part = 1; part < part_names.size(); part++) shown = {shown, " then ", part_names[part]};
    $display("test %s: %0d commands, %0d expected beats, cycle budget %0d", shown, script.size(),
             expected_total(), cycle_budget);
  endfunction

  function automatic int expected_total();
    int total = 0;
    for (int c = 0; c < CONTEXTS; c++)
      foreach (expected[c][e]) if (!expected[c][e].is_mark) total++;
    return total;
  endfunction

  function automatic bit due_beats_received(int next_command);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (expected_head[c] < expected[c].size() && !expected[c][expected_head[c]].is_mark &&
          expected[c][expected_head[c]].source < next_command)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string outstanding_text();
    string text = "";
    for (int c = 0; c < CONTEXTS; c++) begin
      if (expected_head[c] < expected[c].size())
        text = {text, $sformatf(" context %0d waits for %s (%0d left);", c,
                                expected_text(expected[c][expected_head[c]]), expected[c].size() - expected_head[c])};
    end
    return text == "" ? " nothing outstanding" : text;
  endfunction

  // llr checking
  function automatic bit in_window(int figure, int index);
    return index >= window_start[figure] && index <= window_end[figure];
  endfunction

  // a symbol counts as uncontended when it is the first since the start or a core reset, or when its
  // first bin came at least QUIET_CYCLES after the last bin of the symbol before it. Symbols sent back
  // to back wait for the previous update, which the latency must not include.
  function automatic bit met_idle_context(int last_bin);
    int first;
    int previous;
    first = symbol_first[last_bin];
    previous = previous_last[first];
    return previous < 0 || accept_cycle[first] - accept_cycle[previous] >= QUIET_CYCLES;
  endfunction

  function automatic void receive_beat(int context_id, logic [35:0] data, logic last);
    expected_t entry;
    string     received;
    int        first;
    int        previous;
    int        expected_latency;

    last_progress = cycle;
    beats_received++;
    received = beat_text(context_id, int'(data[35:30]), int'(last), data[29:0]);
    if (expected_head[context_id] >= expected[context_id].size()) begin
      fail({"extra beat ", received});
      return;
    end
    entry = expected[context_id][expected_head[context_id]];
    if (entry.is_mark) begin
      fail($sformatf("extra beat %s before core reset %0d (%s)", received, entry.mark, expected_text(entry)));
      return;
    end
    expected_head[context_id]++;
    // turn order of the contexts after llr_tready was held
    if (order_due.size() != 0) begin
      if (script[order_due[0]].context_id != context_id)
        fail($sformatf("order: beat %s where context %0d was due (%s)", received,
                       script[order_due[0]].context_id, command_text(order_due[0])));
      order_left--;
      if (order_left == 0) begin
        void'(order_due.pop_front());
        if (order_due.size() != 0) order_left = script[order_due[0]].count;
      end
    end
    if (entry.bin != int'(data[35:30]) || entry.last != int'(last) || entry.llr != data[29:0])
      fail($sformatf("mismatch: received %s, expected %s (%s)", received,
                     beat_text(context_id, entry.bin, entry.last, entry.llr), expected_text(entry)));

    // update latency, from the last bin of a symbol that met an idle context to the first beat of the
    // symbol queued behind it
    if (!output_in_symbol[context_id] && entry.source >= 0) begin
      first = symbol_first[entry.source];
      previous = first >= 0 ? previous_last[first] : -1;
      if (previous >= 0 && accept_cycle[previous] >= 0 && accept_cycle[first] >= 0 &&
          accept_cycle[first] - accept_cycle[previous] <= WAITING_CYCLES && in_window(FIGURE_UPDATE_LATENCY, previous)) begin
        if (met_idle_context(previous)) begin
          latency_samples++;
          if (cycle - accept_cycle[previous] > latency_max) latency_max = cycle - accept_cycle[previous];
          // the latency window holds one context alone, whose symbols all update
          expected_latency = script[previous].training ? TRAINING_UPDATE_CYCLES : DATA_UPDATE_CYCLES;
          if (window_given[FIGURE_UPDATE_LATENCY] && cycle - accept_cycle[previous] != expected_latency)
            fail($sformatf("update latency %0d cycles after the symbol that ends at %s, expected %0d",
                           cycle - accept_cycle[previous], command_text(previous), expected_latency));
        end else begin
          queued_samples++;
          if (cycle - accept_cycle[previous] > queued_max) queued_max = cycle - accept_cycle[previous];
        end
      end
    end
    output_in_symbol[context_id] = !last;

    if (last && in_window(FIGURE_SYMBOL_CYCLES, entry.source))
      symbol_end_cycles[context_id].push_back(cycle);
  endfunction

  function automatic void drop_before_mark(int mark);
    for (int c = 0; c < CONTEXTS; c++) begin
      while (expected_head[c] < expected[c].size() &&
             !(expected[c][expected_head[c]].is_mark && expected[c][expected_head[c]].mark == mark)) begin
        if (expected[c][expected_head[c]].is_mark)
          fail($sformatf("core reset %0d came while mark %0d was still ahead", mark, expected[c][expected_head[c]].mark));
        else
          beats_dropped++;
        expected_head[c]++;
      end
      if (expected_head[c] < expected[c].size()) expected_head[c]++;
      else fail($sformatf("expected.txt has no mark %0d", mark));
      output_in_symbol[c] = 1'b0;
    end
  endfunction

  // the bench drives its signals at falling edges, and every monitor judges a rising edge at the next
  // falling edge. The bench's own signals are captured at the rising edge, and the design's outputs
  // are taken from the falling edge before it, which keeps gate netlists without delays free of races.
  logic        rst_n_edge = 1'b0;
  logic        presetn_edge = 1'b0;
  logic        llr_tready_edge = 1'b0;

  always @(posedge clk) begin
    rst_n_edge = rst_n;
    llr_tready_edge = llr_tready;
  end

  always @(posedge pclk) presetn_edge = presetn;

  // llr receiver
  logic        llr_valid_seen = 1'b0;
  logic [35:0] llr_data_seen = '0;
  logic [1:0]  llr_user_seen = '0;
  logic        llr_last_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_n_edge && llr_valid_seen && llr_tready_edge)
      receive_beat(int'(llr_user_seen), llr_data_seen, llr_last_seen);
    llr_valid_seen = llr_tvalid;
    llr_data_seen = llr_tdata;
    llr_user_seen = llr_tuser;
    llr_last_seen = llr_tlast;
  end

  // llr_tready
  bit hold_low = 1'b1;
  int hold_left = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_HOLD: begin
        if (hold_left == 0) begin
          hold_low = !hold_low;
          ready_state = xorshift(ready_state);
          hold_left = hold_low ? 800 + ready_state % 1601 : 100 + ready_state % 501;
        end
        hold_left--;
        llr_tready = !hold_low;
      end
      READY_RANDOM: begin
        ready_state = xorshift(ready_state);
        llr_tready = ready_state[16];
      end
      default: llr_tready = 1'b1;
    endcase
    if (llr_held) llr_tready = 1'b0;
  end

  // stream rules
  axis_rule_checker #(
    .WIDTH         (34),
    .MASTER_IS_DUT (1'b0),
    .NAME          ("bin")
  ) u_bin_rules (
    .clk     (clk),
    .active  (rst_n),
    .valid   (bin_tvalid),
    .ready   (bin_tready),
    .payload ({bin_tlast, bin_tuser, bin_tdata}),
    .errors  (bin_rule_errors)
  );

  axis_rule_checker #(
    .WIDTH         (39),
    .MASTER_IS_DUT (1'b1),
    .NAME          ("llr")
  ) u_llr_rules (
    .clk     (clk),
    .active  (rst_n),
    .valid   (llr_tvalid),
    .ready   (llr_tready),
    .payload ({llr_tlast, llr_tuser, llr_tdata}),
    .errors  (llr_rule_errors)
  );

  // reset behaviour and unknown outputs
  int core_low_edges = 0;
  int core_released_edges = 0;
  int apb_low_edges = 0;
  int apb_released_edges = 0;

  always @(negedge clk) begin
    if (!rst_n_edge) begin
      core_low_edges++;
      core_released_edges = 0;
    end else if (core_released_edges < 3) begin
      core_released_edges++;
    end
    if (core_low_edges >= 2 && core_released_edges < 3 && (bin_tready !== 1'b0 || llr_tvalid !== 1'b0))
      fail($sformatf("bin_tready %b and llr_tvalid %b during core reset", bin_tready, llr_tvalid));
    if (core_low_edges >= 2 && $isunknown({bin_tready, llr_tvalid, llr_tdata, llr_tuser, llr_tlast, scan_out}))
      fail($sformatf("unknown output: bin_tready %b llr_tvalid %b llr_tdata %h llr_tuser %b llr_tlast %b scan_out %b",
                     bin_tready, llr_tvalid, llr_tdata, llr_tuser, llr_tlast, scan_out));
  end

  always @(negedge pclk) begin
    if (!presetn_edge) begin
      apb_low_edges++;
      apb_released_edges = 0;
    end else if (apb_released_edges < 3) begin
      apb_released_edges++;
    end
    if (apb_low_edges >= 2 && apb_released_edges < 3 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b during APB reset", apb_pready));
    if (apb_low_edges >= 2 && $isunknown({apb_prdata, apb_pready, apb_pslverr}))
      fail($sformatf("unknown output: apb_prdata %h apb_pready %b apb_pslverr %b", apb_prdata, apb_pready, apb_pslverr));
  end

  // watchdog
  always @(negedge clk) begin
    if (!finished && cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d cycles at %s;%s", STALL_CYCLES, command_text(position),
                     outstanding_text()));
      finish_run();
    end
    if (!finished && cycle > cycle_budget) begin
      fail($sformatf("watchdog: cycle budget %0d spent at %s", cycle_budget, command_text(position)));
      finish_run();
    end
    if (!finished && total_errors() >= ERROR_LIMIT) finish_run();
  end

  // stimulus
  task automatic align_clk();
    if (domain != DOMAIN_CLK) @(negedge clk);
    domain = DOMAIN_CLK;
  endtask

  task automatic align_pclk();
    if (domain != DOMAIN_PCLK) @(negedge pclk);
    domain = DOMAIN_PCLK;
  endtask

  task automatic send_bin(int index);
    command_t command;
    int       idle;
    bit       accepted;

    command = script[index];
    align_clk();
    idle = 0;
    if (pace > 0) begin
      pace_state = xorshift(pace_state);
      idle = pace_state % (pace + 1);
    end
    if (idle > 0) begin
      bin_tvalid = 1'b0;
      repeat (idle) @(negedge clk);
    end

    bin_tvalid = 1'b1;
    bin_tdata = {command.q_part[11:0], command.i_part[11:0]};
    bin_tuser = {command.training[0], command.bin[5:0], command.context_id[1:0]};
    bin_tlast = command.last[0];
    do begin
      accepted = bin_tready;
      @(negedge clk);
    end while (!accepted);
    bin_tvalid = 1'b0;
    accept_cycle[index] = cycle;
    last_progress = cycle;
  endtask

  task automatic apb_transfer(input bit write, input int address, input int data, output int read_data,
                              output bit error);
    int waits;

    align_pclk();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address[11:0];
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hf : 4'h0;
    apb_pprot = 3'b000;
    @(negedge pclk);

    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits++;
      @(negedge pclk);
    end
    if (waits != 0)
      fail($sformatf("APB transfer to %03h at %s took %0d wait states", address, command_text(position), waits));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    last_progress = cycle;
  endtask

  function automatic bit write_refused(int address);
    case (address & 32'hffc)
      32'h000, 32'h004, 32'h010, 32'h014, 32'h018, 32'h01c, 32'h020: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  task automatic drain(int next_command);
    int quiet;

    align_clk();
    while (!due_beats_received(next_command)) @(negedge clk);
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      quiet = llr_tvalid ? 0 : quiet + 1;
    end
    last_progress = cycle;
  endtask

  task automatic play(int index);
    command_t command;
    int       read_data;
    bit       error;

    command = script[index];
    case (command.kind)
      COMMAND_BIN: send_bin(index);

      COMMAND_WRITE: begin
        apb_transfer(1'b1, command.address, command.data, read_data, error);
        if (error !== write_refused(command.address))
          fail($sformatf("write of %03h at %s: apb_pslverr %b", command.address, command_text(index), error));
      end

      COMMAND_READ: begin
        apb_transfer(1'b0, command.address, 0, read_data, error);
        if (error !== 1'b0 || (read_data & command.mask) !== command.data)
          fail($sformatf("read of %03h at %s: apb_prdata %08h apb_pslverr %b, expected %08h under mask %08h",
                         command.address, command_text(index), read_data, error, command.data, command.mask));
      end

      COMMAND_READERR: begin
        apb_transfer(1'b0, command.address, 0, read_data, error);
        if (error !== 1'b1 || read_data !== 0)
          fail($sformatf("read of %03h at %s: apb_prdata %08h apb_pslverr %b, expected an error with zero data",
                         command.address, command_text(index), read_data, error));
      end

      COMMAND_WAIT: begin
        align_clk();
        repeat (command.count) begin
          @(negedge clk);
          last_progress = cycle;
        end
      end

      COMMAND_DRAIN: drain(index);

      COMMAND_CORE_RESET: begin
        align_clk();
        rst_n = 1'b0;
        core_resets_done++;
        @(negedge clk);
        drop_before_mark(core_resets_done);
        repeat (command.count - 1) @(negedge clk);
        rst_n = 1'b1;
      end

      // the next access is set up after two pclk edges, so the register file sees it at the first edge
      // after the synchronizer has released.
      COMMAND_APB_RESET: begin
        align_pclk();
        presetn = 1'b0;
        repeat (command.count) @(negedge pclk);
        presetn = 1'b1;
        repeat (2) @(negedge pclk);
      end

      // asserted at a clk falling edge, so that a bin that follows is accepted after the assertion
      COMMAND_APB_RESET_START: begin
        align_clk();
        presetn = 1'b0;
      end

      COMMAND_APB_RESET_END: begin
        align_pclk();
        presetn = 1'b1;
        repeat (2) @(negedge pclk);
      end

      // released at a pclk falling edge with no wait, so that a bin that follows is accepted before the
      // copy of the reset values reaches the core
      COMMAND_APB_RESET_RELEASE: begin
        align_pclk();
        presetn = 1'b1;
      end

      COMMAND_LLR_HOLD: begin
        align_clk();
        llr_held = 1'b1;
        llr_tready = 1'b0;
      end

      COMMAND_LLR_RELEASE: begin
        align_clk();
        llr_held = 1'b0;
      end

      COMMAND_ORDER: begin
        if (order_due.size() == 0) order_left = command.count;
        order_due.push_back(index);
      end

      default: ;
    endcase
    last_progress = cycle;
  endtask

  // figures
  function automatic void report_figures();
    bit want_symbol;
    bit want_latency;
    int rounds;
    int round_start;
    int round_end;

    want_symbol = test_name == "workload" || window_given[FIGURE_SYMBOL_CYCLES];
    want_latency = test_name == "latency" || window_given[FIGURE_UPDATE_LATENCY];

    // a round ends when every context has delivered the last beat of its symbol of that round. The
    // first round in the window is left out, because it starts behind the training updates.
    if (want_symbol) begin
      rounds = 0;
      for (int c = 0; c < CONTEXTS; c++)
        if (symbol_end_cycles[c].size() != 0 && (rounds == 0 || symbol_end_cycles[c].size() < rounds))
          rounds = symbol_end_cycles[c].size();
      if (rounds < 3) begin
        fail("too few symbol rounds to measure symbol_cycles");
      end else begin
        round_start = 0;
        round_end = 0;
        for (int c = 0; c < CONTEXTS; c++) begin
          if (symbol_end_cycles[c].size() == 0) continue;
          if (symbol_end_cycles[c][1] > round_start) round_start = symbol_end_cycles[c][1];
          if (symbol_end_cycles[c][rounds - 1] > round_end) round_end = symbol_end_cycles[c][rounds - 1];
        end
        $display("symbol rounds 2 to %0d end at cycles %0d and %0d", rounds, round_start, round_end);
        $display("FIGURE symbol_cycles %0.1f", real'(round_end - round_start) / real'(rounds - 2));
      end
    end

    if (want_latency) begin
      $display("update latency: %0d uncontended symbols, largest %0d cycles; %0d symbols behind a pending update, largest %0d cycles",
               latency_samples, latency_max, queued_samples, queued_max);
      if (latency_samples == 0) fail("no uncontended symbol had the next one waiting, so update_latency has no sample");
      else $display("FIGURE update_latency %0d", latency_max);
    end
  endfunction

  initial begin
    string chained;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("then=%s", chained)) chained = "";
    void'($value$plusargs("pace=%d", pace));
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("test_mode")) test_mode = 1'b1;
    if ($test$plusargs("ready=hold")) ready_mode = READY_HOLD;
    else if ($test$plusargs("ready=random")) ready_mode = READY_RANDOM;
    pace_state = xorshift(32'h9e37_79b9 ^ seed);
    ready_state = xorshift(32'h7f4a_7c15 ^ (seed << 8));

    if (test_name == "") begin
      fail("no +test=NAME given");
      finish_run();
    end
    read_case(test_name, 0);

    // cases to play after the first, named by +then=NAME,NAME
    while (chained != "") begin
      int comma;
      comma = 0;
      while (comma < chained.len() && chained[comma] != ",") comma++;
      read_case(chained.substr(0, comma - 1), part_names.size());
      chained = comma < chained.len() ? chained.substr(comma + 1, chained.len() - 1) : "";
    end
    prepare();
    if (error_count != 0) finish_run();

    // initial reset, both domains
    repeat (6) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    domain = DOMAIN_PCLK;
    last_progress = cycle;

    foreach (script[i]) begin
      position = i;
      play(i);
    end

    // every beat, then a quiet tail to catch extra beats
    position = script.size() - 1;
    drain(script.size());
    for (int c = 0; c < CONTEXTS; c++) begin
      if (expected_head[c] < expected[c].size())
        fail($sformatf("context %0d: %s never reached", c, expected_text(expected[c][expected_head[c]])));
    end
    if (order_due.size() != 0)
      fail($sformatf("order: %0d beats of context %0d never came (%s)", order_left,
                     script[order_due[0]].context_id, command_text(order_due[0])));
    $display("%0d beats received, %0d dropped by core resets, %0d cycles", beats_received, beats_dropped, cycle);
    report_figures();
    finish_run();
  end
endmodule

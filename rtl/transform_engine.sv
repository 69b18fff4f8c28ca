module transform_engine #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             load_valid,
  output logic             load_ready,
  input  logic [1:0]       load_context,
  input  logic [3:0]       load_word,
  input  logic [3:0]       load_mask,
  input  logic [3:0][31:0] load_data,

  input  logic             job_valid,
  output logic             job_ready,
  input  logic [1:0]       job_context,
  input  logic             job_training,
  input  logic [3:0]       job_weight,
  input  logic [6:0]       job_length,

  output logic             unload_request,
  input  logic             unload_ready,
  output logic             unload_valid,
  output logic [1:0]       unload_context,
  output logic [3:0]       unload_word,
  output logic             unload_last,
  output logic             unload_training,
  output logic [3:0]       unload_weight,
  output logic [3:0][31:0] unload_data
);

  localparam int UNITS = BUTTERFLY_UNITS;
  localparam int PORTS = 2 * UNITS;

  // An operation is registered in stage 0, requests its reads in stage 1 and
  // its writes WRITE_DELAY cycles later.
  localparam int WRITE_DELAY = 7;
  localparam int REQUEST_STAGE = 1;
  localparam int READ_STAGE = REQUEST_STAGE + 2;
  localparam int OPERAND_STAGE = READ_STAGE + 1;
  localparam int WRITE_STAGE = REQUEST_STAGE + WRITE_DELAY - 1;
  localparam int STAGES = WRITE_STAGE + 1;

  typedef struct packed {
    logic             butterfly;
    logic             fill;
    logic             unload;
    logic [PORTS-1:0] enable;
  } operation_flags_t;

  typedef struct packed {
    logic [2:0]             fill_slot;
    logic [3:0]             fill_word;
    logic [3:0]             fill_mask;
    logic                   inverse;
    logic [1:0]             region;
    logic                   final_stage;
    logic [3:0]             cycle;
    logic                   last;
    logic                   training;
    logic [3:0]             weight;
    logic [PORTS-1:0][5:0]  location;
    logic [PORTS-1:0]       zero;
    logic [UNITS-1:0][4:0]  twiddle;
  } operation_fields_t;

  // clock gate
  logic engine_clock;
  logic clock_enable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clock)
  );

  // operation pipeline, stage n holds the operation issued n cycles ago
  operation_flags_t  operation_flags [STAGES];
  operation_fields_t operation_fields [STAGES];

  // Stages read outside the pipeline get their own copy, because Icarus cannot
  // select a member of an array element. Each copy uses only some fields.
  // verilator lint_off UNUSEDSIGNAL
  operation_flags_t  read_flags;
  operation_fields_t read_fields;
  operation_flags_t  request_flags;
  operation_fields_t request_fields;
  operation_fields_t data_fields;
  operation_flags_t  operand_flags;
  operation_fields_t operand_fields;
  operation_flags_t  written_flags;
  operation_fields_t written_fields;
  operation_flags_t  write_flags;
  operation_fields_t write_fields;
  // verilator lint_on UNUSEDSIGNAL

  assign read_flags = operation_flags[0];
  assign read_fields = operation_fields[0];
  assign request_flags = operation_flags[REQUEST_STAGE];
  assign request_fields = operation_fields[REQUEST_STAGE];
  assign data_fields = operation_fields[READ_STAGE];
  assign operand_flags = operation_flags[OPERAND_STAGE];
  assign operand_fields = operation_fields[OPERAND_STAGE];
  assign written_flags = operation_flags[WRITE_STAGE - 1];
  assign written_fields = operation_fields[WRITE_STAGE - 1];
  assign write_flags = operation_flags[WRITE_STAGE];
  assign write_fields = operation_fields[WRITE_STAGE];

  // named fields
  logic [PORTS-1:0]       read_enable;
  logic [PORTS-1:0][5:0]  read_location;
  logic [PORTS-1:0][5:0]  data_location;
  logic [PORTS-1:0]       data_zero;
  logic [UNITS-1:0][4:0]  operand_twiddle;
  logic [3:0]             operand_word;

  assign read_enable = read_flags.enable;
  assign read_location = read_fields.location;
  assign data_location = data_fields.location;
  assign data_zero = data_fields.zero;
  assign operand_twiddle = operand_fields.twiddle;
  assign operand_word = operand_fields.location[0][5:2];

  // sequencer
  logic                     sequencer_busy;
  logic                     final_written;
  logic                     load_pending;
  logic [1:0]               pending_context;
  logic [3:0]               pending_word;
  logic [3:0]               pending_mask;
  logic [3:0][31:0]         pending_data;
  operation_flags_t         issue_flags;
  operation_fields_t        issue_fields;

  engine_sequencer #(
    .UNITS       (UNITS),
    .WRITE_DELAY (WRITE_DELAY)
  ) u_sequencer (
    .clk                 (engine_clock),
    .rst_n               (rst_n),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_context         (job_context),
    .job_training        (job_training),
    .job_weight          (job_weight),
    .job_length          (job_length),
    .load_pending        (load_pending),
    .load_context        (pending_context),
    .unload_ready        (unload_ready),
    .final_written       (final_written),
    .final_written_cycle (written_fields.cycle),
    .issue_butterfly     (issue_flags.butterfly),
    .issue_fill          (issue_flags.fill),
    .issue_unload        (issue_flags.unload),
    .issue_fill_slot     (issue_fields.fill_slot),
    .issue_fill_word     (issue_fields.fill_word),
    .issue_fill_mask     (issue_fields.fill_mask),
    .issue_inverse       (issue_fields.inverse),
    .issue_context       (issue_fields.region),
    .issue_final         (issue_fields.final_stage),
    .issue_cycle         (issue_fields.cycle),
    .issue_last          (issue_fields.last),
    .issue_training      (issue_fields.training),
    .issue_weight        (issue_fields.weight),
    .issue_enable        (issue_flags.enable),
    .issue_location      (issue_fields.location),
    .issue_zero          (issue_fields.zero),
    .issue_twiddle       (issue_fields.twiddle),
    .busy                (sequencer_busy)
  );

  // operation pipeline
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        operation_flags[stage] <= '0;
      end
    end else begin
      operation_flags[0] <= issue_flags;
      for (int stage = 1; stage < STAGES; stage++) begin
        operation_flags[stage] <= operation_flags[stage - 1];
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    operation_fields[0] <= issue_fields;
    for (int stage = 1; stage < STAGES; stage++) begin
      operation_fields[stage] <= operation_fields[stage - 1];
    end
  end

  // load batch register
  logic load_written;

  assign load_ready = !load_pending;

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else if (load_valid && load_ready) begin
      load_pending <= 1'b1;
    end else if (load_written) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (load_valid && load_ready) begin
      pending_context <= load_context;
      pending_word <= load_word;
      pending_mask <= load_mask;
      pending_data <= load_data;
    end
  end

  // crossbar and banks
  logic [PORTS-1:0]       bank_read_enable;
  logic [PORTS-1:0][7:0]  bank_read_address;
  logic [PORTS-1:0][31:0] bank_read_data;
  logic [PORTS-1:0][31:0] operand_data;
  logic [PORTS-1:0]       request_write;
  logic [PORTS-1:0][5:0]  request_write_location;
  logic [1:0]             request_write_context;
  logic [PORTS-1:0][31:0] write_data;
  logic [PORTS-1:0]       bank_write_enable;
  logic [PORTS-1:0][7:0]  bank_write_address;
  logic [PORTS-1:0][31:0] bank_write_data;

  bank_crossbar #(
    .UNITS (UNITS)
  ) u_crossbar (
    .clk                (engine_clock),
    .rst_n              (rst_n),
    .read_enable        (read_enable),
    .read_location      (read_location),
    .read_context       (read_fields.region),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .data_location      (data_location),
    .data_zero          (data_zero),
    .operand_data       (operand_data),
    .write_enable       (request_write),
    .write_location     (request_write_location),
    .write_context      (request_write_context),
    .write_data         (write_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // The banks run on the free clock, so that their clock pins can take the early
  // branch of the tree. Their requests come from gated registers that are idle
  // before the gate closes.
  /* verilator lint_off PINCONNECTEMPTY */
  sram_2p_256x32 u_bank0 (
    .clk          (clk),
    .a_en         (bank_read_enable[0]),
    .a_write      (1'b0),
    .a_address    (bank_read_address[0]),
    .a_write_data (32'd0),
    .a_read_data  (bank_read_data[0]),
    .b_en         (bank_write_enable[0]),
    .b_write      (1'b1),
    .b_address    (bank_write_address[0]),
    .b_write_data (bank_write_data[0]),
    .b_read_data  ()
  );

  sram_2p_256x32 u_bank1 (
    .clk          (clk),
    .a_en         (bank_read_enable[1]),
    .a_write      (1'b0),
    .a_address    (bank_read_address[1]),
    .a_write_data (32'd0),
    .a_read_data  (bank_read_data[1]),
    .b_en         (bank_write_enable[1]),
    .b_write      (1'b1),
    .b_address    (bank_write_address[1]),
    .b_write_data (bank_write_data[1]),
    .b_read_data  ()
  );

  sram_2p_256x32 u_bank2 (
    .clk          (clk),
    .a_en         (bank_read_enable[2]),
    .a_write      (1'b0),
    .a_address    (bank_read_address[2]),
    .a_write_data (32'd0),
    .a_read_data  (bank_read_data[2]),
    .b_en         (bank_write_enable[2]),
    .b_write      (1'b1),
    .b_address    (bank_write_address[2]),
    .b_write_data (bank_write_data[2]),
    .b_read_data  ()
  );

  sram_2p_256x32 u_bank3 (
    .clk          (clk),
    .a_en         (bank_read_enable[3]),
    .a_write      (1'b0),
    .a_address    (bank_read_address[3]),
    .a_write_data (32'd0),
    .a_read_data  (bank_read_data[3]),
    .b_en         (bank_write_enable[3]),
    .b_write      (1'b1),
    .b_address    (bank_write_address[3]),
    .b_write_data (bank_write_data[3]),
    .b_read_data  ()
  );

  if (UNITS == 3) begin : six_banks
    sram_2p_256x32 u_bank4 (
      .clk          (clk),
      .a_en         (bank_read_enable[4]),
      .a_write      (1'b0),
      .a_address    (bank_read_address[4]),
      .a_write_data (32'd0),
      .a_read_data  (bank_read_data[4]),
      .b_en         (bank_write_enable[4]),
      .b_write      (1'b1),
      .b_address    (bank_write_address[4]),
      .b_write_data (bank_write_data[4]),
      .b_read_data  ()
    );

    sram_2p_256x32 u_bank5 (
      .clk          (clk),
      .a_en         (bank_read_enable[5]),
      .a_write      (1'b0),
      .a_address    (bank_read_address[5]),
      .a_write_data (32'd0),
      .a_read_data  (bank_read_data[5]),
      .b_en         (bank_write_enable[5]),
      .b_write      (1'b1),
      .b_address    (bank_write_address[5]),
      .b_write_data (bank_write_data[5]),
      .b_read_data  ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // butterfly units
  logic [UNITS-1:0][31:0] sum_word;
  logic [UNITS-1:0][31:0] difference_word;

  for (genvar unit = 0; unit < UNITS; unit++) begin : units
    logic signed [13:0] cosine;
    logic signed [13:0] sine;

    // the butterfly negates its Booth digits for -S, so the table holds C and S only
    twiddle_table u_twiddle (
      .index  (operand_twiddle[unit]),
      .cosine (cosine),
      .sine   (sine)
    );

    butterfly_unit u_butterfly (
      .clk             (engine_clock),
      .inverse         (operand_fields.inverse),
      .lower_word      (operand_data[2 * unit]),
      .upper_word      (operand_data[2 * unit + 1]),
      .cosine          (cosine),
      .sine            (sine),
      .sum_word        (sum_word[unit]),
      .difference_word (difference_word[unit])
    );
  end

  // null fill edges
  logic [31:0] fill_average;
  logic [31:0] fill_lower_edge;
  logic [31:0] fill_upper_edge;
  logic [15:0] average_real;
  logic [15:0] average_imag;

  assign average_real = 16'(($signed({operand_data[0][15], operand_data[0][15:0]}) + $signed({operand_data[2][15], operand_data[2][15:0]})) >>> 1);
  assign average_imag = 16'(($signed({operand_data[0][31], operand_data[0][31:16]}) + $signed({operand_data[2][31], operand_data[2][31:16]})) >>> 1);

  always_ff @(posedge engine_clock) begin
    if (operand_flags.fill && operand_fields.fill_slot == 3'd0) begin
      fill_average <= {average_imag, average_real};
      fill_lower_edge <= operand_data[1];
    end
    if (operand_flags.fill && operand_fields.fill_slot == 3'd1) begin
      fill_upper_edge <= operand_data[0];
    end
  end

  // write requests
  // The bank of every write is decoded a cycle ahead, so the write cycle only
  // muxes data under registered selects. A load batch is therefore written no
  // earlier than the cycle after the one in which it is accepted.
  logic             load_request;
  logic [PORTS-1:0] request_butterfly;
  logic [PORTS-1:0] request_average;
  logic [PORTS-1:0] request_lower_edge;
  logic [PORTS-1:0] request_upper_edge;

  always_comb begin
    request_write = '0;
    request_write_location = written_fields.location;
    request_write_context = written_fields.region;
    request_butterfly = '0;
    request_average = '0;
    request_lower_edge = '0;
    request_upper_edge = '0;
    load_request = 1'b0;
    if (written_flags.butterfly) begin
      request_write = written_flags.enable;
      request_butterfly = '1;
    end else if (written_flags.fill) begin
      request_write = PORTS'(written_fields.fill_mask);
      for (int lane = 0; lane < 4; lane++) begin
        request_write_location[lane] = {written_fields.fill_word, 2'(lane)};
        if (written_fields.fill_word == 4'd0) begin
          request_average[lane] = 1'b1;
        end else if ({written_fields.fill_word, 2'(lane)} <= 6'd32) begin
          request_lower_edge[lane] = 1'b1;
        end else begin
          request_upper_edge[lane] = 1'b1;
        end
      end
    end else if (load_pending && !load_written) begin
      load_request = 1'b1;
      request_write_context = pending_context;
      request_write = PORTS'(pending_mask);
      for (int lane = 0; lane < 4; lane++) begin
        request_write_location[lane] = {pending_word, 2'(lane)};
      end
    end
  end

  logic [PORTS-1:0] source_butterfly;
  logic [PORTS-1:0] source_average;
  logic [PORTS-1:0] source_lower_edge;
  logic [PORTS-1:0] source_upper_edge;

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      source_butterfly <= '0;
      source_average <= '0;
      source_lower_edge <= '0;
      source_upper_edge <= '0;
      load_written <= 1'b0;
    end else begin
      source_butterfly <= request_butterfly;
      source_average <= request_average;
      source_lower_edge <= request_lower_edge;
      source_upper_edge <= request_upper_edge;
      load_written <= load_request;
    end
  end

  // write data
  logic [PORTS-1:0][31:0] result_word;

  for (genvar unit = 0; unit < UNITS; unit++) begin : results
    assign result_word[2 * unit] = sum_word[unit];
    assign result_word[2 * unit + 1] = difference_word[unit];
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      write_data[port] = ({32{source_butterfly[port]}} & result_word[port])
                       | ({32{source_average[port]}} & fill_average)
                       | ({32{source_lower_edge[port]}} & fill_lower_edge)
                       | ({32{source_upper_edge[port]}} & fill_upper_edge);
    end
    for (int lane = 0; lane < 4; lane++) begin
      write_data[lane] = write_data[lane] | ({32{load_written}} & pending_data[lane]);
    end
  end

  // An unload read decided now is requested two cycles later, after the write
  // of the operation that is one stage short of the write stage.
  assign final_written = written_flags.butterfly && written_fields.final_stage;

  // unload batches to the update unit
  assign unload_request = read_flags.unload;
  assign unload_valid = operand_flags.unload;
  assign unload_context = operand_fields.region;
  assign unload_word = operand_word;
  assign unload_last = operand_fields.last;
  assign unload_training = operand_fields.training;
  assign unload_weight = operand_fields.weight;

  for (genvar lane = 0; lane < 4; lane++) begin : unload_lanes
    assign unload_data[lane] = operand_data[lane];
  end

  // clock enable
  // a port enable is never set without an operation flag, so any set bit of a stage's flags means work
  logic pipeline_busy;

  always_comb begin
    pipeline_busy = |bank_write_enable;
    for (int stage = 0; stage < STAGES; stage++) begin
      pipeline_busy = pipeline_busy | (|operation_flags[stage]);
    end
  end

  assign clock_enable = sequencer_busy | pipeline_busy | load_pending | load_valid | job_valid | ~rst_n;

  // A read must never reach a location whose write is still in the pipeline or
  // in the load batch register.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic write_in_flight(input logic [1:0] region, input logic [5:0] location);
    logic found;
    operation_flags_t flags;
    operation_fields_t fields;
    logic [PORTS-1:0] enable;
    logic [PORTS-1:0][5:0] locations;
    logic [3:0] mask;
    found = load_pending && pending_context == region && pending_word == location[5:2] && pending_mask[location[1:0]];
    for (int stage = REQUEST_STAGE + 1; stage < STAGES; stage++) begin
      flags = operation_flags[stage];
      fields = operation_fields[stage];
      enable = flags.enable;
      locations = fields.location;
      mask = fields.fill_mask;
      for (int port = 0; port < PORTS; port++) begin
        found = found | (flags.butterfly && enable[port] && fields.region == region && locations[port] == location);
      end
      found = found | (flags.fill && fields.region == region && fields.fill_word == location[5:2] && mask[location[1:0]]);
    end
    return found;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  logic [PORTS-1:0]      request_enable;
  logic [PORTS-1:0][5:0] request_location;

  assign request_enable = request_flags.enable;
  assign request_location = request_fields.location;

  always_ff @(posedge engine_clock) begin
    for (int port = 0; port < PORTS; port++) begin
      if (request_enable[port]) begin
        assert (!write_in_flight(request_fields.region, request_location[port]))
          else $error("transform_engine: read of context %0d location %0d with its write in flight", request_fields.region, request_location[port]);
      end
    end
  end

endmodule

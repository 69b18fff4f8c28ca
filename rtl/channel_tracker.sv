module channel_tracker
  import channel_tracker_pkg::*;
#(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bin_tvalid,
  output logic        bin_tready,
  input  logic [23:0] bin_tdata,
  input  logic [8:0]  bin_tuser,
  input  logic        bin_tlast,

  output logic        llr_tvalid,
  input  logic        llr_tready,
  output logic [35:0] llr_tdata,
  output logic [1:0]  llr_tuser,
  output logic        llr_tlast,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic                        core_rst_n;
  logic                        apb_rst_n;

  core_config_t                register_config;
  logic                        config_write;
  logic                        status_capture;
  status_events_t              captured_events;
  logic [3:0]                  captured_locked;
  core_config_t                core_config;
  logic                        config_valid;
  status_events_t              status_events;
  logic [CONTEXTS-1:0]         error_event;
  logic [CONTEXTS-1:0]         stale_event;
  logic [CONTEXTS-1:0]         locked_event;
  logic [CONTEXTS-1:0]         locked;

  logic                        symbol_buffer_write_en;
  logic [7:0]                  symbol_buffer_write_address;
  logic [31:0]                 symbol_buffer_write_data;
  logic                        symbol_buffer_read_en;
  logic [7:0]                  symbol_buffer_read_address;
  logic [31:0]                 symbol_buffer_read_data;

  symbol_slot_t [CONTEXTS-1:0] oldest_slot;
  logic                        issue_valid;
  logic [1:0]                  issue_context;
  logic                        slot_release;
  logic [1:0]                  slot_release_context;

  logic                        demap_valid;
  bin_tag_t                    demap_tag;
  logic [23:0]                 demap_sample;
  context_config_t [CONTEXTS-1:0] slot_settings;
  logic [CONTEXTS-1:0][7:0]    slot_stale_limit;

  logic                        estimate_read_en;
  logic [7:0]                  estimate_read_address;
  logic [31:0]                 estimate_read_data;
  logic                        estimate_update_en;
  logic                        estimate_update_write;
  logic [7:0]                  estimate_update_address;
  logic [31:0]                 estimate_update_write_data;
  logic [31:0]                 estimate_update_read_data;

  logic                        demapped_valid;
  bin_tag_t                    demapped_tag;
  logic [23:0]                 demapped_sample;
  logic [31:0]                 demapped_estimate;
  logic [5:0][4:0]             demapped_llr;

  logic                        reliability_read_en;
  logic [7:0]                  reliability_read_address;
  logic [15:0]                 reliability_read_data;
  logic                        reliability_write_en;
  logic [7:0]                  reliability_write_address;
  logic [15:0]                 reliability_write_data;

  logic [1:0]                  output_credit_return;
  logic [1:0]                  load_credit_return;
  logic                        symbol_retired;
  logic [1:0]                  symbol_retired_context;
  logic                        symbol_loaded;
  logic [1:0]                  symbol_loaded_context;

  logic                        load_valid;
  logic                        load_ready;
  logic [1:0]                  load_context;
  logic [3:0]                  load_word;
  logic [3:0]                  load_mask;
  logic [3:0][31:0]            load_data;

  logic                        job_valid;
  logic                        job_ready;
  logic [1:0]                  job_context;
  logic                        job_training;
  logic [3:0]                  job_weight;
  logic [6:0]                  job_length;

  logic                        unload_request;
  logic                        unload_ready;
  logic                        unload_valid;
  logic [1:0]                  unload_context;
  logic [3:0]                  unload_word;
  logic                        unload_last;
  logic                        unload_training;
  logic [3:0]                  unload_weight;
  logic [3:0][31:0]            unload_data;

  logic                        update_done;
  logic [1:0]                  update_done_context;
  logic                        update_done_training;

  // resets
  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // control
  apb_registers u_registers (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .register_config (register_config),
    .config_write    (config_write),
    .status_capture  (status_capture),
    .captured_events (captured_events),
    .captured_locked (captured_locked)
  );

  assign status_events = {locked_event, stale_event, error_event};

  config_sync u_config_sync (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .register_config (register_config),
    .config_write    (config_write),
    .status_capture  (status_capture),
    .captured_events (captured_events),
    .captured_locked (captured_locked),
    .core_config     (core_config),
    .config_valid    (config_valid),
    .status_events   (status_events),
    .locked          (locked)
  );

  // bin input and symbol buffer
  bin_input u_bin_input (
    .clk                         (clk),
    .rst_n                       (core_rst_n),
    .bin_tvalid                  (bin_tvalid),
    .bin_tready                  (bin_tready),
    .bin_tdata                   (bin_tdata),
    .bin_tuser                   (bin_tuser),
    .bin_tlast                   (bin_tlast),
    .core_config                 (core_config),
    .config_valid                (config_valid),
    .symbol_buffer_write_en      (symbol_buffer_write_en),
    .symbol_buffer_write_address (symbol_buffer_write_address),
    .symbol_buffer_write_data    (symbol_buffer_write_data),
    .oldest_slot                 (oldest_slot),
    .issue_valid                 (issue_valid),
    .issue_context               (issue_context),
    .slot_release                (slot_release),
    .slot_release_context        (slot_release_context),
    .error_event                 (error_event)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  sram_2p_256x32 u_symbol_buffer (
    .clk          (clk),
    .a_en         (symbol_buffer_write_en),
    .a_write      (1'b1),
    .a_address    (symbol_buffer_write_address),
    .a_write_data (symbol_buffer_write_data),
    .a_read_data  (),
    .b_en         (symbol_buffer_read_en),
    .b_write      (1'b0),
    .b_address    (symbol_buffer_read_address),
    .b_write_data (32'd0),
    .b_read_data  (symbol_buffer_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // scheduler
  demap_scheduler u_scheduler (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .context_enable             (core_config.enable),
    .config_valid               (config_valid),
    .oldest_slot                (oldest_slot),
    .issue_valid                (issue_valid),
    .issue_context              (issue_context),
    .slot_release               (slot_release),
    .slot_release_context       (slot_release_context),
    .symbol_buffer_read_en      (symbol_buffer_read_en),
    .symbol_buffer_read_address (symbol_buffer_read_address),
    .symbol_buffer_read_data    (symbol_buffer_read_data),
    .demap_valid                (demap_valid),
    .demap_tag                  (demap_tag),
    .demap_sample               (demap_sample),
    .output_credit_return       (output_credit_return),
    .load_credit_return         (load_credit_return),
    .symbol_retired             (symbol_retired),
    .symbol_retired_context     (symbol_retired_context),
    .symbol_loaded              (symbol_loaded),
    .symbol_loaded_context      (symbol_loaded_context),
    .job_valid                  (job_valid),
    .job_ready                  (job_ready),
    .job_context                (job_context),
    .job_training               (job_training),
    .job_weight                 (job_weight),
    .job_length                 (job_length),
    .update_done                (update_done),
    .update_done_context        (update_done_context),
    .update_done_training       (update_done_training),
    .locked                     (locked),
    .locked_event               (locked_event)
  );

  // settings of the symbol whose bins are in flight, which is the oldest slot of each context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_slot_settings
    assign slot_settings[c] = oldest_slot[c].symbol_config.context_config;
    assign slot_stale_limit[c] = oldest_slot[c].symbol_config.stale_limit;
  end

  // demapper and estimate memory
  soft_demapper u_demapper (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .demap_valid           (demap_valid),
    .demap_tag             (demap_tag),
    .demap_sample          (demap_sample),
    .slot_settings         (slot_settings),
    .estimate_read_en      (estimate_read_en),
    .estimate_read_address (estimate_read_address),
    .estimate_read_data    (estimate_read_data),
    .demapped_valid        (demapped_valid),
    .demapped_tag          (demapped_tag),
    .demapped_sample       (demapped_sample),
    .demapped_estimate     (demapped_estimate),
    .demapped_llr          (demapped_llr)
  );

  sram_2p_256x32 u_estimate (
    .clk          (clk),
    .a_en         (estimate_read_en),
    .a_write      (1'b0),
    .a_address    (estimate_read_address),
    .a_write_data (32'd0),
    .a_read_data  (estimate_read_data),
    .b_en         (estimate_update_en),
    .b_write      (estimate_update_write),
    .b_address    (estimate_update_address),
    .b_write_data (estimate_update_write_data),
    .b_read_data  (estimate_update_read_data)
  );

  // gate and reliability memory
  reliability_gate u_gate (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .demapped_valid            (demapped_valid),
    .demapped_tag              (demapped_tag),
    .demapped_sample           (demapped_sample),
    .demapped_estimate         (demapped_estimate),
    .demapped_llr              (demapped_llr),
    .slot_settings             (slot_settings),
    .slot_stale_limit          (slot_stale_limit),
    .reliability_read_en       (reliability_read_en),
    .reliability_read_address  (reliability_read_address),
    .reliability_read_data     (reliability_read_data),
    .reliability_write_en      (reliability_write_en),
    .reliability_write_address (reliability_write_address),
    .reliability_write_data    (reliability_write_data),
    .load_valid                (load_valid),
    .load_ready                (load_ready),
    .load_context              (load_context),
    .load_word                 (load_word),
    .load_mask                 (load_mask),
    .load_data                 (load_data),
    .load_credit_return        (load_credit_return),
    .symbol_retired            (symbol_retired),
    .symbol_retired_context    (symbol_retired_context),
    .symbol_loaded             (symbol_loaded),
    .symbol_loaded_context     (symbol_loaded_context),
    .stale_event               (stale_event)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  sram_2p_256x16 u_reliability (
    .clk          (clk),
    .a_en         (reliability_read_en),
    .a_write      (1'b0),
    .a_address    (reliability_read_address),
    .a_write_data (16'd0),
    .a_read_data  (reliability_read_data),
    .b_en         (reliability_write_en),
    .b_write      (1'b1),
    .b_address    (reliability_write_address),
    .b_write_data (reliability_write_data),
    .b_read_data  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // llr output
  llr_output u_llr_output (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .demapped_valid       (demapped_valid),
    .demapped_context     (demapped_tag.context_id),
    .demapped_bin         (demapped_tag.bin),
    .demapped_last        (demapped_tag.last),
    .demapped_training    (demapped_tag.training),
    .demapped_llr         (demapped_llr),
    .output_credit_return (output_credit_return),
    .llr_tvalid           (llr_tvalid),
    .llr_tready           (llr_tready),
    .llr_tdata            (llr_tdata),
    .llr_tuser            (llr_tuser),
    .llr_tlast            (llr_tlast)
  );

  // transforms and update
  transform_engine #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_context    (load_context),
    .load_word       (load_word),
    .load_mask       (load_mask),
    .load_data       (load_data),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_context     (job_context),
    .job_training    (job_training),
    .job_weight      (job_weight),
    .job_length      (job_length),
    .unload_request  (unload_request),
    .unload_ready    (unload_ready),
    .unload_valid    (unload_valid),
    .unload_context  (unload_context),
    .unload_word     (unload_word),
    .unload_last     (unload_last),
    .unload_training (unload_training),
    .unload_weight   (unload_weight),
    .unload_data     (unload_data)
  );

  update_unit u_update (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .unload_request       (unload_request),
    .unload_ready         (unload_ready),
    .unload_valid         (unload_valid),
    .unload_context       (unload_context),
    .unload_word          (unload_word),
    .unload_last          (unload_last),
    .unload_training      (unload_training),
    .unload_weight        (unload_weight),
    .unload_data          (unload_data),
    .estimate_en          (estimate_update_en),
    .estimate_write       (estimate_update_write),
    .estimate_address     (estimate_update_address),
    .estimate_write_data  (estimate_update_write_data),
    .estimate_read_data   (estimate_update_read_data),
    .update_done          (update_done),
    .update_done_context  (update_done_context),
    .update_done_training (update_done_training)
  );

  // the RTL has no scan chains
  assign scan_out = 8'd0;

endmodule

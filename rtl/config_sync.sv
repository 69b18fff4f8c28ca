module config_sync
  import channel_tracker_pkg::*;
(
  input  logic           pclk,
  input  logic           apb_rst_n,
  input  logic           clk,
  input  logic           core_rst_n,
  input  logic           scan_en,

  input  core_config_t   register_config,
  input  logic           config_write,
  output logic           status_capture,
  output status_events_t captured_events,
  output logic [3:0]     captured_locked,

  output core_config_t   core_config,
  output logic           config_valid,
  input  status_events_t status_events,
  input  logic [3:0]     locked
);

  logic           config_request;
  logic           config_ack_sync;
  logic           copy_request_sync;
  logic           send_pending;
  logic           config_load;
  logic           held_clk;
  core_config_t   held_config;
  logic           held_valid;

  logic           config_request_sync;
  logic           config_ack;
  logic           config_copy;
  logic           copy_accepted;
  logic           copy_clk;
  logic           copy_request;

  logic           status_request;
  logic           status_ack_sync;
  logic           status_idle;
  logic           status_primed;

  logic           status_request_sync;
  logic           status_ack;
  logic           apb_running;
  logic           status_load;
  status_events_t sticky_events;

  // configuration request, pclk side
  // The load is held off through the APB reset, since the held word has no reset
  // and its gate would otherwise open. A copy that the reset cuts off settles in
  // the core within four clk cycles, while the first load comes three pclk edges
  // after the reset release, so the held word is never reloaded under a copy.
  sync_cell u_config_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (config_ack),
    .data_out (config_ack_sync)
  );

  sync_cell u_copy_request_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (copy_request),
    .data_out (copy_request_sync)
  );

  assign config_load = apb_rst_n & (config_ack_sync == config_request) & (send_pending | copy_request_sync);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_request <= 1'b0;
      send_pending <= 1'b1;
    end else begin
      config_request <= config_request ^ config_load;
      send_pending <= config_write | (send_pending & ~config_load);
    end
  end

  // held word
  clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_config <= register_config;
  end

  // An APB reset drops the request, and the core then copies the word again.
  // The cleared held_valid marks that copy, which the core ignores.
  always_ff @(posedge held_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= 1'b1;
    end
  end

  // configuration copy, clk side
  // The request synchronizer and ack have no reset, so a core reset never
  // disturbs a copy in flight. The core asks for a fresh copy instead.
  sync_cell u_config_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  always_ff @(posedge clk) begin
    config_ack <= config_request_sync;
  end

  assign config_copy = config_request_sync ^ config_ack;

  // A copy without held_valid may carry a word that the APB reset cut off in
  // mid-load, so the core keeps its own. held_valid is cleared asynchronously and
  // is registered before it gates the load, which is safe because the held word
  // stays put for two pclk edges after the acknowledge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_accepted <= 1'b0;
    end else begin
      copy_accepted <= config_copy & held_valid;
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_accepted),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_config <= '0;
    end else begin
      core_config <= held_config;
    end
  end

  // first copy after the core reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_valid <= 1'b0;
      copy_request <= 1'b1;
    end else begin
      if (copy_accepted) begin
        config_valid <= 1'b1;
        copy_request <= 1'b0;
      end
    end
  end

  // status request, pclk side
  // The first word after an APB reset may predate it, so it only restarts the loop.
  sync_cell u_status_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  assign status_idle = status_ack_sync == status_request;
  assign status_capture = status_idle & status_primed;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_request <= 1'b0;
      status_primed <= 1'b0;
    end else begin
      status_request <= status_request ^ status_idle;
      status_primed <= status_primed | status_idle;
    end
  end

  // status load, clk side
  sync_cell u_status_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  always_ff @(posedge clk) begin
    status_ack <= status_request_sync;
  end

  // The core would take the request dropped by an APB reset as a request, and
  // the word it loads would never reach STATUS. It loads only while it sees the
  // APB side out of reset, so its events stay sticky through the reset.
  sync_cell u_apb_running_sync (
    .clk      (clk),
    .rst_n    (apb_rst_n),
    .data_in  (1'b1),
    .data_out (apb_running)
  );

  assign status_load = (status_request_sync ^ status_ack) & apb_running;

  always_ff @(posedge clk) begin
    if (status_load) begin
      captured_events <= sticky_events | status_events;
      captured_locked <= locked;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sticky_events <= '0;
    end else begin
      if (status_load) begin
        sticky_events <= '0;
      end else begin
        sticky_events <= sticky_events | status_events;
      end
    end
  end

endmodule

package channel_tracker_pkg;

  localparam int CONTEXTS = 4;

  // settings of one context
  typedef struct packed {
    logic [3:0] llr_shift;
    logic [5:0] llr_mult;
    logic [3:0] threshold;
    logic [1:0] modulation;
  } context_config_t;

  // core copy of the register file
  typedef struct packed {
    logic [7:0] stale_limit;
    logic [6:0] trunc_length;
    logic [3:0] weight;
    context_config_t [CONTEXTS-1:0] context_config;
    logic [CONTEXTS-1:0] enable;
  } core_config_t;

  // settings that travel with one symbol
  typedef struct packed {
    logic [7:0] stale_limit;
    logic [6:0] trunc_length;
    logic [3:0] weight;
    context_config_t context_config;
  } symbol_config_t;

  // events from the core to the status register
  typedef struct packed {
    logic [CONTEXTS-1:0] locked_event;
    logic [CONTEXTS-1:0] stale;
    logic [CONTEXTS-1:0] error;
  } status_events_t;

  localparam logic [1:0] MOD_BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_QAM16 = 2'd2;
  localparam logic [1:0] MOD_QAM64 = 2'd3;

  // occupied FFT bins: 1 to 26 and 38 to 63
  function automatic logic bin_occupied(input logic [5:0] bin);
    return (bin >= 6'd1 && bin <= 6'd26) || (bin >= 6'd38);
  endfunction

  // training value of each bin, 1 for +1 (IEEE Std 802.11 L-LTF), index is the FFT bin
  localparam logic [63:0] TRAINING_POSITIVE = 64'b1111_0101_1001_1111_1010_1100_1100_0000_0000_0111_1010_1001_1000_0010_1011_0010;

  // oldest symbol slot of a context, as the scheduler sees it
  typedef struct packed {
    logic valid;
    logic closed;
    logic well_formed;
    logic training;
    logic [6:0] count;
    symbol_config_t symbol_config;
  } symbol_slot_t;

  // a bin on its way from the scheduler through the demapper to the gate
  // (its other settings are those of its context's oldest slot, which stays in place until the gate is done with it)
  typedef struct packed {
    logic [1:0] context_id;
    logic [5:0] bin;
    logic training;
    logic last;
    logic out_of_order;
    logic unoccupied;
    logic locked;
    logic load;
    logic load_charged;
    logic update;
    logic [1:0] modulation;
  } bin_tag_t;

  // beats the LLR output can hold, and load batches the gate can hold
  localparam int LLR_CREDITS = 16;
  localparam int LOAD_ENTRIES = 6;

  // occupied bin that follows a bin of a well-formed symbol
  function automatic logic [5:0] next_occupied_bin(input logic [5:0] bin);
    return (bin == 6'd26) ? 6'd38 : bin + 6'd1;
  endfunction

endpackage

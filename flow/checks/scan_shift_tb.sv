`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED = 256;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  channel_tracker dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .bin_tvalid  (1'b0),
    .bin_tready  (),
    .bin_tdata   (24'd0),
    .bin_tuser   (9'd0),
    .bin_tlast   (1'b0),
    .llr_tvalid  (),
    .llr_tready  (1'b0),
    .llr_tdata   (),
    .llr_tuser   (),
    .llr_tlast   (),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Only the clock of the chains under test runs, so that a flop clocked
  // from the other domain stalls its chain and shows up as a mismatch.
  task automatic shift(input bit on_pclk, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == CHAINS - 1) == on_pclk) begin
          bit value = 1'($urandom);
          pattern[chain].push_back(value);
          scan_in[chain] = value;
        end
      end

      #25;
      if (on_pclk) pclk = 1'b1;
      else clk = 1'b1;
      #25;
      if (on_pclk) pclk = 1'b0;
      else clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == CHAINS - 1) == on_pclk && cycle >= length[chain] - 1) begin
          bit expected = pattern[chain][cycle - length[chain] + 1] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end
  endtask

  initial begin
    int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan_shift_tb: no +length%0d", chain);
        $finish;
      end
      invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
      if (chain < CHAINS - 1 && length[chain] > longest) begin
        longest = length[chain];
      end
    end

    shift(1'b0, longest + COMPARED);
    shift(1'b1, length[CHAINS - 1] + COMPARED);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops on %0s, %0d of %0d bits match", chain, length[chain],
               chain == CHAINS - 1 ? "pclk" : "clk", compared[chain] - mismatches[chain], compared[chain]);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 400;
  localparam int REPORTED = 10;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  wire         bin_tready;
  wire         llr_tvalid;
  wire  [35:0] llr_tdata;
  wire  [1:0]  llr_tuser;
  wire         llr_tlast;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  always #3.571 clk = ~clk;
  always #10.0 pclk = ~pclk;

  channel_tracker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bin_tvalid  (1'b0),
    .bin_tready  (bin_tready),
    .bin_tdata   (24'd0),
    .bin_tuser   (9'd0),
    .bin_tlast   (1'b0),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (1'b1),
    .llr_tdata   (llr_tdata),
    .llr_tuser   (llr_tuser),
    .llr_tlast   (llr_tlast),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (4'hf),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // sampling
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int clk_cycles = 0;
  int pclk_cycles = 0;

  task automatic sample(input string name, input bit unknown_value, input string value, input string clock);
    samples++;
    if (unknown_value) begin
      unknown++;
      if (unknown <= REPORTED) begin
        $display("%0d ns: %0s is %0s at the %0s sample", $time, name, value, clock);
      end
    end
  endtask

  task automatic sample_all(input string clock);
    sample("bin_tready", $isunknown(bin_tready), $sformatf("%b", bin_tready), clock);
    sample("llr_tvalid", $isunknown(llr_tvalid), $sformatf("%b", llr_tvalid), clock);
    sample("llr_tlast", $isunknown(llr_tlast), $sformatf("%b", llr_tlast), clock);
    sample("llr_tuser", $isunknown(llr_tuser), $sformatf("%b", llr_tuser), clock);
    sample("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready), clock);
    sample("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr), clock);
    sample("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out), clock);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_cycles++;
      sample_all("clk");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_cycles++;
      sample_all("pclk");
    end
  end

  // apb
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 16);
    if (apb_pready !== 1'b1) begin
      $display("%0d ns: apb transfer to %h got no pready", $time, address);
      unknown++;
    end else if (!write) begin
      samples++;
      if ($isunknown(apb_prdata)) begin
        unknown++;
        $display("%0d ns: apb_prdata is %h on a read of %h", $time, apb_prdata, address);
      end
      $display("read %h: %h, pslverr %b", address, apb_prdata, apb_pslverr);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Both resets are asserted while the clocks run and released apart, so
  // that each synchronizer comes out of reset on its own clock.
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    apb_transfer(1'b0, 12'h000, 32'h0);
    apb_transfer(1'b1, 12'h000, 32'h0000_000f);
    apb_transfer(1'b0, 12'h000, 32'h0);
    apb_transfer(1'b0, 12'h020, 32'h0);
    apb_transfer(1'b0, 12'h024, 32'h0);
    apb_transfer(1'b0, 12'h0fc, 32'h0);
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("four_state_tb: %0d unknown of %0d samples over %0d clk and %0d pclk cycles",
             unknown, samples, clk_cycles, pclk_cycles);
    $display("four_state_tb: done");
    $finish;
  end

endmodule

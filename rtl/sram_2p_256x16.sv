module sram_2p_256x16 (
  input  logic        clk,

  input  logic        a_en,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [15:0] a_write_data,
  output logic [15:0] a_read_data,

  input  logic        b_en,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [15:0] b_write_data,
  output logic [15:0] b_read_data
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;
  logic        a_read_pending;
  logic        b_read_pending;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // read data register, loaded only after a read
  always_ff @(posedge clk) begin
    a_read_pending <= a_en & ~a_write;
    b_read_pending <= b_en & ~b_write;
  end

  always_ff @(posedge clk) begin
    if (a_read_pending) begin
      a_read_data <= a_dout;
    end
    if (b_read_pending) begin
      b_read_data <= b_dout;
    end
  end

  // the macro has no collision logic
  always_ff @(posedge clk) begin
    if (a_en && b_en) begin
      assert (a_address != b_address || !(a_write || b_write))
        else $error("sram_2p_256x16: ports A and B meet on address %0d", a_address);
    end
  end

endmodule

module bank_crossbar #(
  parameter int UNITS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [2*UNITS-1:0]        read_enable,
  input  logic [2*UNITS-1:0][5:0]   read_location,
  input  logic [1:0]                read_context,
  output logic [2*UNITS-1:0]        bank_read_enable,
  output logic [2*UNITS-1:0][7:0]   bank_read_address,

  input  logic [2*UNITS-1:0][31:0]  bank_read_data,
  input  logic [2*UNITS-1:0][5:0]   data_location,
  input  logic [2*UNITS-1:0]        data_zero,
  output logic [2*UNITS-1:0][31:0]  operand_data,

  input  logic [2*UNITS-1:0]        write_enable,
  input  logic [2*UNITS-1:0][5:0]   write_location,
  input  logic [1:0]                write_context,
  input  logic [2*UNITS-1:0][31:0]  write_data,
  output logic [2*UNITS-1:0]        bank_write_enable,
  output logic [2*UNITS-1:0][7:0]   bank_write_address,
  output logic [2*UNITS-1:0][31:0]  bank_write_data
);

  localparam int PORTS = 2 * UNITS;

  // Two units use the four banks {a[1] ^ ... ^ a[5], a[0]}. Three units use six
  // banks, numbered 2 * (a[5:1] mod 3) + parity(a), so that every cycle of the
  // three-unit schedule and every group of four consecutive locations hit
  // distinct banks.
  function automatic int bank_of(input logic [5:0] location);
    return (UNITS == 2) ? int'({^location[5:1], location[0]}) : 2 * (int'(location[5:1]) % 3) + int'(^location);
  endfunction

  // read requests to port A
  logic [PORTS-1:0]       request_enable;
  logic [PORTS-1:0][7:0]  request_address;
  logic [5:0]             request_location;

  always_comb begin
    request_location = '0;
    for (int bank = 0; bank < PORTS; bank++) begin
      request_enable[bank] = 1'b0;
      request_address[bank] = 8'd0;
      for (int port = 0; port < PORTS; port++) begin
        request_location = read_location[port];
        if (read_enable[port] && bank_of(request_location) == bank) begin
          request_enable[bank] = 1'b1;
          request_address[bank] = request_address[bank] | {2'b00, read_context, request_location[5:2]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_enable <= '0;
    end else begin
      bank_read_enable <= request_enable;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_address <= request_address;
  end

  // read data to the operands
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (data_zero[port]) begin
        operand_data[port] <= 32'd0;
      end else begin
        operand_data[port] <= bank_read_data[bank_of(data_location[port])];
      end
    end
  end

  // write requests to port B
  // A request comes one cycle ahead of its data, so that only the data crosses
  // to the banks in the write cycle, under registered selects.
  logic [PORTS-1:0]            request_store;
  logic [PORTS-1:0][7:0]       request_store_address;
  logic [PORTS*PORTS-1:0]      request_port;
  logic [5:0]                  store_location;

  always_comb begin
    store_location = '0;
    request_port = '0;
    for (int bank = 0; bank < PORTS; bank++) begin
      request_store[bank] = 1'b0;
      request_store_address[bank] = 8'd0;
      for (int port = 0; port < PORTS; port++) begin
        store_location = write_location[port];
        if (write_enable[port] && bank_of(store_location) == bank) begin
          request_store[bank] = 1'b1;
          request_store_address[bank] = request_store_address[bank] | {2'b00, write_context, store_location[5:2]};
          request_port[bank * PORTS + port] = 1'b1;
        end
      end
    end
  end

  logic [PORTS-1:0]            store_enable;
  logic [PORTS-1:0][7:0]       store_address;
  logic [PORTS*PORTS-1:0]      store_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= '0;
      store_port <= '0;
      bank_write_enable <= '0;
    end else begin
      store_enable <= request_store;
      store_port <= request_port;
      bank_write_enable <= store_enable;
    end
  end

  // write data to port B
  logic [PORTS-1:0][31:0] store_data;

  always_comb begin
    for (int bank = 0; bank < PORTS; bank++) begin
      store_data[bank] = 32'd0;
      for (int port = 0; port < PORTS; port++) begin
        store_data[bank] = store_data[bank] | ({32{store_port[bank * PORTS + port]}} & write_data[port]);
      end
    end
  end

  always_ff @(posedge clk) begin
    store_address <= request_store_address;
    bank_write_address <= store_address;
    bank_write_data <= store_data;
  end

  // one operand per bank and port
  function automatic logic banks_distinct(input logic [PORTS-1:0] enable, input logic [PORTS-1:0][5:0] location);
    logic distinct;
    distinct = 1'b1;
    for (int first = 0; first < PORTS; first++) begin
      for (int second = first + 1; second < PORTS; second++) begin
        distinct = distinct & !(enable[first] && enable[second] && bank_of(location[first]) == bank_of(location[second]));
      end
    end
    return distinct;
  endfunction

  always_ff @(posedge clk) begin
    if (|read_enable) begin
      assert (banks_distinct(read_enable, read_location))
        else $error("bank_crossbar: two reads meet in one bank");
    end
    if (|write_enable) begin
      assert (banks_distinct(write_enable, write_location))
        else $error("bank_crossbar: two writes meet in one bank");
    end
  end

endmodule

module rfh_axi_request
  import rfh_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // payload bursts of the stubs
  input  logic [PORTS-1:0]                    port_valid,
  input  logic [PORTS-1:0][ADDR_BITS-6:0]     port_address,
  input  logic [PORTS-1:0][SIZE_BITS-1:0]     port_length,
  output logic [PORTS-1:0]                    port_grant,

  // header fills
  input  logic                                fill_req_valid,
  output logic                                fill_req_ready,
  input  logic [ADDR_BITS-1:0]                fill_req_addr,

  // AXI read address channel
  output logic                                axi_arvalid,
  input  logic                                axi_arready,
  output logic [AXI_ID_BITS-1:0]              axi_arid,
  output logic [ADDR_BITS-1:0]                axi_araddr,
  output logic [7:0]                          axi_arlen,
  output logic [2:0]                          axi_arsize,
  output logic [1:0]                          axi_arburst
);

  localparam int BEAT_ADDRESS_BITS = ADDR_BITS - 5;

  logic                           fill_held;
  logic [BEAT_ADDRESS_BITS-1:0]   fill_address;
  logic [PORTS:0]                 request;
  logic [PORTS:0]                 winner;
  logic                           accept;
  logic                           new_valid;
  logic [AXI_ID_BITS-1:0]         new_id;
  logic [BEAT_ADDRESS_BITS-1:0]   new_address;
  logic [SIZE_BITS-1:0]           new_length;

  logic                           spare_valid;
  logic [AXI_ID_BITS-1:0]         spare_id;
  logic [BEAT_ADDRESS_BITS-1:0]   spare_address;
  logic [SIZE_BITS-1:0]           spare_length;

  logic [AXI_ID_BITS-1:0]         out_id;
  logic [BEAT_ADDRESS_BITS-1:0]   out_address;
  logic [SIZE_BITS-1:0]           out_length;
  logic                           load_out;

  // a fill is taken into its own register, again in the cycle in which the held one is granted
  assign fill_req_ready = ~fill_held | (accept & winner[PORTS]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
    end else if (fill_req_ready) begin
      fill_held <= fill_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_req_ready) begin
      fill_address <= fill_req_addr[ADDR_BITS-1:5];
    end
  end

  // round robin over the ports and the fills
  assign request = {fill_held, port_valid};
  assign accept = ~spare_valid;

  rfh_pay_round_robin #(.WIDTH(PORTS + 1)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .served  (accept ? winner : '0),
    .grant   (winner)
  );

  assign port_grant = accept ? winner[PORTS-1:0] : '0;
  assign new_valid = accept & (|request);

  always_comb begin
    new_id = winner[PORTS] ? AXI_ID_BITS'(FILL_ID) : '0;
    new_address = winner[PORTS] ? fill_address : '0;
    new_length = '0;
    for (int k = 0; k < PORTS; k++) begin
      new_id |= winner[k] ? AXI_ID_BITS'(k) : '0;
      new_address |= winner[k] ? port_address[k] : '0;
      new_length |= winner[k] ? port_length[k] : '0;
    end
  end

  // output register and one spare entry, so that arready only moves registers
  assign load_out = ~axi_arvalid | axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load_out) begin
      axi_arvalid <= spare_valid | new_valid;
      spare_valid <= 1'b0;
    end else if (new_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_id <= spare_valid ? spare_id : new_id;
      out_address <= spare_valid ? spare_address : new_address;
      out_length <= spare_valid ? spare_length : new_length;
    end
  end

  // the spare entry is written with every new burst, so that its enable does not wait for arready
  always_ff @(posedge clk) begin
    if (new_valid) begin
      spare_id <= new_id;
      spare_address <= new_address;
      spare_length <= new_length;
    end
  end

  assign axi_arid = out_id;
  assign axi_araddr = {out_address, 5'd0};
  assign axi_arlen = {4'd0, out_length};
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

endmodule

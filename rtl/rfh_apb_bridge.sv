module rfh_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // fabric side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        irq_level
);

  // pclk side
  logic        apb_rst_n;
  logic        fabric_up_seen;
  logic        seen_rst_n;
  logic        request;
  logic        pready_register;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_data;
  logic        acknowledge_seen;

  // fabric side
  logic        request_seen;
  logic        apb_up_seen;
  logic        apb_up;
  logic        start;
  logic        acknowledge;
  logic [31:0] held_read_data;

  rfh_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_sync_n (apb_rst_n)
  );

  // the fabric reset, asserted at once on the pclk side
  rfh_reset_sync u_fabric_up_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .rst_sync_n (fabric_up_seen)
  );

  // Synchronizers of fabric state are held clear while either side is in reset. An acknowledge or an
  // interrupt level from before a fabric reset is therefore never seen.
  assign seen_rst_n = apb_rst_n && fabric_up_seen;

  rfh_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (seen_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  rfh_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (seen_rst_n),
    .d     (irq_level),
    .q     (irq)
  );

  // a transfer raises the request once the previous acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pready_register <= 1'b0;
    end else begin
      pready_register <= 1'b0;
      if (!request && psel && !pready_register && !acknowledge_seen && fabric_up_seen) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        pready_register <= 1'b1;
      end
    end
  end

  // A pready registered just before a reset is withheld. The master then keeps the transfer, and the
  // bridge serves it again once both sides are out of reset.
  assign pready = pready_register && seen_rst_n;

  // held for the fabric side while the request is high
  always_ff @(posedge pclk) begin
    if (!request && !pready_register) begin
      held_write <= pwrite;
      held_word <= paddr[11:2];
      held_data <= pwdata;
    end
  end

  // fabric read data is stable while the acknowledge is high
  always_ff @(posedge pclk) begin
    if (request && acknowledge_seen) begin
      prdata <= held_read_data;
    end
  end

  assign pslverr = 1'b0;

  // fabric side: one access for each request
  rfh_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  rfh_sync u_apb_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_up_seen)
  );

  // After its own reset the fabric side waits until the pclk side is out of reset, because a request
  // register that presetn has not yet cleared can still be high. A later presetn does not stop it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_up <= 1'b0;
    end else if (apb_up_seen) begin
      apb_up <= 1'b1;
    end
  end

  assign start = request_seen && apb_up && !acknowledge && !access_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= start;
      if (access_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= held_write;
      access_word <= held_word;
      access_data <= held_data;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      held_read_data <= read_data;
    end
  end

endmodule

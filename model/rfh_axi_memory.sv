module rfh_axi_memory
  import rfh_pkg::*;
  import rfh_model_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   arvalid,
  output logic                   arready,
  input  logic [AXI_ID_BITS-1:0] arid,
  input  logic [ADDR_BITS-1:0]   araddr,
  input  logic [7:0]             arlen,
  input  logic [2:0]             arsize,
  input  logic [1:0]             arburst,

  output logic                   rvalid,
  input  logic                   rready,
  output logic [AXI_ID_BITS-1:0] rid,
  output logic [BEAT_BITS-1:0]   rdata,
  output logic [1:0]             rresp,
  output logic                   rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IDS = 1 << AXI_ID_BITS;

  typedef struct {
    beat_address_t beat;
    int remaining;
    longint ready;
  } pending_t;

  longint cycle = 0;
  int outstanding_beats[IDS];
  int accepted_bursts = 0;
  int dropped_bursts = 0;

  pending_t pending[IDS][$];
  int last_id = 0;
  logic [AXI_ID_BITS-1:0] current_id;
  int chosen;

  initial begin
    int latency;
    if ($value$plusargs("memory_latency=%d", latency)) begin
      memory_latency = latency;
    end
  end

  function automatic void drop_all();
    for (int i = 0; i < IDS; i++) begin
      dropped_bursts += pending[i].size();
      pending[i].delete();
      memory_outstanding_bursts[i] = 0;
      outstanding_beats[i] = 0;
    end
  endfunction

  // next ID to send a beat, round-robin so that bursts of different IDs interleave; -1 for none
  function automatic int next_id();
    int id;
    for (int step = 1; step <= IDS; step++) begin
      id = (last_id + step) % IDS;
      if (pending[id].size() > 0 && !memory_hold[id] && pending[id][0].ready <= cycle + 1) begin
        return id;
      end
    end
    return -1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_all();
      rvalid <= 1'b0;
      arready <= 1'b0;
      rlast <= 1'b0;
    end else begin
      cycle++;

      // address channel
      if (arvalid && arready) begin
        pending[arid].push_back('{beat: araddr[ADDR_BITS-1:5], remaining: int'(arlen) + 1,
                                  ready: cycle + memory_latency});
        memory_outstanding_bursts[arid]++;
        outstanding_beats[arid] += int'(arlen) + 1;
        accepted_bursts++;
      end
      arready <= ($urandom_range(99) >= memory_arready_stall_percent);

      // data channel
      if (rvalid && rready) begin
        pending[current_id][0].beat++;
        pending[current_id][0].remaining--;
        outstanding_beats[current_id]--;
        if (pending[current_id][0].remaining == 0) begin
          void'(pending[current_id].pop_front());
          memory_outstanding_bursts[current_id]--;
        end
      end
      if (!rvalid || rready) begin
        chosen = next_id();
        rvalid <= chosen >= 0;
        if (chosen >= 0) begin
          last_id = chosen;
          current_id = AXI_ID_BITS'(chosen);
          rid <= AXI_ID_BITS'(chosen);
          rdata <= memory_read(pending[chosen][0].beat);
          rresp <= memory_failed(pending[chosen][0].beat) ? RESP_SLVERR : RESP_OKAY;
          rlast <= pending[chosen][0].remaining == 1;
        end
      end
    end
  end

endmodule

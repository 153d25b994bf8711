// APB slave, pclk side of the register bridge.
// A transfer loads its address and write data into held registers and raises
// req. Once the core's acknowledge comes back through its synchronizer we drop
// req and answer from the core's held response one cycle later. While the core
// is in reset a transfer ends at once with pslverr set and req is dropped.
// After either reset we raise no req until the core side is out of its
// reset, as core_side_reset says, and its ack is low: the core raises ack in
// both resets and lowers it only once it has seen req low, so a stale ack
// never answers a new request, whatever the ratio of the two clocks.
module lz_apb_regs (
  input  logic        pclk,
  input  logic        prst,
  input  logic        core_in_reset,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake with the core side
  output logic        req,
  input  logic        ack_synced,
  input  logic        core_side_reset,
  output logic [9:0]  held_addr,
  output logic        held_write,
  output logic [11:0] held_wdata,
  input  logic [31:0] held_rdata,
  input  logic        held_error
);

  logic        access;
  logic        start;
  logic        core_reset_seen;
  logic        response_ready;
  logic        response_error;
  logic [31:0] read_data;

  assign access = apb_psel & apb_penable;

  // Core reset state
  // The reset synchronizer asserts core_in_reset asynchronously, so we sample
  // it once and let the state and the bus outputs act on this copy only. It
  // has no reset because it must hold the real state in the first cycle after
  // prst, when a stalled transfer can already be in its access phase.
  always_ff @(posedge pclk) begin
    core_reset_seen <= core_in_reset;
  end

  // New request
  // A new req waits for the previous acknowledge to fall, and for the core
  // side to be out of its reset, which it leaves only after ack has fallen.
  // core_in_reset itself also holds it back: a core reset shorter than a pclk
  // period would otherwise let a request out in the edge before
  // core_reset_seen rises, and a core already out of reset would serve it.
  // Where core_in_reset rises at that edge, the core is still in reset when
  // the request arrives and never serves it.
  assign start = apb_psel & ~req & ~response_ready & ~ack_synced & ~core_side_reset
                 & ~core_reset_seen & ~core_in_reset;

  // Request and response
  // A core reset clears the transfer state like prst does. core_reset_seen
  // stays high for at least two cycles, so a transfer whose req went out in
  // the cycle the reset arrived still sees it in its access phase.
  always_ff @(posedge pclk) begin
    if (prst || core_reset_seen) begin
      req <= 1'b0;
      response_ready <= 1'b0;
      response_error <= 1'b0;
      read_data <= '0;
    end else if (req & ack_synced) begin
      req <= 1'b0;
      response_ready <= 1'b1;
      response_error <= held_error;
      read_data <= held_rdata;
    end else if (access & response_ready) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      read_data <= '0;
    end else if (start) begin
      req <= 1'b1;
    end
  end

  // Held address and write data
  // No reset. The core samples them when it sees req, and they change only
  // while req and ack_synced are both low.
  always_ff @(posedge pclk) begin
    if (start & ~prst) begin
      held_addr <= apb_paddr[11:2];
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata[11:0];
    end
  end

  // Bus outputs
  assign apb_pready = access & ~prst & (core_reset_seen | response_ready);
  assign apb_pslverr = access & ~prst & (core_reset_seen | (response_ready & response_error));
  assign apb_prdata = (prst | core_reset_seen) ? 32'd0 : read_data;

endmodule

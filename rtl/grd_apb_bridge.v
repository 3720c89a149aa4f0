// APB bridge, the only pclk logic. Each access is passed to the clk domain by a four-phase request and
// acknowledge, with the address, write flag and write data held in registers while the request is high. The bridge
// sees rst_n two or three edges after it falls. An access whose request is out by then ends with an error at the next
// edge, and one that arrives while the clk logic is in reset waits up to three cycles for it to end.
module grd_apb_bridge (
  input             pclk,
  input             presetn,
  input             rst_n,
  input             test_mode,

  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [11:0] apb_paddr,
  input      [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg [31:0] apb_prdata,
  output            apb_pready,
  output reg        apb_pslverr,

  output reg        request,
  output reg [9:0]  request_address,
  output reg        request_write,
  output reg [23:0] request_data,
  input             acknowledge,
  input      [31:0] response_data,
  input             response_error
);

  // Resets in pclk
  wire bridge_rst_n;
  wire core_reset_n;

  grd_reset_sync u_bridge_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (bridge_rst_n)
  );

  grd_reset_sync u_core_reset (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // rst_n asserts asynchronously, so the state below takes it only through a synchronizer. u_core_reset holds
  // a pulse of any length until pclk has seen it.
  wire core_ready;

  grd_sync2 u_core_sync (
    .clk      (pclk),
    .data_in  (core_reset_n),
    .data_out (core_ready)
  );

  // Acknowledge synchronizer
  wire acknowledge_seen;

  grd_sync2 u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Reset wait
  reg  ready;
  reg  [1:0] reset_wait;
  wire access_phase = apb_psel && apb_penable;

  always @(posedge pclk)
    if (!bridge_rst_n || core_ready || !access_phase || ready)
      reset_wait <= 2'd0;
    else if (reset_wait != 2'd3)
      reset_wait <= reset_wait + 2'd1;

  // Handshake
  wire start = !ready && core_ready && !request && apb_psel && !acknowledge_seen;

  always @(posedge pclk)
    if (!bridge_rst_n) begin
      request <= 1'b0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (ready) begin
      ready <= 1'b0;
    end else if (!core_ready && (request || reset_wait == 2'd3)) begin
      request <= 1'b0;
      ready <= access_phase;
      apb_pslverr <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
      ready <= 1'b1;
      apb_pslverr <= response_error;
    end else if (start) begin
      request <= 1'b1;
    end

  always @(posedge pclk)
    if (!ready && !core_ready && (request || reset_wait == 2'd3))
      apb_prdata <= 32'd0;
    else if (!ready && request && acknowledge_seen)
      apb_prdata <= response_data;

  always @(posedge pclk)
    if (start) begin
      request_address <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_data <= apb_pwdata[23:0];
    end

  // The reset synchronizer asserts at once, so ready drops with presetn rather than at the next edge
  assign apb_pready = ready && bridge_rst_n;

endmodule

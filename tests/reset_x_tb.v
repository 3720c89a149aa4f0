// Four-state check that no control output is unknown once both resets have acted
`timescale 1ns/1ps

module reset_x_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b1;
  reg presetn = 1'b1;
  wire vis_ready;
  wire drain_valid;
  wire [511:0] drain_data;
  wire drain_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [28:0] scan_out;

  grd_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .vis_valid   (1'b0),
    .vis_data    (64'd0),
    .vis_ready   (vis_ready),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .drain_ready (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (29'd0),
    .scan_out    (scan_out)
  );

  always #0.4545 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  wire [8:0] slice_controls = {vis_ready, drain_valid, drain_last, apb_pready, apb_pslverr,
                               dut.u_merge.tile_free_valid, dut.u_merge.flush0_grant, dut.u_merge.flush1_grant,
                               dut.u_merge.flush2_grant};
  wire [20:0] lane_controls = {dut.u_merge.flush3_grant,
                               dut.u_lane0.vin_credit, dut.u_lane0.vin_release, dut.u_lane0.flush_req,
                               dut.u_lane0.flush_valid,
                               dut.u_lane1.vin_credit, dut.u_lane1.vin_release, dut.u_lane1.flush_req,
                               dut.u_lane1.flush_valid,
                               dut.u_lane2.vin_credit, dut.u_lane2.vin_release, dut.u_lane2.flush_req,
                               dut.u_lane2.flush_valid,
                               dut.u_lane3.vin_credit, dut.u_lane3.vin_release, dut.u_lane3.flush_req,
                               dut.u_lane3.flush_valid};

  integer unknown;
  integer checked;

  initial begin
    unknown = 0;
    checked = 0;
    repeat (5) @(posedge clk);

    // both resets at their minimum lengths, unless told to leave the start state alone
    if (!$test$plusargs("no_reset")) begin
      @(negedge clk);
      rst_n = 1'b0;
      presetn = 1'b0;
      fork
        begin
          #30.0;
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (3) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
    end

    repeat (300) begin
      @(negedge clk);
      checked = checked + 1;
      if ((^slice_controls) === 1'bx || (^lane_controls) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("RESET_X ERROR at %0t: slice controls %b, lane controls %b", $time, slice_controls,
                   lane_controls);
      end
    end
    $display("%0d cycles checked, %0d with an unknown control output", checked, unknown);
    if (unknown == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

endmodule

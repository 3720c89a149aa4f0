// Latency of the visibility broadcast and of the lane 0 flush bus, probed at partition ports
`timescale 1ns/1ps

module latency_tb;

  // Both bounds count clk edges from the data being at the start point to the edge that loads the end
  // register, so a plain register-to-register hop counts one.
  int bound_vis = 4;
  int bound_flush = 3;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg vis_valid = 1'b0;
  reg [63:0] vis_data = 64'd0;
  wire vis_ready;
  wire drain_valid;
  wire [511:0] drain_data;
  wire drain_last;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [28:0] scan_out;

  grd_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .vis_valid   (vis_valid),
    .vis_data    (vis_data),
    .vis_ready   (vis_ready),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_last  (drain_last),
    .drain_ready (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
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

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog, so that a stuck link ends the run instead of hanging it
  longint cycle_limit = 40000;

  always @(negedge clk)
    if (cycle > cycle_limit) begin
      $display("LATENCY ERROR still running after %0d cycles", cycle_limit);
      $display("LATENCY FAIL");
      $finish;
    end

  // Progress, flushed at once, so that a run stopped by its time-out shows how far it got
  string phase = "reset";

  always @(posedge clk)
    if (cycle % 1000 == 0) begin
      $display("PROGRESS cycle %0d, %s", cycle, phase);
      $fflush;
    end

  // Errors

  int errors = 0;
  bit checking = 1'b0;

  // Unknown probes, which the four-state gate runs would otherwise read as low. The run ends at the first one,
  // because a handshake waiting on it would never finish.
  always @(negedge clk)
    if (checking && (^{vis_ready, apb_pready, dut.u_lane3.vin_valid, dut.u_lane0.flush_valid,
                       dut.u_merge.flush0_valid}) === 1'bx) begin
      $display("LATENCY ERROR unknown valid or ready at cycle %0d: vis_ready %b, apb_pready %b, %s %b, %s %b, %s %b",
               cycle, vis_ready, apb_pready, "u_lane3 vin_valid", dut.u_lane3.vin_valid, "u_lane0 flush_valid",
               dut.u_lane0.flush_valid, "u_merge flush0_valid", dut.u_merge.flush0_valid);
      $display("LATENCY FAIL");
      $finish;
    end

  // Case data

  reg [67:0] vis_file [0:4096];
  reg [39:0] tap_file [0:4096];

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1)
      @(negedge pclk);
    if (apb_pslverr !== 1'b0) begin
      $display("LATENCY ERROR write to 0x%03x refused", address);
      errors++;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic send(input reg [63:0] word);
    @(negedge clk);
    vis_valid = 1'b1;
    vis_data = word;
    while (vis_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    vis_valid = 1'b0;
  endtask

  // Visibility port to u_lane3's input register, matched by sample
  // Only the isolated runs are measured, so one word is in flight and the last one sent is enough. Icarus runs
  // this bench on the gate netlists and has no associative arrays.

  reg [31:0] sent_sample = 32'd0;
  longint sent_cycle = 0;
  int vis_worst = 0;
  int vis_count = 0;
  bit isolated = 1'b0;

  // The transfer is taken at the rising edge, because at the falling edge the sender may or may not have
  // dropped vis_valid yet.
  always @(posedge clk)
    if (vis_valid && vis_ready) begin
      sent_sample = vis_data[31:0];
      sent_cycle = cycle;
    end

  always @(negedge clk) begin
    if (isolated && dut.u_lane3.vin_valid) begin
      int latency;
      if (dut.u_lane3.vin_sample !== sent_sample) begin
        $display("LATENCY ERROR u_lane3 took a sample that was not the last one sent");
        errors++;
      end else begin
        latency = int'(cycle + 1 - sent_cycle);
        vis_count++;
        if (latency > vis_worst)
          vis_worst = latency;
      end
    end
  end

  // u_lane0 flush output to the merge's flush0 input register, in row order

  longint flush_q [$];
  int flush_worst = 0;
  int flush_count = 0;

  // Rows count on each side from the first cycle in which its rst_n is high after having been low. The
  // stations have no reset and start at random values, which reach the merge's input while its rst_n is low,
  // and the reset synchronizers start at random values too, so before a side's reset first arrives its rst_n
  // may read high. The merge registers rst_n beside its inputs and takes no row captured in reset, and the reset
  // clears whatever it took before.
  bit lane0_reset_seen = 1'b0;
  bit merge_reset_seen = 1'b0;
  always @(negedge clk) begin
    if (dut.u_lane0.rst_n === 1'b0)
      lane0_reset_seen = 1'b1;
    if (dut.u_merge.rst_n === 1'b0)
      merge_reset_seen = 1'b1;
    if (dut.u_lane0.flush_valid && lane0_reset_seen && dut.u_lane0.rst_n === 1'b1)
      flush_q.push_back(cycle);
    if (dut.u_merge.flush0_valid && merge_reset_seen && dut.u_merge.rst_n === 1'b1) begin
      int latency;
      if (flush_q.size() == 0) begin
        $display("LATENCY ERROR merge saw a lane 0 row that u_lane0 never sent, in cycle %0d (%s)", cycle, phase);
        errors++;
      end else begin
        latency = int'(cycle + 1 - flush_q.pop_front());
        flush_count++;
        if (latency > flush_worst)
          flush_worst = latency;
      end
    end
  end

  initial begin
    int words;
    int failed;
    void'($value$plusargs("bound_vis=%d", bound_vis));
    void'($value$plusargs("bound_flush=%d", bound_flush));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    $readmemh("tests/cases/workload.vis", vis_file);
    $readmemh("tests/cases/workload.tap", tap_file);

    // presetn needs three pclk cycles, which is longer than the clk reset
    repeat (8) @(posedge clk);
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    phase = "plane load";

    // plane 6 and enable
    for (int n = 0; n < int'(tap_file[1][15:0]); n++) begin
      if (n % 64 == 0)
        apb_write(12'h008, 32'(tap_file[2 + n][36:24]));
      apb_write(12'h00C, 32'(tap_file[2 + n][23:0]));
    end
    apb_write(12'h000, 32'h1);

    // runs of four until every lane holds the plane
    phase = "runs of four";
    words = int'(vis_file[1][15:0]);
    for (int n = 0; n < 512 && n < words; n++)
      send(vis_file[2 + n][63:0]);
    phase = "drain";
    repeat (3000) @(posedge clk);

    // lone one-visibility runs, so nothing waits on the way to the lane
    isolated = 1'b1;
    phase = "lone runs";
    for (int n = 0; n < 16; n++) begin
      send({13'd0, 1'b0, 1'b1, 3'd6, 2'd1, 2'd2, 5'd9, 5'd9, 16'(n + 1), 16'(1000 + 37 * n)});
      repeat (200) @(posedge clk);
    end

    if (flush_q.size() != 0) begin
      $display("LATENCY ERROR %0d rows that u_lane0 sent never reached the merge", flush_q.size());
      errors++;
    end
    failed = errors != 0;
    $display("FIGURE vis_to_lane3_cycles %0d (bound %0d, %0d words)", vis_worst, bound_vis, vis_count);
    $display("FIGURE lane0_flush_to_merge_cycles %0d (bound %0d, %0d rows)", flush_worst, bound_flush,
             flush_count);
    if (vis_count == 0 || vis_worst > bound_vis) begin
      $display("LATENCY ERROR visibility port to u_lane3: %0d cycles over %0d words", vis_worst, vis_count);
      failed = 1;
    end
    if (flush_count == 0 || flush_worst > bound_flush) begin
      $display("LATENCY ERROR u_lane0 flush to merge: %0d cycles over %0d rows", flush_worst, flush_count);
      failed = 1;
    end
    if (failed)
      $display("LATENCY FAIL");
    else
      $display("LATENCY PASS");
    $finish;
  end

endmodule

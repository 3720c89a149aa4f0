// Self-checking testbench of grd_slice against the reference model's cases
`timescale 1ns/1ps

module grd_slice_tb;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_TAPS = 4096;
  localparam int MAX_EXP = 4096;
  localparam int MAX_GROUPS = 64;

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] PADDR = 12'h008;
  localparam bit [11:0] PDATA = 12'h00C;
  localparam bit [11:0] VISCNT = 12'h010;
  localparam bit [11:0] RUNCNT = 12'h014;
  localparam bit [11:0] FILLCNT = 12'h018;
  localparam bit [11:0] TILECNT = 12'h01C;

  localparam real PCLK_NS = 10.0;
  localparam real PCLK_START_NS = 3.3;
  localparam real RST_MIN_NS = 3.0 * PCLK_NS;

  // Ports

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
  reg drain_ready = 1'b0;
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
    .drain_ready (drain_ready),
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

  // Clocks

  real period_ns = 0.909;
  real clk_high_ns = 0.454;
  real clk_low_ns = 0.455;
  longint cycle = 0;

  initial begin
    #(clk_low_ns);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // pclk starts off the clk grid so the crossings see varying phases
  initial begin
    #(PCLK_START_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Errors and watchdog

  int errors = 0;
  longint watchdog_cycles = 400000;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endtask

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end

  // Case data

  reg [67:0] vis_file [0:MAX_WORDS];
  reg [39:0] tap_file [0:MAX_TAPS];
  reg [519:0] exp_file [0:MAX_EXP];

  int seg_count = 0;
  int seg_start [MAX_GROUPS];
  int seg_len [MAX_GROUPS];
  int seg_rec [MAX_GROUPS];
  int seg_nrec [MAX_GROUPS];
  int seg_alt [MAX_GROUPS];
  int seg_tiles [MAX_GROUPS];
  int seg_pieces [MAX_GROUPS];
  int group_count = 0;
  int group_start [MAX_GROUPS];
  int group_len [MAX_GROUPS];
  int rec_count = 0;
  int rec_start [MAX_EXP];
  int rec_len [MAX_EXP];

  task automatic load_case(input string name);
    int pos;
    int pieces;
    int in_piece;
    reg [63:0] word;
    $readmemh({"tests/cases/", name, ".vis"}, vis_file);
    $readmemh({"tests/cases/", name, ".tap"}, tap_file);
    $readmemh({"tests/cases/", name, ".exp"}, exp_file);

    // segments
    seg_count = int'(vis_file[0][31:0]);
    pos = 1;
    for (int s = 0; s < seg_count && s < MAX_GROUPS; s++) begin
      if (!vis_file[pos][64] || pos >= MAX_WORDS)
        fail($sformatf("%s.vis: bad segment header at entry %0d", name, pos));
      seg_len[s] = int'(vis_file[pos][15:0]);
      seg_rec[s] = int'(vis_file[pos][31:16]);
      seg_nrec[s] = int'(vis_file[pos][47:32]);
      seg_alt[s] = int'(vis_file[pos][48]);
      seg_start[s] = pos + 1;
      seg_tiles[s] = 0;
      pieces = 0;
      in_piece = 0;
      for (int n = 0; n < seg_len[s]; n++) begin
        word = vis_file[pos + 1 + n][63:0];
        if (in_piece == 7) begin
          pieces++;
          in_piece = 0;
        end
        in_piece++;
        if (word[49] || word[50]) begin
          pieces++;
          in_piece = 0;
        end
        if (word[50])
          seg_tiles[s]++;
      end
      seg_pieces[s] = pieces;
      pos += 1 + seg_len[s];
    end

    // tap groups
    group_count = int'(tap_file[0][31:0]);
    pos = 1;
    for (int g = 0; g < group_count && g < MAX_GROUPS; g++) begin
      if (!tap_file[pos][39] || pos >= MAX_TAPS)
        fail($sformatf("%s.tap: bad group header at entry %0d", name, pos));
      group_len[g] = int'(tap_file[pos][15:0]);
      group_start[g] = pos + 1;
      pos += 1 + group_len[g];
    end

    // expected subtiles
    rec_count = int'(exp_file[0][31:0]);
    pos = 1;
    for (int r = 0; r < rec_count && r < MAX_EXP; r++) begin
      if (exp_file[pos][519:512] != 8'hFF || pos >= MAX_EXP)
        fail($sformatf("%s.exp: bad record header at entry %0d", name, pos));
      rec_len[r] = int'(exp_file[pos][15:0]);
      rec_start[r] = pos + 1;
      pos += 1 + rec_len[r];
    end
    // A missing or short file leaves random or zero entries, which must not pass as an empty case.
    if (seg_count == 0 || group_count == 0 || rec_count == 0 || seg_count > MAX_GROUPS || group_count > MAX_GROUPS)
      fail($sformatf("case %s did not load", name));
    $display("case %s: %0d segments, %0d tap groups, %0d subtiles", name, seg_count, group_count, rec_count);
  endtask

  // Reset tracking

  bit judge = 1'b0;
  int rst_age = 0;
  int prst_age = 0;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = -1.0;
  realtime prst_rise_time = -1.0;

  always @(negedge rst_n)
    rst_fall_time = $realtime;

  always @(posedge rst_n)
    rst_rise_time = $realtime;

  always @(posedge presetn)
    prst_rise_time = $realtime;

  always @(posedge clk)
    if (!rst_n)
      rst_age <= rst_age + 1;
    else
      rst_age <= 0;

  always @(posedge pclk)
    if (!presetn)
      prst_age <= prst_age + 1;
    else
      prst_age <= 0;

  // Links are judged only after reset has acted, since gate-level runs start from random state.
  always @(negedge clk)
    if (judge && !rst_n && rst_age >= 4) begin
      if (vis_ready)
        fail("vis_ready high during rst_n");
      if (drain_valid)
        fail("drain_valid high during rst_n");
    end

  always @(negedge pclk)
    if (judge && !presetn && prst_age >= 2 && apb_pready)
      fail("apb_pready high during presetn");

  // Visibility driver

  int vis_pos = 0;
  int vis_stop = 0;
  int vis_gap = 0;
  bit vis_xfer = 1'b0;
  longint vis_accepted = 0;
  longint accept_cycle [0:MAX_WORDS];

  always @(negedge clk) begin
    if (vis_xfer) begin
      accept_cycle[vis_accepted % (MAX_WORDS + 1)] = cycle;
      vis_accepted++;
      vis_pos++;
      vis_valid = 1'b0;
    end
    if (!vis_valid && vis_pos < vis_stop && $urandom_range(99) >= vis_gap) begin
      vis_valid = 1'b1;
      vis_data = vis_file[vis_pos][63:0];
    end
    vis_xfer = vis_valid && vis_ready;
  end

  // Drop the offered word; used only when a reset discards the stream.
  task automatic vis_abort();
    vis_stop = 0;
    vis_pos = 0;
    vis_valid = 1'b0;
    vis_xfer = 1'b0;
  endtask

  task automatic vis_feed(input int segment, input int from, input int upto);
    vis_pos = seg_start[segment] + from;
    vis_stop = seg_start[segment] + upto;
  endtask

  // Drain monitor

  localparam int DRAIN_HIGH = 0;
  localparam int DRAIN_RANDOM = 1;
  localparam int DRAIN_LOW = 2;

  int drain_mode = DRAIN_HIGH;
  int drain_pct = 50;
  int exp_q [$];
  bit rec_open = 1'b0;
  int rec_now = 0;
  int beat_no = 0;
  int exp_ptr = 0;
  int exp_end = 0;
  bit burst_check = 1'b0;
  bit burst_hold = 1'b0;
  bit burst_armed = 1'b0;
  bit burst_now = 1'b0;
  longint last_beat_cycle = 0;
  longint tile_first_cycle = 0;
  longint tile_last_cycle = 0;
  int tiles_drained = 0;
  int beats_total = 0;

  task automatic report_beat(input [511:0] want, input [511:0] got);
    int row;
    for (int c = 0; c < 8; c++)
      if (want[64 * c +: 64] != got[64 * c +: 64]) begin
        row = beat_no / 4;
        fail($sformatf("subtile record %0d beat %0d cell (row %0d, col %0d): expected (%0d, %0d), got (%0d, %0d)",
                       rec_now, beat_no, row, 8 * (beat_no % 4) + c,
                       $signed(want[64 * c +: 32]), $signed(want[64 * c + 32 +: 32]),
                       $signed(got[64 * c +: 32]), $signed(got[64 * c + 32 +: 32])));
        return;
      end
  endtask

  task automatic check_beat();
    reg [511:0] want;
    if (!rec_open) begin
      if (exp_q.size() == 0) begin
        fail("drain beat with no subtile expected");
        return;
      end
      rec_now = exp_q.pop_front();
      exp_ptr = rec_start[rec_now];
      exp_end = rec_start[rec_now] + rec_len[rec_now];
      beat_no = 0;
      rec_open = 1'b1;
      burst_now = burst_check && exp_q.size() == 0;
    end
    want = 512'd0;
    if (exp_ptr < exp_end && int'(exp_file[exp_ptr][519:512]) == beat_no) begin
      want = exp_file[exp_ptr][511:0];
      exp_ptr++;
    end
    if (drain_data != want)
      report_beat(want, drain_data);
    if (drain_last != (beat_no == 127))
      fail($sformatf("drain_last is %0d on beat %0d", drain_last, beat_no));
    if (burst_now && beat_no > 0 && cycle != last_beat_cycle + 1)
      fail($sformatf("beat %0d of the last subtile came %0d cycles after the one before",
                     beat_no, cycle - last_beat_cycle));
    last_beat_cycle = cycle;
    if (beat_no == 0)
      tile_first_cycle = cycle;
    if (beat_no == 127)
      tile_last_cycle = cycle;
    beats_total++;
    beat_no++;
    if (beat_no == 128) begin
      rec_open = 1'b0;
      tiles_drained++;
    end
  endtask

  // An offered beat must stay, unchanged, until it is taken.
  bit drain_held = 1'b0;
  reg [512:0] drain_offer = 513'd0;

  always @(negedge clk) begin
    if (judge && rst_n && drain_held && (!drain_valid || {drain_last, drain_data} != drain_offer))
      fail("drain beat withdrawn or changed before drain_ready");
    drain_offer = {drain_last, drain_data};
  end

  always @(negedge clk) begin
    if (burst_hold && !rec_open && exp_q.size() == 1 && vis_pos >= vis_stop && !vis_valid) begin
      drain_mode = DRAIN_LOW;
      burst_hold = 1'b0;
      burst_armed = 1'b1;
    end
    case (drain_mode)
      DRAIN_HIGH:
        drain_ready = 1'b1;
      DRAIN_RANDOM:
        drain_ready = $urandom_range(99) < drain_pct;
      default:
        drain_ready = 1'b0;
    endcase
    if (judge && drain_valid && drain_ready && !(!rst_n && rst_age >= 4))
      check_beat();
    drain_held = drain_valid && !drain_ready;
  end

  task automatic expect_segment(input int segment);
    if (seg_alt[segment])
      fail($sformatf("segment %0d has two outcomes and needs its record chosen", segment));
    for (int t = 0; t < seg_tiles[segment]; t++)
      exp_q.push_back(seg_rec[segment] + t % seg_nrec[segment]);
  endtask

  task automatic forget_expected();
    exp_q.delete();
    rec_open = 1'b0;
  endtask

  task automatic send_segment(input int segment);
    expect_segment(segment);
    vis_feed(segment, 0, seg_len[segment]);
  endtask

  task automatic wait_drained(input longint limit);
    longint start;
    start = cycle;
    while (vis_pos < vis_stop || vis_valid || exp_q.size() != 0 || rec_open) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic stuck: word %0d of %0d, %0d subtiles still expected, beat %0d of the open one",
                       vis_pos, vis_stop, exp_q.size(), rec_open ? beat_no : 0));
        return;
      end
    end
  endtask

  // words of one subtile of a segment, from and up to (not including)
  task automatic subtile_words(input int segment, input int tile, output int from, output int upto);
    int found;
    found = 0;
    from = 0;
    upto = 0;
    for (int n = 0; n < seg_len[segment]; n++)
      if (vis_file[seg_start[segment] + n][50]) begin
        if (found == tile) begin
          upto = n + 1;
          return;
        end
        found++;
        from = n + 1;
      end
  endtask

  task automatic wait_accepted(input int segment, input int count);
    while (vis_pos < seg_start[segment] + count)
      @(posedge clk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // APB master

  localparam real EDGE_GUARD_NS = 0.1;
  localparam real TIME_EPS_NS = 0.01;
  localparam real NEVER_NS = 1.0e12;

  localparam int MET_NONE = 0;
  localparam int MET_EITHER = 1;
  localparam int MET_IN_FLIGHT = 2;
  localparam int MET_WAIT_DONE = 3;
  localparam int MET_WAIT_REFUSED = 4;

  bit apb_busy = 1'b0;
  realtime apb_start_time = 0.0;
  realtime apb_answer_time = 0.0;
  bit apb_cut = 1'b0;
  bit apb_err = 1'b0;
  int apb_met = MET_NONE;
  int met_count [5] = '{0, 0, 0, 0, 0};
  reg [31:0] apb_data = 32'd0;
  bit apb_now = 1'b0;

  // The count-th pclk rising edge after a moment. A moment within EDGE_GUARD_NS of an edge may be taken on either
  // side of it, so the earliest or the latest such edge is given.
  function automatic realtime pclk_edge_after(input realtime moment, input int count, input bit latest);
    realtime shifted;
    shifted = moment + (latest ? EDGE_GUARD_NS : -EDGE_GUARD_NS);
    return PCLK_START_NS + PCLK_NS * ($floor((shifted - PCLK_START_NS) / PCLK_NS) + count);
  endfunction

  // How an access met rst_n. The bridge sees the fall at the 2nd or 3rd pclk edge after it and the rise at the 4th
  // or 5th. An access passed before the bridge sees the fall is in flight. One not yet passed then waits, and is
  // passed if the rise is seen by the 3rd edge after the edge that starts its access phase, else refused at the 4th.
  // A setup phase straight after the previous access may be passed one edge late. Where these bounds allow both
  // outcomes the access counts as MET_EITHER.
  function automatic int reset_meeting(input realtime start, input realtime answer, input bit late);
    realtime access_edge;
    realtime fall_first;
    realtime fall_last;
    realtime rise_first;
    realtime rise_last;
    access_edge = start + PCLK_NS / 2.0;
    if (rst_fall_time > answer + EDGE_GUARD_NS)
      return MET_NONE;
    if (rst_fall_time > answer - EDGE_GUARD_NS)
      return MET_EITHER;
    fall_first = pclk_edge_after(rst_fall_time, 2, 1'b0);
    fall_last = pclk_edge_after(rst_fall_time, 3, 1'b1);
    rise_first = NEVER_NS;
    rise_last = NEVER_NS;
    if (rst_rise_time > rst_fall_time) begin
      rise_first = pclk_edge_after(rst_rise_time, 4, 1'b0);
      rise_last = pclk_edge_after(rst_rise_time, 5, 1'b1);
    end
    if (rise_last < access_edge - TIME_EPS_NS)
      return MET_NONE;
    if (access_edge + (late ? PCLK_NS : 0.0) < fall_first - TIME_EPS_NS)
      return MET_IN_FLIGHT;
    if (access_edge < fall_last + TIME_EPS_NS)
      return MET_EITHER;
    if (rise_last < access_edge + 3.0 * PCLK_NS + TIME_EPS_NS)
      return MET_WAIT_DONE;
    if (rise_first > access_edge + 3.0 * PCLK_NS + TIME_EPS_NS)
      return MET_WAIT_REFUSED;
    return MET_EITHER;
  endfunction

  // One access. A presetn during it cuts it off, as a master in the same reset would.
  task automatic apb(input bit write, input bit [11:0] address, input bit [31:0] value);
    int waited;
    bit late;
    realtime access_edge;
    realtime fall_answer;
    if (!apb_now)
      @(negedge pclk);
    late = apb_now;
    apb_now = 1'b0;
    apb_busy = 1'b1;
    apb_cut = 1'b0;
    apb_start_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : $urandom;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready || !presetn) begin
      if (!presetn) begin
        apb_cut = 1'b1;
        break;
      end
      @(negedge pclk);
      waited++;
      if (waited > 300) begin
        fail($sformatf("APB access to 0x%03x never completed", address));
        break;
      end
    end
    apb_data = apb_prdata;
    apb_err = apb_pslverr;
    apb_met = MET_NONE;
    if (!apb_cut) begin
      apb_answer_time = $realtime - PCLK_NS / 2.0;
      access_edge = apb_start_time + PCLK_NS / 2.0;
      apb_met = reset_meeting(apb_start_time, apb_answer_time, late);

      // An error before the bridge can have seen rst_n is the register file's own, and the caller judges it.
      fall_answer = pclk_edge_after(rst_fall_time, 3, 1'b0);
      if (apb_met == MET_IN_FLIGHT && apb_err && apb_answer_time < fall_answer - TIME_EPS_NS)
        apb_met = MET_NONE;
      met_count[apb_met]++;
      case (apb_met)
        MET_IN_FLIGHT: begin
          if (apb_answer_time > pclk_edge_after(rst_fall_time, 4, 1'b1) + TIME_EPS_NS)
            fail($sformatf("APB access to 0x%03x in flight when rst_n fell ended %.1f ns after the fall", address,
                           apb_answer_time - rst_fall_time));
          else if (!apb_err && apb_answer_time > pclk_edge_after(rst_fall_time, 3, 1'b1) + TIME_EPS_NS)
            fail($sformatf("APB access to 0x%03x in flight when rst_n fell ended without pslverr %.1f ns after it",
                           address, apb_answer_time - rst_fall_time));
        end
        MET_WAIT_DONE:
          if (apb_err)
            fail($sformatf("APB access to 0x%03x refused although rst_n rose %.1f ns after it started",
                           address, rst_rise_time - apb_start_time));
          else if (apb_answer_time < pclk_edge_after(rst_rise_time, 5, 1'b0) - TIME_EPS_NS)
            fail($sformatf("APB access to 0x%03x answered %.1f ns after rst_n rose, before the bridge saw the rise",
                           address, apb_answer_time - rst_rise_time));
        MET_WAIT_REFUSED:
          if (!apb_err)
            fail($sformatf("APB access to 0x%03x ended without pslverr after waiting out a long rst_n", address));
          else if (apb_answer_time < access_edge + 4.0 * PCLK_NS - TIME_EPS_NS
                   || apb_answer_time > access_edge + 4.0 * PCLK_NS + TIME_EPS_NS)
            fail($sformatf("APB access to 0x%03x refused %.1f ns into its access phase, not at its 4th pclk edge",
                           address, apb_answer_time - access_edge));
        default:
          ;
      endcase
      if ((write || apb_err) && apb_data != 32'd0)
        fail($sformatf("apb_prdata 0x%08x on a write or refused access to 0x%03x", apb_data, address));
      @(negedge pclk);
      if (apb_pready && presetn)
        fail($sformatf("apb_pready high for more than one cycle on an access to 0x%03x", address));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic report_meetings();
    $display("accesses meeting rst_n: %0d in flight, %0d waited and completed, %0d waited and refused, %0d either",
             met_count[MET_IN_FLIGHT], met_count[MET_WAIT_DONE], met_count[MET_WAIT_REFUSED], met_count[MET_EITHER]);
  endtask

  // An access that met rst_n and was refused is judged above, not by its caller.
  function automatic bit apb_excused();
    return apb_cut || (apb_err && apb_met != MET_NONE);
  endfunction

  task automatic apb_write(input bit [11:0] address, input bit [31:0] value, input bit refused = 1'b0);
    apb(1'b1, address, value);
    if (!apb_excused() && apb_err != refused)
      fail($sformatf("write 0x%08x to 0x%03x: pslverr %0d, expected %0d", value, address, apb_err, refused));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] value);
    apb(1'b0, address, 32'd0);
    value = apb_data;
    if (!apb_excused() && apb_err)
      fail($sformatf("read of 0x%03x refused", address));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] want, input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] got;
    apb_read(address, got);
    if (!apb_excused() && (got & mask) != (want & mask))
      fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x (mask 0x%08x)", address, got, want, mask));
  endtask

  // Plane loading

  int paddr_shadow = -1;

  task automatic load_group(input int group);
    int address;
    for (int n = 0; n < group_len[group]; n++) begin
      address = int'(tap_file[group_start[group] + n][36:24]);
      if (address != paddr_shadow)
        apb_write(PADDR, address);
      apb_write(PDATA, tap_file[group_start[group] + n][23:0]);
      paddr_shadow = (address + 1) % 8192;
    end
  endtask

  task automatic check_group(input int group, input int stride);
    int address;
    for (int n = 0; n < group_len[group]; n += stride) begin
      address = int'(tap_file[group_start[group] + n][36:24]);
      if (address != paddr_shadow)
        apb_write(PADDR, address);
      apb_expect(PDATA, tap_file[group_start[group] + n][23:0]);
      paddr_shadow = (address + 1) % 8192;
    end
  endtask

  // Resets

  task automatic power_on(input realtime rst_length, input int pclk_length);
    rst_n = 1'b0;
    presetn = 1'b0;
    judge = 1'b0;
    fork
      begin
        #(rst_length);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (pclk_length) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    clk_cycles(4);
    judge = 1'b1;
    paddr_shadow = 0;
  endtask

  // rst_n falls just after a clk edge and rises at the first clk falling edge after the given time
  task automatic pulse_rst(input realtime length);
    @(negedge clk);
    rst_n = 1'b0;
    vis_abort();
    #(length);
    @(negedge clk);
    rst_n = 1'b1;
    paddr_shadow = 0;
  endtask

  task automatic pulse_prst(input int length);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Counters and status

  longint pieces_sent = 0;
  longint words_sent = 0;
  longint tiles_sent = 0;

  task automatic count_segment(input int segment);
    pieces_sent += seg_pieces[segment];
    words_sent += seg_len[segment];
    tiles_sent += seg_tiles[segment];
  endtask

  task automatic check_counters();
    bit [31:0] fills;
    apb_expect(VISCNT, words_sent);
    apb_expect(RUNCNT, pieces_sent);
    apb_expect(TILECNT, tiles_sent);
    apb_read(FILLCNT, fills);
    if (pieces_sent > 0 && (fills == 0 || fills > pieces_sent))
      fail($sformatf("FILLCNT %0d for %0d pieces", fills, pieces_sent));
    $display("%0d words, %0d pieces, %0d fills, %0d subtiles", words_sent, pieces_sent, fills, tiles_sent);
  endtask

  task automatic wait_idle(input int tries);
    bit [31:0] status;
    for (int n = 0; n < tries; n++) begin
      apb_read(STATUS, status);
      if (status[0])
        return;
    end
    fail("slice never became idle");
  endtask

  // Poller for traffic on the APB side while other things go on

  bit poll_on = 1'b0;
  bit poll_busy = 1'b0;
  bit saw_fill = 1'b0;
  int poll_reads = 0;
  int poll_group = -1;
  int poll_tap = 0;

  task automatic poller();
    bit [31:0] value;
    longint last_count;
    last_count = 0;
    poll_busy = 1'b1;
    while (poll_on) begin
      apb_read(STATUS, value);
      if (!apb_cut) begin
        poll_reads++;
        if (value[1])
          saw_fill = 1'b1;
        if (value[31:3] != 0)
          fail($sformatf("STATUS reserved bits 0x%08x", value));
      end
      if (poll_on) begin
        apb_read(VISCNT, value);
        if (!apb_cut) begin
          if (value < last_count || value > vis_accepted)
            fail($sformatf("VISCNT %0d after %0d, with %0d accepted", value, last_count, vis_accepted));
          last_count = value;
        end
      end

      // taps read back while fills of the same SRAM run
      if (poll_on && poll_group >= 0) begin
        apb_expect(PDATA, tap_file[group_start[poll_group] + poll_tap][23:0]);
        poll_tap = (poll_tap + 1) % group_len[poll_group];
        if (poll_tap == 0)
          apb_write(PADDR, tap_file[group_start[poll_group]][36:24]);
      end
    end
    poll_busy = 1'b0;
  endtask

  task automatic poll_start();
    poll_on = 1'b1;
    fork
      poller();
    join_none
  endtask

  task automatic poll_stop();
    poll_on = 1'b0;
    wait (!poll_busy);
  endtask

  // Tests

  task automatic test_directed();
    watchdog_cycles = 300000;
    power_on(4.0 * PCLK_NS, 4);
    load_group(0);
    apb_write(CTRL, 1);

    // one run at a time on planes 0 to 7 and again: round robin puts the planes in eight slots, then all hit
    count_segment(0);
    expect_segment(0);
    for (int n = 0; n < seg_len[0]; n++) begin
      vis_feed(0, n, n + 1);
      wait_accepted(0, n + 1);
      clk_cycles(10);
      wait_idle(20);
    end
    wait_drained(5000);
    apb_expect(FILLCNT, 8);
    check_buffer_round();

    burst_check = 1'b1;
    count_segment(1);
    send_segment(1);
    wait_drained(60000);

    // a subtile of 2,048 pieces, four times over, takes the subtile piece count and RUNCNT past bits 11 and 13
    for (int n = 0; n < 4; n++) begin
      count_segment(2);
      send_segment(2);
      wait_accepted(2, seg_len[2]);
    end
    wait_drained(60000);
    apb_expect(STATUS, 32'h5);
    check_counters();
  endtask

  // Two subtiles hold both grid buffers while the drain is stopped, and a third, one piece of n visibilities on a
  // plane that a lane holds, waits for the first buffer. Once the drain runs, the piece is dispatched 3 cycles after
  // that buffer's last beat, starts in its lane 3 cycles later and flushes 32n cycles after that, and its subtile
  // can drain 23 cycles after the flush starts, or 21 from u_lane3. By then the second subtile has drained.
  task automatic check_buffer_round();
    int from;
    int upto;
    int length;
    int pieces;
    int drained;
    longint first_end;
    longint gap;
    drain_mode = DRAIN_LOW;

    // first and second subtile, one visibility each
    subtile_words(1, 0, from, upto);
    for (int k = 0; k < 2; k++) begin
      exp_q.push_back(seg_rec[1]);
      vis_feed(1, from, upto);
      wait_accepted(1, upto);
      clk_cycles(10);
      wait_idle(20);
    end
    words_sent += 2 * (upto - from);
    pieces_sent += 2;
    tiles_sent += 2;

    // the lone piece, held at the input
    subtile_words(1, 1, from, upto);
    length = upto - from;
    pieces = 0;
    for (int n = from; n < upto; n++)
      pieces += vis_file[seg_start[1] + n][49] || vis_file[seg_start[1] + n][50];
    if (length < 4 || length > 7 || pieces != 1)
      fail("subtile 1 of segment 1 is not one piece of 4 to 7 visibilities");
    if (vis_file[seg_start[1] + from][48:46] != vis_file[seg_start[1]][48:46])
      fail("subtile 1 of segment 1 is not on the plane of subtile 0");
    exp_q.push_back(seg_rec[1] + 1);
    vis_feed(1, from, upto);
    wait_accepted(1, from + 1);
    clk_cycles(20);
    words_sent += length;
    pieces_sent += 1;
    tiles_sent += 1;

    drained = tiles_drained;
    drain_mode = DRAIN_HIGH;
    wait (tiles_drained == drained + 1);
    first_end = tile_last_cycle;
    wait_drained(5000);
    gap = tile_first_cycle - first_end;
    if (gap != 29 + 32 * length && gap != 27 + 32 * length)
      fail($sformatf("lone piece of %0d drained %0d cycles after its buffer's last beat, expected %0d or %0d", length,
                     gap, 29 + 32 * length, 27 + 32 * length));
    $display("lone piece of %0d: first beat %0d cycles after its buffer's last beat", length, gap);
    apb_expect(FILLCNT, 8);
  endtask

  task automatic test_random();
    watchdog_cycles = 250000;
    power_on(4.0 * PCLK_NS, 4);
    load_group(0);
    apb_write(CTRL, 1);
    count_segment(0);
    send_segment(0);
    wait_drained(150000);
    check_counters();
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 150000;
    power_on(4.0 * PCLK_NS, 4);
    load_group(0);
    apb_write(CTRL, 1);
    vis_gap = 35;
    drain_mode = DRAIN_RANDOM;
    burst_hold = 1'b1;
    count_segment(0);
    send_segment(0);

    // long stalls now and then, so the grid buffers back up to the link
    while (!burst_armed) begin
      clk_cycles(300 + $urandom_range(300));
      drain_pct = 0;
      clk_cycles(100 + $urandom_range(250));
      drain_pct = 20 + $urandom_range(70);
    end

    // the last subtile is held back once the one before it has drained, then taken in one burst
    while (!drain_valid)
      @(posedge clk);
    clk_cycles(50);
    burst_check = 1'b1;
    drain_mode = DRAIN_HIGH;
    wait_drained(80000);
    check_counters();
  endtask

  task automatic test_apb();
    bit [31:0] value;
    bit [31:0] earlier;
    bit [31:0] runs;
    int plane_base;
    int refused;
    int accepted;
    watchdog_cycles = 600000;
    power_on(4.0 * PCLK_NS, 4);

    // reset values
    apb_expect(CTRL, 0);
    apb_expect(STATUS, 32'h1);
    apb_expect(PADDR, 0);
    apb_expect(VISCNT, 0);
    apb_expect(RUNCNT, 0);
    apb_expect(FILLCNT, 0);
    apb_expect(TILECNT, 0);

    // whole plane in and back
    load_group(0);
    plane_base = int'(tap_file[group_start[0]][36:24]);
    apb_expect(PADDR, plane_base + 1024);
    apb_write(PADDR, plane_base);
    paddr_shadow = plane_base;
    check_group(0, 1);
    apb_expect(PADDR, plane_base + 1024);

    // address and bit rules
    apb_write(PADDR, 32'hFFFF_FFFF);
    apb_expect(PADDR, 32'h1FFF);
    apb_read(PDATA, value);
    if (value[31:24] != 0)
      fail($sformatf("PDATA reserved bits 0x%08x", value));
    apb_expect(PADDR, 0);
    apb_write(PADDR, 32'h0000_0123);
    apb_expect(12'h00B, 32'h123);
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_expect(CTRL, 0);
    apb_write(12'h020, 32'h1, 1'b1);
    apb(1'b0, 12'h020, 0);
    if (!apb_err)
      fail("read of unlisted address 0x020 not refused");
    apb(1'b0, 12'hFFC, 0);
    if (!apb_err)
      fail("read of unlisted address 0xFFC not refused");
    apb_write(12'h800, 32'h1, 1'b1);
    apb_write(STATUS, 32'h0, 1'b1);
    apb_write(VISCNT, 32'h1234, 1'b1);
    apb_write(RUNCNT, 32'h1234, 1'b1);
    apb_write(FILLCNT, 32'h1234, 1'b1);
    apb_write(TILECNT, 32'h1234, 1'b1);
    apb_expect(VISCNT, 0);
    apb_expect(TILECNT, 0);
    apb_expect(PADDR, 32'h123);
    apb_expect(CTRL, 0);

    // PDATA refused while enabled
    apb_write(CTRL, 1);
    apb_expect(STATUS, 32'h5);
    apb_write(PADDR, plane_base + 77);
    apb_write(PDATA, 32'h00AB_CDEF, 1'b1);
    apb_expect(PADDR, plane_base + 77);
    apb_expect(PDATA, tap_file[group_start[0] + 77][23:0]);
    paddr_shadow = plane_base + 78;

    // the whole plane through the gridding, with STATUS and the plane polled during its fills
    apb_write(PADDR, plane_base);
    poll_group = 0;
    poll_tap = 0;
    count_segment(0);
    send_segment(0);
    poll_start();
    wait_drained(60000);
    poll_stop();
    poll_group = -1;
    paddr_shadow = -1;
    if (!saw_fill)
      fail("STATUS never showed a fill running");

    // disable in mid-run
    count_segment(1);
    expect_segment(1);
    vis_feed(1, 0, 10);
    wait_accepted(1, 10);
    clk_cycles(20);
    apb_write(CTRL, 0);
    apb_expect(STATUS, 32'h4, 32'h5);
    apb_write(PADDR, plane_base + 5);
    apb_write(PDATA, 32'h0012_3456, 1'b1);
    apb_expect(PADDR, plane_base + 5);

    // enable again with the run still open, then disable for good
    apb_write(CTRL, 1);
    vis_feed(1, 10, 20);
    wait_accepted(1, 20);
    clk_cycles(20);
    apb_write(CTRL, 0);
    vis_feed(1, 20, seg_len[1]);
    wait_accepted(1, 30);
    clk_cycles(3000);
    apb_expect(STATUS, 32'h1, 32'h7);

    // the next run waits with exactly two words in the input stage
    if (vis_pos != seg_start[1] + 32)
      fail($sformatf("%0d words of the next run taken while dispatching was off", vis_pos - seg_start[1] - 30));
    apb_expect(VISCNT, vis_accepted);

    // the rest waits at the input; an accepted write of the same tap still empties the slots
    apb_read(FILLCNT, earlier);
    apb_write(PADDR, plane_base + 5);
    apb_write(PDATA, tap_file[group_start[0] + 5][23:0]);
    apb_expect(PADDR, plane_base + 6);
    paddr_shadow = plane_base + 6;
    apb_write(CTRL, 1);
    wait_drained(20000);
    apb_expect(FILLCNT, earlier + 1);

    // plane write right after a disable, racing a run of that plane
    refused = 0;
    accepted = 0;
    for (int k = 0; k < 16; k++) begin
      int segment;
      int entry;
      bit err;
      segment = 2 + k;
      entry = group_start[1 + k];
      if (!seg_alt[segment])
        fail($sformatf("segment %0d should carry two outcomes", segment));
      wait_idle(20);
      drain_mode = DRAIN_LOW;
      apb_write(PADDR, tap_file[entry][36:24]);
      apb_read(RUNCNT, earlier);
      fork
        apb_write(CTRL, 0);
        begin
          wait (apb_busy);
          repeat (2 * k) @(negedge clk);
          vis_feed(segment, 0, seg_len[segment]);
        end
      join
      apb(1'b1, PDATA, tap_file[entry][23:0]);
      err = apb_err;
      apb_read(RUNCNT, runs);
      if (runs == earlier) begin
        if (err)
          fail($sformatf("offset %0d: plane write refused with the run held at the input", 2 * k));
        exp_q.push_back(seg_rec[segment] + 1);
        accepted++;
      end else begin
        exp_q.push_back(seg_rec[segment]);
        if (err)
          refused++;
        else
          accepted++;
      end
      paddr_shadow = err ? int'(tap_file[entry][36:24]) : (int'(tap_file[entry][36:24]) + 1) % 8192;
      count_segment(segment);
      drain_mode = DRAIN_HIGH;
      apb_write(CTRL, 1);
      wait_drained(20000);
    end
    $display("plane write after disable: %0d refused, %0d accepted", refused, accepted);
    if (refused == 0 || accepted == 0)
      fail("the offset sweep did not reach both outcomes");

    apb_expect(STATUS, 32'h5);
    check_counters();
  endtask

  task automatic test_reset_clk();
    bit [31:0] value;
    watchdog_cycles = 200000;
    power_on(4.0 * PCLK_NS, 4);
    load_group(0);
    apb_write(CTRL, 1);
    send_segment(0);
    wait_accepted(0, seg_len[0] / 2);

    // Land the reset inside the drain of an odd-numbered subtile, so that the merge holds buffer 1 and a beat
    // count that the reset must clear.
    wait (tiles_drained % 2 == 1 && rec_open && beat_no >= 40);

    // rst_n alone while an APB read is under way, and reads that start during it
    fork
      apb(1'b0, VISCNT, 0);
      begin
        wait (apb_busy);
        repeat (2) @(negedge pclk);
        @(negedge clk);
        rst_n = 1'b0;
        vis_abort();
        repeat (150) @(posedge clk);

        // a word offered in the first cycle after the release
        forget_expected();
        vis_accepted = 0;
        words_sent = 0;
        pieces_sent = 0;
        tiles_sent = 0;
        count_segment(1);
        send_segment(1);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait (!rst_n);
        while (apb_busy)
          @(negedge pclk);
        while (!rst_n)
          apb(1'b0, CTRL, 0);
      end
    join
    report_meetings();
    if (met_count[MET_IN_FLIGHT] != 1 || met_count[MET_WAIT_REFUSED] == 0)
      fail("rst_n should have met one access in flight and refused at least one that waited");

    // first access after the release, then the reset values
    apb_expect(CTRL, 0);
    apb_expect(STATUS, 32'h1, 32'h7);
    apb_expect(RUNCNT, 0);
    apb_expect(FILLCNT, 0);
    apb_expect(TILECNT, 0);
    apb_expect(PADDR, 0);
    apb_read(VISCNT, value);
    if (value != vis_accepted || value > 2)
      fail($sformatf("VISCNT %0d after reset, %0d words taken", value, vis_accepted));

    // planes survive
    paddr_shadow = 0;
    check_group(0, 13);
    apb_write(CTRL, 1);
    wait_drained(40000);
    check_counters();
  endtask

  task automatic test_reset_apb();
    bit [31:0] value;
    watchdog_cycles = 200000;
    power_on(4.0 * PCLK_NS, 4);
    load_group(0);
    apb_write(CTRL, 1);
    count_segment(0);
    send_segment(0);
    wait_accepted(0, seg_len[0] * 2 / 5);

    // presetn alone, cutting off a poll in its access phase
    poll_start();
    wait (apb_psel && apb_penable);
    @(negedge pclk);
    presetn = 1'b0;
    poll_on = 1'b0;
    wait (!poll_busy);
    repeat (5) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_now = 1'b1;
    apb_expect(CTRL, 1);
    apb_write(PADDR, 32'h0ABC);
    apb_expect(PADDR, 32'h0ABC);
    apb_write(CTRL, 1);

    // presetn while apb_pready is high must take it low at once
    fork
      apb(1'b0, STATUS, 0);
      begin
        wait (apb_pready);
        #(PCLK_NS / 5.0);
        presetn = 1'b0;
        #(PCLK_NS / 100.0);
        if (apb_pready)
          fail("apb_pready still high after presetn fell");
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    apb_now = 1'b1;
    apb_expect(CTRL, 1);
    if (vis_pos >= vis_stop)
      fail("traffic ended before presetn was checked");

    // polls go on to the end
    poll_start();
    wait_drained(100000);
    poll_stop();
    check_counters();
  endtask

  // after a reset of the clk side: enable, send the probe subtile and check it
  task automatic probe_after_reset();
    forget_expected();
    vis_abort();
    apb_expect(CTRL, 0);
    apb_write(CTRL, 1);
    send_segment(1);
    wait_drained(20000);
  endtask

  task automatic test_reset_min();
    bit [31:0] value;
    bit [31:0] word;
    bit [31:0] previous;
    bit refused;
    bit cut;
    bit landed_ok;
    int met;
    realtime start;
    watchdog_cycles = 400000;

    // power-on at the minimum lengths, together
    power_on(RST_MIN_NS, 3);
    load_group(0);
    apb_write(CTRL, 1);

    // rst_n alone after traffic
    send_segment(0);
    wait_accepted(0, seg_len[0] / 2);
    pulse_rst(RST_MIN_NS);
    probe_after_reset();

    // presetn alone in mid-traffic; nothing is lost
    send_segment(0);
    wait_accepted(0, seg_len[0] / 3);
    poll_start();
    wait (apb_psel && apb_penable);
    poll_on = 1'b0;
    pulse_prst(3);
    wait (!poll_busy);
    apb_now = 1'b1;
    apb_expect(CTRL, 1);
    wait_drained(20000);
    send_segment(1);
    wait_drained(20000);

    // Both together in mid-traffic. The first access goes out at the release only if presetn rose last, since
    // rst_n rises off the pclk grid.
    send_segment(0);
    wait_accepted(0, seg_len[0] / 2);
    fork
      pulse_rst(RST_MIN_NS);
      pulse_prst(3);
    join
    apb_now = prst_rise_time >= rst_rise_time;
    probe_after_reset();

    // rst_n landing in each clk cycle from 60 ns before a PADDR write's setup phase to 54 ns after it
    met_count = '{0, 0, 0, 0, 0};
    for (int k = 0; k < 126; k++) begin
      word = 32'h100 + k;
      @(negedge pclk);
      fork
        begin
          repeat (5) @(negedge pclk);
          apb_write(PADDR, word);
          refused = apb_err;
          met = apb_met;
          start = apb_start_time;
        end
        begin
          repeat (k) @(posedge clk);
          pulse_rst(RST_MIN_NS);
        end
      join
      apb_expect(CTRL, 0);

      // A write that ended with pslverr, or was answered before the bridge saw the reset, leaves nothing after it.
      // One that waited out the reset lands, and one answered before rst_n fell is cleared.
      apb_read(PADDR, value);
      if (refused || met == MET_IN_FLIGHT)
        landed_ok = value == 0;
      else if (met == MET_WAIT_DONE)
        landed_ok = value == word;
      else if (met == MET_NONE)
        landed_ok = value == (rst_fall_time > start ? 0 : word);
      else
        landed_ok = value == 0 || value == word;
      if (!landed_ok)
        fail($sformatf("PADDR 0x%03x after a write of 0x%03x that met rst_n (case %0d, pslverr %0d)", value, word,
                       met, refused));
      previous = word + 32'h400;
      apb_write(PADDR, previous);
      apb_expect(PADDR, previous);
      if (k % 10 == 9)
        probe_after_reset();
    end
    report_meetings();
    if (met_count[MET_IN_FLIGHT] == 0 || met_count[MET_WAIT_DONE] == 0)
      fail("the rst_n sweep did not reach both an access in flight and one that waited");

    // presetn landing in each pclk cycle of a PADDR write, alone and then with rst_n
    apb_write(CTRL, 1);
    for (int k = 0; k < 10; k++) begin
      word = 32'h200 + k;
      fork
        begin
          apb_write(PADDR, word);
          cut = apb_cut;
        end
        begin
          wait (apb_busy);
          repeat (k % 6) @(posedge pclk);
          if (k >= 6)
            fork
              pulse_prst(3);
              pulse_rst(RST_MIN_NS);
            join
          else
            pulse_prst(3);
        end
      join
      apb_now = prst_rise_time >= rst_rise_time;

      // a write cut off by presetn alone may or may not land, and one cut off by both leaves nothing after rst_n
      apb_read(PADDR, value);
      if (k >= 6)
        landed_ok = value == 0;
      else if (cut)
        landed_ok = value == word || value == previous;
      else
        landed_ok = value == word;
      if (!landed_ok)
        fail($sformatf("PADDR 0x%03x after a write of 0x%03x met %s", value, word,
                       k >= 6 ? "both resets" : "presetn"));
      previous = word + 32'h400;
      apb_write(PADDR, previous);
      apb_expect(PADDR, previous);
      if (k >= 6) begin
        probe_after_reset();
      end else begin
        apb_expect(CTRL, 1);
        send_segment(1);
        wait_drained(20000);
      end
    end

    cut_writes();
  endtask

  // Writes cut by a minimum-length rst_n that falls at steps of a third of a clk period through the first two pclk
  // cycles of the access phase, so the first few ns after each pclk edge are hit. A cut write may act before the
  // reset, which clears CTRL and PADDR, but never after it. The PDATA write is refused because dispatching is on,
  // so neither its own tap nor plane 0 tap 0, where PADDR points after the reset, may change.
  localparam bit [23:0] KEPT_TAP = 24'hA53C96;

  task automatic cut_writes();
    bit [11:0] address;
    bit [31:0] word;
    bit [31:0] value;
    bit [31:0] target;
    bit [31:0] target_tap;
    string cut;
    realtime step;
    realtime offset;
    int steps;
    int in_flight_before;
    step = period_ns / 3.0;
    steps = int'($floor(2.0 * PCLK_NS / step));
    in_flight_before = met_count[MET_IN_FLIGHT];

    // known tap, loaded while disabled
    apb_write(CTRL, 0);
    wait_idle(20);
    apb_write(PADDR, 0);
    apb_write(PDATA, KEPT_TAP);

    for (int kind = 0; kind < 3; kind++)
      for (int n = 0; n < steps; n++) begin
        offset = 0.05 + step * n;
        case (kind)
          0: begin
            address = CTRL;
            word = 1;
            cut = "CTRL write of 1";
          end
          1: begin
            address = PADDR;
            word = 32'h155 + n;
            cut = $sformatf("PADDR write of 0x%03x", word);
          end
          default: begin
            target = 32'h0AA + n;
            apb_write(CTRL, 1);
            apb_write(PADDR, target);
            apb_read(PDATA, target_tap);
            apb_write(PADDR, target);
            address = PDATA;
            word = 32'h5A0000 + n;
            cut = $sformatf("refused PDATA write of 0x%06x at PADDR 0x%03x", word, target);
          end
        endcase
        cut = $sformatf("%s cut by rst_n %.2f ns into its access phase", cut, offset);

        // rst_n falls offset ns after the pclk edge that starts the access phase
        fork
          apb(1'b1, address, word);
          begin
            wait (apb_busy);
            #(PCLK_NS / 2.0 + offset);
            rst_n = 1'b0;
            #(RST_MIN_NS);
            rst_n = 1'b1;
          end
        join

        // The registers never refuse these CTRL and PADDR writes, so a pslverr can only come from the reset.
        if (kind < 2 && apb_err && !apb_excused())
          fail($sformatf("%s ended with pslverr %.1f ns after the fall, before the bridge can see the reset", cut,
                         apb_answer_time - rst_fall_time));
        if (kind == 2 && !apb_err)
          fail($sformatf("%s ended without pslverr", cut));

        // reset values, and the tap that PADDR points to after the reset
        apb_read(CTRL, value);
        if (value != 0)
          fail($sformatf("CTRL %0d after a %s", value, cut));
        apb_read(PADDR, value);
        if (value != 0)
          fail($sformatf("PADDR 0x%03x after a %s", value, cut));
        apb_write(PADDR, 0);
        apb_read(PDATA, value);
        if (value != KEPT_TAP)
          fail($sformatf("plane 0 tap 0 is 0x%06x, not 0x%06x, after a %s", value, KEPT_TAP, cut));
        if (kind == 2) begin
          apb_write(PADDR, target);
          apb_read(PDATA, value);
          if (value != target_tap)
            fail($sformatf("tap 0x%03x is 0x%06x, not 0x%06x, after a %s", target, value, target_tap, cut));
        end
      end
    paddr_shadow = -1;
    $display("%0d writes cut by rst_n at steps of %.3f ns, %0d of them in flight", 3 * steps, step,
             met_count[MET_IN_FLIGHT] - in_flight_before);
  endtask

  // Subtiles of 64 visibilities (16 runs of four), all on one w-plane, from a cold slice
  localparam int WARMUP = 320;
  localparam int WINDOW = 1024;

  task automatic test_workload();
    real rate;
    longint first;
    longint last;
    watchdog_cycles = 200000;
    power_on(4.0 * PCLK_NS, 4);
    load_group(0);
    apb_write(CTRL, 1);
    count_segment(0);
    vis_accepted = 0;
    send_segment(0);
    wait (vis_accepted >= WARMUP + WINDOW);
    first = accept_cycle[WARMUP];
    last = accept_cycle[WARMUP + WINDOW - 1];
    rate = 1000.0 * WINDOW / real'(last - first + 1);
    $display("FIGURE vis_per_kcycle %.2f", rate);
    if (rate < 111.11)
      fail($sformatf("%.2f visibilities per 1,000 cycles, below 111.11", rate));
    wait_drained(40000);
    check_counters();

    // from a cold slice on one plane every lane must have been filled once
    apb_expect(FILLCNT, 4);
  endtask

  // Short subtiles of runs of four on one plane, from a cold slice
  localparam int SUBTILE_WARMUP = 8;
  localparam int SUBTILE_WINDOW = 24;

  task automatic test_subtile(input bit required);
    real rate;
    int size;
    longint first;
    longint last;
    watchdog_cycles = 200000;
    size = seg_tiles[0] > 0 ? seg_len[0] / seg_tiles[0] : 0;
    if (size == 0 || size * seg_tiles[0] != seg_len[0] || seg_tiles[0] <= SUBTILE_WARMUP + SUBTILE_WINDOW) begin
      fail($sformatf("%0d words in %0d subtiles do not make equal subtiles past the window", seg_len[0],
                     seg_tiles[0]));
      return;
    end
    power_on(4.0 * PCLK_NS, 4);
    load_group(0);
    apb_write(CTRL, 1);
    count_segment(0);
    vis_accepted = 0;
    send_segment(0);

    // The link is taken in bursts of one subtile, so the window runs from the first word of one subtile to the
    // first word of another, over an even count of subtiles (whole rounds of the two grid buffers).
    wait (vis_accepted > (SUBTILE_WARMUP + SUBTILE_WINDOW) * size);
    first = accept_cycle[SUBTILE_WARMUP * size];
    last = accept_cycle[(SUBTILE_WARMUP + SUBTILE_WINDOW) * size];
    rate = 1000.0 * SUBTILE_WINDOW * size / real'(last - first);
    $display("FIGURE vis_per_kcycle %.2f", rate);
    $display("%0d visibilities per subtile, %0d cycles per two subtiles", size,
             (last - first) * 2 / SUBTILE_WINDOW);
    if (required && rate < 111.11)
      fail($sformatf("%.2f visibilities per 1,000 cycles, below 111.11", rate));
    wait_drained(40000);
    check_counters();
    apb_expect(FILLCNT, 4);
  endtask

  // Main

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      clk_low_ns = period_ns - clk_high_ns;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    load_case(test_name);
    case (test_name)
      "directed":
        test_directed();
      "random":
        test_random();
      "backpressure":
        test_backpressure();
      "apb":
        test_apb();
      "reset_clk":
        test_reset_clk();
      "reset_apb":
        test_reset_apb();
      "reset_min":
        test_reset_min();
      "workload":
        test_workload();
      "subtile_40":
        test_subtile(1'b1);
      "subtile_36":
        test_subtile(1'b0);
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    clk_cycles(200);
    if (drain_valid)
      fail("drain_valid high with nothing left to drain");
    $display("%s: %0d subtiles and %0d beats checked, %0d words accepted, %0d cycles",
             test_name, tiles_drained, beats_total, vis_accepted, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule

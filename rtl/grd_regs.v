// Register file. It takes each APB access from the bridge over a four-phase handshake, completes it in the clk
// domain and raises the acknowledge with the read data and error held until the request drops. Tap accesses go
// to the plane store, and a tap write is accepted only while the slice is disabled and idle.
module grd_regs (
  input             clk,
  input             rst_n,

  input             request,
  input      [9:0]  request_address,
  input             request_write,
  input      [23:0] request_data,
  output reg        acknowledge,
  output reg [31:0] response_data,
  output reg        response_error,

  input             slice_idle,
  input             fill_running,
  input             dispatching,
  input             word_accepted,
  input             piece_started,
  input             fill_started,
  input             tile_drained,
  output reg        ctrl_enable,
  output reg        plane_written,
  output reg [2:0]  plane_written_index,

  output            access_request,
  output reg        access_write,
  output reg [12:0] access_tap,
  output     [23:0] access_data,
  input             access_done,
  input      [23:0] access_read_data
);

  localparam REG_CTRL = 3'd0;
  localparam REG_STATUS = 3'd1;
  localparam REG_PADDR = 3'd2;
  localparam REG_PDATA = 3'd3;
  localparam REG_VISCNT = 3'd4;
  localparam REG_RUNCNT = 3'd5;
  localparam REG_FILLCNT = 3'd6;
  localparam REG_TILECNT = 3'd7;

  localparam STATE_WAIT = 2'd0;
  localparam STATE_PLANE = 2'd1;
  localparam STATE_HOLD = 2'd2;

  // Request synchronizer
  wire request_seen;

  grd_sync2 u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // A request that was already high when reset ended is ignored until it has gone low once
  reg armed;

  always @(posedge clk)
    if (!rst_n)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;

  // Counters
  reg [31:0] vis_count;
  reg [31:0] run_count;
  reg [31:0] fill_count;
  reg [31:0] tile_count;

  always @(posedge clk)
    if (!rst_n) begin
      vis_count <= 32'd0;
      run_count <= 32'd0;
      fill_count <= 32'd0;
      tile_count <= 32'd0;
    end else begin
      if (word_accepted)
        vis_count <= vis_count + 32'd1;
      if (piece_started)
        run_count <= run_count + 32'd1;
      if (fill_started)
        fill_count <= fill_count + 32'd1;
      if (tile_drained)
        tile_count <= tile_count + 32'd1;
    end

  // Decode
  reg  [1:0] state;
  wire [2:0] index = request_address[2:0];
  wire       listed = request_address[9:3] == 7'd0;
  wire       read_only = index == REG_STATUS || index[2];
  wire       tap_access = index == REG_PDATA;
  wire       tap_refused = request_write && (ctrl_enable || !slice_idle);
  wire       error = !listed || (request_write && read_only) || (tap_access && tap_refused);

  wire begin_access = state == STATE_WAIT && armed && request_seen;
  wire begin_plane = begin_access && !error && tap_access;
  wire finish_plane = state == STATE_PLANE && access_done;
  wire finish = (begin_access && !begin_plane) || finish_plane;
  wire apply_write = begin_access && !error && request_write;

  reg [31:0] read_value;

  always @(*)
    case (index)
      REG_CTRL:    read_value = {31'd0, ctrl_enable};
      REG_STATUS:  read_value = {29'd0, dispatching, fill_running, slice_idle};
      REG_PADDR:   read_value = {19'd0, access_tap};
      REG_VISCNT:  read_value = vis_count;
      REG_RUNCNT:  read_value = run_count;
      REG_FILLCNT: read_value = fill_count;
      REG_TILECNT: read_value = tile_count;
      default:     read_value = 32'd0;
    endcase

  // Access sequence
  always @(posedge clk)
    if (!rst_n) begin
      state <= STATE_WAIT;
      acknowledge <= 1'b0;
    end else if (finish) begin
      state <= request_seen ? STATE_HOLD : STATE_WAIT;
      acknowledge <= request_seen;
    end else if (begin_plane) begin
      state <= STATE_PLANE;
    end else if (state == STATE_HOLD && !request_seen) begin
      state <= STATE_WAIT;
      acknowledge <= 1'b0;
    end

  // The write flag is kept here so that a new request cannot turn a tap read into a write
  always @(posedge clk)
    if (begin_plane)
      access_write <= request_write;

  assign access_request = state == STATE_PLANE;
  assign access_data = request_data;

  // Response
  always @(posedge clk)
    if (finish_plane) begin
      response_data <= access_write ? 32'd0 : {8'd0, access_read_data};
      response_error <= 1'b0;
    end else if (finish) begin
      response_data <= (error || request_write) ? 32'd0 : read_value;
      response_error <= error;
    end

  // Control registers
  always @(posedge clk)
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      access_tap <= 13'd0;
      plane_written <= 1'b0;
    end else begin
      plane_written <= finish_plane && access_write;
      if (apply_write && index == REG_CTRL)
        ctrl_enable <= request_data[0];
      if (apply_write && index == REG_PADDR)
        access_tap <= request_data[12:0];
      else if (finish_plane)
        access_tap <= access_tap + 13'd1;
    end

  always @(posedge clk)
    if (finish_plane)
      plane_written_index <= access_tap[12:10];

endmodule

// Bin control with the fill and read sides, the record counts and the ready flops.
module zpe_bins
  import zpe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ready_rst,

  // PRIMITIVE PORT
  input  logic                 prim_valid,
  input  logic                 prim_end,
  input  logic                 prim_marker,
  output logic                 prim_ready,
  output logic                 prim_accept,
  output logic                 fill_bin,
  output logic [8:0]           fill_index,
  output logic                 fill_store,
  output logic                 fill_close,
  output logic                 fill_records,
  output logic [1:0]           bind_enable,
  output logic                 overflow,

  // LANDING
  input  logic                 land_valid,
  input  logic                 land_close,
  input  logic                 land_records,
  input  logic                 land_bin,

  // REQUEST PORT
  input  logic                 quad_valid,
  input  logic                 quad_last,
  input  logic                 credit_ok,
  output logic                 quad_ready,
  output logic                 quad_accept,
  output logic                 read_bin,
  input  logic                 release_valid,
  input  logic                 release_bin,
  output logic [1:0][9:0]      bin_count,
  output logic [1:0][1:0]      bin_state,

  // CONFIGURATION
  input  logic                 apply,
  output logic                 beat
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  localparam int DRAIN_W = 5;
  localparam logic [DRAIN_W-1:0] DRAIN_CYCLES = DRAIN_W'(LATENCY - 1);

  // STATE

  logic [1:0][1:0]     state_d;
  logic [1:0]          sealed;                // closed with records, closing write not landed
  logic [1:0]          sealed_d;
  logic [1:0][9:0]     count_d;
  logic                fill_bin_d;
  logic                fill_open;             // the fill bin has taken a record or marker since it was last closed
  logic                fill_open_d;
  logic                read_bin_d;
  logic                beat_pending;
  logic                beat_pending_d;
  logic [DRAIN_W-1:0]  drain;
  logic [DRAIN_W-1:0]  drain_d;
  logic                drained;               // drain is zero
  logic                drained_d;

  // Configuration identity, where every commit counts as a new configuration
  logic [1:0]          bin_tiles;             // bin configuration equals the tiles'
  logic [1:0]          bin_tiles_d;
  logic [1:0]          bin_applied;           // bin configuration equals the applied one
  logic [1:0]          bin_applied_d;
  logic                tiles_applied;
  logic                tiles_applied_d;
  logic                bins_equal;
  logic                bins_equal_d;

  logic                prim_ready_d;
  logic                quad_ready_d;

  // FILL SIDE

  logic [9:0] fill_count;
  logic [9:0] fill_count_next;
  logic       fill_bind;

  assign prim_accept = prim_valid & prim_ready;
  assign fill_bind = prim_accept & !fill_open;
  assign fill_count = fill_open ? bin_count[fill_bin] : 10'd0;
  assign fill_count_next = fill_count + 10'd1;
  assign fill_index = fill_count[8:0];
  assign fill_store = !prim_marker & !fill_count[9];
  assign fill_close = prim_end | prim_marker;
  assign fill_records = (fill_count != 10'd0) | fill_store;
  assign overflow = prim_accept & !prim_marker & fill_count[9];
  assign bind_enable[0] = fill_bind & !fill_bin;
  assign bind_enable[1] = fill_bind & fill_bin;

  // READ SIDE

  assign quad_accept = quad_valid & quad_ready;
  assign beat = beat_pending & drained;

  // LANDING AND RELEASE

  // Kept apart from the fill side, which never touches the bins changed here, so the ready flops
  // can take these results without waiting for the port bits. A bin that starts reading was full
  // and is no concern of the fill side either.
  logic [1:0][1:0] state_landed;
  logic [1:0]      sealed_landed;
  logic            read_moves;
  logic [1:0]      read_start;

  // The read side moves on when the last request is accepted, and that bin is released one cycle later
  assign read_moves = quad_accept & quad_last;

  // Both bins are decoded ahead, so the port bits only choose
  logic stay_start;
  logic move_start;

  assign stay_start = bin_state[read_bin] == FULL;
  assign move_start = bin_state[!read_bin] == FULL;
  assign read_start[0] = read_moves ? move_start & read_bin : stay_start & !read_bin;
  assign read_start[1] = read_moves ? move_start & !read_bin : stay_start & read_bin;
  assign beat_pending_d = !rst & (beat_pending & !beat | (read_moves ? move_start & !bin_tiles[!read_bin] : stay_start & !bin_tiles[read_bin]));

  always_comb begin
    state_landed = bin_state;
    sealed_landed = sealed;
    read_bin_d = read_bin;

    // A bin closed empty keeps filling if it has taken a new record meanwhile
    if (land_valid & land_close) begin
      if (land_records) begin
        state_landed[land_bin] = FULL;
        sealed_landed[land_bin] = 1'b0;
      end else if ((bin_state[land_bin] == FILLING) & !sealed[land_bin] & !(fill_open & (fill_bin == land_bin))) begin
        state_landed[land_bin] = EMPTY;
      end
    end

    if (release_valid) begin
      state_landed[release_bin] = EMPTY;
    end
    if (read_moves) begin
      read_bin_d = !read_bin;
    end

    if (rst) begin
      read_bin_d = 1'b0;
    end
  end

  // NEXT STATE

  always_comb begin
    state_d = state_landed;
    sealed_d = sealed_landed;
    count_d = bin_count;
    fill_bin_d = fill_bin;
    fill_open_d = fill_open;
    drain_d = drain;
    bin_tiles_d = bin_tiles;
    bin_applied_d = bin_applied & {2{!apply}};
    tiles_applied_d = tiles_applied & !apply;
    bins_equal_d = bins_equal;

    // Drain and beat
    if (quad_accept) begin
      drain_d = DRAIN_CYCLES;
    end else if (!drained) begin
      drain_d = drain - 1'b1;
    end
    drained_d = !quad_accept & (drain <= DRAIN_W'(1));

    if (beat) begin
      bin_tiles_d[read_bin] = 1'b1;
      bin_tiles_d[!read_bin] = bins_equal;
      tiles_applied_d = bin_applied[read_bin] & !apply;
    end

    // Oldest full bin
    for (int b = 0; b < 2; b++) begin
      if (read_start[b]) begin
        state_d[b] = READING;
      end
    end

    // Record or marker
    if (prim_accept) begin
      count_d[fill_bin] = fill_store ? fill_count_next : fill_count;
      fill_open_d = !fill_close;
      if (fill_close & fill_records) begin
        sealed_d[fill_bin] = 1'b1;
        fill_bin_d = !fill_bin;
      end
    end

    // First record or marker of a bin
    if (fill_bind) begin
      state_d[fill_bin] = FILLING;
      bin_applied_d[fill_bin] = !apply;
      bin_tiles_d[fill_bin] = beat ? bin_applied[read_bin] : tiles_applied;
      bins_equal_d = bin_applied[!fill_bin];
    end

    if (rst) begin
      state_d = {EMPTY, EMPTY};
      sealed_d = '0;
      count_d = '0;
      fill_bin_d = 1'b0;
      fill_open_d = 1'b0;
      drain_d = '0;
      drained_d = 1'b1;
      bin_tiles_d = '0;
      bin_applied_d = '0;
      tiles_applied_d = 1'b0;
      bins_equal_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    bin_state <= state_d;
    sealed <= sealed_d;
    bin_count <= count_d;
    fill_bin <= fill_bin_d;
    fill_open <= fill_open_d;
    read_bin <= read_bin_d;
    beat_pending <= beat_pending_d;
    drain <= drain_d;
    drained <= drained_d;
    bin_tiles <= bin_tiles_d;
    bin_applied <= bin_applied_d;
    tiles_applied <= tiles_applied_d;
    bins_equal <= bins_equal_d;
  end

  // READY FLOPS

  // Both readies are formed from the state after this edge, with the port bits entering last.
  // A record that does not close its bin leaves the fill bin open.
  logic fill_ok;
  logic other_ok;
  logic fill_moves;

  assign fill_ok = (state_landed[fill_bin] == EMPTY) | (state_landed[fill_bin] == FILLING) & !sealed_landed[fill_bin];
  assign other_ok = (state_landed[!fill_bin] == EMPTY) | (state_landed[!fill_bin] == FILLING) & !sealed_landed[!fill_bin];
  assign fill_moves = prim_accept & fill_close & fill_records;

  assign prim_ready_d = rst | (fill_moves ? other_ok : prim_accept | fill_ok);

  // After the last request of a bin the next full bin is taken at once, unless it needs a beat
  logic stay_ok;
  logic move_ok;

  assign stay_ok = (bin_state[read_bin] == READING) & (!beat_pending | beat) | (bin_state[read_bin] == FULL) & bin_tiles[read_bin];
  assign move_ok = (bin_state[!read_bin] == FULL) & bin_tiles[!read_bin];
  assign quad_ready_d = !rst & credit_ok & (read_moves ? move_ok : stay_ok);

  always_ff @(posedge clk) begin
    if (ready_rst) begin
      prim_ready <= 1'b0;
      quad_ready <= 1'b0;
    end else begin
      prim_ready <= prim_ready_d;
      quad_ready <= quad_ready_d;
    end
  end

endmodule

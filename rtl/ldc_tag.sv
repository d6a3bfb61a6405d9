// Tile tags, in-order pair issue with replay, victim choice and lookahead probes.
module ldc_tag
  import ldc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   invalidate,

  input  logic                   pair_valid,
  input  pair_request_t          pair,
  output logic                   pair_hold,

  input  logic                   probe_valid,
  input  logic [TILE_X_BITS-1:0] probe_tile_x,
  input  logic [TILE_Y_BITS-1:0] probe_tile_y,
  input  logic [5:0]             probe_line,
  output logic                   probe_ready,
  input  logic [5:0]             raster_line,   // low bits of the raster's line index

  input  logic                   stream_hold,
  input  logic [7:0]             bank_reserved,

  output logic [7:0]             read_request,
  output logic [7:0][7:0]        read_index,

  output logic                   pass_valid,
  output logic [1:0]             pass_lanes,
  output logic                   pass_last,
  output logic [1:0][3:0][4:0]   pass_select,
  output logic [1:0][37:0]       pass_side,
  output pair_marks_t            pass_marks,

  output logic                   demand_push,
  output logic                   prefetch_push,
  output logic [5:0]             alloc_slot,
  output logic [TILE_X_BITS-1:0] alloc_tile_x,
  output logic [TILE_Y_BITS-1:0] alloc_tile_y,
  input  logic                   demand_full,
  input  logic                   prefetch_full,
  input  logic                   tile_done,
  input  logic [5:0]             tile_done_slot,

  output logic                   busy
);

  localparam int ENTRIES    = TAG_ENTRIES;
  localparam int SLOT_BITS  = $clog2(ENTRIES);
  localparam int DEPTH      = 6;    // replay queue, one pair for each hit-path stage
  localparam int PTR_BITS   = 3;
  localparam int WAIT_LIMIT = 15;
  localparam int LINE_BITS  = 6;
  localparam int PROBE_REACH  = 9;  // lines below its sample that a probe covers
  localparam int DEMAND_REACH = 1;

  localparam logic [PTR_BITS-1:0] PTR_LAST = PTR_BITS'(DEPTH - 1);
  localparam logic [PTR_BITS:0]   HOLD_AT  = (PTR_BITS + 1)'(DEPTH - 1);

  typedef logic [TILE_X_BITS-1:0] tile_x_t;
  typedef logic [TILE_Y_BITS-1:0] tile_y_t;

  function automatic logic [PTR_BITS-1:0] next_pointer(input logic [PTR_BITS-1:0] pointer);
    return (pointer == PTR_LAST) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic passed(input logic [LINE_BITS-1:0] line, input logic [LINE_BITS-1:0] now);
    logic [LINE_BITS-1:0] difference;
    difference = line - now;
    return difference[LINE_BITS-1];
  endfunction

  // TAG ENTRIES
  // The coordinates are packed, so that synthesis keeps one named register
  // per entry. As unpacked arrays they were inferred as memories and merged
  // into two rows of 32 entries, whose register names did not match the RTL.
  tile_x_t [ENTRIES-1:0] tag_x;
  tile_y_t [ENTRIES-1:0] tag_y;
  logic [ENTRIES-1:0] tag_valid;        // tile data in the banks
  logic [ENTRIES-1:0] tag_pending;      // allocated, fill not complete
  logic [ENTRIES-1:0] tag_recent;       // used since the last aging
  logic [ENTRIES-1:0] tag_dead;         // the raster has passed tag_line
  logic [ENTRIES-1:0] tag_allocated;
  logic [ENTRIES-1:0][LINE_BITS-1:0] tag_line;   // last output line known to need the tile

  assign tag_allocated = tag_valid | tag_pending;

  // INPUT DECODE
  // A pass looks up a window of 2 x 2 tiles. A pair is split into a lane 0
  // pass and a lane 1 pass when its lanes need two quads of one bank, or when
  // together they do not fit one window.
  lane_request_t    in_lane [2];
  logic [1:0][11:0] in_x1;
  logic [1:0][11:0] in_y1;
  logic             in_conflict;
  logic             in_fit_x;
  logic             in_fit_y;
  logic             in_split;
  logic [3:0]       in_offset;      // lane 0 right, lane 1 right, lane 0 below, lane 1 below

  assign in_lane[0] = pair.lane0;
  assign in_lane[1] = pair.lane1;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      in_x1[lane] = in_lane[lane].x0 + 12'(in_lane[lane].x_step);
      in_y1[lane] = in_lane[lane].y0 + 12'(in_lane[lane].y_step);
    end
  end

  always_comb begin
    logic [1:0][11:0] x_zero;
    logic [1:0][11:0] y_zero;
    logic [1:0][11:0] x_one;
    logic [1:0][11:0] y_one;
    logic             low_x;
    logic             high_x;
    logic             low_y;
    logic             high_y;
    x_zero      = {in_x1[0], in_lane[0].x0};
    y_zero      = {in_y1[0], in_lane[0].y0};
    x_one       = {in_x1[1], in_lane[1].x0};
    y_one       = {in_y1[1], in_lane[1].y0};
    in_conflict = 1'b0;
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        low_x  = (x_zero[a][2:1] == x_one[b][2:1]);
        high_x = (x_zero[a][11:3] == x_one[b][11:3]);
        for (int c = 0; c < 2; c++) begin
          for (int d = 0; d < 2; d++) begin
            low_y       = (y_zero[c][1] == y_one[d][1]);
            high_y      = (y_zero[c][11:2] == y_one[d][11:2]);
            in_conflict = in_conflict | (low_x & low_y & ~(high_x & high_y));
          end
        end
      end
    end
  end

  always_comb begin
    tile_x_t first_x [2];
    tile_x_t last_x [2];
    tile_y_t first_y [2];
    tile_y_t last_y [2];
    for (int lane = 0; lane < 2; lane++) begin
      first_x[lane] = in_lane[lane].x0[11:4];
      last_x[lane]  = in_x1[lane][11:4];
      first_y[lane] = in_lane[lane].y0[11:3];
      last_y[lane]  = in_y1[lane][11:3];
    end
    in_fit_x = (first_x[0] == first_x[1])
             | ((first_x[1] == first_x[0] + 1'b1) & (last_x[1] == first_x[1]))
             | ((first_x[0] == first_x[1] + 1'b1) & (last_x[0] == first_x[0]));
    in_fit_y = (first_y[0] == first_y[1])
             | ((first_y[1] == first_y[0] + 1'b1) & (last_y[1] == first_y[1]))
             | ((first_y[0] == first_y[1] + 1'b1) & (last_y[0] == first_y[0]));
    in_split  = in_conflict | ~in_fit_x | ~in_fit_y;
    in_offset = {first_y[1] == first_y[0] + 1'b1, first_y[0] == first_y[1] + 1'b1,
                 first_x[1] == first_x[0] + 1'b1, first_x[0] == first_x[1] + 1'b1};
  end

  // REPLAY QUEUE
  // Every pair stays here from arrival until its last pass hits in stage 1.
  // A miss rewinds the issue pointer to the oldest pair, so the missing pair
  // and every younger one are issued again in order.
  pair_request_t       entry_pair  [DEPTH];
  logic                entry_split [DEPTH];
  logic [3:0]          entry_offset [DEPTH];
  logic [PTR_BITS-1:0] write_pointer;
  logic [PTR_BITS-1:0] issue_pointer;
  logic [PTR_BITS-1:0] commit_pointer;
  logic                issue_half;       // lane 1 pass of a split pair is next
  logic                commit_half;
  logic [PTR_BITS:0]   stored;
  logic [PTR_BITS:0]   unissued;
  logic [PTR_BITS:0]   stored_next;
  logic                pair_write;

  assign pair_write = pair_valid & ~rst;

  always_ff @(posedge clk) begin
    if (pair_write) begin
      entry_pair[write_pointer]  <= pair;
      entry_split[write_pointer]  <= in_split;
      entry_offset[write_pointer] <= in_offset;
    end
  end

  // ISSUE
  // The window origin, each corner's lookup and each corner's bank are formed
  // here from the stored pair.
  lane_request_t   issue_lane [2];
  pair_marks_t     issue_marks;
  logic            issue_split;
  logic [1:0]      issue_lanes;
  logic            issue_last;
  logic            lane0_right;       // lane 0 starts one tile right of lane 1
  logic            lane0_below;
  logic            lane1_right;
  logic            lane1_below;
  logic            origin_lane_x;     // lane whose first tile is the window origin
  logic            origin_lane_y;
  tile_x_t         issue_x;
  tile_y_t         issue_y;
  logic [1:0][3:0][1:0] issue_lookup;
  logic [1:0][1:0][3:0] issue_low_x;  // x[3:0] of the left and right column
  logic [1:0][1:0][2:0] issue_low_y;  // y[2:0] of the top and bottom row
  logic [7:0]      issue_banks;
  logic            issue;
  logic            replay_wait;
  logic            squash;
  logic            commit;

  assign issue_lane[0] = entry_pair[issue_pointer].lane0;
  assign issue_lane[1] = entry_pair[issue_pointer].lane1;
  assign issue_marks   = entry_pair[issue_pointer].marks;
  assign issue_split   = entry_split[issue_pointer];
  assign issue_lanes   = issue_split ? (issue_half ? 2'b10 : 2'b01) : 2'b11;
  assign issue_last    = ~issue_split | issue_half;

  assign lane0_right = entry_offset[issue_pointer][0];
  assign lane1_right = entry_offset[issue_pointer][1];
  assign lane0_below = entry_offset[issue_pointer][2];
  assign lane1_below = entry_offset[issue_pointer][3];

  assign origin_lane_x = ~issue_lanes[0] | (issue_lanes[1] & lane0_right);
  assign origin_lane_y = ~issue_lanes[0] | (issue_lanes[1] & lane0_below);
  assign issue_x       = origin_lane_x ? issue_lane[1].x0[11:4] : issue_lane[0].x0[11:4];
  assign issue_y       = origin_lane_y ? issue_lane[1].y0[11:3] : issue_lane[0].y0[11:3];

  always_comb begin
    logic [1:0] right;
    logic [1:0] below;
    logic       step_x;
    logic       step_y;
    right = {lane1_right, lane0_right} & {2{&issue_lanes}};
    below = {lane1_below, lane0_below} & {2{&issue_lanes}};
    for (int lane = 0; lane < 2; lane++) begin
      issue_low_x[lane][0] = issue_lane[lane].x0[3:0];
      issue_low_x[lane][1] = issue_lane[lane].x0[3:0] + 4'(issue_lane[lane].x_step);
      issue_low_y[lane][0] = issue_lane[lane].y0[2:0];
      issue_low_y[lane][1] = issue_lane[lane].y0[2:0] + 3'(issue_lane[lane].y_step);
      step_x = issue_lane[lane].x_step & (issue_lane[lane].x0[3:0] == 4'hF);
      step_y = issue_lane[lane].y_step & (issue_lane[lane].y0[2:0] == 3'h7);
      for (int corner = 0; corner < 4; corner++) begin
        issue_lookup[lane][corner][0] = right[lane] | ((corner % 2 == 1) & step_x);
        issue_lookup[lane][corner][1] = below[lane] | ((corner / 2 == 1) & step_y);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      issue_banks[bank] = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int corner = 0; corner < 4; corner++) begin
          if (issue_lanes[lane] && {issue_low_y[lane][corner/2][1], issue_low_x[lane][corner%2][2:1]} == 3'(bank)) begin
            issue_banks[bank] = 1'b1;
          end
        end
      end
    end
  end

  assign issue = (unissued != '0) & ~stream_hold & ~replay_wait & ~squash & ~(|(issue_banks & bank_reserved));

  // STAGE 0, TAG COMPARE
  logic                 s0_valid;
  logic [1:0]           s0_lanes;
  logic                 s0_last;
  tile_x_t              s0_x;
  tile_x_t              s0_x1;
  tile_y_t              s0_y;
  tile_y_t              s0_y1;
  logic [1:0][3:0][1:0] s0_lookup;
  logic [1:0][1:0][3:0] s0_low_x;
  logic [1:0][1:0][2:0] s0_low_y;
  logic [1:0][37:0]     s0_side;
  pair_marks_t          s0_marks;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
    end
  end

  // Stage registers load every cycle, because the queue head is stable while
  // nothing is issued.
  always_ff @(posedge clk) begin
    s0_lanes     <= issue_lanes;
    s0_last      <= issue_last;
    s0_x         <= issue_x;
    s0_x1        <= issue_x + 1'b1;
    s0_y         <= issue_y;
    s0_y1        <= issue_y + 1'b1;
    s0_lookup    <= issue_lookup;
    s0_low_x     <= issue_low_x;
    s0_low_y     <= issue_low_y;
    s0_side[0]   <= issue_lane[0][37:0];
    s0_side[1]   <= issue_lane[1][37:0];
    s0_marks     <= issue_marks;
  end

  // Lookup {dy, dx} is the tile (s0_x + dx, s0_y + dy).
  logic [3:0][ENTRIES-1:0]   lookup_match;
  logic [3:0]                lookup_found;
  logic [3:0]                lookup_ready;
  logic [3:0][SLOT_BITS-1:0] lookup_slot;
  logic [3:0]                s0_needed;
  logic [ENTRIES-1:0]        s0_refs;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    logic equal_x0;
    logic equal_x1;
    logic equal_y0;
    logic equal_y1;

    assign equal_x0 = (tag_x[entry] == s0_x);
    assign equal_x1 = (tag_x[entry] == s0_x1);
    assign equal_y0 = (tag_y[entry] == s0_y);
    assign equal_y1 = (tag_y[entry] == s0_y1);

    assign lookup_match[0][entry] = tag_allocated[entry] & equal_x0 & equal_y0;
    assign lookup_match[1][entry] = tag_allocated[entry] & equal_x1 & equal_y0;
    assign lookup_match[2][entry] = tag_allocated[entry] & equal_x0 & equal_y1;
    assign lookup_match[3][entry] = tag_allocated[entry] & equal_x1 & equal_y1;
  end

  always_comb begin
    for (int lookup = 0; lookup < 4; lookup++) begin
      s0_needed[lookup] = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int corner = 0; corner < 4; corner++) begin
          if (s0_lanes[lane] && s0_lookup[lane][corner] == 2'(lookup)) begin
            s0_needed[lookup] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    s0_refs = '0;
    for (int lookup = 0; lookup < 4; lookup++) begin
      lookup_found[lookup] = |lookup_match[lookup];
      lookup_ready[lookup] = |(lookup_match[lookup] & tag_valid);
      lookup_slot[lookup]  = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (lookup_match[lookup][entry]) begin
          lookup_slot[lookup] = lookup_slot[lookup] | SLOT_BITS'(entry);
        end
      end
      if (s0_needed[lookup]) begin
        s0_refs = s0_refs | lookup_match[lookup];
      end
    end
  end

  // STAGE 1, HIT CHECK AND ARBITRATION
  logic                      s1_valid;
  logic [1:0]                s1_lanes;
  logic                      s1_last;
  tile_x_t                   s1_x;
  tile_x_t                   s1_x1;
  tile_y_t                   s1_y;
  tile_y_t                   s1_y1;
  logic [1:0][3:0][1:0]      s1_lookup;
  logic [1:0][1:0][3:0]      s1_low_x;
  logic [1:0][1:0][2:0]      s1_low_y;
  logic [1:0][37:0]          s1_side;
  pair_marks_t               s1_marks;
  logic [3:0]                s1_needed;
  logic [3:0]                s1_found;
  logic [3:0]                s1_ready;
  logic [3:0][SLOT_BITS-1:0] s1_slot;
  logic [ENTRIES-1:0]        s1_refs;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    s1_lanes  <= s0_lanes;
    s1_last   <= s0_last;
    s1_x      <= s0_x;
    s1_x1     <= s0_x1;
    s1_y      <= s0_y;
    s1_y1     <= s0_y1;
    s1_lookup <= s0_lookup;
    s1_low_x  <= s0_low_x;
    s1_low_y  <= s0_low_y;
    s1_side   <= s0_side;
    s1_marks  <= s0_marks;
    s1_needed <= s0_needed;
    s1_found  <= lookup_found;
    s1_ready  <= lookup_ready;
    s1_slot   <= lookup_slot;
    s1_refs   <= s0_refs;
  end

  logic       s1_hit;
  logic [3:0] s1_absent;
  logic       any_absent;
  logic [1:0] absent_lookup;
  tile_x_t    miss_tile_x;
  tile_y_t    miss_tile_y;

  assign s1_hit     = &(~s1_needed | s1_ready);
  assign commit     = s1_valid & s1_hit;
  assign squash     = s1_valid & ~s1_hit;
  assign s1_absent  = s1_needed & ~s1_found;
  assign any_absent = |s1_absent;

  always_comb begin
    absent_lookup = 2'd0;
    for (int lookup = 3; lookup >= 0; lookup--) begin
      if (s1_absent[lookup]) begin
        absent_lookup = 2'(lookup);
      end
    end
  end

  assign miss_tile_x = absent_lookup[0] ? s1_x1 : s1_x;
  assign miss_tile_y = absent_lookup[1] ? s1_y1 : s1_y;

  // Bank reads of the pass. Lanes that share a bank share its quad, so the
  // index is the OR of their contributions.
  logic [1:0][3:0][2:0] corner_bank;
  logic [1:0][3:0][7:0] corner_index;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int corner = 0; corner < 4; corner++) begin
        corner_bank[lane][corner]  = {s1_low_y[lane][corner/2][1], s1_low_x[lane][corner%2][2:1]};
        corner_index[lane][corner] = {6'(s1_slot[s1_lookup[lane][corner]]), s1_low_x[lane][corner%2][3], s1_low_y[lane][corner/2][2]};
        pass_select[lane][corner]  = {corner_bank[lane][corner], s1_low_y[lane][corner/2][0], s1_low_x[lane][corner%2][0]};
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_request[bank] = 1'b0;
      read_index[bank]   = '0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int corner = 0; corner < 4; corner++) begin
          if (s1_lanes[lane] && corner_bank[lane][corner] == 3'(bank)) begin
            read_request[bank] = commit;
            read_index[bank]   = read_index[bank] | corner_index[lane][corner];
          end
        end
      end
    end
  end

  assign pass_valid = commit;
  assign pass_lanes = s1_lanes;
  assign pass_last  = s1_last;
  assign pass_side  = s1_side;
  assign pass_marks = s1_marks;

  // QUEUE POINTERS
  assign stored_next = stored + (PTR_BITS + 1)'(pair_write) - (PTR_BITS + 1)'(commit & s1_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer  <= '0;
      issue_pointer  <= '0;
      commit_pointer <= '0;
      issue_half     <= 1'b0;
      commit_half    <= 1'b0;
      stored         <= '0;
      unissued       <= '0;
      pair_hold      <= 1'b0;
    end else begin
      if (pair_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      stored    <= stored_next;
      pair_hold <= (stored_next >= HOLD_AT);

      if (commit) begin
        if (s1_last) begin
          commit_pointer <= next_pointer(commit_pointer);
          commit_half    <= 1'b0;
        end else begin
          commit_half <= 1'b1;
        end
      end

      if (squash) begin
        issue_pointer <= commit_pointer;
        issue_half    <= commit_half;
        unissued      <= stored + (PTR_BITS + 1)'(pair_write);
      end else begin
        if (issue) begin
          if (issue_last) begin
            issue_pointer <= next_pointer(issue_pointer);
            issue_half    <= 1'b0;
          end else begin
            issue_half <= 1'b1;
          end
        end
        unissued <= unissued + (PTR_BITS + 1)'(pair_write) - (PTR_BITS + 1)'(issue & issue_last);
      end
    end
  end

  // LINE AGE
  // An entry is live up to the output line in tag_line. Line numbers are kept
  // modulo 2**LINE_BITS, and the raster moves one line at a time, so an entry
  // is marked dead as the raster leaves its line and stays dead until it is
  // used again. A live tag_line is never behind the raster.
  logic [LINE_BITS-1:0] line_now;
  logic                 line_advance;
  logic [ENTRIES-1:0]   line_due;       // the raster is on the entry's last line

  always_ff @(posedge clk) begin
    line_now <= raster_line;
  end

  assign line_advance = (raster_line != line_now);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_line
    assign line_due[entry] = (tag_line[entry] == line_now);
  end

  // VICTIM CHOICE
  // Candidates are found from registered state one cycle ahead, so the pass
  // in stage 1 is still protected when its slot could be taken. A candidate
  // equal to the slot allocated in the previous cycle is stale and waits.
  logic [ENTRIES-1:0]   replay_refs;      // slots of pairs that wait for replay
  logic [ENTRIES-1:0]   protect;
  logic [ENTRIES-1:0]   candidate;
  logic [ENTRIES-1:0]   victim_free;
  logic [ENTRIES-1:0]   victim_dead;
  logic [ENTRIES-1:0]   demand_stale;
  logic [ENTRIES-1:0]   demand_usable;
  logic [ENTRIES-1:0]   demand_pool;
  logic [ENTRIES-1:0]   prefetch_pool;
  logic                 demand_found;
  logic                 prefetch_found;
  logic [SLOT_BITS-1:0] demand_index;
  logic [SLOT_BITS-1:0] prefetch_index;
  logic                 victim_demand_valid;
  logic [SLOT_BITS-1:0] victim_demand_slot;
  logic                 victim_prefetch_valid;
  logic [SLOT_BITS-1:0] victim_prefetch_slot;
  logic                 aging;

  assign protect        = (s1_valid ? s1_refs : '0) | replay_refs;
  assign candidate      = ~tag_pending & ~protect;
  assign victim_free   = candidate & ~tag_valid;
  assign victim_dead   = candidate & tag_valid & tag_dead;
  assign demand_stale  = candidate & tag_valid & ~tag_recent;
  assign demand_usable = candidate & tag_valid;

  // A prefetch takes only an entry that no line ahead of the raster needs.
  // A demand miss falls back to live entries, so that it always progresses.
  // The demand choice tests both pools directly rather than the prefetch
  // pool, which keeps one wide OR off its path.
  always_comb begin
    if (|victim_free) begin
      prefetch_pool = victim_free;
    end else begin
      prefetch_pool = victim_dead;
    end
    if (|(victim_free | victim_dead)) begin
      demand_pool = prefetch_pool;
    end else if (|demand_stale) begin
      demand_pool = demand_stale;
    end else begin
      demand_pool = demand_usable;
    end
  end

  ldc_first_one #(
    .WIDTH (ENTRIES)
  ) u_demand_victim (
    .bits  (demand_pool),
    .found (demand_found),
    .index (demand_index)
  );

  ldc_first_one #(
    .WIDTH (ENTRIES)
  ) u_prefetch_victim (
    .bits  (prefetch_pool),
    .found (prefetch_found),
    .index (prefetch_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_demand_valid   <= 1'b0;
      victim_prefetch_valid <= 1'b0;
      aging                 <= 1'b0;
      replay_refs           <= '0;
    end else begin
      victim_demand_valid   <= demand_found;
      victim_prefetch_valid <= prefetch_found;
      aging                 <= ~(|(victim_free | victim_dead | demand_stale));
      if (squash) begin
        replay_refs <= replay_refs | s1_refs | (s0_valid ? s0_refs : '0);
      end else if (commit && s1_last) begin
        replay_refs <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    victim_demand_slot   <= demand_index;
    victim_prefetch_slot <= prefetch_index;
  end

  // PROBES
  logic                 p0_valid;
  tile_x_t              p0_tile_x;
  tile_y_t              p0_tile_y;
  logic [LINE_BITS-1:0] p0_line;
  logic [ENTRIES-1:0]   probe_match;
  logic                 probe_advance;
  logic                 p1_valid;
  logic                 p1_found;
  tile_x_t              p1_tile_x;
  tile_y_t              p1_tile_y;
  logic [LINE_BITS-1:0] p1_line;
  logic                 p1_late;
  logic                 p1_done;
  logic                 frame_started;    // a pair has arrived in this frame
  logic                 frame_ended;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_probe_compare
    assign probe_match[entry] = tag_allocated[entry] & (tag_x[entry] == p0_tile_x) & (tag_y[entry] == p0_tile_y);
  end

  // ALLOCATION
  // One slot a cycle. A squash empties stage 1 for the next cycle, so two
  // demand allocations are never back to back. A pass whose compare could not
  // see the allocation of the previous cycle does not allocate, because it
  // might allocate the same tile twice. It is replayed at once instead. A probe
  // in stage 1 checks the previous allocation directly, since it can wait there.
  logic                 last_alloc_valid;
  logic [SLOT_BITS-1:0] alloc_index;
  logic [SLOT_BITS-1:0] last_alloc_slot;
  tile_x_t              last_alloc_x;
  tile_y_t              last_alloc_y;
  logic                 probe_repeat;
  logic                 demand_alloc;
  logic                 prefetch_alloc;
  logic                 progress;

  assign probe_repeat = last_alloc_valid & (last_alloc_x == p1_tile_x) & (last_alloc_y == p1_tile_y);

  assign demand_alloc = squash & any_absent & ~last_alloc_valid & ~demand_full & victim_demand_valid;
  assign prefetch_alloc = p1_valid & ~p1_found & ~probe_repeat & ~p1_late & ~frame_ended & ~demand_alloc
                        & ~prefetch_full & victim_prefetch_valid
                        & ~(last_alloc_valid & (last_alloc_slot == victim_prefetch_slot));
  assign progress = any_absent & (demand_alloc | last_alloc_valid);

  assign demand_push   = demand_alloc;
  assign prefetch_push = prefetch_alloc;
  assign alloc_index   = demand_alloc ? victim_demand_slot : victim_prefetch_slot;
  assign alloc_slot    = 6'(alloc_index);
  assign alloc_tile_x  = demand_alloc ? miss_tile_x : p1_tile_x;
  assign alloc_tile_y  = demand_alloc ? miss_tile_y : p1_tile_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_alloc_valid <= 1'b0;
    end else begin
      last_alloc_valid <= demand_alloc | prefetch_alloc;
    end
  end

  always_ff @(posedge clk) begin
    last_alloc_slot <= alloc_index;
    last_alloc_x    <= alloc_tile_x;
    last_alloc_y    <= alloc_tile_y;
  end

  // A probe that misses waits for a free or dead entry and for room in the
  // prefetch queue. It is dropped once the raster has passed its line, since
  // its tiles are then fetched on demand, and after the frame's last pair.
  // Before the first pair the raster waits for the lookahead, so no entry can
  // die, and a probe that finds none is dropped at once.
  assign p1_late       = passed(p1_line, line_now);
  assign p1_done       = ~p1_valid | p1_found | probe_repeat | prefetch_alloc | p1_late | frame_ended
                       | (~frame_started & ~victim_prefetch_valid);
  assign probe_advance = p0_valid & p1_done;
  assign probe_ready   = ~rst & (~p0_valid | ~p1_valid | p1_found);

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
    end else begin
      if (probe_valid && probe_ready) begin
        p0_valid <= 1'b1;
      end else if (probe_advance) begin
        p0_valid <= 1'b0;
      end
      if (probe_advance) begin
        p1_valid <= 1'b1;
      end else if (p1_done) begin
        p1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe_valid && probe_ready) begin
      p0_tile_x <= probe_tile_x;
      p0_tile_y <= probe_tile_y;
      p0_line   <= probe_line;
    end
    if (probe_advance) begin
      p1_found  <= |probe_match;
      p1_tile_x <= p0_tile_x;
      p1_tile_y <= p0_tile_y;
      p1_line   <= p0_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      frame_started <= 1'b0;
      frame_ended   <= 1'b0;
    end else begin
      if (pair_write) begin
        frame_started <= 1'b1;
      end
      if (commit && s1_last && s1_marks.frame_last) begin
        frame_ended <= 1'b1;
      end
    end
  end

  // REPLAY WAIT
  // A pass that missed without allocating is reissued only after a tile has
  // completed, or after WAIT_LIMIT cycles for a victim to come free.
  logic       tile_done_before;
  logic [3:0] replay_waited;
  logic       done_unseen;

  assign done_unseen = tile_done | tile_done_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done_before <= 1'b0;
      replay_wait      <= 1'b0;
      replay_waited    <= '0;
    end else begin
      tile_done_before <= tile_done;
      if (squash && !progress && !done_unseen) begin
        replay_wait   <= 1'b1;
        replay_waited <= '0;
      end else if (replay_wait) begin
        if (tile_done || replay_waited == 4'(WAIT_LIMIT)) begin
          replay_wait <= 1'b0;
        end
        replay_waited <= replay_waited + 4'd1;
      end
    end
  end

  // TAG UPDATE
  logic [ENTRIES-1:0]   alloc_entry;
  logic [ENTRIES-1:0]   done_entry;
  logic [ENTRIES-1:0]   demand_use;
  logic [ENTRIES-1:0]   probe_use;
  logic [ENTRIES-1:0]   probe_stamp;
  logic                 probe_timely;
  logic [LINE_BITS-1:0] demand_line;
  logic [LINE_BITS-1:0] alloc_line;

  assign alloc_entry  = (demand_alloc | prefetch_alloc) ? (ENTRIES'(1) << alloc_index) : '0;
  assign done_entry   = tile_done ? (ENTRIES'(1) << tile_done_slot) : '0;
  assign demand_use   = s1_valid ? s1_refs : '0;
  assign probe_use    = probe_advance ? probe_match : '0;
  assign probe_timely = ~passed(p0_line, line_now);
  assign probe_stamp  = probe_timely ? probe_use : '0;
  assign demand_line  = line_now + LINE_BITS'(DEMAND_REACH);
  assign alloc_line   = demand_alloc ? demand_line : p1_line + LINE_BITS'(PROBE_REACH);

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      tag_valid   <= '0;
      tag_pending <= '0;
      tag_recent  <= '0;
      tag_dead    <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (alloc_entry[entry]) begin
          tag_valid[entry]   <= 1'b0;
          tag_pending[entry] <= 1'b1;
          tag_recent[entry]  <= 1'b1;
          tag_dead[entry]    <= 1'b0;
        end else begin
          if (done_entry[entry]) begin
            tag_valid[entry]   <= 1'b1;
            tag_pending[entry] <= 1'b0;
          end
          if (demand_use[entry] || probe_use[entry]) begin
            tag_recent[entry] <= 1'b1;
          end else if (aging) begin
            tag_recent[entry] <= 1'b0;
          end
          if (demand_use[entry] || probe_stamp[entry]) begin
            tag_dead[entry] <= 1'b0;
          end else if (line_due[entry] && line_advance) begin
            tag_dead[entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc_entry[entry]) begin
        tag_x[entry]    <= alloc_tile_x;
        tag_y[entry]    <= alloc_tile_y;
        tag_line[entry] <= alloc_line;
      end else if (probe_stamp[entry]) begin
        tag_line[entry] <= p0_line + LINE_BITS'(PROBE_REACH);
      end else if (demand_use[entry] && (line_due[entry] || tag_dead[entry])) begin
        tag_line[entry] <= demand_line;
      end
    end
  end

  assign busy = (stored != '0) | s0_valid | s1_valid | p0_valid | p1_valid;

endmodule

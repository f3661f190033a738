// Count collection banks

module sca_top_counts (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Lane count ports
  input  logic [3:0]  cnt_valid,
  input  logic [4:0]  cnt_index [4],
  input  logic [10:0] cnt_value [4],
  input  logic [3:0]  cnt_sat,
  output logic [3:0]  lane_done,
  output logic [3:0]  lane_done_set,

  // Walk set
  input  logic        walk_start,
  input  logic        walk_set,

  // Walker reads, walker 0 even nodes and walker 1 odd nodes
  input  logic [6:0]  read_node [2],
  output logic [7:0]  read_count [2],
  output logic        read_sat [2],
  output logic [10:0] read_dominant [2]
);

  logic [3:0]  valid_q;
  logic [4:0]  index_q [4];
  logic [10:0] value_q [4];
  logic [3:0]  sat_q;
  logic [3:0]  lane_set;

  // Bank contents: per set and lane, entries 0 to 15 are the 8x8 blocks,
  // 16 to 19 the 16x16 nodes and 20 the quadrant
  logic [7:0]  bank_count [2][4][21];
  logic        bank_sat [2][4][21];
  logic [10:0] bank_dominant [2][4];

  logic [7:0]  walk_count [4][21];
  logic        walk_sat [4][21];
  logic [10:0] walk_dominant [4];

  logic [7:0]  root_count;
  logic        root_sat;
  logic [10:0] root_dominant;

  // Register the lane ports on this side of the boundary
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= cnt_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    index_q <= cnt_index;
    value_q <= cnt_value;
    sat_q <= cnt_sat;
  end

  // Follow each lane through its sets; word 21 ends a CTU
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_done[lane] = valid_q[lane] && (index_q[lane] == 5'd21);
    assign lane_done_set[lane] = lane_set[lane];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lane_set[lane] <= 1'b0;
      end else if (lane_done[lane]) begin
        lane_set[lane] <= !lane_set[lane];
      end
    end

    // Shift the words of one lane and set into place behind one clock gate.
    // The lane sends words 0 to 20 in index order, so after the twenty-first
    // shift entry k holds word k and no address decode is needed.
    for (genvar set = 0; set < 2; set++) begin : g_set
      logic [20:0][8:0] chain;
      logic             chain_clock;
      logic [10:0]      stored_dominant;

      sca_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (valid_q[lane] && (lane_set[lane] == set) && (index_q[lane] != 5'd21)),
        .scan_en   (scan_en),
        .gated_clk (chain_clock)
      );

      always_ff @(posedge chain_clock) begin
        chain <= {sat_q[lane], value_q[lane][7:0], chain[20:1]};
      end

      always_ff @(posedge core_clk) begin
        if (lane_done[lane] && (lane_set[lane] == set)) begin
          stored_dominant <= value_q[lane];
        end
      end

      for (genvar entry = 0; entry < 21; entry++) begin : g_entry
        assign bank_count[set][lane][entry] = chain[entry][7:0];
        assign bank_sat[set][lane][entry] = chain[entry][8];
      end

      assign bank_dominant[set][lane] = stored_dominant;
    end
  end

  // Select the bank of the walk
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 21; entry++) begin
        walk_count[lane][entry] = bank_count[walk_set][lane][entry];
        walk_sat[lane][entry] = bank_sat[walk_set][lane][entry];
      end
      walk_dominant[lane] = bank_dominant[walk_set][lane];
    end
  end

  // Sum the quadrants into node 0 at the start of a walk
  logic [9:0]  quadrant_sum;
  logic [10:0] dominant_01;
  logic [10:0] dominant_23;

  assign quadrant_sum = {2'd0, walk_count[0][20]} + {2'd0, walk_count[1][20]} + {2'd0, walk_count[2][20]} + {2'd0, walk_count[3][20]};
  assign dominant_01 = (walk_dominant[0] > walk_dominant[1]) ? walk_dominant[0] : walk_dominant[1];
  assign dominant_23 = (walk_dominant[2] > walk_dominant[3]) ? walk_dominant[2] : walk_dominant[3];

  // Register the start first, since the walk scheduler sits far away; the
  // walkers also start a cycle later and read node 0 well after that
  logic walk_start_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_start_q <= 1'b0;
    end else begin
      walk_start_q <= walk_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_start_q) begin
      root_count <= (quadrant_sum > 10'd255) ? 8'd255 : quadrant_sum[7:0];
      root_sat <= walk_sat[0][20] || walk_sat[1][20] || walk_sat[2][20] || walk_sat[3][20];
      root_dominant <= (dominant_01 > dominant_23) ? dominant_01 : dominant_23;
    end
  end

  // Read the node of each walker; walker w only asks for nodes of parity w
  for (genvar walker = 0; walker < 2; walker++) begin : g_read
    logic [7:0]  node_count [64];
    logic        node_sat [64];
    logic [1:0]  node_lane [64];
    logic [5:0]  half;

    // List the walker's nodes 1 to 84 by half index
    for (genvar slot = 0; slot < 42; slot++) begin : g_slot
      localparam int NODE = 2 * slot + walker + ((walker == 0) ? 2 : 0);
      localparam int LANE = (NODE < 5) ? (NODE - 1) : (NODE < 21) ? ((NODE - 5) / 4) : ((NODE - 21) / 16);
      localparam int ENTRY = (NODE < 5) ? 20 : (NODE < 21) ? (16 + (NODE - 5) % 4) : ((NODE - 21) % 16);
      assign node_count[slot] = walk_count[LANE][ENTRY];
      assign node_sat[slot] = walk_sat[LANE][ENTRY];
      assign node_lane[slot] = 2'(LANE);
    end

    for (genvar slot = 42; slot < 64; slot++) begin : g_spare
      assign node_count[slot] = 8'd0;
      assign node_sat[slot] = 1'b0;
      assign node_lane[slot] = 2'd0;
    end

    // Walker 0 slot k is node 2k+2, walker 1 slot k is node 2k+1
    if (walker == 0) begin : g_even
      assign half = (read_node[walker] == 7'd0) ? 6'd0 : (read_node[walker][6:1] - 6'd1);
    end else begin : g_odd
      assign half = read_node[walker][6:1];
    end

    always_comb begin
      if (read_node[walker] == 7'd0) begin
        read_count[walker] = root_count;
        read_sat[walker] = root_sat;
        read_dominant[walker] = root_dominant;
      end else begin
        read_count[walker] = node_count[half];
        read_sat[walker] = node_sat[half];
        read_dominant[walker] = walk_dominant[node_lane[half]];
      end
    end
  end

endmodule

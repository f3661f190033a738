// Set tracking and walk scheduling

module sca_top_sets (
  input  logic       core_clk,
  input  logic       rst_n,

  // CTU events from decode
  input  logic       ctu_open_pulse,
  input  logic [5:0] ctu_id,
  input  logic       ctu_discard,
  output logic       next_set_busy,

  // Result arrival
  input  logic [3:0] lane_done,
  input  logic [3:0] lane_done_set,
  input  logic       ft_done,

  // Walks
  input  logic       tree_ready,
  input  logic       queue_hold,
  input  logic       walk_finished,
  output logic       walk_start,
  output logic       walking,
  output logic       walk_set_east,
  output logic [5:0] walk_ctu_id,
  output logic [3:0] retired_count,
  output logic [3:0] started_count
);

  logic       next_set;
  logic       current_set;
  logic       walk_set;
  logic [1:0] busy;
  logic [1:0] discard;
  logic [5:0] set_ctu_id [2];
  logic [3:0] lanes_arrived [2];
  logic [1:0] features_arrived;
  logic       stats_set;
  logic       discard_set;
  logic       results_complete;
  logic       retire;

  assign next_set_busy = busy[next_set];
  assign discard_set = ctu_open_pulse ? next_set : current_set;
  assign walk_ctu_id = set_ctu_id[walk_set];

  // Start the walks of a CTU in open order, once every partition has
  // delivered its results and no tree write is due before them. A discarded
  // CTU is retired as soon as its results are in.
  assign results_complete = busy[walk_set] && (&lanes_arrived[walk_set]) && features_arrived[walk_set];
  assign walk_start = !walking && results_complete && !discard[walk_set] && tree_ready && !queue_hold;
  assign retire = (walking && walk_finished) || (!walking && results_complete && discard[walk_set]);

  // Open and close sets
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_set <= 1'b0;
      current_set <= 1'b0;
      started_count <= 4'd0;
    end else if (ctu_open_pulse) begin
      next_set <= !next_set;
      current_set <= next_set;
      started_count <= started_count + 4'd1;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        busy[set] <= 1'b0;
        discard[set] <= 1'b0;
      end else begin
        if (ctu_open_pulse && (next_set == set)) begin
          busy[set] <= 1'b1;
        end else if (retire && (walk_set == set)) begin
          busy[set] <= 1'b0;
        end
        if (ctu_discard && (discard_set == set)) begin
          discard[set] <= 1'b1;
        end else if (ctu_open_pulse && (next_set == set)) begin
          discard[set] <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (ctu_open_pulse && (next_set == set)) begin
        set_ctu_id[set] <= ctu_id;
      end
    end

    // Collect result arrivals
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lanes_arrived[set] <= 4'd0;
        features_arrived[set] <= 1'b0;
      end else if (retire && (walk_set == set)) begin
        lanes_arrived[set] <= 4'd0;
        features_arrived[set] <= 1'b0;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_done[lane] && (lane_done_set[lane] == set)) begin
            lanes_arrived[set][lane] <= 1'b1;
          end
        end
        if (ft_done && (stats_set == set)) begin
          features_arrived[set] <= 1'b1;
        end
      end
    end
  end

  // Follow the statistics partition through its sets
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stats_set <= 1'b0;
    end else if (ft_done) begin
      stats_set <= !stats_set;
    end
  end

  // Walk state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_set <= 1'b0;
      retired_count <= 4'd0;
    end else begin
      if (walk_start) begin
        walking <= 1'b1;
      end else if (walk_finished) begin
        walking <= 1'b0;
      end
      if (retire) begin
        walk_set <= !walk_set;
        retired_count <= retired_count + 4'd1;
      end
    end
  end

  // A second register of the walk set for the count banks and the walkers.
  // It is reset and toggled exactly as walk_set, so the two always hold the
  // same value; being its own flop, it can stand beside those readers at the
  // far side of the die, where one flop driving both this logic and the
  // readers cost the path its whole wire delay. Keep stops synthesis from
  // merging the two.
  (* keep *) logic walk_set_copy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_set_copy <= 1'b0;
    end else if (retire) begin
      walk_set_copy <= !walk_set_copy;
    end
  end

  assign walk_set_east = walk_set_copy;

endmodule

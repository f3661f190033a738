// Decision walker

module sca_top_walker #(
  parameter int PARITY = 0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        set,

  // Feature port of the statistics partition
  output logic        ft_valid,
  output logic [6:0]  ft_node,
  output logic        ft_set,
  input  logic [27:0] ft_data,

  // Count banks
  output logic [6:0]  read_node,
  input  logic [7:0]  read_count,
  input  logic        read_sat,
  input  logic [10:0] read_dominant,

  // Tree
  input  logic [27:0] node_copy [3],
  output logic        tree_read_enable,
  output logic [5:0]  tree_read_addr,
  input  logic [27:0] tree_read_data,

  // Decisions
  output logic        out_valid,
  output logic [6:0]  out_node,
  output logic [2:0]  out_result,
  output logic [7:0]  out_count,
  output logic        out_sat,
  input  logic        out_take
);

  localparam logic [6:0] FIRST_NODE = 7'(PARITY);
  localparam logic [6:0] LAST_NODE = 7'(84 - PARITY);
  localparam int FT_LATENCY = 3;
  localparam int FRONT_DEPTH = 4;
  localparam int INFO_WIDTH = 55;
  localparam int STATE_WIDTH = 13;
  localparam logic [2:0] MAX_DEPTH = 3'd6;

  // A context is a quadtree node in flight: its fixed figures (info) and
  // its progress through the tree (state)
  function automatic logic [1:0] node_level(input logic [6:0] node);
    if (node == 7'd0) begin
      return 2'd0;
    end else if (node < 7'd5) begin
      return 2'd1;
    end else if (node < 7'd21) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction


  function automatic logic [STATE_WIDTH-1:0] advance(input logic [STATE_WIDTH-1:0] state, input logic [6:0] child);
    logic [2:0] depth;
    depth = state[6:4] + 3'd1;
    if (state[3]) begin
      return state;
    end else if (child[6]) begin
      return {6'd0, depth, 1'b1, child[2:0]};
    end else if (depth == MAX_DEPTH) begin
      return {6'd0, depth, 1'b1, 3'd0};
    end
    return {child[5:0], depth, 1'b0, 3'd0};
  endfunction

  // Find a tree node among the register copies: node 0 and the nodes that
  // its low and high child name
  logic [6:0] root_low;
  logic [6:0] root_high;

  assign root_low = node_copy[0][13:7];
  assign root_high = node_copy[0][6:0];

  function automatic logic on_copy(input logic [5:0] index, input logic [6:0] low, input logic [6:0] high);
    return (index == 6'd0) || (!low[6] && index == low[5:0]) || (!high[6] && index == high[5:0]);
  endfunction

  function automatic logic [27:0] copy_word(input logic [27:0] copies [3], input logic [5:0] index,
                                            input logic [6:0] low);
    if (index == 6'd0) begin
      return copies[0];
    end else if (!low[6] && index == low[5:0]) begin
      return copies[1];
    end
    return copies[2];
  endfunction

  // Issue feature requests while the front has room for the replies,
  // because the statistics partition cannot be stalled
  logic       issuing;
  logic [6:0] next_node;
  logic [2:0] reserved;
  logic       issue;
  logic       front_pop;

  assign issue = issuing && (reserved < 3'(FRONT_DEPTH));

  // Register the start at the walker
  // The walk scheduler sits far from the walkers, so its start crosses the
  // die in a cycle of its own.
  logic start_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      next_node <= FIRST_NODE;
      reserved <= 3'd0;
      ft_valid <= 1'b0;
    end else begin
      if (start_q) begin
        issuing <= 1'b1;
        next_node <= FIRST_NODE;
      end else if (issue) begin
        next_node <= next_node + 7'd2;
        if (next_node == LAST_NODE) begin
          issuing <= 1'b0;
        end
      end
      if (issue && !front_pop) begin
        reserved <= reserved + 3'd1;
      end else if (!issue && front_pop) begin
        reserved <= reserved - 3'd1;
      end
      ft_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    ft_node <= next_node;
    ft_set <= set;
  end

  // Delay the request to meet its feature word
  logic [FT_LATENCY:0] delay_valid;
  logic [6:0]          delay_node [FT_LATENCY+1];
  logic [27:0]         ft_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[FT_LATENCY-1:0], ft_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    delay_node[0] <= ft_node;
    for (int stage = 1; stage <= FT_LATENCY; stage++) begin
      delay_node[stage] <= delay_node[stage-1];
    end
    ft_data_q <= ft_data;
  end

  assign read_node = delay_node[FT_LATENCY];

  // Gather the node's figures
  logic                  x_valid;
  logic [INFO_WIDTH-1:0] x_info;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= delay_valid[FT_LATENCY];
    end
  end

  always_ff @(posedge core_clk) begin
    x_info <= {read_node, ft_data_q, read_count, read_sat, read_dominant};
  end

  // Evaluate tree node 0 from its register copy
  logic                   y_valid;
  logic [INFO_WIDTH-1:0]  y_info;
  logic [STATE_WIDTH-1:0] y_state;
  logic [6:0]             x_child;

  sca_top_node_eval u_eval_root (
    .tree_node (node_copy[0]),
    .features  (x_info[47:20]),
    .count     (x_info[19:12]),
    .sat       (x_info[11]),
    .dominant  (x_info[10:0]),
    .level     (node_level(x_info[54:48])),
    .child     (x_child)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= x_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    y_info <= x_info;
    y_state <= advance({6'd0, 3'd0, 1'b0, 3'd0}, x_child);
  end

  // Evaluate the root's child from its register copy
  logic                   y_on_copy;
  logic [6:0]             y_child;
  logic [STATE_WIDTH-1:0] y_next;

  assign y_on_copy = !y_state[3] && on_copy(y_state[12:7], root_low, root_high);

  sca_top_node_eval u_eval_copy (
    .tree_node (copy_word(node_copy, y_state[12:7], root_low)),
    .features  (y_info[47:20]),
    .count     (y_info[19:12]),
    .sat       (y_info[11]),
    .dominant  (y_info[10:0]),
    .level     (node_level(y_info[54:48])),
    .child     (y_child)
  );

  assign y_next = y_on_copy ? advance(y_state, y_child) : y_state;

  // Queue contexts for the macro loop
  logic [INFO_WIDTH-1:0]  front_info [FRONT_DEPTH];
  logic [STATE_WIDTH-1:0] front_state [FRONT_DEPTH];
  logic [1:0]             front_write;
  logic [1:0]             front_read;
  logic [2:0]             front_count;

  always_ff @(posedge core_clk) begin
    if (y_valid) begin
      front_info[front_write] <= y_info;
      front_state[front_write] <= y_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      front_write <= 2'd0;
      front_read <= 2'd0;
      front_count <= 3'd0;
    end else begin
      if (y_valid) begin
        front_write <= front_write + 2'd1;
      end
      if (front_pop) begin
        front_read <= front_read + 2'd1;
      end
      if (y_valid && !front_pop) begin
        front_count <= front_count + 3'd1;
      end else if (!y_valid && front_pop) begin
        front_count <= front_count - 3'd1;
      end
    end
  end

  // Macro loop: A drives the macro address, B receives the word, C
  // evaluates it. A context goes round until it is done and the output
  // register is free, so a full output FIFO never freezes the loop.
  logic                   a_valid;
  logic [INFO_WIDTH-1:0]  a_info;
  logic [STATE_WIDTH-1:0] a_state;
  logic                   b_valid;
  logic                   b_from_macro;
  logic [INFO_WIDTH-1:0]  b_info;
  logic [STATE_WIDTH-1:0] b_state;
  logic                   c_valid;
  logic [INFO_WIDTH-1:0]  c_info;
  logic [STATE_WIDTH-1:0] c_state;
  logic [27:0]            c_tree_node;
  logic [6:0]             c_child;
  logic [STATE_WIDTH-1:0] c_next;
  logic                   out_free;
  logic                   c_leave;
  logic                   c_return;

  assign tree_read_enable = a_valid && !a_state[3] && !on_copy(a_state[12:7], root_low, root_high);
  assign tree_read_addr = a_state[12:7];

  sca_top_node_eval u_eval_loop (
    .tree_node (c_tree_node),
    .features  (c_info[47:20]),
    .count     (c_info[19:12]),
    .sat       (c_info[11]),
    .dominant  (c_info[10:0]),
    .level     (node_level(c_info[54:48])),
    .child     (c_child)
  );

  assign c_next = advance(c_state, c_child);
  assign out_free = !out_valid || out_take;
  assign c_leave = c_valid && c_next[3] && out_free;
  assign c_return = c_valid && !c_leave;
  assign front_pop = !c_return && (front_count != 3'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= c_return || front_pop;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (c_return) begin
      a_info <= c_info;
      a_state <= c_next;
    end else begin
      a_info <= front_info[front_read];
      a_state <= front_state[front_read];
    end
    b_info <= a_info;
    b_state <= a_state;
    b_from_macro <= tree_read_enable;
    c_info <= b_info;
    c_state <= b_state;
    c_tree_node <= b_from_macro ? tree_read_data : copy_word(node_copy, b_state[12:7], root_low);
  end

  // Hold one decision for the merge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (c_leave) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (c_leave) begin
      out_node <= c_info[54:48];
      out_result <= c_next[2:0];
      out_count <= c_info[19:12];
      out_sat <= c_info[11];
    end
  end

endmodule

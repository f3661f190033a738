// Threshold tree storage

module sca_top_tree (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Queued writes
  input  logic        apply_valid,
  input  logic [5:0]  apply_addr,
  input  logic [27:0] apply_data,
  output logic        tree_ready,

  // Walker reads, one macro per walker
  input  logic [1:0]  read_enable,
  input  logic [5:0]  read_addr [2],
  output logic [27:0] read_data [2],

  // Register copies of tree node 0 and of its low and high child
  output logic [27:0] node_copy [3],
  output logic        walk_ready
);

  localparam logic [27:0] RESET_NODE = 28'h1FFE040;

  logic       init_active;
  logic [5:0] init_addr;
  logic       write_enable;
  logic [5:0] write_addr;
  logic [27:0] write_data;

  // Fill both macros with the reset tree after reset, because the macros
  // keep their contents through reset and power up random
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr <= 6'd0;
      tree_ready <= 1'b0;
    end else if (init_active) begin
      init_addr <= init_addr + 6'd1;
      if (init_addr == 6'd63) begin
        init_active <= 1'b0;
        tree_ready <= 1'b1;
      end
    end
  end

  // Read both children of node 0 again after writes, one from each macro
  // A write can change node 0 or either child, so every write marks the
  // child copies stale. The reads come only between walks, like the writes.
  logic reload_read;
  logic reload_capture;
  logic stale;
  logic stale_next;
  logic tree_ready_next;

  assign reload_read = stale && !apply_valid && !init_active;
  assign stale_next = apply_valid || (stale && !reload_read);
  assign tree_ready_next = tree_ready || (init_active && (init_addr == 6'd63));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
      reload_capture <= 1'b0;
    end else begin
      stale <= stale_next;
      reload_capture <= reload_read;
    end
  end

  // Tell the walk scheduler from one register that the tree and its copies
  // are ready, so that the start of a walk waits on no more logic than the
  // tree's reset fill alone
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_ready <= 1'b0;
    end else begin
      walk_ready <= tree_ready_next && !stale_next && !reload_read;
    end
  end

  assign write_enable = init_active || apply_valid;
  assign write_addr = init_active ? init_addr : apply_addr;
  assign write_data = init_active ? RESET_NODE : apply_data;

  // Writes come only between walks, so they never meet a read
  for (genvar walker = 0; walker < 2; walker++) begin : g_walker
    logic [5:0] child_addr;

    assign child_addr = (walker == 0) ? node_copy[0][12:7] : node_copy[0][5:0];

    sca_sp_64x28 u_macro (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .enable       (write_enable || read_enable[walker] || reload_read),
      .write_enable (write_enable),
      .addr         (write_enable ? write_addr : (reload_read ? child_addr : read_addr[walker])),
      .write_data   (write_data),
      .read_data    (read_data[walker])
    );
  end

  // Keep tree node 0 and its children in registers as well
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      node_copy[0] <= RESET_NODE;
    end else if (apply_valid && (apply_addr == 6'd0)) begin
      node_copy[0] <= apply_data;
    end
  end

  for (genvar child = 1; child < 3; child++) begin : g_child
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        node_copy[child] <= RESET_NODE;
      end else if (reload_capture) begin
        node_copy[child] <= read_data[child - 1];
      end
    end
  end

endmodule

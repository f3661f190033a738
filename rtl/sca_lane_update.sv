// Lane bank update and in-order commit

module sca_lane_update #(
  parameter int NUM_BANKS  = 4,
  parameter int INDEX_BITS = (NUM_BANKS == 4) ? 6 : 7
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 issue_group,
  input  logic                                 issue_detached,
  input  logic [NUM_BANKS-1:0]                 issue_valid,
  input  logic [NUM_BANKS-1:0][29:0]           issue_key,
  input  logic [NUM_BANKS-1:0][2:0]            issue_pixels,
  input  logic [NUM_BANKS-1:0][2:0]            issue_probe,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] issue_index,
  input  logic [NUM_BANKS-1:0][1:0]            issue_slot,
  input  logic [3:0]                           issue_block,
  input  logic                                 issue_set,
  input  logic [1:0]                           issue_tag,
  input  logic                                 issue_beat_last,
  input  logic                                 issue_end_beat,
  input  logic                                 issue_end_ctu,
  input  logic [1:0]                           issue_resume,

  input  logic [NUM_BANKS-1:0][63:0]           read_data,

  output logic [NUM_BANKS-1:0]                 collide,
  output logic [NUM_BANKS-1:0]                 requeue,
  output logic                                 relaxed,
  output logic                                 update_detached,
  output logic [NUM_BANKS-1:0]                 update_valid,
  output logic [NUM_BANKS-1:0]                 found,
  output logic [NUM_BANKS-1:0][29:0]           update_key,
  output logic [NUM_BANKS-1:0][2:0]            update_pixels,
  output logic [NUM_BANKS-1:0][2:0]            update_probe,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] update_index,
  output logic [NUM_BANKS-1:0][1:0]            update_slot,
  output logic [3:0]                           update_block,
  output logic                                 update_set,
  output logic [1:0]                           update_tag,
  output logic                                 update_beat_last,
  output logic                                 update_end_beat,
  output logic                                 update_end_ctu,
  output logic [1:0]                           update_resume,
  output logic                                 retire,
  output logic                                 flip,
  output logic                                 all_saturated,
  output logic [15:0]                          saturated,
  output logic [7:0]                           stored,

  output logic [NUM_BANKS-1:0]                 write_enable,
  output logic                                 write_set,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] write_index,
  output logic [NUM_BANKS-1:0][63:0]           write_data,

  output logic [6:0]                           parked_final,
  output logic [6:0][10:0]                     parked_pixels,
  output logic [6:0][15:0]                     parked_mask,
  output logic [15:0]                          saturated_final
);

  // Update register, one group behind the issue register
  logic                       update_group;
  logic                       update_squash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_group    <= 1'b0;
      update_valid    <= '0;
      update_end_beat <= 1'b0;
      update_end_ctu  <= 1'b0;
      update_squash   <= 1'b0;
      update_detached <= 1'b0;
    end else begin
      update_group    <= issue_group;
      update_valid    <= issue_valid;
      update_end_beat <= issue_end_beat;
      update_end_ctu  <= issue_end_ctu;
      update_squash   <= |collide & ~relaxed;
      update_detached <= issue_detached;
    end
  end

  always_ff @(posedge clk) begin
    update_key       <= issue_key;
    update_pixels    <= issue_pixels;
    update_probe     <= issue_probe;
    update_index     <= issue_index;
    update_slot      <= issue_slot;
    update_block     <= issue_block;
    update_set       <= issue_set;
    update_tag       <= issue_tag;
    update_beat_last <= issue_beat_last;
    update_resume    <= issue_resume;
  end

  // CTU counters
  logic [2:0]  parked_count;
  logic [15:0] block_bit;

  assign all_saturated = &saturated;
  assign block_bit     = 16'd1 << update_block;

  // Forwarding registers, two per bank: the write register, whose entry
  // reaches the macro at the end of this cycle, and the entry written one
  // cycle before, which a read at that same edge missed
  logic [NUM_BANKS-1:0]       forward_match;
  logic [NUM_BANKS-1:0]       forward_write;
  logic [NUM_BANKS-1:0][57:0] forward_entry;
  logic [NUM_BANKS-1:0]       older_match;
  logic [NUM_BANKS-1:0][57:0] older_entry;

  // Parked colors
  logic [6:0]        parked_valid;
  logic [6:0][29:0]  parked_key;

  // Read the entry of each bank and compare it
  logic [NUM_BANKS-1:0]       hit;
  logic [NUM_BANKS-1:0]       empty;
  logic [NUM_BANKS-1:0]       parked_hit;
  logic [7*NUM_BANKS-1:0]     parked_match;
  logic [NUM_BANKS-1:0][15:0] entry_mask;
  logic [NUM_BANKS-1:0][10:0] entry_pixels;

  always_comb begin
    logic [57:0] entry;
    logic        matched;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (forward_match[b] & forward_write[b]) begin
        entry = forward_entry[b];
      end else if (older_match[b]) begin
        entry = older_entry[b];
      end else begin
        entry = 58'(read_data[b]);
      end
      hit[b]          = entry[57] & (entry[29:0] == update_key[b]);
      empty[b]        = ~entry[57];
      entry_mask[b]   = entry[56:41];
      entry_pixels[b] = entry[40:30];
      parked_hit[b] = 1'b0;
      for (int e = 0; e < 7; e++) begin
        matched               = parked_valid[e] & (parked_key[e] == update_key[b]);
        parked_match[7*b + e] = matched;
        parked_hit[b]         = parked_hit[b] | matched;
      end
    end
  end

  // Decide the group in pixel order, each bank from its own compare and the
  // collisions of its older colors. The issue stage sends a group of more
  // than one color only while the group cannot complete the last free block
  // and while every new color of it either finds room (stored + 3 < 128) or
  // finds none (stored = 128), so no color waits for the outcome of another.
  // Only the oldest color of a group can be at probe 4.
  logic [NUM_BANKS*NUM_BANKS-1:0]      older;
  logic                                room;
  logic                                parking_room;
  logic                                active;

  assign active       = update_group & ~update_squash & ~all_saturated;
  assign room         = (stored < 8'd128);
  assign parking_room = (parked_count < 3'd7);

  // Decide out of order once the table is full. With 128 colors stored no
  // color can take a place, and a hit or a saturation of another color
  // commutes with it, so a colliding color is detached and probes on alone
  // while the younger colors and groups go ahead. Only the last free block
  // couples the colors then, so the groups in the issue and update stages
  // must leave a block free, and no group that ends the CTU may be in flight.
  // A detached group always stays relaxed.
  logic frozen;
  logic spare_block;

  assign frozen      = (stored == 8'd128);
  assign spare_block = ~&(saturated | block_bit | (16'd1 << issue_block));
  assign relaxed     = update_detached |
                       (frozen & spare_block & ~issue_end_ctu & ~update_end_ctu);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_BANKS; c++) begin
        older[NUM_BANKS*b + c] = update_valid[c] & (update_slot[c] < update_slot[b]);
      end
    end
  end

  logic [NUM_BANKS-1:0] own;
  logic [NUM_BANKS-1:0] own_hit;
  logic [NUM_BANKS-1:0] own_collide;
  logic [NUM_BANKS-1:0] own_fresh;
  logic [NUM_BANKS-1:0] gets_place;
  logic [NUM_BANKS-1:0] own_saturate;
  logic [NUM_BANKS-1:0] live;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      own[b]          = active & update_valid[b];
      own_hit[b]      = own[b] & ~parked_hit[b] & hit[b];
      own_collide[b]  = own[b] & ~parked_hit[b] & ~empty[b] & ~hit[b] & (update_probe[b] != 3'd4);
      own_fresh[b]    = own[b] & ~parked_hit[b] & ~hit[b] & (empty[b] | (update_probe[b] == 3'd4));
      gets_place[b]   = own_fresh[b] & room & (empty[b] | parking_room);
      own_saturate[b] = own_fresh[b] & ~gets_place[b];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      live[b] = own[b];
      for (int c = 0; c < NUM_BANKS; c++) begin
        live[b] = live[b] & ~(~relaxed & older[NUM_BANKS*b + c] & own_collide[c]);
      end
    end
  end

  logic [NUM_BANKS-1:0] bank_insert;
  logic [NUM_BANKS-1:0] bank_park;
  logic [NUM_BANKS-1:0] bank_table_add;
  logic [NUM_BANKS-1:0] bank_parked_add;
  logic [NUM_BANKS-1:0] bank_saturate;
  logic [2:0]           group_stored;
  logic                 group_parked;
  logic                 any_saturate;
  logic                 any_collide;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_insert[b]     = live[b] & gets_place[b] & empty[b];
      bank_park[b]       = live[b] & gets_place[b] & ~empty[b];
      bank_table_add[b]  = live[b] & own_hit[b];
      bank_parked_add[b] = live[b] & parked_hit[b];
      bank_saturate[b]   = live[b] & own_saturate[b];
      collide[b]         = live[b] & own_collide[b];
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      requeue[b] = collide[b];
      for (int c = 0; c < NUM_BANKS; c++) begin
        requeue[b] = requeue[b] | (~relaxed & own[b] & older[NUM_BANKS*b + c] & collide[c]);
      end
    end
    group_stored = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      group_stored = group_stored + {2'b00, bank_insert[b] | bank_park[b]};
    end
  end

  // Report colors found or stored at probe 1 to 3 for the issue stage
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      found[b] = (bank_table_add[b] | bank_insert[b]) &
                 (update_probe[b] != 3'd0) & (update_probe[b] < 3'd4);
    end
  end

  assign group_parked = |bank_park;
  assign any_saturate = |bank_saturate;
  assign any_collide  = |collide;
  assign retire       = update_group & ~update_squash & update_end_beat & (~any_collide | relaxed);
  assign flip         = retire & update_end_ctu;

  // Build the new entries; only the enables depend on the order
  logic [NUM_BANKS-1:0]       decide_write;
  logic [NUM_BANKS-1:0][57:0] write_entry;

  always_comb begin
    logic [15:0] mask;
    logic [10:0] pixels;
    for (int b = 0; b < NUM_BANKS; b++) begin
      mask   = ({16{hit[b]}} & entry_mask[b]) | block_bit;
      pixels = ({11{hit[b]}} & entry_pixels[b]) + {8'd0, update_pixels[b]};
      decide_write[b] = bank_insert[b] | bank_table_add[b];
      write_entry[b]  = {1'b1, mask, pixels, update_key[b]};
    end
  end

  // Write the decided entries one cycle later from the write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_match <= '0;
      forward_write <= '0;
      older_match   <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        forward_match[b] <= issue_valid[b] & update_valid[b] & (issue_set == update_set) &
                            (issue_index[b] == update_index[b]);
        older_match[b]   <= issue_valid[b] & forward_write[b] & (issue_set == write_set) &
                            (issue_index[b] == write_index[b]);
      end
      forward_write <= decide_write;
    end
  end

  always_ff @(posedge clk) begin
    forward_entry <= write_entry;
    older_entry   <= forward_entry;
    write_set     <= update_set;
    write_index   <= update_index;
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_enable[b] = forward_write[b];
      write_data[b]   = {6'd0, forward_entry[b]};
    end
  end

  // Counters, cleared when the CTU's set flips
  logic [15:0] saturated_next;

  assign saturated_next  = saturated | ({16{any_saturate}} & block_bit);
  assign saturated_final = saturated_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored       <= '0;
      parked_count <= '0;
      saturated    <= '0;
    end else if (flip) begin
      stored       <= '0;
      parked_count <= '0;
      saturated    <= '0;
    end else begin
      stored       <= stored + {5'd0, group_stored};
      parked_count <= parked_count + {2'b00, group_parked};
      saturated    <= saturated_next;
    end
  end

  // Park a new color in the next free entry and count hits on parked colors
  logic [6:0] park_here;

  always_comb begin
    for (int e = 0; e < 7; e++) begin
      park_here[e] = group_parked & (parked_count == 3'(e));
    end
  end

  assign parked_final = parked_valid | park_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_valid <= '0;
    end else if (flip) begin
      parked_valid <= '0;
    end else begin
      parked_valid <= parked_final;
    end
  end

  // Select the parking color from the registers: only a color at probe 4 can
  // park, and at most one is. The late decision reaches only the write enables.
  logic [29:0] park_key;
  logic [2:0]  park_pixels;
  logic        park_candidate;

  always_comb begin
    park_key       = '0;
    park_pixels    = '0;
    park_candidate = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (update_valid[b] && update_probe[b] == 3'd4) begin
        park_key    = park_key | update_key[b];
        park_pixels = park_pixels | update_pixels[b];
      end
      park_candidate = park_candidate | (own[b] & (update_probe[b] == 3'd4));
    end
  end

  for (genvar e = 0; e < 7; e++) begin : g_parked
    logic        parked_clk;
    logic        gate_enable;
    logic        add_here;
    logic        entry_write;
    logic [2:0]  add_pixels;
    logic [29:0] buffer_key;
    logic [10:0] buffer_pixels;
    logic [15:0] buffer_mask;

    // A parked match needs no table data, so only add_here waits for the order
    always_comb begin
      add_here    = 1'b0;
      add_pixels  = '0;
      gate_enable = park_candidate & (parked_count == 3'(e));
      for (int b = 0; b < NUM_BANKS; b++) begin
        add_here    = add_here | (bank_parked_add[b] & parked_match[7*b + e]);
        add_pixels  = add_pixels | ({3{own[b] & parked_match[7*b + e]}} & update_pixels[b]);
        gate_enable = gate_enable | (own[b] & parked_match[7*b + e]);
      end
    end

    assign entry_write = park_here[e] | add_here;

    // Open the gate on a condition known from registers alone
    // The decision to park or add comes from the table read late in the
    // cycle, too late for a clock gate's enable, so it only selects the data
    // of flops behind a gate that opens for every color that could park or
    // add here.
    sca_clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .gated_clk (parked_clk)
    );

    // An entry is parked into only while invalid and added to only while valid
    always_ff @(posedge parked_clk) begin
      if (entry_write) begin
        if (parked_valid[e]) begin
          buffer_pixels <= buffer_pixels + {8'd0, add_pixels};
          buffer_mask   <= buffer_mask | block_bit;
        end else begin
          buffer_key    <= park_key;
          buffer_pixels <= {8'd0, park_pixels};
          buffer_mask   <= block_bit;
        end
      end
    end

    assign parked_key[e]    = buffer_key;
    assign parked_pixels[e] = buffer_pixels;
    assign parked_mask[e]   = buffer_mask;
  end

endmodule

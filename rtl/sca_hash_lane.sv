// Color-hash lane

module sca_hash_lane #(
  parameter int NUM_BANKS = 4
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_abort,
  input  logic [119:0] in_data,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic         in_ready,
  output logic         in_credit,
  output logic         in_idle,

  output logic         cnt_valid,
  output logic [4:0]   cnt_index,
  output logic [10:0]  cnt_value,
  output logic         cnt_sat
);

  localparam int INDEX_BITS = (NUM_BANKS == 4) ? 6 : 7;

  // The flow stitches the scan chain
  assign scan_out = 1'b0;

  logic unused_scan_in;
  assign unused_scan_in = scan_in;

  // Register the reset and the channel at the boundary
  logic         reset_n;
  logic         channel_valid;
  logic         channel_first;
  logic         channel_last;
  logic         channel_abort;
  logic [119:0] channel_data;
  logic         channel_cfg;
  logic [3:0]   channel_cfg_addr;
  logic [31:0]  channel_cfg_data;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      channel_valid <= 1'b0;
      channel_cfg   <= 1'b0;
    end else begin
      channel_valid <= in_valid;
      channel_cfg   <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    channel_first    <= in_first;
    channel_last     <= in_last;
    channel_abort    <= in_abort;
    channel_data     <= in_data;
    channel_cfg_addr <= cfg_addr;
    channel_cfg_data <= cfg_data;
  end

  // Input FIFO: configuration writes travel with the beats in stream order
  logic         push;
  logic [123:0] push_data;
  logic         pop;
  logic         head_valid;
  logic [123:0] head_data;

  assign push = channel_valid | channel_cfg;

  always_comb begin
    if (channel_cfg) begin
      push_data = {1'b1, 3'b000, 84'd0, channel_cfg_addr, channel_cfg_data};
    end else begin
      push_data = {1'b0, channel_abort, channel_first, channel_last, channel_data};
    end
  end

  sca_lane_input #(
    .DEPTH (8),
    .WIDTH (124)
  ) u_input (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // Merge identical colors of a beat
  logic             key_valid;
  logic             key_ready;
  logic [3:0][29:0] key_value;
  logic [3:0][2:0]  key_pixels;
  logic [3:0]       key_present;
  logic [3:0][1:0]  key_pixel_slot;
  logic [3:0]       key_block;
  logic             key_last;

  sca_lane_merge u_merge (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .pop         (pop),
    .key_ready   (key_ready),
    .key_valid   (key_valid),
    .key_value   (key_value),
    .key_pixels  (key_pixels),
    .key_present (key_present),
    .key_pixel_slot (key_pixel_slot),
    .key_block   (key_block),
    .key_last    (key_last)
  );

  // Hash and issue to the banks
  logic                                 issue_group;
  logic                                 issue_detached;
  logic                                 relaxed;
  logic                                 update_detached;
  logic [NUM_BANKS-1:0]                 update_valid;
  logic [NUM_BANKS-1:0]                 found;
  logic [NUM_BANKS-1:0]                 issue_valid;
  logic [NUM_BANKS-1:0][29:0]           issue_key;
  logic [NUM_BANKS-1:0][2:0]            issue_pixels;
  logic [NUM_BANKS-1:0][2:0]            issue_probe;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] issue_index;
  logic [NUM_BANKS-1:0][1:0]            issue_slot;
  logic [3:0]                           issue_block;
  logic                                 issue_set;
  logic [1:0]                           issue_tag;
  logic                                 issue_beat_last;
  logic                                 issue_end_beat;
  logic                                 issue_end_ctu;
  logic [1:0]                           issue_resume;

  logic [NUM_BANKS-1:0]                 collide;
  logic [NUM_BANKS-1:0]                 requeue;
  logic [NUM_BANKS-1:0][29:0]           update_key;
  logic [NUM_BANKS-1:0][2:0]            update_pixels;
  logic [NUM_BANKS-1:0][2:0]            update_probe;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] update_index;
  logic [NUM_BANKS-1:0][1:0]            update_slot;
  logic [3:0]                           update_block;
  logic                                 update_set;
  logic [1:0]                           update_tag;
  logic                                 update_beat_last;
  logic                                 update_end_beat;
  logic                                 update_end_ctu;
  logic [1:0]                           update_resume;
  logic                                 retire;
  logic                                 flip;
  logic                                 all_saturated;
  logic [15:0]                          saturated;
  logic [7:0]                           stored;
  logic                                 scan_busy;

  sca_lane_issue #(
    .NUM_BANKS  (NUM_BANKS),
    .INDEX_BITS (INDEX_BITS)
  ) u_issue (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .key_valid        (key_valid),
    .key_value        (key_value),
    .key_pixels       (key_pixels),
    .key_present      (key_present),
    .key_pixel_slot   (key_pixel_slot),
    .key_block        (key_block),
    .key_last         (key_last),
    .key_ready        (key_ready),
    .collide          (collide),
    .requeue          (requeue),
    .relaxed          (relaxed),
    .update_detached  (update_detached),
    .update_valid     (update_valid),
    .found            (found),
    .update_key       (update_key),
    .update_pixels    (update_pixels),
    .update_probe     (update_probe),
    .update_index     (update_index),
    .update_slot      (update_slot),
    .update_block     (update_block),
    .update_set       (update_set),
    .update_tag       (update_tag),
    .update_beat_last (update_beat_last),
    .update_end_beat  (update_end_beat),
    .update_end_ctu   (update_end_ctu),
    .update_resume    (update_resume),
    .retire           (retire),
    .flip             (flip),
    .all_saturated    (all_saturated),
    .saturated        (saturated),
    .stored           (stored),
    .scan_busy        (scan_busy),
    .issue_group      (issue_group),
    .issue_detached   (issue_detached),
    .issue_valid      (issue_valid),
    .issue_key        (issue_key),
    .issue_pixels     (issue_pixels),
    .issue_probe      (issue_probe),
    .issue_index      (issue_index),
    .issue_slot       (issue_slot),
    .issue_block      (issue_block),
    .issue_set        (issue_set),
    .issue_tag        (issue_tag),
    .issue_beat_last  (issue_beat_last),
    .issue_end_beat   (issue_end_beat),
    .issue_end_ctu    (issue_end_ctu),
    .issue_resume     (issue_resume)
  );

  // Update the banks in pixel order
  logic [NUM_BANKS-1:0][63:0] read_data;
  logic [NUM_BANKS-1:0]                 write_enable;
  logic                                 write_set;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] write_index;
  logic [NUM_BANKS-1:0][63:0]           write_data;
  logic [6:0]                 parked_final;
  logic [6:0][10:0]           parked_pixels;
  logic [6:0][15:0]           parked_mask;
  logic [15:0]                saturated_final;

  sca_lane_update #(
    .NUM_BANKS  (NUM_BANKS),
    .INDEX_BITS (INDEX_BITS)
  ) u_update (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .issue_group      (issue_group),
    .issue_detached   (issue_detached),
    .issue_valid      (issue_valid),
    .issue_key        (issue_key),
    .issue_pixels     (issue_pixels),
    .issue_probe      (issue_probe),
    .issue_index      (issue_index),
    .issue_slot       (issue_slot),
    .issue_block      (issue_block),
    .issue_set        (issue_set),
    .issue_tag        (issue_tag),
    .issue_beat_last  (issue_beat_last),
    .issue_end_beat   (issue_end_beat),
    .issue_end_ctu    (issue_end_ctu),
    .issue_resume     (issue_resume),
    .read_data        (read_data),
    .collide          (collide),
    .requeue          (requeue),
    .relaxed          (relaxed),
    .update_detached  (update_detached),
    .update_valid     (update_valid),
    .found            (found),
    .update_key       (update_key),
    .update_pixels    (update_pixels),
    .update_probe     (update_probe),
    .update_index     (update_index),
    .update_slot      (update_slot),
    .update_block     (update_block),
    .update_set       (update_set),
    .update_tag       (update_tag),
    .update_beat_last (update_beat_last),
    .update_end_beat  (update_end_beat),
    .update_end_ctu   (update_end_ctu),
    .update_resume    (update_resume),
    .retire           (retire),
    .flip             (flip),
    .all_saturated    (all_saturated),
    .saturated        (saturated),
    .stored           (stored),
    .write_enable     (write_enable),
    .write_set        (write_set),
    .write_index      (write_index),
    .write_data       (write_data),
    .parked_final     (parked_final),
    .parked_pixels    (parked_pixels),
    .parked_mask      (parked_mask),
    .saturated_final  (saturated_final)
  );

  // Place the table macros
  logic            clear;
  logic            cleared;
  logic            scan_access;
  logic            scan_set;
  logic [5:0]      scan_addr;
  logic [3:0][63:0] scan_data;

  sca_lane_tables #(
    .NUM_BANKS  (NUM_BANKS),
    .INDEX_BITS (INDEX_BITS)
  ) u_tables (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_set    (issue_set),
    .issue_index  (issue_index),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_set    (write_set),
    .write_index  (write_index),
    .write_data   (write_data),
    .clear        (clear),
    .scan_access  (scan_access),
    .scan_set     (scan_set),
    .scan_addr    (scan_addr),
    .scan_data    (scan_data)
  );

  // Scan the finished set and form the count words
  logic        count_valid;
  logic [4:0]  count_index;
  logic [10:0] count_value;
  logic        count_sat;

  sca_lane_scan u_scan (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .flip            (flip),
    .flip_set        (update_set),
    .parked_final    (parked_final),
    .parked_pixels   (parked_pixels),
    .parked_mask     (parked_mask),
    .saturated_final (saturated_final),
    .scan_data       (scan_data),
    .clear           (clear),
    .cleared         (cleared),
    .scan_access     (scan_access),
    .scan_set        (scan_set),
    .scan_addr       (scan_addr),
    .scan_busy       (scan_busy),
    .count_valid     (count_valid),
    .count_index     (count_index),
    .count_value     (count_value),
    .count_sat       (count_sat)
  );

  // Count the entries whose colors are not all decided
  // Retire comes from the read data compare, so it is registered before it
  // counts, which reports the lane idle one cycle late.
  logic       retired;
  logic [3:0] held_beats;
  logic [3:0] held_next;

  assign held_next = held_beats + 4'(channel_valid) - 4'(retired);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      retired    <= 1'b0;
      held_beats <= '0;
    end else begin
      retired    <= retire;
      held_beats <= held_next;
    end
  end

  // Register the outputs at the boundary
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_ready  <= 1'b0;
      in_credit <= 1'b0;
      in_idle   <= 1'b0;
      cnt_valid <= 1'b0;
      cnt_index <= '0;
      cnt_value <= '0;
      cnt_sat   <= 1'b0;
    end else begin
      in_ready  <= cleared;
      in_credit <= pop;
      in_idle   <= cleared & (held_next == 4'd0) & ~issue_group & ~(|update_valid);
      cnt_valid <= count_valid;
      cnt_index <= {5{count_valid}} & count_index;
      cnt_value <= {11{count_valid}} & count_value;
      cnt_sat   <= count_valid & count_sat;
    end
  end

endmodule

// Inhassoro-SCA top level

module inhassoro_sca (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [489:0] pix_data,
  input  logic         enc_clk,
  input  logic         enc_rst_n,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [31:0]  dec_data,
  input  logic         scan_en,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out
);

  // Resets
  logic       core_reset_n;
  logic       core_reset_early_n;
  logic [4:0] partition_rst_n;
  logic       enc_reset_n;

  sca_top_reset u_reset (
    .core_clk           (core_clk),
    .enc_clk            (enc_clk),
    .core_rst_n         (core_rst_n),
    .enc_rst_n          (enc_rst_n),
    .core_reset_n       (core_reset_n),
    .core_reset_early_n (core_reset_early_n),
    .partition_rst_n    (partition_rst_n),
    .enc_reset_n        (enc_reset_n)
  );

  // Input and decode
  logic         head_valid;
  logic [489:0] head_data;
  logic         head_pop;
  logic         accept_enable;
  logic         credits_ok;
  logic         lanes_ready;
  logic         lanes_drained;
  logic         tree_ready;
  logic         next_set_busy;
  logic         queue_full;
  logic         ctu_open_pulse;
  logic [5:0]   ctu_id;
  logic         ctu_discard;
  logic         entry_sent;
  logic         tree_push;
  logic [5:0]   tree_addr;
  logic [27:0]  tree_data;
  logic         ch_valid;
  logic         ch_first;
  logic         ch_last;
  logic         ch_abort;
  logic [479:0] ch_data;
  logic         ch_cfg_valid;
  logic [3:0]   ch_cfg_addr;
  logic [31:0]  ch_cfg_data;

  assign accept_enable = lanes_ready && tree_ready;

  sca_top_skid u_skid (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .reset_early_n (core_reset_early_n),
    .scan_en       (scan_en),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_ready     (pix_ready),
    .accept_enable (accept_enable),
    .lanes_drained (lanes_drained),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop)
  );

  sca_top_decode u_decode (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .credits_ok     (credits_ok),
    .next_set_busy  (next_set_busy),
    .queue_full     (queue_full),
    .ctu_open_pulse (ctu_open_pulse),
    .ctu_id         (ctu_id),
    .ctu_discard    (ctu_discard),
    .entry_sent     (entry_sent),
    .tree_push      (tree_push),
    .tree_addr      (tree_addr),
    .tree_data      (tree_data),
    .ch_valid       (ch_valid),
    .ch_first       (ch_first),
    .ch_last        (ch_last),
    .ch_abort       (ch_abort),
    .ch_data        (ch_data),
    .ch_cfg_valid   (ch_cfg_valid),
    .ch_cfg_addr    (ch_cfg_addr),
    .ch_cfg_data    (ch_cfg_data)
  );

  // Lane credits
  logic [3:0] lane_in_ready;
  logic [3:0] lane_in_credit;
  logic [3:0] lane_in_idle;

  sca_top_credits u_credits (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .lane_in_ready  (lane_in_ready),
    .lane_in_credit (lane_in_credit),
    .lane_in_idle   (lane_in_idle),
    .entry_sent     (entry_sent),
    .credits_ok     (credits_ok),
    .lanes_ready    (lanes_ready),
    .lanes_drained  (lanes_drained)
  );

  // Statistics partition
  logic         fwd_valid;
  logic         fwd_first;
  logic         fwd_last;
  logic         fwd_abort;
  logic [479:0] fwd_data;
  logic         fwd_cfg_valid;
  logic [3:0]   fwd_cfg_addr;
  logic [31:0]  fwd_cfg_data;
  logic         ft_done;
  logic         ft_done_q;
  logic [1:0]   ft_valid;
  logic [6:0]   ft_node [2];
  logic [1:0]   ft_set;
  logic [27:0]  ft_data [2];

  sca_stats u_stats (
    .core_clk      (core_clk),
    .rst_n         (partition_rst_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4]),
    .scan_out      (scan_out[4]),
    .in_valid      (ch_valid),
    .in_first      (ch_first),
    .in_last       (ch_last),
    .in_abort      (ch_abort),
    .in_data       (ch_data),
    .cfg_valid     (ch_cfg_valid),
    .cfg_addr      (ch_cfg_addr),
    .cfg_data      (ch_cfg_data),
    .fwd_valid     (fwd_valid),
    .fwd_first     (fwd_first),
    .fwd_last      (fwd_last),
    .fwd_abort     (fwd_abort),
    .fwd_data      (fwd_data),
    .fwd_cfg_valid (fwd_cfg_valid),
    .fwd_cfg_addr  (fwd_cfg_addr),
    .fwd_cfg_data  (fwd_cfg_data),
    .ft_done       (ft_done),
    .ft0_valid     (ft_valid[0]),
    .ft0_node      (ft_node[0]),
    .ft0_set       (ft_set[0]),
    .ft0_data      (ft_data[0]),
    .ft1_valid     (ft_valid[1]),
    .ft1_node      (ft_node[1]),
    .ft1_set       (ft_set[1]),
    .ft1_data      (ft_data[1])
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ft_done_q <= 1'b0;
    end else begin
      ft_done_q <= ft_done;
    end
  end

  // Color-hash lanes, fed from the statistics partition's forward port
  logic         lane_valid;
  logic         lane_first;
  logic         lane_last;
  logic         lane_abort;
  logic [479:0] lane_data;
  logic         lane_cfg_valid;
  logic [3:0]   lane_cfg_addr;
  logic [31:0]  lane_cfg_data;
  logic [3:0]   cnt_valid;
  logic [4:0]   cnt_index [4];
  logic [10:0]  cnt_value [4];
  logic [3:0]   cnt_sat;

  sca_top_forward u_forward (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .fwd_valid      (fwd_valid),
    .fwd_first      (fwd_first),
    .fwd_last       (fwd_last),
    .fwd_abort      (fwd_abort),
    .fwd_data       (fwd_data),
    .fwd_cfg_valid  (fwd_cfg_valid),
    .fwd_cfg_addr   (fwd_cfg_addr),
    .fwd_cfg_data   (fwd_cfg_data),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_abort     (lane_abort),
    .lane_data      (lane_data),
    .lane_cfg_valid (lane_cfg_valid),
    .lane_cfg_addr  (lane_cfg_addr),
    .lane_cfg_data  (lane_cfg_data)
  );

  sca_hash_lane u_lane0 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0]),
    .scan_out  (scan_out[0]),
    .in_valid  (lane_valid),
    .in_first  (lane_first),
    .in_last   (lane_last),
    .in_abort  (lane_abort),
    .in_data   (lane_data[119:0]),
    .cfg_valid (lane_cfg_valid),
    .cfg_addr  (lane_cfg_addr),
    .cfg_data  (lane_cfg_data),
    .in_ready  (lane_in_ready[0]),
    .in_credit (lane_in_credit[0]),
    .in_idle   (lane_in_idle[0]),
    .cnt_valid (cnt_valid[0]),
    .cnt_index (cnt_index[0]),
    .cnt_value (cnt_value[0]),
    .cnt_sat   (cnt_sat[0])
  );

  sca_hash_lane u_lane1 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1]),
    .scan_out  (scan_out[1]),
    .in_valid  (lane_valid),
    .in_first  (lane_first),
    .in_last   (lane_last),
    .in_abort  (lane_abort),
    .in_data   (lane_data[239:120]),
    .cfg_valid (lane_cfg_valid),
    .cfg_addr  (lane_cfg_addr),
    .cfg_data  (lane_cfg_data),
    .in_ready  (lane_in_ready[1]),
    .in_credit (lane_in_credit[1]),
    .in_idle   (lane_in_idle[1]),
    .cnt_valid (cnt_valid[1]),
    .cnt_index (cnt_index[1]),
    .cnt_value (cnt_value[1]),
    .cnt_sat   (cnt_sat[1])
  );

  sca_hash_lane u_lane2 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2]),
    .scan_out  (scan_out[2]),
    .in_valid  (lane_valid),
    .in_first  (lane_first),
    .in_last   (lane_last),
    .in_abort  (lane_abort),
    .in_data   (lane_data[359:240]),
    .cfg_valid (lane_cfg_valid),
    .cfg_addr  (lane_cfg_addr),
    .cfg_data  (lane_cfg_data),
    .in_ready  (lane_in_ready[2]),
    .in_credit (lane_in_credit[2]),
    .in_idle   (lane_in_idle[2]),
    .cnt_valid (cnt_valid[2]),
    .cnt_index (cnt_index[2]),
    .cnt_value (cnt_value[2]),
    .cnt_sat   (cnt_sat[2])
  );

  sca_hash_lane u_lane3 (
    .core_clk  (core_clk),
    .rst_n     (partition_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3]),
    .scan_out  (scan_out[3]),
    .in_valid  (lane_valid),
    .in_first  (lane_first),
    .in_last   (lane_last),
    .in_abort  (lane_abort),
    .in_data   (lane_data[479:360]),
    .cfg_valid (lane_cfg_valid),
    .cfg_addr  (lane_cfg_addr),
    .cfg_data  (lane_cfg_data),
    .in_ready  (lane_in_ready[3]),
    .in_credit (lane_in_credit[3]),
    .in_idle   (lane_in_idle[3]),
    .cnt_valid (cnt_valid[3]),
    .cnt_index (cnt_index[3]),
    .cnt_value (cnt_value[3]),
    .cnt_sat   (cnt_sat[3])
  );

  // Chains 5 and 6 are stitched through the top's own registers by the
  // scan insertion, so their outputs are only placeholders here
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[6:5];
  assign scan_out[5] = 1'b0;
  assign scan_out[6] = 1'b0;

  // Sets and walk scheduling
  logic       walk_start;
  logic       walking;
  logic       walk_set_east;
  logic [5:0] walk_ctu_id;
  logic       walk_finished;
  logic [3:0] retired_count;
  logic [3:0] started_count;
  logic [3:0] lane_done;
  logic [3:0] lane_done_set;
  logic       queue_hold;
  logic       walk_ready;

  sca_top_sets u_sets (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .ctu_open_pulse (ctu_open_pulse),
    .ctu_id         (ctu_id),
    .ctu_discard    (ctu_discard),
    .next_set_busy  (next_set_busy),
    .lane_done      (lane_done),
    .lane_done_set  (lane_done_set),
    .ft_done        (ft_done_q),
    .tree_ready     (walk_ready),
    .queue_hold     (queue_hold),
    .walk_finished  (walk_finished),
    .walk_start     (walk_start),
    .walking        (walking),
    .walk_set_east  (walk_set_east),
    .walk_ctu_id    (walk_ctu_id),
    .retired_count  (retired_count),
    .started_count  (started_count)
  );

  // Tree writes
  logic        apply_valid;
  logic [5:0]  apply_addr;
  logic [27:0] apply_data;

  sca_top_tree_queue u_tree_queue (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .push          (tree_push),
    .push_addr     (tree_addr),
    .push_data     (tree_data),
    .started_count (started_count),
    .full          (queue_full),
    .retired_count (retired_count),
    .walking       (walking),
    .tree_ready    (tree_ready),
    .hold          (queue_hold),
    .apply_valid   (apply_valid),
    .apply_addr    (apply_addr),
    .apply_data    (apply_data)
  );

  logic [1:0]  tree_read_enable;
  logic [5:0]  tree_read_addr [2];
  logic [27:0] tree_read_data [2];
  logic [27:0] node_copy [3];

  sca_top_tree u_tree (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .apply_valid  (apply_valid),
    .apply_addr   (apply_addr),
    .apply_data   (apply_data),
    .tree_ready   (tree_ready),
    .read_enable  (tree_read_enable),
    .read_addr    (tree_read_addr),
    .read_data    (tree_read_data),
    .node_copy    (node_copy),
    .walk_ready   (walk_ready)
  );

  // Count collection
  logic [6:0]  read_node [2];
  logic [7:0]  read_count [2];
  logic        read_sat [2];
  logic [10:0] read_dominant [2];

  sca_top_counts u_counts (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cnt_valid     (cnt_valid),
    .cnt_index     (cnt_index),
    .cnt_value     (cnt_value),
    .cnt_sat       (cnt_sat),
    .lane_done     (lane_done),
    .lane_done_set (lane_done_set),
    .walk_start    (walk_start),
    .walk_set      (walk_set_east),
    .read_node     (read_node),
    .read_count    (read_count),
    .read_sat      (read_sat),
    .read_dominant (read_dominant)
  );

  // Walkers, 0 on even nodes and 1 on odd nodes
  logic [1:0] word_valid;
  logic [6:0] word_node [2];
  logic [2:0] word_result [2];
  logic [7:0] word_count [2];
  logic [1:0] word_sat;
  logic [1:0] word_take;

  for (genvar walker = 0; walker < 2; walker++) begin : g_walker
    sca_top_walker #(
      .PARITY (walker)
    ) u_walker (
      .core_clk         (core_clk),
      .rst_n            (core_reset_n),
      .start            (walk_start),
      .set              (walk_set_east),
      .ft_valid         (ft_valid[walker]),
      .ft_node          (ft_node[walker]),
      .ft_set           (ft_set[walker]),
      .ft_data          (ft_data[walker]),
      .read_node        (read_node[walker]),
      .read_count       (read_count[walker]),
      .read_sat         (read_sat[walker]),
      .read_dominant    (read_dominant[walker]),
      .node_copy        (node_copy),
      .tree_read_enable (tree_read_enable[walker]),
      .tree_read_addr   (tree_read_addr[walker]),
      .tree_read_data   (tree_read_data[walker]),
      .out_valid        (word_valid[walker]),
      .out_node         (word_node[walker]),
      .out_result       (word_result[walker]),
      .out_count        (word_count[walker]),
      .out_sat          (word_sat[walker]),
      .out_take         (word_take[walker])
    );
  end

  // Merge and output FIFO
  logic        fifo_running;
  logic        fifo_full;
  logic        fifo_write;
  logic [31:0] fifo_word;

  sca_top_merge u_merge (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .walk_start    (walk_start),
    .walk_ctu_id   (walk_ctu_id),
    .walk_finished (walk_finished),
    .word_valid    (word_valid),
    .word_node     (word_node),
    .word_result   (word_result),
    .word_count    (word_count),
    .word_sat      (word_sat),
    .word_take     (word_take),
    .fifo_running  (fifo_running),
    .fifo_full     (fifo_full),
    .fifo_write    (fifo_write),
    .fifo_word     (fifo_word)
  );

  sca_top_output_fifo u_output_fifo (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .enc_clk      (enc_clk),
    .enc_reset_n  (enc_reset_n),
    .scan_en      (scan_en),
    .write        (fifo_write),
    .write_word   (fifo_word),
    .running      (fifo_running),
    .full         (fifo_full),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data)
  );

endmodule

// Pixel input skid buffer

module sca_top_skid (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         reset_early_n,
  input  logic         scan_en,
  input  logic         pix_valid,
  input  logic [489:0] pix_data,
  output logic         pix_ready,
  input  logic         accept_enable,
  input  logic         lanes_drained,
  output logic         head_valid,
  output logic [489:0] head_data,
  input  logic         head_pop
);

  logic [489:0] entry [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;

  assign push = pix_valid && pix_ready;
  assign head_valid = count != 2'd0;
  assign head_data = entry[read_pointer];

  // Store accepted beats, each entry behind its own clock gate
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         entry_clock;
    logic [489:0] stored;

    sca_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (push && (write_pointer == index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= pix_data;
    end

    assign entry[index] = stored;
  end

  // Track occupancy
  always_comb begin
    count_next = count;
    if (push && !head_pop) begin
      count_next = count + 2'd1;
    end else if (!push && head_pop) begin
      count_next = count - 2'd1;
    end
  end

  // Count the pixel beats of the open CTU as they are taken
  logic       pixel_push;
  logic       input_open;
  logic       input_open_next;
  logic [7:0] input_beats;
  logic [7:0] input_beats_next;
  logic       final_next;
  logic       final_release;

  assign pixel_push = push && (pix_data[489:488] == 2'd0);

  always_comb begin
    input_open_next = input_open;
    input_beats_next = input_beats;
    if (pixel_push && pix_data[487]) begin
      input_open_next = !pix_data[486];
      input_beats_next = 8'd1;
    end else if (pixel_push && input_open) begin
      input_open_next = !pix_data[486] && (input_beats != 8'd255);
      input_beats_next = input_beats + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_open <= 1'b0;
      input_beats <= 8'd0;
    end else begin
      input_open <= input_open_next;
      input_beats <= input_beats_next;
    end
  end

  // Follow, for each lane, whether every beat of its quadrant taken so far
  // in the open CTU is one color and the quadrant holds at most two colors,
  // the second first taken before beat 224, and whether the CTU has taken
  // only pixel beats. The compares read the beat at the port: pixels 1 to 3
  // against pixel 0 of the same beat, and pixel 0 against the quadrant's
  // colors, which are held in registers.
  logic [3:0] pair;
  logic [3:0] pair_next;
  logic       pixels_only;
  logic       pixels_only_next;
  logic       pixel_first;
  logic       pixel_more;

  assign pixel_first = pixel_push && pix_data[487];
  assign pixel_more = pixel_push && !pix_data[487] && input_open;

  for (genvar lane = 0; lane < 4; lane++) begin : g_pair
    logic [29:0] pixel [4];
    logic [29:0] first_color;
    logic [29:0] second_color;
    logic        second_taken;
    logic        second_next;
    logic        beat_single;
    logic        first_equal;
    logic        second_equal;

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign pixel[p] = pix_data[120*lane + 30*p +: 30];
    end

    assign beat_single = (pixel[1] == pixel[0]) && (pixel[2] == pixel[0]) && (pixel[3] == pixel[0]);
    assign first_equal = pixel[0] == first_color;
    assign second_equal = second_taken && (pixel[0] == second_color);

    // Take a second color only early enough that its collision, if any, is
    // resolved before the beats that can still queue ahead of the last beat
    always_comb begin
      pair_next[lane] = pair[lane];
      second_next = second_taken;
      if (pixel_first) begin
        pair_next[lane] = beat_single;
        second_next = 1'b0;
      end else if (pixel_more && !(beat_single && (first_equal || second_equal))) begin
        pair_next[lane] = pair[lane] && beat_single && !second_taken && (input_beats < 8'd224);
        second_next = 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (pixel_first) begin
        first_color <= pixel[0];
      end
      if (pixel_more && !second_taken) begin
        second_color <= pixel[0];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        pair[lane] <= 1'b0;
        second_taken <= 1'b0;
      end else begin
        pair[lane] <= pair_next[lane];
        second_taken <= second_next;
      end
    end
  end

  always_comb begin
    pixels_only_next = pixels_only;
    if (pixel_first) begin
      pixels_only_next = 1'b1;
    end else if (push && !pixel_push) begin
      pixels_only_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pixels_only <= 1'b0;
    end else begin
      pixels_only <= pixels_only_next;
    end
  end

  // Hold the last beat of a CTU until every earlier beat has left this
  // buffer and the lanes have decided all their colors, unless every lane
  // has taken beats of one color and at most two colors in the CTU so far,
  // and no configuration beat came inside it. The latency bound counts from
  // the last beat, and a lane's probing of the beats queued ahead of it
  // could otherwise take hundreds of cycles. A lane's first color is stored
  // at probe 0 of its empty set. Its second is stored at probe 0 or, after
  // one collision, at probe 1, which its bank then remembers for the rest of
  // the CTU, so every later beat is one group that reads one entry. The
  // queued beats then drain at the rate at which the last beat follows them,
  // and the last beat never waits behind a tree write in this buffer.
  assign final_next = input_open_next && (input_beats_next == 8'd255);
  assign final_release = (lanes_drained && (count == 2'd0) && !push) || ((&pair_next) && pixels_only_next);

  // Raise ready only when a beat taken next cycle has a free entry. Ready
  // falls with the early reset, so no beat is taken in the first cycle in
  // which the rest of the input is in reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      pix_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      pix_ready <= reset_early_n && accept_enable && (count_next != 2'd2) && (!final_next || final_release);
    end
  end

endmodule

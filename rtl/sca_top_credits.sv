// Lane input credits

module sca_top_credits (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [3:0] lane_in_ready,
  input  logic [3:0] lane_in_credit,
  input  logic [3:0] lane_in_idle,
  input  logic       entry_sent,
  output logic       credits_ok,
  output logic       lanes_ready,
  output logic       lanes_drained
);

  logic [3:0] in_ready_q;
  logic [3:0] in_credit_q;
  logic [3:0] in_idle_q;
  logic [3:0] credits [4];
  logic [3:0] credit_nonzero;
  logic [3:0] credit_full;

  // Register the lane outputs on this side of the boundary
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_ready_q <= 4'd0;
      in_credit_q <= 4'd0;
      in_idle_q <= 4'd0;
    end else begin
      in_ready_q <= lane_in_ready;
      in_credit_q <= lane_in_credit;
      in_idle_q <= lane_in_idle;
    end
  end

  assign lanes_ready = &in_ready_q;

  // Count credits per lane, eight entries of lane input FIFO each
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credits[lane] <= 4'd8;
      end else if (entry_sent && !in_credit_q[lane]) begin
        credits[lane] <= credits[lane] - 4'd1;
      end else if (!entry_sent && in_credit_q[lane]) begin
        credits[lane] <= credits[lane] + 4'd1;
      end
    end

    assign credit_nonzero[lane] = credits[lane] != 4'd0;
    assign credit_full[lane] = credits[lane] == 4'd8;
  end

  assign credits_ok = &credit_nonzero;

  // Every entry sent has left its lane's FIFO and every lane has decided
  // all the colors it took
  assign lanes_drained = (&credit_full) && (&in_idle_q);

endmodule

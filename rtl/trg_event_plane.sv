// Product terms of the four partitions and the event plane.
module trg_event_plane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0][23:0]  partial_terms,
  input  logic [15:0][23:0] event_mask,
  output logic [15:0]       event_out
);

  logic [23:0] terms;
  logic [15:0] events_next;

  // TERMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms <= '0;
    end else begin
      terms <= partial_terms[0] & partial_terms[1] & partial_terms[2] & partial_terms[3];
    end
  end

  // EVENTS
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      events_next[e] = |(terms & event_mask[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_out <= '0;
    end else begin
      event_out <= events_next;
    end
  end

endmodule

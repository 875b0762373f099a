// Eight-level trigger sequencer with occurrence counters.
module trg_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      events,
  input  logic [7:0][15:0] advance_mask,
  input  logic [7:0][15:0] count_target,
  input  logic [7:0][15:0] restart_mask,
  input  logic [7:0][15:0] store_mask,
  input  logic [7:0]       last_level,
  input  logic             arm,
  input  logic             disarm,
  output logic             armed,
  output logic             triggered,
  output logic [2:0]       level,
  output logic [15:0]      count,
  output logic             mark,
  output logic             store
);

  logic        last_occurrence;  // the next advance completes the level
  logic [7:0]  single_occurrence;
  logic        running;
  logic        advance;
  logic        restart;
  logic        complete;
  logic        fire;
  logic        armed_next;
  logic        triggered_next;
  logic [2:0]  level_next;
  logic [15:0] count_next;
  logic        last_occurrence_next;

  // LEVEL CONDITIONS
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      single_occurrence[l] = ~|count_target[l][15:1];
    end
  end

  assign running = armed & ~triggered;
  assign advance = |(advance_mask[level] & events);
  assign restart = |(restart_mask[level] & events);
  assign complete = running & advance & last_occurrence;
  assign fire = complete & (last_level[level] | (level == 3'd7));

  // NEXT STATE
  always_comb begin
    armed_next = armed;
    triggered_next = triggered;
    level_next = level;
    count_next = count;
    last_occurrence_next = last_occurrence;

    if (arm) begin
      armed_next = 1'b1;
      triggered_next = 1'b0;
      level_next = 3'd0;
      count_next = 16'd0;
      last_occurrence_next = single_occurrence[0];
    end else if (disarm) begin
      armed_next = 1'b0;
      triggered_next = 1'b0;
    end else if (fire) begin
      triggered_next = 1'b1;
      count_next = count + 16'd1;
    end else if (complete) begin
      level_next = level + 3'd1;
      count_next = 16'd0;
      last_occurrence_next = single_occurrence[level + 3'd1];
    end else if (running & restart) begin
      level_next = 3'd0;
      count_next = 16'd0;
      last_occurrence_next = single_occurrence[0];
    end else if (running & advance) begin
      count_next = count + 16'd1;
      last_occurrence_next = count == count_target[level] - 16'd2;
    end
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      triggered <= 1'b0;
      level <= 3'd0;
      count <= 16'd0;
      last_occurrence <= 1'b0;
    end else begin
      armed <= armed_next;
      triggered <= triggered_next;
      level <= level_next;
      count <= count_next;
      last_occurrence <= last_occurrence_next;
    end
  end

  // WORD BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= 1'b0;
      store <= 1'b0;
    end else begin
      mark <= fire & ~arm & ~disarm;
      store <= armed & |(store_mask[level] & events);
    end
  end

endmodule

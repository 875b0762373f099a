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

  // Level 0's setting with every level register at its reset value
  localparam int SETTING_BITS = 65;
  localparam logic [SETTING_BITS-1:0] SETTING_RESET = {48'h0, 1'b0, 16'hfffe};

  logic                          last_occurrence;  // the next advance completes the level
  logic [7:0]                    single_occurrence;
  logic [7:0][SETTING_BITS-1:0]  setting;
  logic [SETTING_BITS-1:0]       setting_current;  // setting of the active level
  logic [SETTING_BITS-1:0]       setting_next;
  logic [2:0]                    level_following;
  logic [15:0]                   advance_current;
  logic [15:0]                   restart_current;
  logic [15:0]                   store_current;
  logic                          fires_current;
  logic [15:0]                   target_current;
  logic                          running;
  logic                          advance;
  logic                          restart;
  logic                          complete;
  logic                          fire;
  logic                          armed_next;
  logic                          triggered_next;
  logic [2:0]                    level_next;
  logic [15:0]                   count_next;
  logic                          last_occurrence_next;

  // LEVEL SETTINGS
  // A level's setting is its advance, restart and store masks, whether it fires, and its count target minus two.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      single_occurrence[l] = ~|count_target[l][15:1];
      setting[l] = {advance_mask[l], restart_mask[l], store_mask[l], last_level[l] | (l == 7), count_target[l] - 16'd2};
    end
  end

  assign level_following = level + 3'd1;

  // The active level's setting is kept in a register that loads with each change of level, from level 0 or
  // from the level after the registered one, so that the event path sees no selection by level. Level
  // registers can be written only while the sequencer is disarmed, and every arming loads level 0.
  assign {advance_current, restart_current, store_current, fires_current, target_current} = setting_current;

  // EVENT CONDITIONS
  assign running = armed & ~triggered;
  assign advance = |(advance_current & events);
  assign restart = |(restart_current & events);
  assign complete = running & advance & last_occurrence;
  assign fire = complete & fires_current;

  // NEXT STATE
  always_comb begin
    armed_next = armed;
    triggered_next = triggered;
    level_next = level;
    count_next = count;
    last_occurrence_next = last_occurrence;
    setting_next = setting_current;

    if (arm) begin
      armed_next = 1'b1;
      triggered_next = 1'b0;
      level_next = 3'd0;
      count_next = 16'd0;
      last_occurrence_next = single_occurrence[0];
      setting_next = setting[0];
    end else if (disarm) begin
      armed_next = 1'b0;
      triggered_next = 1'b0;
    end else if (fire) begin
      triggered_next = 1'b1;
      count_next = count + 16'd1;
    end else if (complete) begin
      level_next = level_following;
      count_next = 16'd0;
      last_occurrence_next = single_occurrence[level_following];
      setting_next = setting[level_following];
    end else if (running & restart) begin
      level_next = 3'd0;
      count_next = 16'd0;
      last_occurrence_next = single_occurrence[0];
      setting_next = setting[0];
    end else if (running & advance) begin
      count_next = count + 16'd1;
      last_occurrence_next = count == target_current;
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
      setting_current <= SETTING_RESET;
    end else begin
      armed <= armed_next;
      triggered <= triggered_next;
      level <= level_next;
      count <= count_next;
      last_occurrence <= last_occurrence_next;
      setting_current <= setting_next;
    end
  end

  // WORD BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= 1'b0;
      store <= 1'b0;
    end else begin
      mark <= fire & ~arm & ~disarm;
      store <= armed & |(store_current & events);
    end
  end

endmodule

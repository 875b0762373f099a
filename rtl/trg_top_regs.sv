// Register bank of the top's ring node.
module trg_top_regs #(
  parameter int LINE_DEPTH = 512,
  localparam int DELAY_BITS = $clog2(LINE_DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_en,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_address,
  input  logic [23:0]       cfg_data,
  output logic [23:0]       cfg_read_data,
  input  logic [1:0]        frame_op,
  input  logic [7:0]        frame_address,
  input  logic [63:0]       frame_data,
  output logic [7:0]        bank_status,
  input  logic              armed,
  input  logic              triggered,
  input  logic [2:0]        level,
  input  logic [15:0]       count,
  output logic [15:0][23:0] event_mask,
  output logic [7:0][15:0]  advance_mask,
  output logic [7:0][15:0]  count_target,
  output logic [7:0][15:0]  restart_mask,
  output logic [7:0][15:0]  store_mask,
  output logic [7:0]        last_level,
  output logic [DELAY_BITS-1:0] delay,
  output logic              arm,
  output logic              disarm
);

  localparam logic [7:0] ADDRESS_LAST_LEVEL = 8'h40;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h41;
  localparam logic [7:0] ADDRESS_DELAY = 8'h42;
  localparam logic [7:0] ADDRESS_STATUS = 8'h48;
  localparam logic [7:0] ADDRESS_OCCURRENCES = 8'h49;

  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h03;
  localparam logic [7:0] STATUS_VALUE = 8'h04;
  localparam logic [7:0] STATUS_ARMED = 8'h06;

  localparam logic [DELAY_BITS-1:0] DELAY_MIN = DELAY_BITS'(6);
  localparam logic [DELAY_BITS-1:0] DELAY_RESET = DELAY_BITS'(LINE_DEPTH / 2);

  logic              event_write;
  logic              level_write;
  logic [31:0][15:0] level_registers;  // 4L + 0 advance, 1 count, 2 restart, 3 store
  logic              last_level_clk;
  logic              delay_clk;
  logic              armed_ring;
  logic              frame_write;
  logic              address_known;
  logic              address_read_only;
  logic              address_level;
  logic              delay_out_of_range;
  logic              control_write;
  logic              rearm;            // CONTROL.REARM

  // WRITE STROBES
  assign event_write = cfg_write & (cfg_address[7:4] == 4'h0);
  assign level_write = cfg_write & (cfg_address[7:5] == 3'b001);

  // EVENT MASKS
  for (genvar e = 0; e < 16; e++) begin : event_mask_bank
    logic        gated_clk;
    logic [23:0] value;

    trg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (event_write & (cfg_address[3:0] == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_data[23:0];
      end
    end

    assign event_mask[e] = value;
  end

  // LEVEL REGISTERS
  for (genvar i = 0; i < 32; i++) begin : level_bank
    logic        gated_clk;
    logic [15:0] value;

    trg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (level_write & (cfg_address[4:0] == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_data[15:0];
      end
    end

    assign level_registers[i] = value;
  end

  for (genvar l = 0; l < 8; l++) begin : level_fields
    assign advance_mask[l] = level_registers[4*l];
    assign count_target[l] = level_registers[4*l + 1];
    assign restart_mask[l] = level_registers[4*l + 2];
    assign store_mask[l] = level_registers[4*l + 3];
  end

  // LAST LEVEL
  trg_clock_gate u_last_level_gate (
    .clk         (clk),
    .enable      (cfg_write & (cfg_address == ADDRESS_LAST_LEVEL)),
    .test_enable (scan_en),
    .gated_clk   (last_level_clk)
  );

  always_ff @(posedge last_level_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_level <= '0;
    end else begin
      last_level <= cfg_data[7:0];
    end
  end

  // DELAY
  trg_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (cfg_write & (cfg_address == ADDRESS_DELAY)),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= DELAY_RESET;
    end else begin
      delay <= cfg_data[DELAY_BITS-1:0];
    end
  end

  // CONTROL
  // While REARM is set, the cycle after a firing arms the sequencer again as a write of ARM does. A write to
  // CONTROL in that cycle decides instead.
  assign control_write = cfg_write & (cfg_address == ADDRESS_CONTROL);
  assign arm = control_write ? cfg_data[0] : rearm & triggered;
  assign disarm = control_write & ~cfg_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearm <= 1'b0;
    end else if (control_write) begin
      rearm <= cfg_data[1];
    end
  end

  // READ DATA
  always_comb begin
    cfg_read_data = '0;
    if (cfg_address[7:4] == 4'h0) begin
      cfg_read_data[23:0] = event_mask[cfg_address[3:0]];
    end else if (cfg_address[7:5] == 3'b001) begin
      cfg_read_data[15:0] = level_registers[cfg_address[4:0]];
    end else begin
      case (cfg_address)
        ADDRESS_LAST_LEVEL: cfg_read_data[7:0] = last_level;
        ADDRESS_CONTROL: cfg_read_data[1:0] = {rearm, armed};
        ADDRESS_DELAY: cfg_read_data[DELAY_BITS-1:0] = delay;
        ADDRESS_STATUS: cfg_read_data[4:0] = {level, triggered, armed};
        ADDRESS_OCCURRENCES: cfg_read_data[15:0] = count;
        default: ;
      endcase
    end
  end

  // FRAME STATUS
  trg_sync u_armed_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (armed),
    .q     (armed_ring)
  );

  assign frame_write = frame_op == 2'd0;
  assign address_level = (frame_address[7:5] == 3'b001) | (frame_address == ADDRESS_LAST_LEVEL);
  assign address_read_only = (frame_address == ADDRESS_STATUS) | (frame_address == ADDRESS_OCCURRENCES);
  assign address_known = (frame_address[7:4] == 4'h0)
                       | address_level
                       | address_read_only
                       | (frame_address == ADDRESS_CONTROL)
                       | (frame_address == ADDRESS_DELAY);
  assign delay_out_of_range = (|frame_data[63:DELAY_BITS]) | (frame_data[DELAY_BITS-1:0] < DELAY_MIN);

  always_comb begin
    if (!address_known | (frame_write & address_read_only)) begin
      bank_status = STATUS_ADDRESS;
    end else if (frame_write & address_level & armed_ring) begin
      bank_status = STATUS_ARMED;
    end else if (frame_write & (frame_address == ADDRESS_DELAY) & delay_out_of_range) begin
      bank_status = STATUS_VALUE;
    end else begin
      bank_status = STATUS_OK;
    end
  end

endmodule

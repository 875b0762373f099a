// Register ring node and its register transfer to the clk domain.
module trg_ring_node #(
  parameter int READ_WIDTH = 64
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        cfg_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic [1:0]  frame_op,
  output logic [7:0]  frame_address,
  output logic [63:0] frame_data,
  input  logic [7:0]  bank_status,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        cfg_write,
  output logic        cfg_read,
  output logic [7:0]  cfg_address,
  output logic [63:0] cfg_data,
  input  logic [READ_WIDTH-1:0] cfg_read_data
);

  localparam logic [1:0] OP_READ_DATA = 2'd2;
  localparam logic [1:0] OP_UNDEFINED = 2'd3;

  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_RESET = 8'h05;
  localparam logic [7:0] STATUS_NO_DATA = 8'h07;
  localparam logic [7:0] STATUS_OPCODE = 8'h08;

  localparam logic [3:0] POSITION_HEADER = 4'd0;
  localparam logic [3:0] POSITION_ADDRESS = 4'd1;
  localparam logic [3:0] POSITION_LAST_DATA = 4'd9;
  localparam logic [3:0] POSITION_STATUS = 4'd10;

  logic [7:0]       in_byte;
  logic             in_valid;
  logic [3:0]       position;       // place of in_byte in its frame
  logic             header_done;
  logic [3:0]       header_hop;
  logic             frame_acts;     // this node acts on the frame
  logic [7:0]       address;
  logic [63:0]      data;
  logic [7:0]       status;
  logic [7:0]       decided_status;
  logic             decide_request;
  logic             decide_read_data;
  logic             accept;
  logic [7:0]       out_byte;
  logic [2:0]       data_lane;
  logic             hold_op;        // 0 write, 1 read request
  logic [7:0]       hold_address;
  logic [63:0]      hold_data;
  logic             request;
  logic             busy;
  logic             acknowledge_ring;
  logic             read_done;
  logic             held_valid;
  logic [7:0]       held_address;
  logic [7:0][7:0]  held_data;
  logic             request_clk;
  logic             request_seen;
  logic             request_rise;    // the synchronized request is seen for the first time
  logic             read_capture;
  logic             acknowledge;
  logic [READ_WIDTH-1:0] read_data;
  logic             frame_clk;      // ring_clk gated to the bytes that arrive
  logic             hold_clk;       // ring_clk gated to accepted frames
  logic             held_clk;       // ring_clk gated to completed reads
  logic             cfg_clk;        // clk gated to the strobe edge
  logic             read_clk;       // clk gated to the read strobe

  // INPUT STAGE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_byte <= 8'h00;
      in_valid <= 1'b0;
      position <= POSITION_HEADER;
    end else begin
      in_byte <= ring_in;
      in_valid <= ring_in_valid;
      if (in_valid && position != POSITION_STATUS)
        position <= position + 4'd1;
      else
        position <= POSITION_HEADER;
    end
  end

  // FRAME FIELDS
  assign header_done = in_byte[7];
  assign header_hop = in_byte[3:0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_acts <= 1'b0;
      frame_op <= 2'd0;
    end else if (in_valid && position == POSITION_HEADER) begin
      frame_acts <= !header_done && header_hop == 4'd0;
      frame_op <= in_byte[6:5];
    end
  end

  assign frame_address = (position == POSITION_ADDRESS) ? in_byte : address;
  assign frame_data = {in_byte, data[63:8]};

  always_ff @(posedge ring_clk) begin
    if (in_valid && position == POSITION_ADDRESS)
      address <= in_byte;
    if (decide_request || decide_read_data)
      status <= decided_status;
  end

  trg_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    data <= frame_data;
  end

  // DECISION
  assign decide_request = in_valid && frame_acts && position == POSITION_LAST_DATA && frame_op != OP_READ_DATA;
  assign decide_read_data = in_valid && frame_acts && position == POSITION_ADDRESS && frame_op == OP_READ_DATA;

  always_comb begin
    if (!cfg_rst_n)
      decided_status = STATUS_RESET;
    else if (frame_op == OP_UNDEFINED)
      decided_status = STATUS_OPCODE;
    else if (busy)
      decided_status = STATUS_BUSY;
    else if (bank_status != STATUS_OK)
      decided_status = bank_status;
    else if (frame_op == OP_READ_DATA && (!held_valid || held_address != frame_address))
      decided_status = STATUS_NO_DATA;
    else
      decided_status = STATUS_OK;
  end

  // Accept a write or read request only once its status byte has arrived, so that an aborted frame has no effect.
  assign accept = in_valid && frame_acts && position == POSITION_STATUS && !frame_op[1] && status == STATUS_OK && cfg_rst_n;

  // OUTPUT BYTE
  assign data_lane = position[2:0] - 3'd2;

  always_comb begin
    out_byte = in_byte;
    if (position == POSITION_HEADER) begin
      if (!header_done && header_hop == 4'd0)
        out_byte = {1'b1, in_byte[6:0]};
      else if (!header_done)
        out_byte = {in_byte[7:4], header_hop - 4'd1};
    end else if (frame_acts && position == POSITION_STATUS)
      out_byte = status;
    else if (frame_acts && frame_op == OP_READ_DATA && status == STATUS_OK && position != POSITION_ADDRESS)
      out_byte = held_data[data_lane];
  end

  // Hops between nodes are launched on the falling edge for hold margin across clock trees.
  always_ff @(negedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 8'h00;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= out_byte;
      ring_out_valid <= in_valid;
    end
  end

  // HOLDING REGISTERS
  trg_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_op <= frame_op[0];
    hold_address <= address;
    hold_data <= data;
  end

  // REQUEST AND BUSY
  assign read_done = request && acknowledge_ring && hold_op;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      busy <= 1'b0;
      held_valid <= 1'b0;
    end else if (!cfg_rst_n) begin
      request <= 1'b0;
      busy <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (accept)
        request <= 1'b1;
      else if (acknowledge_ring)
        request <= 1'b0;
      if (accept)
        busy <= 1'b1;
      else if (!request && !acknowledge_ring)
        busy <= 1'b0;
      if (read_done)
        held_valid <= 1'b1;
    end
  end

  trg_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // READ DATA IN THE RING DOMAIN
  trg_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= 64'(read_data);
    held_address <= hold_address;
  end

  // CLK SIDE OF THE HANDSHAKE
  trg_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_clk)
  );

  assign request_rise = request_clk && !request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
      read_capture <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_clk;
      cfg_write <= request_rise && !hold_op;
      cfg_read <= request_rise && hold_op;
      read_capture <= cfg_read;
      acknowledge <= request_clk && (acknowledge || cfg_write || read_capture);
    end
  end

  // The held address is taken into the clk domain at the edge that raises the strobe, so that the register bank
  // decodes from a clk register. The held data stands still while the request is high and is written from there.
  trg_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_address <= hold_address;
  end

  assign cfg_data = hold_data;

  // READ CAPTURE
  // The read data is registered behind the bank's multiplexer at the end of the read strobe and then holds until
  // the next read, so it stands still from before the acknowledge rises until the ring side has taken it. The
  // acknowledge of a read rises one clk cycle after that of a write.
  trg_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (cfg_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= cfg_read_data;
  end

endmodule

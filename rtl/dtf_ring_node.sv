// Register ring node: frame parsing and forwarding, status, and the ring side of both handshakes.
module dtf_ring_node
  import dtf_pkg::*;
#(
  parameter logic [7:0] NODE_ID = 8'h01,
  parameter int NUM_RANGES = 8
) (
  input  logic ring_clock,
  input  logic ring_rst_n,

  // ring
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,

  // to the core, held still while a command is in flight
  output range_t [NUM_RANGES-1:0] program_ranges,
  output logic command_request,
  output logic command_bist,
  output logic snapshot_request,

  // from the core
  input  logic command_acknowledge,
  input  logic snapshot_acknowledge,
  input  logic [3:0] snapshot_bist_state,
  input  logic [NUM_MACROS-1:0] snapshot_fail,
  input  logic [NUM_PORTS-1:0][15:0] snapshot_lost,
  input  logic core_active
);

  localparam logic [7:0] READ_COMMAND = 8'h00;
  localparam logic [7:0] WRITE_COMMAND = 8'h01;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h80;
  localparam logic [7:0] ADDRESS_STATUS = 8'h81;
  localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h82;
  localparam logic [7:0] ADDRESS_INFO = 8'h8F;
  localparam logic [15:0] INFO_TAG = 16'hD7F0;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_START,
    COMMAND_REQUEST,
    COMMAND_RELEASE
  } command_t;

  logic ring_reset_n_sync;
  logic ring_reset;
  logic [1:0] reset_delay;
  logic register_clear;

  logic command_acknowledge_sync;
  logic snapshot_acknowledge_sync;
  logic core_active_sync;

  // FRAME STATE
  logic armed;                          // ring_in_frame seen low since reset
  logic [2:0] position;                 // byte index in the frame, 7 past the last data byte
  logic node_match;
  logic read_hit;
  logic write_hit;
  logic [7:0] address;
  logic [23:0] reply;
  logic [23:0] write_low;

  // STATUS AND HANDSHAKES
  command_t command_state;
  logic commit_done;
  logic write_refused;
  logic cancelled;
  logic [3:0] bist_state;
  logic [NUM_MACROS-1:0] bist_fail;
  logic [NUM_PORTS-1:0][15:0] lost;

  logic byte_valid;
  logic write_strobe;
  logic [31:0] write_word;
  logic range_address;
  logic locked_address;
  logic register_write;
  logic command_write;
  logic status_write;
  logic busy;
  logic snapshot_copy;
  logic [31:0] range_read_data;
  logic [31:0] read_value;
  logic [31:0] status;

  // RESET
  // The programming registers clear two ring cycles after the node and its request, so a
  // core copy that is still enabled from the request never sees them change.
  dtf_sync #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk(ring_clock),
    .d(ring_rst_n),
    .q(ring_reset_n_sync)
  );

  assign ring_reset = !ring_reset_n_sync;

  always_ff @(posedge ring_clock) begin
    reset_delay <= {reset_delay[0], ring_reset};
  end

  assign register_clear = reset_delay[1];

  // SYNCHRONIZERS
  dtf_sync #(
    .WIDTH(3)
  ) u_core_sync (
    .clk(ring_clock),
    .d({core_active, snapshot_acknowledge, command_acknowledge}),
    .q({core_active_sync, snapshot_acknowledge_sync, command_acknowledge_sync})
  );

  // FRAME PARSING
  assign byte_valid = armed && ring_in_frame;
  assign write_strobe = byte_valid && write_hit && (position == 3'd6);
  assign write_word = {ring_in_data, write_low};

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      armed <= 1'b0;
      position <= '0;
      node_match <= 1'b0;
      read_hit <= 1'b0;
      write_hit <= 1'b0;
      address <= '0;
      reply <= '0;
      write_low <= '0;
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      if (!ring_in_frame) begin
        armed <= 1'b1;
      end
      ring_out_frame <= byte_valid;
      ring_out_data <= byte_valid ? ring_in_data : 8'h00;

      if (!byte_valid) begin
        position <= '0;
      end else begin
        if (position != 3'd7) begin
          position <= position + 1'b1;
        end

        case (position)
          3'd0: begin
            node_match <= (ring_in_data == NODE_ID);
          end
          3'd1: begin
            read_hit <= node_match && (ring_in_data == READ_COMMAND);
            write_hit <= node_match && (ring_in_data == WRITE_COMMAND);
          end
          3'd2: begin
            address <= ring_in_data;
          end
          3'd3: begin
            write_low[7:0] <= ring_in_data;
            if (read_hit) begin
              ring_out_data <= read_value[7:0];
              reply <= read_value[31:8];
            end
          end
          3'd4: begin
            write_low[15:8] <= ring_in_data;
            if (read_hit) begin
              ring_out_data <= reply[7:0];
            end
          end
          3'd5: begin
            write_low[23:16] <= ring_in_data;
            if (read_hit) begin
              ring_out_data <= reply[15:8];
            end
          end
          3'd6: begin
            if (read_hit) begin
              ring_out_data <= reply[23:16];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // WRITE DECODE
  assign range_address = !address[7] && (address[6:3] < 4'(NUM_RANGES)) && (address[2:0] <= 3'd4);
  assign locked_address = range_address || (address == ADDRESS_COMMAND);
  assign register_write = write_strobe && range_address && !busy;
  assign command_write = write_strobe && (address == ADDRESS_COMMAND) && !busy;
  assign status_write = write_strobe && (address == ADDRESS_STATUS);

  // PROGRAMMING REGISTERS
  dtf_ring_registers #(
    .NUM_RANGES(NUM_RANGES)
  ) u_registers (
    .ring_clock(ring_clock),
    .clear(register_clear),
    .write_enable(register_write),
    .write_address(address),
    .write_data(write_word),
    .read_address(address),
    .read_data(range_read_data),
    .ranges(program_ranges)
  );

  // COMMAND HANDSHAKE
  // The command bit settles one ring cycle ahead of the request, so the core never samples
  // a new request with the previous command.
  assign busy = (command_state != COMMAND_IDLE);

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      command_state <= COMMAND_IDLE;
      command_request <= 1'b0;
      command_bist <= 1'b0;
      commit_done <= 1'b0;
      write_refused <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      if (status_write) begin
        commit_done <= commit_done && !write_word[1];
        write_refused <= write_refused && !write_word[2];
        cancelled <= cancelled && !write_word[3];
      end
      if (write_strobe && locked_address && busy) begin
        write_refused <= 1'b1;
      end

      if (!core_active_sync) begin
        command_request <= 1'b0;
        command_state <= COMMAND_IDLE;
        if (busy || (command_write && (write_word[0] || write_word[1]))) begin
          cancelled <= 1'b1;
        end
      end else begin
        case (command_state)
          COMMAND_IDLE: begin
            if (command_write && (write_word[0] || write_word[1])) begin
              command_bist <= !write_word[0];
              command_state <= COMMAND_START;
            end
          end

          COMMAND_START: begin
            if (!command_acknowledge_sync) begin
              command_request <= 1'b1;
              command_state <= COMMAND_REQUEST;
            end
          end

          COMMAND_REQUEST: begin
            if (command_acknowledge_sync) begin
              command_request <= 1'b0;
              command_state <= COMMAND_RELEASE;
              if (!command_bist) begin
                commit_done <= 1'b1;
              end
            end
          end

          COMMAND_RELEASE: begin
            if (!command_acknowledge_sync) begin
              command_state <= COMMAND_IDLE;
            end
          end

          default: begin
            command_state <= COMMAND_IDLE;
          end
        endcase
      end
    end
  end

  // STATUS SNAPSHOT
  // BIST state is not copied while a BIST_START is in flight, and its write clears every BIST bit but BIST_RUNNING,
  // a start cancelled in core reset included. Once BUSY has fallen STATUS shows no BIST_DONE, BIST_PASS or
  // BIST_REFUSED from before that command, and BIST_RUNNING keeps its earlier value until the next snapshot.
  assign snapshot_copy = snapshot_request && snapshot_acknowledge_sync;

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      snapshot_request <= 1'b0;
      bist_state <= '0;
      bist_fail <= '0;
      lost <= '0;
    end else begin
      snapshot_request <= !snapshot_acknowledge_sync;
      if (snapshot_copy) begin
        bist_fail <= snapshot_fail;
        lost <= snapshot_lost;
        if (!(busy && command_bist)) begin
          bist_state <= snapshot_bist_state;
        end
      end
      if (command_write && !write_word[0] && write_word[1]) begin
        bist_state[3:1] <= '0;
      end
    end
  end

  // READ DATA
  assign status = {20'h0, bist_state, 3'b000, !core_active_sync, cancelled, write_refused, commit_done, busy};

  always_comb begin
    case (address)
      ADDRESS_STATUS: read_value = status;
      ADDRESS_BIST_FAIL: read_value = {{(32 - NUM_MACROS){1'b0}}, bist_fail};
      8'h84: read_value = lost[1:0];
      8'h85: read_value = lost[3:2];
      8'h86: read_value = lost[5:4];
      8'h87: read_value = lost[7:6];
      ADDRESS_INFO: read_value = {INFO_TAG, 8'h00, 8'(NUM_RANGES)};
      default: read_value = range_read_data;
    endcase
  end

endmodule

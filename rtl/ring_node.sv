module ring_node
  import classifier_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [RING_BITS-1:0]  in_data,
  output logic                  out_valid,
  output logic [RING_BITS-1:0]  out_data,

  output logic                  request,
  input  logic                  acknowledge,
  input  logic [86:0]           snapshot,
  output logic [3:0]            staged_command,
  output logic [2:0]            staged_table,
  output logic [1:0]            staged_level,
  output logic [9:0]            staged_index,
  output logic [17:0]           staged_inject,
  output logic [255:0]          staged_data
);

  // stage 1: packet taken
  logic                 packet_valid;
  logic [RING_BITS-1:0] packet;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    packet <= in_data;
  end

  // packet fields
  logic [1:0]  kind;
  logic [5:0]  hops;
  logic [11:0] address;
  logic [31:0] data;
  logic        request_packet;
  logic        local_packet;
  logic        local_write;

  assign kind = packet[63:62];
  assign hops = packet[61:56];
  assign address = packet[55:44];
  assign data = packet[31:0];
  assign request_packet = (kind == KIND_READ) || (kind == KIND_WRITE);
  assign local_packet = packet_valid && request_packet && (hops == 6'd0);
  assign local_write = local_packet && (kind == KIND_WRITE);

  // handshake, ring side
  logic acknowledge_sync;
  logic busy;
  logic snapshot_capture;

  sync_2ff u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign busy = request || acknowledge_sync;
  assign snapshot_capture = request && acknowledge_sync;

  // write decode
  logic staging_address;
  logic refuse;
  logic accept;
  logic data_address;

  assign data_address = (address[11:3] == REG_DATA0[11:3]);
  assign staging_address = (address == REG_COMMAND) || (address == REG_TARGET) || (address == REG_INJECT) || data_address;
  assign refuse = local_write && staging_address && busy;
  assign accept = local_write && !busy;

  // command, target and inject
  logic [3:0] command_code;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      command_code <= '0;
      staged_table <= '0;
      staged_level <= '0;
      staged_index <= '0;
      staged_inject <= '0;
    end else if (accept) begin
      if (address == REG_COMMAND) begin
        command_code <= data[3:0];
      end
      if (address == REG_TARGET) begin
        staged_table <= data[2:0];
        staged_level <= data[5:4];
        staged_index <= data[25:16];
      end
      if (address == REG_INJECT) begin
        staged_inject <= {data[24:16], data[8:0]};
      end
    end
  end

  assign staged_command = command_code;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (accept && address == REG_COMMAND) begin
      request <= 1'b1;
    end else if (snapshot_capture) begin
      request <= 1'b0;
    end
  end

  // staging data, one clock gate a register
  for (genvar i = 0; i < 8; i++) begin : g_data
    logic data_load;
    logic data_clk;

    assign data_load = reset || (accept && data_address && address[2:0] == 3'(i));

    clock_gate u_data_gate (
      .clk(ring_clk),
      .enable(data_load),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    logic [31:0] word;

    always_ff @(posedge data_clk) begin
      if (reset) begin
        word <= '0;
      end else begin
        word <= data;
      end
    end

    assign staged_data[32*i +: 32] = word;
  end

  // refused writes
  logic [15:0] refused_count;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      refused_count <= '0;
    end else if (refuse && refused_count != 16'hFFFF) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // snapshot taken with the acknowledge
  logic [86:0] core_state;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      core_state <= '0;
    end else if (snapshot_capture) begin
      core_state <= snapshot;
    end
  end

  // register read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {20'd0, core_state[86:83], 6'd0, core_state[82], busy};
      REG_COMMAND: read_value = {28'd0, command_code};
      REG_REFUSED: read_value = {16'd0, refused_count};
      REG_TARGET: read_value = {6'd0, staged_index, 10'd0, staged_level, 1'b0, staged_table};
      REG_INJECT: read_value = {7'd0, staged_inject[17:9], 7'd0, staged_inject[8:0]};
      REG_BIST_DONE: read_value = {8'd0, core_state[23:0]};
      REG_BIST_FAIL: read_value = {8'd0, core_state[47:24]};
      REG_ECC_CORRECTED: read_value = {16'd0, core_state[63:48]};
      REG_ECC_UNCORRECTED: read_value = {16'd0, core_state[79:64]};
      REG_CORE_FLAGS: read_value = {30'd0, core_state[81:80]};
`ifdef LEAF_INTERVALS_2048
      REG_BUILD: read_value = BUILD_VALUE;
`endif
      default: begin
        if (data_address) begin
          read_value = staged_data[32*address[2:0] +: 32];
        end
      end
    endcase
  end

  // stage 2: packet out
  logic [RING_BITS-1:0] forwarded;

  always_comb begin
    forwarded = packet;
    if (local_packet) begin
      forwarded[63:62] = KIND_RESPONSE;
      forwarded[61:56] = {5'd0, refuse};
      if (kind == KIND_READ) begin
        forwarded[31:0] = read_value;
      end
    end else if (request_packet) begin
      forwarded[61:56] = hops - 6'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= packet_valid;
      out_data <= packet_valid ? forwarded : '0;
    end
  end

endmodule

module command_core
  import classifier_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   request,
  input  logic [3:0]             staged_command,
  input  logic [2:0]             staged_table,
  input  logic [1:0]             staged_level,
  input  logic [9:0]             staged_index,
  input  logic [17:0]            staged_inject,
  input  logic [255:0]           staged_data,
  output logic                   acknowledge,
  output logic [86:0]            snapshot,

  output logic                   marker_request,
  input  logic                   marker_grant,
  input  logic                   marker_done,

  output logic [3:0]             write_tree,
  output logic                   write_rule,
  output logic                   write_default,
  output logic [1:0]             write_level,
  output logic [9:0]             write_index,
  output logic [NODE_BITS-1:0]   write_word,
  output logic [31:0]            write_default_action,

  output logic                   bist_start,
  input  logic [MACROS-1:0]      bist_done,
  input  logic [MACROS-1:0]      bist_fail,
  output logic                   bist_running,
  output logic                   tables_invalid,

  input  logic                   ecc_corrected_event,
  input  logic                   ecc_uncorrected_event
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SETTLE,
    MARK,
    FLIGHT,
    FINISH,
    ACKNOWLEDGED
  } state_t;

  state_t     state;
  logic       request_sync;
  logic [2:0] bist_settle;
  logic   copy_enable;
  logic   request_dropped;

  sync_2ff u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  assign copy_enable = (state == IDLE) && request_sync && !acknowledge;

  // command copy, loaded only from the synchronized request
  logic        copy_clk;
  logic [3:0]  copy_command;
  logic [2:0]  copy_table;
  logic [1:0]  copy_level;
  logic [9:0]  copy_index;
  logic [17:0] copy_inject;
  logic [255:0] copy_data;

  clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy_enable),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_command <= staged_command;
    copy_table <= staged_table;
    copy_level <= staged_level;
    copy_index <= staged_index;
    copy_inject <= staged_inject;
    copy_data <= staged_data;
  end

  // check bits for a node or a bucket
  logic [NODE_BITS-1:0]       node_code;
  logic [ENTRY_DATA_BITS-1:0] entry_data [2];
  logic [ENTRY_BITS-1:0]      entry_code [2];

  secded_encode #(
    .K(NODE_DATA_BITS),
    .R(NODE_CHECK_BITS - 1)
  ) u_node_encode (
    .data(copy_data[NODE_DATA_BITS-1:0]),
    .code(node_code)
  );

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [31:0] action;
    logic        valid;
    logic [23:0] protocol_priority;
    logic [11:0] entry_label [4];

    assign action = copy_data[128*e +: 32];
    assign valid = copy_data[128*e + 63];
    assign protocol_priority = copy_data[128*e + 32 +: 24];
    assign entry_label[0] = copy_data[128*e + 64 +: 12];
    assign entry_label[1] = copy_data[128*e + 80 +: 12];
    assign entry_label[2] = copy_data[128*e + 96 +: 12];
    assign entry_label[3] = copy_data[128*e + 112 +: 12];
    assign entry_data[e] = {valid, entry_label[3], entry_label[2], entry_label[1], entry_label[0], protocol_priority, action};

    secded_encode #(
      .K(ENTRY_DATA_BITS),
      .R(ENTRY_CHECK_BITS - 1)
    ) u_entry_encode (
      .data(entry_data[e]),
      .code(entry_code[e])
    );
  end

  // injected positions
  logic                 rule_target;
  logic [NODE_BITS-1:0] coded_word;
  logic [NODE_BITS-1:0] inject_mask;

  assign rule_target = (copy_table == TABLE_RULE);
  assign coded_word = rule_target ? {{(NODE_BITS - BUCKET_BITS){1'b0}}, entry_code[1], entry_code[0]} : node_code;

  always_comb begin
    for (int p = 0; p < NODE_BITS; p++) begin
      inject_mask[p] = (copy_inject[8] && copy_inject[7:0] == 8'(p)) || (copy_inject[17] && copy_inject[16:9] == 8'(p));
      if (rule_target && p >= BUCKET_BITS) begin
        inject_mask[p] = 1'b0;
      end
    end
  end

  logic word_load;
  logic word_clk;

  assign word_load = (state == DECODE);

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= coded_word ^ inject_mask;
  end

  // write targets, stable until the acknowledge
  logic is_write;

  assign is_write = (copy_command == CMD_WRITE);

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      write_tree[f] = is_write && (copy_table == 3'(f));
    end
  end

  assign write_rule = is_write && rule_target;
  assign write_default = (copy_command == CMD_WRITE_DEFAULT);
  assign write_level = copy_level;
  assign write_index = copy_index;
  assign write_default_action = copy_data[31:0];

  // refusal and immediate effects
  logic known;
  logic blocked;
  logic refuse;
  logic execute;

  assign known = (copy_command >= CMD_WRITE) && (copy_command <= CMD_CLEAR_COUNTERS);
  assign blocked = bist_running && (copy_command inside {CMD_WRITE, CMD_WRITE_DEFAULT, CMD_BIST_START, CMD_CLEAR_INVALID});
`ifdef LEAF_INTERVALS_2048
  // the derivative refuses a root word with a nonzero b3 to b6 and a write to a level-3 node of bank 1
  logic outside_build;

  assign outside_build = is_write && !copy_table[2] &&
                         (((copy_level == 2'd0) && (|copy_data[NODE_DATA_BITS-1:96])) ||
                          ((copy_level == 2'd3) && copy_index[8]));
  assign refuse = !known || blocked || outside_build;
`else
  assign refuse = !known || blocked;
`endif
  assign execute = (state == DECODE) && !refuse;

  logic refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      refused <= 1'b0;
    end else if (state == DECODE) begin
      refused <= refuse;
    end
  end

  // handshake and marker sequence
  assign marker_request = (state == MARK);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync && !acknowledge) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!refuse && (copy_command == CMD_WRITE || copy_command == CMD_WRITE_DEFAULT)) begin
            state <= SETTLE;
          end else begin
            state <= FINISH;
          end
        end
        SETTLE: begin
          state <= MARK;
        end
        MARK: begin
          if (marker_grant) begin
            state <= FLIGHT;
          end
        end
        FLIGHT: begin
          if (marker_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (bist_settle == 3'd0) begin
            if (request_dropped || !request_sync) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGED;
            end
          end
        end
        ACKNOWLEDGED: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a request that falls before the acknowledge leaves this write unacknowledged
  always_ff @(posedge clk) begin
    if (reset || copy_enable) begin
      request_dropped <= 1'b0;
    end else if (!request_sync && state != ACKNOWLEDGED) begin
      request_dropped <= 1'b1;
    end
  end

  // A raised acknowledge falls only with the request, core reset or not. Cleared by the reset alone, it could
  // reach the ring domain as a pulse of one cycle, which the ring may or may not take as the acknowledge.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= acknowledge && request_sync;
    end else begin
      acknowledge <= (acknowledge && request_sync) || (state == FINISH && bist_settle == 3'd0 && !request_dropped && request_sync);
    end
  end

  // bist and table flags
  assign bist_start = execute && (copy_command == CMD_BIST_START);

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_settle <= 3'd0;
    end else if (bist_start) begin
      bist_settle <= 3'd7;
    end else if (bist_settle != 3'd0) begin
      bist_settle <= bist_settle - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_running <= 1'b0;
    end else if (bist_start) begin
      bist_running <= 1'b1;
`ifdef LEAF_INTERVALS_2048
    end else if (bist_settle == 3'd0 && (&(bist_done | ~MACROS_PRESENT))) begin
`else
    end else if (bist_settle == 3'd0 && (&bist_done)) begin
`endif
      bist_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || bist_start) begin
      tables_invalid <= 1'b1;
    end else if (execute && copy_command == CMD_CLEAR_INVALID) begin
      tables_invalid <= 1'b0;
    end
  end

  // ecc counters
  logic [15:0] corrected_count;
  logic [15:0] uncorrected_count;
  logic        clear_counters;

  assign clear_counters = execute && (copy_command == CMD_CLEAR_COUNTERS);

  always_ff @(posedge clk) begin
    if (reset || clear_counters) begin
      corrected_count <= '0;
      uncorrected_count <= '0;
    end else begin
      if (ecc_corrected_event && corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (ecc_uncorrected_event && uncorrected_count != 16'hFFFF) begin
        uncorrected_count <= uncorrected_count + 16'd1;
      end
    end
  end

  // snapshot, held while the acknowledge is high
  // no reset here: a core reset must not change it under an acknowledge that the ring side still sees
  logic snapshot_load;

  assign snapshot_load = (state == FINISH) && (bist_settle == 3'd0);

  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot <= {copy_command, refused, bist_running, tables_invalid, uncorrected_count, corrected_count, bist_fail, bist_done};
    end
  end

endmodule

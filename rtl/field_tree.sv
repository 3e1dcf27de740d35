module field_tree
  import classifier_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         key_in_valid,
  input  logic [31:0]                  key_in_field,
  input  logic                         key_in_write,
  input  logic [1:0]                   cfg_level,
  input  logic [8:0]                   cfg_node,
  input  logic [NODE_BITS-1:0]         cfg_word,
  output logic                         label_out_valid,
  output logic [LABEL_BITS-1:0]        label_out_label,
  output logic                         label_out_error,
  output logic                         ecc_corrected,
  input  logic                         bist_start,
  output logic [4:0]                   bist_done,
  output logic [4:0]                   bist_fail,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FIELD_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [FIELD_SCAN_CHAINS-1:0] scan_out
);

  localparam int LEVEL2_BITS = 256;

  // input register (E1)
  logic                 rst_n_e1;
  logic                 core_reset;
  logic                 valid_e1;
  logic                 write_e1;
  logic                 bist_start_e1;
  logic [31:0]          field_e1;
  logic [1:0]           cfg_level_e1;
  logic [8:0]           cfg_node_e1;
  logic [NODE_BITS-1:0] cfg_word_e1;

  always_ff @(posedge clk) begin
    rst_n_e1 <= rst_n;
    field_e1 <= key_in_field;
    cfg_level_e1 <= cfg_level;
    cfg_node_e1 <= cfg_node;
    cfg_word_e1 <= cfg_word;
  end

  assign core_reset = !rst_n_e1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_e1 <= 1'b0;
      write_e1 <= 1'b0;
      bist_start_e1 <= 1'b0;
    end else begin
      valid_e1 <= key_in_valid;
      write_e1 <= key_in_write;
      bist_start_e1 <= bist_start;
    end
  end

  // level 0 word and its corrected copy
  logic                      level0_write;
  logic                      level0_clk;
  logic [NODE_BITS-1:0]      level0_word;
  logic [NODE_BITS-1:0]      level0_source;
  logic [NODE_DATA_BITS-1:0] level0_data;
  logic                      level0_corrected;
  logic                      level0_uncorrectable;
  logic [NODE_DATA_BITS-1:0] level0_copy;
  logic                      level0_copy_corrected;
  logic                      level0_copy_uncorrectable;
  logic [2:0]                level0_child;

  assign level0_write = write_e1 && (cfg_level_e1 == 2'd0);

  clock_gate u_level0_gate (
    .clk(clk),
    .enable(level0_write),
    .test_enable(scan_en),
    .gated_clk(level0_clk)
  );

  always_ff @(posedge level0_clk) begin
    level0_word <= cfg_word_e1;
  end

  // the copy takes the write codeword at the same edge as the stored word, so the next key sees it
  assign level0_source = level0_write ? cfg_word_e1 : level0_word;

  secded_decode #(
    .K(NODE_DATA_BITS),
    .R(NODE_CHECK_BITS - 1)
  ) u_level0_decode (
    .code(level0_source),
    .data(level0_data),
    .corrected(level0_corrected),
    .uncorrectable(level0_uncorrectable)
  );

  always_ff @(posedge clk) begin
    level0_copy <= level0_data;
    level0_copy_corrected <= level0_corrected;
    level0_copy_uncorrectable <= level0_uncorrectable;
  end

`ifdef LEAF_INTERVALS_2048
  // the derivative's root counts only b0 to b2, so no word, written or corrupted, reaches the missing bank
  logic [NODE_DATA_BITS-1:0] level0_counted;

  assign level0_counted = {{(NODE_DATA_BITS - 96){1'b0}}, level0_copy[95:0]};

  field_child u_level0_child (
    .node(level0_counted),
    .field(field_e1),
    .child(level0_child)
  );
`else
  field_child u_level0_child (
    .node(level0_copy),
    .field(field_e1),
    .child(level0_child)
  );
`endif

  // level 0 child (E2)
  logic        valid_e2;
  logic        write_e2;
  logic [31:0] field_e2;
  logic [2:0]  child0_e2;
  logic        corrected_e2;
  logic        error_e2;

  always_ff @(posedge clk) begin
    field_e2 <= field_e1;
    child0_e2 <= level0_child;
    corrected_e2 <= level0_copy_corrected;
    error_e2 <= level0_copy_uncorrectable;
  end

  // level 1 words, one clock gate each
  logic [7:0]           level1_write;
  logic [7:0]           level1_clk;
  logic [NODE_BITS-1:0] level1_word [8];

  for (genvar node = 0; node < 8; node++) begin : g_level1
    assign level1_write[node] = write_e2 && (cfg_level_e1 == 2'd1) && (cfg_node_e1[2:0] == 3'(node));

    clock_gate u_gate (
      .clk(clk),
      .enable(level1_write[node]),
      .test_enable(scan_en),
      .gated_clk(level1_clk[node])
    );

    logic [NODE_BITS-1:0] word;

    always_ff @(posedge level1_clk[node]) begin
      word <= cfg_word_e1;
    end

    assign level1_word[node] = word;
  end

  // level 1 raw word (E3)
  logic                 valid_e3;
  logic                 write_e3;
  logic [31:0]          field_e3;
  logic [2:0]           child0_e3;
  logic                 corrected_e3;
  logic                 error_e3;
  logic [NODE_BITS-1:0] raw1_e3;

  always_ff @(posedge clk) begin
    field_e3 <= field_e2;
    child0_e3 <= child0_e2;
    corrected_e3 <= corrected_e2;
    error_e3 <= error_e2;
    raw1_e3 <= level1_word[child0_e2];
  end

  // level 1 word corrected (E4)
  logic [NODE_DATA_BITS-1:0] level1_data;
  logic                      level1_corrected;
  logic                      level1_uncorrectable;
  logic                      valid_e4;
  logic                      write_e4;
  logic [31:0]               field_e4;
  logic [2:0]                child0_e4;
  logic                      corrected_e4;
  logic                      error_e4;
  logic [NODE_DATA_BITS-1:0] word1_e4;
  logic [2:0]                level1_child;

  secded_decode #(
    .K(NODE_DATA_BITS),
    .R(NODE_CHECK_BITS - 1)
  ) u_level1_decode (
    .code(raw1_e3),
    .data(level1_data),
    .corrected(level1_corrected),
    .uncorrectable(level1_uncorrectable)
  );

  always_ff @(posedge clk) begin
    field_e4 <= field_e3;
    child0_e4 <= child0_e3;
    corrected_e4 <= corrected_e3 || level1_corrected;
    error_e4 <= error_e3 || level1_uncorrectable;
    word1_e4 <= level1_data;
  end

  field_child u_level1_child (
    .node(word1_e4),
    .field(field_e4),
    .child(level1_child)
  );

  // level 2 macro, address straight from the compare (captured at E5)
  logic                   bist_active;
  logic                   level2_write;
  logic                   level2_lookup;
  logic                   level2_ce;
  logic                   level2_we;
  logic [5:0]             level2_addr;
  logic [LEVEL2_BITS-1:0] level2_wdata;
  logic [LEVEL2_BITS-1:0] level2_rdata;
  logic                   level2_bist_running;
  logic                   level2_bist_done;
  logic                   level2_bist_fail;
  logic                   level2_bist_ce;
  logic                   level2_bist_we;
  logic [5:0]             level2_bist_addr;
  logic [LEVEL2_BITS-1:0] level2_bist_wdata;

  assign level2_write = write_e4 && (cfg_level_e1 == 2'd2);
  assign level2_lookup = valid_e4 && !bist_active;

  mem_bist #(
    .ADDR_BITS(6),
    .DATA_BITS(LEVEL2_BITS)
  ) u_bist_level2 (
    .clk(clk),
    .reset(core_reset),
    .start(bist_start_e1),
    .active(level2_bist_running),
    .done(level2_bist_done),
    .fail(level2_bist_fail),
    .mem_ce(level2_bist_ce),
    .mem_we(level2_bist_we),
    .mem_addr(level2_bist_addr),
    .mem_wdata(level2_bist_wdata),
    .mem_rdata(level2_rdata)
  );

  assign level2_ce = bist_active ? level2_bist_ce : (level2_write || level2_lookup);
  assign level2_we = bist_active ? level2_bist_we : level2_write;
  assign level2_addr = bist_active ? level2_bist_addr : (level2_write ? cfg_node_e1[5:0] : {child0_e4, level1_child});
  assign level2_wdata = bist_active ? level2_bist_wdata : {{(LEVEL2_BITS - NODE_BITS){1'b0}}, cfg_word_e1};

  sram_64x256 u_level2 (
    .clk(clk),
    .ce(level2_ce),
    .we(level2_we),
    .addr(level2_addr),
    .wdata(level2_wdata),
    .rdata(level2_rdata)
  );

  // level 2 read (E5)
  logic        valid_e5;
  logic        write_e5;
  logic        read2_e5;
  logic [31:0] field_e5;
  logic [2:0]  child0_e5;
  logic [2:0]  child1_e5;
  logic        corrected_e5;
  logic        error_e5;

  always_ff @(posedge clk) begin
    field_e5 <= field_e4;
    child0_e5 <= child0_e4;
    child1_e5 <= level1_child;
    corrected_e5 <= corrected_e4;
    error_e5 <= error_e4;
  end

  // level 2 raw word at the macro pins (E6), zero unless a lookup read it
  logic                 valid_e6;
  logic                 write_e6;
  logic [31:0]          field_e6;
  logic [2:0]           child0_e6;
  logic [2:0]           child1_e6;
  logic                 corrected_e6;
  logic                 error_e6;
  logic [NODE_BITS-1:0] raw2_e6;

  always_ff @(posedge clk) begin
    field_e6 <= field_e5;
    child0_e6 <= child0_e5;
    child1_e6 <= child1_e5;
    corrected_e6 <= corrected_e5;
    error_e6 <= error_e5;
    raw2_e6 <= level2_rdata[NODE_BITS-1:0] & {NODE_BITS{read2_e5}};
  end

  // level 2 word corrected (E7)
  logic [NODE_DATA_BITS-1:0] level2_data;
  logic                      level2_corrected;
  logic                      level2_uncorrectable;
  logic                      valid_e7;
  logic                      write_e7;
  logic [31:0]               field_e7;
  logic [2:0]                child0_e7;
  logic [2:0]                child1_e7;
  logic                      corrected_e7;
  logic                      error_e7;
  logic [NODE_DATA_BITS-1:0] word2_e7;
  logic [2:0]                level2_child;

  secded_decode #(
    .K(NODE_DATA_BITS),
    .R(NODE_CHECK_BITS - 1)
  ) u_level2_decode (
    .code(raw2_e6),
    .data(level2_data),
    .corrected(level2_corrected),
    .uncorrectable(level2_uncorrectable)
  );

  always_ff @(posedge clk) begin
    field_e7 <= field_e6;
    child0_e7 <= child0_e6;
    child1_e7 <= child1_e6;
    corrected_e7 <= corrected_e6 || level2_corrected;
    error_e7 <= error_e6 || level2_uncorrectable;
    word2_e7 <= level2_data;
  end

  field_child u_level2_child (
    .node(word2_e7),
    .field(field_e7),
    .child(level2_child)
  );

  // level 3 banks, row straight from the compare (captured at E8)
  logic                 level3_write;
  logic                 level3_lookup;
  logic [7:0]           level3_addr;
  logic [L3_BANKS-1:0]  level3_bank_read;
  logic [L3_BANKS-1:0]  level3_bank_write;
  logic [NODE_BITS-1:0] level3_rdata [L3_BANKS];
  logic [1:0]           level3_bist_running [L3_BANKS];
  logic [1:0]           level3_bist_done [L3_BANKS];
  logic [1:0]           level3_bist_fail [L3_BANKS];

  assign level3_write = write_e7 && (cfg_level_e1 == 2'd3);
  assign level3_lookup = valid_e7 && !bist_active;

  // the bank comes from child 0, so only the low row bits wait on the compare
  assign level3_addr = level3_write ? cfg_node_e1[7:0] : {child0_e7[1:0], child1_e7, level2_child};

  if (L3_BANKS > 1) begin : g_bank_select
    assign level3_bank_read[0] = level3_lookup && !child0_e7[2];
    assign level3_bank_read[1] = level3_lookup && child0_e7[2];
    assign level3_bank_write[0] = level3_write && !cfg_node_e1[8];
    assign level3_bank_write[1] = level3_write && cfg_node_e1[8];
  end else begin : g_single_bank
    assign level3_bank_read[0] = level3_lookup;
    assign level3_bank_write[0] = level3_write;
  end

  field_level3_bank u_level3_bank0 (
    .clk(clk),
    .reset(core_reset),
    .bist_start(bist_start_e1),
    .bist_select(bist_active),
    .ce(level3_bank_read[0] || level3_bank_write[0]),
    .we(level3_bank_write[0]),
    .addr(level3_addr),
    .wdata(cfg_word_e1),
    .rdata(level3_rdata[0]),
    .bist_running(level3_bist_running[0]),
    .bist_done(level3_bist_done[0]),
    .bist_fail(level3_bist_fail[0])
  );

  if (L3_BANKS > 1) begin : g_bank1
    field_level3_bank u_level3_bank1 (
      .clk(clk),
      .reset(core_reset),
      .bist_start(bist_start_e1),
      .bist_select(bist_active),
      .ce(level3_bank_read[1] || level3_bank_write[1]),
      .we(level3_bank_write[1]),
      .addr(level3_addr),
      .wdata(cfg_word_e1),
      .rdata(level3_rdata[1]),
      .bist_running(level3_bist_running[1]),
      .bist_done(level3_bist_done[1]),
      .bist_fail(level3_bist_fail[1])
    );
  end

  // level 3 read (E8)
  logic                valid_e8;
  logic [L3_BANKS-1:0] read3_e8;
  logic [31:0]         field_e8;
  logic [2:0]          child0_e8;
  logic [2:0]          child1_e8;
  logic [2:0]          child2_e8;
  logic                corrected_e8;
  logic                error_e8;

  always_ff @(posedge clk) begin
    field_e8 <= field_e7;
    child0_e8 <= child0_e7;
    child1_e8 <= child1_e7;
    child2_e8 <= level2_child;
    corrected_e8 <= corrected_e7;
    error_e8 <= error_e7;
  end

  // level 3 raw word, bank selected (E9), zero unless a lookup read it
  logic [NODE_BITS-1:0] level3_bank_word [L3_BANKS];
  logic [NODE_BITS-1:0] level3_word;
  logic                 valid_e9;
  logic [31:0]          field_e9;
  logic [2:0]           child0_e9;
  logic [2:0]           child1_e9;
  logic [2:0]           child2_e9;
  logic                 corrected_e9;
  logic                 error_e9;
  logic [NODE_BITS-1:0] raw3_e9;

  for (genvar bank = 0; bank < L3_BANKS; bank++) begin : g_bank_word
    assign level3_bank_word[bank] = level3_rdata[bank] & {NODE_BITS{read3_e8[bank]}};
  end

  if (L3_BANKS > 1) begin : g_bank_merge
    assign level3_word = level3_bank_word[0] | level3_bank_word[1];
  end else begin : g_bank_only
    assign level3_word = level3_bank_word[0];
  end

  always_ff @(posedge clk) begin
    field_e9 <= field_e8;
    child0_e9 <= child0_e8;
    child1_e9 <= child1_e8;
    child2_e9 <= child2_e8;
    corrected_e9 <= corrected_e8;
    error_e9 <= error_e8;
    raw3_e9 <= level3_word;
  end

  // level 3 word corrected (E10)
  logic [NODE_DATA_BITS-1:0] level3_data;
  logic                      level3_corrected;
  logic                      level3_uncorrectable;
  logic                      valid_e10;
  logic [31:0]               field_e10;
  logic [2:0]                child0_e10;
  logic [2:0]                child1_e10;
  logic [2:0]                child2_e10;
  logic                      corrected_e10;
  logic                      error_e10;
  logic [NODE_DATA_BITS-1:0] word3_e10;
  logic [2:0]                level3_child;

  secded_decode #(
    .K(NODE_DATA_BITS),
    .R(NODE_CHECK_BITS - 1)
  ) u_level3_decode (
    .code(raw3_e9),
    .data(level3_data),
    .corrected(level3_corrected),
    .uncorrectable(level3_uncorrectable)
  );

  always_ff @(posedge clk) begin
    field_e10 <= field_e9;
    child0_e10 <= child0_e9;
    child1_e10 <= child1_e9;
    child2_e10 <= child2_e9;
    corrected_e10 <= corrected_e9 || level3_corrected;
    error_e10 <= error_e9 || level3_uncorrectable;
    word3_e10 <= level3_data;
  end

  field_child u_level3_child (
    .node(word3_e10),
    .field(field_e10),
    .child(level3_child)
  );

  // valid and marker pipeline
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      valid_e7 <= 1'b0;
      valid_e8 <= 1'b0;
      valid_e9 <= 1'b0;
      valid_e10 <= 1'b0;
      write_e2 <= 1'b0;
      write_e3 <= 1'b0;
      write_e4 <= 1'b0;
      write_e5 <= 1'b0;
      write_e6 <= 1'b0;
      write_e7 <= 1'b0;
      read2_e5 <= 1'b0;
      read3_e8 <= '0;
    end else begin
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
      valid_e6 <= valid_e5;
      valid_e7 <= valid_e6;
      valid_e8 <= valid_e7;
      valid_e9 <= valid_e8;
      valid_e10 <= valid_e9;
      write_e2 <= write_e1;
      write_e3 <= write_e2;
      write_e4 <= write_e3;
      write_e5 <= write_e4;
      write_e6 <= write_e5;
      write_e7 <= write_e6;
      read2_e5 <= level2_lookup;
      read3_e8 <= level3_bank_read;
    end
  end

  // label output (E11)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      label_out_valid <= 1'b0;
      label_out_label <= '0;
      label_out_error <= 1'b0;
      ecc_corrected <= 1'b0;
    end else begin
      label_out_valid <= valid_e10;
      label_out_label <= valid_e10 ? {child0_e10, child1_e10, child2_e10, level3_child} : '0;
      label_out_error <= valid_e10 && error_e10;
      ecc_corrected <= valid_e10 && corrected_e10;
    end
  end

  // bist select, held at 1 in the bist mode
  logic [FIELD_MACROS-1:0] engine_running;
  logic [FIELD_MACROS-1:0] engine_done;
  logic [FIELD_MACROS-1:0] engine_fail;

  assign engine_running[0] = level2_bist_running;
  assign engine_done[0] = level2_bist_done;
  assign engine_fail[0] = level2_bist_fail;

  for (genvar bank = 0; bank < L3_BANKS; bank++) begin : g_bank_status
    assign engine_running[2 * bank + 2:2 * bank + 1] = level3_bist_running[bank];
    assign engine_done[2 * bank + 2:2 * bank + 1] = level3_bist_done[bank];
    assign engine_fail[2 * bank + 2:2 * bank + 1] = level3_bist_fail[bank];
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      bist_active <= 1'b0;
    else
      bist_active <= bist_start_e1 || (|engine_running);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_done[FIELD_MACROS-1:0] <= '0;
      bist_fail[FIELD_MACROS-1:0] <= '0;
    end else begin
      bist_done[FIELD_MACROS-1:0] <= engine_done;
      bist_fail[FIELD_MACROS-1:0] <= engine_fail;
    end
  end

  // a macro that is not built reads 0 in both done and fail
  if (FIELD_MACROS < 5) begin : g_missing_bank
    assign bist_done[4:FIELD_MACROS] = '0;
    assign bist_fail[4:FIELD_MACROS] = '0;
  end

  assign scan_out = '0;

endmodule

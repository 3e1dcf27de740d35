`timescale 1ns/1ps

module field_tree_reset_tb;
  import classifier_pkg::*;

  logic                         clk = 0;
  logic                         rst_n = 1;
  logic                         key_in_valid = 0;
  logic [31:0]                  key_in_field = '0;
  logic                         key_in_write = 0;
  logic [1:0]                   cfg_level = '0;
  logic [8:0]                   cfg_node = '0;
  logic [NODE_BITS-1:0]         cfg_word = '0;
  logic                         label_out_valid;
  logic [LABEL_BITS-1:0]        label_out_label;
  logic                         label_out_error;
  logic                         ecc_corrected;
  logic                         bist_start = 0;
  logic [4:0]                   bist_done;

  // the derivative builds three of the five macros, and the others read 0
  localparam logic [4:0] BUILT_MACROS = 5'((1 << FIELD_MACROS) - 1);
  logic [4:0]                   bist_fail;
  logic                         scan_en = 0;
  logic [FIELD_SCAN_CHAINS-1:0] scan_in = '0;
  logic [FIELD_SCAN_CHAINS-1:0] scan_out;

  field_tree dut (.*);

  always #0.4715 clk = !clk;

  bit skip_reset;
  initial skip_reset = $test$plusargs("no_reset");

  // checks
  bit armed = 0;
  int checks = 0;
  int unknown = 0;
  int results = 0;

  always @(negedge clk) if (armed) begin
    checks++;
    results += label_out_valid === 1;
    if ($isunknown({label_out_valid, label_out_error, ecc_corrected, bist_done, bist_fail})) begin
      unknown++;
      if (unknown <= 10)
        $display("%t: control outputs unknown: valid %b error %b corrected %b done %b fail %b", $time,
                 label_out_valid, label_out_error, ecc_corrected, bist_done, bist_fail);
    end
  end

  // stimulus
  bit keys_on = 0;
  int key_count = 0;
  always @(posedge clk) begin
    key_in_valid <= keys_on && !key_in_write;
    key_in_field <= 32'(key_count * 40503);
    key_count++;
  end

  task automatic reset();
    rst_n <= skip_reset;
    repeat (8) @(posedge clk);
    rst_n <= 1;
  endtask

  // a zero codeword is valid, and the macros hold zeros after a BIST
  task automatic write_node(logic [1:0] level, logic [8:0] node);
    cfg_level <= level;
    cfg_node <= node;
    cfg_word <= '0;
    repeat (3) @(posedge clk);
    key_in_write <= 1;
    @(posedge clk);
    key_in_write <= 0;
    repeat (14) @(posedge clk);
  endtask

  initial begin
    reset();
    armed = 1;
    repeat (40) @(posedge clk);
    $display("%t: power-up reset released and checked", $time);

    // the tree words have no reset, so a BIST clears the macros and levels 0 and 1 are written, which makes
    // the error and correction flags of a lookup known
    bist_start <= 1;
    @(posedge clk);
    bist_start <= 0;
    fork
      wait (bist_done === BUILT_MACROS);
      repeat (4000) @(posedge clk);
    join_any
    disable fork;
    if (bist_done !== BUILT_MACROS)
      $error("BIST did not finish: done %b", bist_done);
    $display("%t: BIST done %b fail %b", $time, bist_done, bist_fail);
    write_node(2'd0, 9'd0);
    for (int node = 0; node < 8; node++)
      write_node(2'd1, 9'(node));

    keys_on = 1;
    repeat (40) @(posedge clk);
    reset();
    repeat (60) @(posedge clk);
    $display("%t: rst_n under traffic released and checked", $time);

    $display("reset_x_sim field_tree: %0d cycles checked, %0d with a label, %0d unknown", checks, results, unknown);
    if (unknown != 0)
      $error("reset_x_sim field_tree: control outputs unknown after reset");
    else
      $display("reset_x_sim field_tree: pass");
    $finish;
  end

endmodule

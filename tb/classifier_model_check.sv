module classifier_model_check;
  import classifier_model_pkg::*;

  int errors = 0;

  task automatic expect_true(bit condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // codes against the position rule, written out bit by bit
  task automatic check_codes();
    logic [223:0] data;
    logic [232:0] codeword;
    logic [232:0] damaged;
    decoded_t decoded;
    int a;
    int b;
    for (int trial = 0; trial < 40; trial++) begin
      for (int w = 0; w < 7; w++)
        data[32 * w +: 32] = $urandom;
      codeword = node_encode(data);
      expect_true(^codeword == 0, "node codeword parity is odd");
      for (int i = 0; i < 8; i++) begin
        bit expected = 0;
        for (int j = 0; j < 224; j++)
          if ((data_position(j) >> i) & 1)
            expected ^= data[j];
        expect_true(codeword[224 + i] == expected, $sformatf("node check bit h%0d", i));
      end
      decoded = node_decode(codeword);
      expect_true(decoded.status == ECC_CLEAN && decoded.data[223:0] == data, "clean node word");
      a = $urandom_range(232);
      damaged = codeword;
      damaged[a] = ~damaged[a];
      decoded = node_decode(damaged);
      expect_true(decoded.status == ECC_CORRECTED && decoded.data[223:0] == data, $sformatf("single error at bit %0d", a));
      do b = $urandom_range(232); while (b == a);
      damaged[b] = ~damaged[b];
      decoded = node_decode(damaged);
      expect_true(decoded.status == ECC_UNCORRECTABLE, $sformatf("double error at bits %0d and %0d", a, b));
    end
    expect_true(data_position(0) == 3 && data_position(1) == 5 && data_position(4) == 9, "data positions");
    expect_true(node_decode('0).status == ECC_CLEAN, "zero node word");
    expect_true(entry_decode('0).status == ECC_CLEAN, "zero entry");
    for (int trial = 0; trial < 40; trial++) begin
      logic [104:0] entry_data = {$urandom, $urandom, $urandom, $urandom};
      logic [112:0] entry_word = entry_encode(entry_data);
      logic [112:0] entry_damaged;
      expect_true(^entry_word == 0, "entry parity");
      a = $urandom_range(112);
      entry_damaged = entry_word;
      entry_damaged[a] = ~entry_damaged[a];
      decoded = entry_decode(entry_damaged);
      expect_true(decoded.status == ECC_CORRECTED && decoded.data[104:0] == entry_data, "entry single error");
      do b = $urandom_range(112); while (b == a);
      entry_damaged[b] = ~entry_damaged[b];
      expect_true(entry_decode(entry_damaged).status == ECC_UNCORRECTABLE, "entry double error");
    end
  endtask

  // three errors whose syndrome lies past the end of the entry code
  task automatic check_overflow_syndrome();
    logic [112:0] word = '0;
    int last_data = 0;
    for (int j = 0; j < 105; j++)
      if (data_position(j) == 112)
        last_data = j;
    word[last_data] = 1'b1;
    word[4] = 1'b1;
    word[105] = 1'b1;
    expect_true(entry_decode(word).status == ECC_UNCORRECTABLE, "syndrome 120 with odd parity");
  endtask

  task automatic check_hashes();
    logic [55:0] tuple;
    logic [62:0] extended;
    logic [8:0] expected0;
    logic [8:0] expected1;
    for (int trial = 0; trial < 200; trial++) begin
      tuple = {$urandom, $urandom};
      extended = {7'b0, tuple};
      expected0 = '0;
      expected1 = '0;
      for (int bit_index = 0; bit_index < 63; bit_index++) begin
        int chunk = bit_index / 9;
        int offset = bit_index % 9;
        expected0[offset] ^= extended[bit_index];
        expected1[(offset + chunk + 1) % 9] ^= extended[bit_index];
      end
      expect_true(hash0(tuple) == expected0 && hash1(tuple) == expected1, "hash");
    end
  endtask

  // a tree filled from a sorted list gives the rank of every value
  task automatic check_tree(int count);
    classifier_model model = new();
    logic [31:0] sorted [$];
    logic [31:0] value;
    logic [11:0] label;
    bit uncorrectable;
    bit corrected;
    bit known;
    boundary_list_t boundaries;
    sorted.push_back(0);
    value = 0;
    for (int i = 1; i <= count; i++) begin
      value += 1 + $urandom_range(2000);
      sorted.push_back(value);
    end
    for (int level = 0; level < 4; level++)
      for (int node = 0; node < level_nodes(level); node++) begin
        for (int j = 0; j < 7; j++)
          boundaries[j] = fill_boundary(sorted, level, node, j);
        model.store_node(0, level, node, node_encode(node_data(boundaries)));
      end
    for (int i = 1; i <= count; i++)
      for (int delta = 0; delta < 2; delta++) begin
        value = sorted[i] - delta;
        model.search(0, value, label, uncorrectable, corrected, known);
        expect_true(known && !uncorrectable && int'(label) == rank_of(sorted, value),
                    $sformatf("label %0d of %h, rank %0d, %0d boundaries", label, value, rank_of(sorted, value), count));
      end
    value = '1;
    model.search(0, value, label, uncorrectable, corrected, known);
    expect_true(int'(label) == count, "all-ones key");
    model.search(0, 0, label, uncorrectable, corrected, known);
    expect_true(label == 0, "all-zeros key");
  endtask

  initial begin
    check_codes();
    check_overflow_syndrome();
    check_hashes();
    check_tree(BUILD_INTERVALS - 1);
    check_tree(BUILD_INTERVALS * 3 / 4);
    check_tree(37);
    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d", errors);
    $finish;
  end

endmodule

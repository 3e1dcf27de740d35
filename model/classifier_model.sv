package classifier_model_pkg;

  // leaf intervals of the build, 2,048 in the derivative
`ifdef LEAF_INTERVALS_2048
  localparam int BUILD_INTERVALS = 2048;
`else
  localparam int BUILD_INTERVALS = 4096;
`endif
  localparam int LEVEL3_BANKS = BUILD_INTERVALS / 2048;
  localparam int LEVEL3_NODES = BUILD_INTERVALS / 8;

  // the derivative's root counts only b0 to b2
  localparam int ROOT_BOUNDARIES = BUILD_INTERVALS / 512 - 1;

  // decode outcomes
  localparam int ECC_CLEAN = 0;
  localparam int ECC_CORRECTED = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  // pending change kinds
  localparam int CHANGE_NODE = 0;
  localparam int CHANGE_BUCKET = 1;
  localparam int CHANGE_DEFAULT = 2;
  localparam int CHANGE_BIST = 3;
  localparam int CHANGE_CLEAR_INVALID = 4;

  typedef logic [31:0] boundary_list_t [7];

  typedef struct {
    logic [255:0] data;
    int status;
  } decoded_t;

  typedef struct {
    logic [31:0] action;
    logic [15:0] tag;
    bit hit;
    bit error;
    bit corrected;
    bit uncorrected;
    bit known;
    logic [11:0] labels [4];
  } result_t;

  typedef struct {
    int kind;
    int field;
    int level;
    int index;
    logic [232:0] node_word;
    logic [225:0] bucket_word;
    logic [31:0] action;
    bit slot;
    bit optional;
  } change_t;

  // words that a planted fault may change, saved around trial writes
  typedef struct {
    int field;
    int level;
    int index;
    bit known;
    logic [232:0] node;
    logic [225:0] bucket;
  } saved_word_t;

  typedef saved_word_t victim_t [$];

  typedef struct {
    logic [31:0] action;
    logic [15:0] priority_value;
    logic [7:0] protocol;
    logic [11:0] labels [4];
    bit valid;
  } entry_t;

  // hamming code shared by node words and rule entries

  function automatic bit is_power_of_two(int value);
    return value > 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic int data_position(int data_index);
    int position = 2;
    int count = -1;
    while (count < data_index) begin
      position++;
      if (!is_power_of_two(position))
        count++;
    end
    return position;
  endfunction

  function automatic logic [255:0] secded_encode(logic [255:0] data, int data_bits, int check_bits);
    logic [255:0] codeword = '0;
    logic [7:0] syndrome = '0;
    int position = 0;
    for (int j = 0; j < data_bits; j++) begin
      position++;
      while (is_power_of_two(position))
        position++;
      if (data[j])
        syndrome ^= position[7:0];
      codeword[j] = data[j];
    end
    for (int i = 0; i < check_bits; i++)
      codeword[data_bits + i] = syndrome[i];
    codeword[data_bits + check_bits] = ^codeword;
    return codeword;
  endfunction

  function automatic decoded_t secded_decode(logic [255:0] codeword, int data_bits, int check_bits);
    decoded_t result;
    logic [7:0] syndrome = '0;
    bit parity = 0;
    int position = 0;
    int total = data_bits + check_bits;
    int error_index = -1;
    if (codeword == 0) begin
      result.data = '0;
      result.status = ECC_CLEAN;
      return result;
    end
    for (int j = 0; j < data_bits; j++) begin
      position++;
      while (is_power_of_two(position))
        position++;
      if (codeword[j])
        syndrome ^= position[7:0];
      if (codeword[j])
        parity ^= 1'b1;
    end
    for (int i = 0; i < check_bits; i++) begin
      if (codeword[data_bits + i]) begin
        syndrome ^= 8'(1 << i);
        parity ^= 1'b1;
      end
    end
    parity ^= codeword[data_bits + check_bits];
    result.data = '0;
    for (int j = 0; j < data_bits; j++)
      result.data[j] = codeword[j];
    if (syndrome == 0 && !parity)
      result.status = ECC_CLEAN;
    else if (syndrome == 0)
      result.status = ECC_CORRECTED;
    else if (!parity || int'(syndrome) > total)
      result.status = ECC_UNCORRECTABLE;
    else begin
      result.status = ECC_CORRECTED;
      if (!is_power_of_two(int'(syndrome))) begin
        position = 0;
        for (int j = 0; j < data_bits; j++) begin
          position++;
          while (is_power_of_two(position))
            position++;
          if (position == int'(syndrome))
            error_index = j;
        end
        result.data[error_index] = ~result.data[error_index];
      end
    end
    return result;
  endfunction

  // node words

  function automatic logic [232:0] node_encode(logic [223:0] data);
    logic [255:0] codeword = secded_encode({32'b0, data}, 224, 8);
    return codeword[232:0];
  endfunction

  function automatic decoded_t node_decode(logic [232:0] codeword);
    return secded_decode({23'b0, codeword}, 224, 8);
  endfunction

  function automatic logic [223:0] node_data(boundary_list_t boundaries);
    logic [223:0] data;
    for (int j = 0; j < 7; j++)
      data[32 * j +: 32] = boundaries[j];
    return data;
  endfunction

  function automatic int node_boundaries(int level);
    return level == 0 ? ROOT_BOUNDARIES : 7;
  endfunction

  function automatic int child_index(logic [223:0] data, logic [31:0] field, int used = 7);
    int count = 0;
    for (int j = 0; j < used; j++)
      if (data[32 * j +: 32] != 0 && data[32 * j +: 32] <= field)
        count++;
    return count;
  endfunction

  // rule entries and buckets

  function automatic logic [104:0] entry_pack(entry_t entry);
    logic [104:0] data;
    data[31:0] = entry.action;
    data[47:32] = entry.priority_value;
    data[55:48] = entry.protocol;
    data[67:56] = entry.labels[0];
    data[79:68] = entry.labels[1];
    data[91:80] = entry.labels[2];
    data[103:92] = entry.labels[3];
    data[104] = entry.valid;
    return data;
  endfunction

  function automatic entry_t entry_unpack(logic [104:0] data);
    entry_t entry;
    entry.action = data[31:0];
    entry.priority_value = data[47:32];
    entry.protocol = data[55:48];
    entry.labels[0] = data[67:56];
    entry.labels[1] = data[79:68];
    entry.labels[2] = data[91:80];
    entry.labels[3] = data[103:92];
    entry.valid = data[104];
    return entry;
  endfunction

  function automatic logic [112:0] entry_encode(logic [104:0] data);
    logic [255:0] codeword = secded_encode({151'b0, data}, 105, 7);
    return codeword[112:0];
  endfunction

  function automatic decoded_t entry_decode(logic [112:0] codeword);
    return secded_decode({143'b0, codeword}, 105, 7);
  endfunction

  function automatic logic [225:0] bucket_encode(entry_t first, entry_t second);
    return {entry_encode(entry_pack(second)), entry_encode(entry_pack(first))};
  endfunction

  // staging words of a bucket write, DATA0 to DATA7
  function automatic void bucket_staging(entry_t first, entry_t second, output logic [31:0] staging [8]);
    entry_t entries [2];
    entries[0] = first;
    entries[1] = second;
    for (int e = 0; e < 2; e++) begin
      staging[4 * e] = entries[e].action;
      staging[4 * e + 1] = {entries[e].valid, 7'b0, entries[e].protocol, entries[e].priority_value};
      staging[4 * e + 2] = {4'b0, entries[e].labels[1], 4'b0, entries[e].labels[0]};
      staging[4 * e + 3] = {4'b0, entries[e].labels[3], 4'b0, entries[e].labels[2]};
    end
  endfunction

  // the same entry as the core codes it from staging words
  function automatic entry_t staging_entry(logic [31:0] staging [8], int e);
    entry_t entry;
    entry.action = staging[4 * e];
    entry.priority_value = staging[4 * e + 1][15:0];
    entry.protocol = staging[4 * e + 1][23:16];
    entry.valid = staging[4 * e + 1][31];
    entry.labels[0] = staging[4 * e + 2][11:0];
    entry.labels[1] = staging[4 * e + 2][27:16];
    entry.labels[2] = staging[4 * e + 3][11:0];
    entry.labels[3] = staging[4 * e + 3][27:16];
    return entry;
  endfunction

  // hashes

  function automatic logic [55:0] hash_tuple(logic [11:0] labels [4], logic [7:0] protocol);
    return {labels[3], labels[2], labels[1], labels[0], protocol};
  endfunction

  function automatic logic [8:0] hash0(logic [55:0] tuple);
    logic [62:0] extended = {7'b0, tuple};
    logic [8:0] hash = '0;
    for (int i = 0; i < 7; i++)
      hash ^= extended[9 * i +: 9];
    return hash;
  endfunction

  function automatic logic [8:0] rotate9(logic [8:0] value, int places);
    logic [17:0] doubled = {value, value};
    places = places % 9;
    return doubled[9 - places +: 9];
  endfunction

  function automatic logic [8:0] hash1(logic [55:0] tuple);
    logic [62:0] extended = {7'b0, tuple};
    logic [8:0] hash = '0;
    for (int i = 0; i < 7; i++)
      hash ^= rotate9(extended[9 * i +: 9], i + 1);
    return hash;
  endfunction

  // bucket address {way, hash}
  function automatic int bucket_address(int way, logic [55:0] tuple);
    return way == 0 ? int'(hash0(tuple)) : 512 + int'(hash1(tuple));
  endfunction

  // inject mask of one codeword
  function automatic logic [255:0] inject_mask(logic [31:0] inject, int width);
    logic [255:0] mask = '0;
    if (inject[8] && int'(inject[7:0]) < width)
      mask[inject[7:0]] = 1'b1;
    if (inject[24] && int'(inject[23:16]) < width)
      mask[inject[23:16]] = 1'b1;
    return mask;
  endfunction

  function automatic int level_nodes(int level);
    return level == 3 ? LEVEL3_NODES : 1 << (3 * level);
  endfunction

  // field macros 5f+3 and 5f+4 belong to level-3 bank 1
  function automatic bit macro_built(int macro);
    return macro >= 20 || macro % 5 < 1 + 2 * LEVEL3_BANKS;
  endfunction

  function automatic logic [23:0] built_macros();
    logic [23:0] mask = '0;
    for (int m = 0; m < 24; m++)
      mask[m] = macro_built(m);
    return mask;
  endfunction

  // tree writes that the derivative refuses: a root word with a nonzero b3 to b6, and a level-3 node of bank 1
  function automatic bit outside_build(int table_number, int level, int index, logic [31:0] staging [8]);
    if (LEVEL3_BANKS > 1 || table_number > 3)
      return 0;
    if (level == 3)
      return index[8];
    if (level == 0)
      for (int j = ROOT_BOUNDARIES; j < 7; j++)
        if (staging[j] != 0)
          return 1;
    return 0;
  endfunction

  class classifier_model;

    // stored codewords as the macros and flops hold them
    logic [232:0] node_word [4][4][512];
    decoded_t node_read [4][4][512];
    bit node_known [4][4][512];
    logic [225:0] bucket_word [1024];
    decoded_t entry_read [1024][2];
    bit bucket_known [1024];
    logic [31:0] default_action;
    bit default_known;
    bit invalid;

    // planted macro faults, a bit per macro
    logic [23:0] stuck_macros = '0;
    logic [23:0] coupled_macros = '0;
    logic [23:0] disturbed_macros = '0;

    function new();
      invalid = 1;
      default_known = 0;
      foreach (node_known[f, l, i])
        node_known[f][l][i] = 0;
      foreach (bucket_known[b])
        bucket_known[b] = 0;
    endfunction

    // word and codeword bit that bit 0 of a macro row holds; level 4 is the rule table
    function void macro_place(int macro, int row, output int field, output int level, output int index,
                              output int position);
      int part = macro % 5;
      field = macro < 20 ? macro / 5 : 0;
      level = macro >= 20 ? 4 : (part == 0 ? 2 : 3);
      index = macro >= 20 ? 256 * (macro - 20) + row : (part == 0 ? row : 256 * ((part - 1) / 2) + row);
      position = (macro < 20 && (part == 2 || part == 4)) ? 128 : 0;
    endfunction

    function void save_word(ref victim_t saved, input int macro, input int row);
      saved_word_t word;
      int position;
      macro_place(macro, row, word.field, word.level, word.index, position);
      if (word.level == 4) begin
        word.bucket = bucket_word[word.index];
        word.known = bucket_known[word.index];
      end else begin
        word.node = node_word[word.field][word.level][word.index];
        word.known = node_known[word.field][word.level][word.index];
      end
      saved.push_back(word);
    endfunction

    function victim_t save_victim();
      victim_t saved;
      for (int m = 0; m < 24; m++) begin
        if (coupled_macros[m])
          save_word(saved, m, 5);
        if (disturbed_macros[m])
          save_word(saved, m, 9);
      end
      return saved;
    endfunction

    function void restore_victim(victim_t saved);
      foreach (saved[i])
        if (saved[i].level == 4) begin
          bucket_word[saved[i].index] = saved[i].bucket;
          entry_read[saved[i].index][0] = entry_decode(saved[i].bucket[112:0]);
          entry_read[saved[i].index][1] = entry_decode(saved[i].bucket[225:113]);
          bucket_known[saved[i].index] = saved[i].known;
        end else begin
          node_word[saved[i].field][saved[i].level][saved[i].index] = saved[i].node;
          node_read[saved[i].field][saved[i].level][saved[i].index] = node_decode(saved[i].node);
          node_known[saved[i].field][saved[i].level][saved[i].index] = saved[i].known;
        end
    endfunction

    // a fault sets bit 0 of a macro row, or leaves it unknown when the write that caused it was to an unknown word
    function void upset(int macro, int row, bit known);
      int field;
      int level;
      int index;
      int position;
      logic [232:0] node;
      logic [225:0] bucket;
      macro_place(macro, row, field, level, index, position);
      if (level == 4) begin
        bucket_known[index] &= known;
        bucket = bucket_word[index];
        bucket[position] = 1'b1;
        bucket_word[index] = bucket;
        entry_read[index][0] = entry_decode(bucket[112:0]);
        entry_read[index][1] = entry_decode(bucket[225:113]);
      end else begin
        node_known[field][level][index] &= known;
        node = node_word[field][level][index];
        node[position] = 1'b1;
        node_word[field][level][index] = node;
        node_read[field][level][index] = node_decode(node);
      end
    endfunction

    // couplings and disturbs that a write of `word` to a table word sets off
    function void write_faults(int field, int level, int index, logic [232:0] word, bit old_known, logic [232:0] old);
      int place_field;
      int place_level;
      int place_index;
      int position;
      for (int m = 0; m < 24; m++) begin
        if (coupled_macros[m]) begin
          macro_place(m, 6, place_field, place_level, place_index, position);
          if (place_field == field && place_level == level && place_index == index && word[position])
            upset(m, 5, 1);
        end
        if (disturbed_macros[m]) begin
          macro_place(m, 8, place_field, place_level, place_index, position);
          if (place_field == field && place_level == level && place_index == index && !word[position] &&
              (!old_known || !old[position]))
            upset(m, 9, old_known);
        end
      end
    endfunction

    // codeword bits that read as 1 whatever is written
    function logic [232:0] stuck_mask(int field, int level, int index);
      logic [232:0] mask = '0;
      int place_field;
      int place_level;
      int place_index;
      int position;
      for (int m = 0; m < 24; m++)
        if (stuck_macros[m]) begin
          macro_place(m, 5, place_field, place_level, place_index, position);
          if (place_field == field && place_level == level && place_index == index)
            mask[position] = 1'b1;
        end
      return mask;
    endfunction

    function void store_node(int field, int level, int index, logic [232:0] codeword);
      write_faults(field, level, index, codeword, node_known[field][level][index], node_word[field][level][index]);
      codeword |= stuck_mask(field, level, index);
      node_word[field][level][index] = codeword;
      node_read[field][level][index] = node_decode(codeword);
      node_known[field][level][index] = 1;
    endfunction

    function void store_bucket(int address, logic [225:0] word);
      write_faults(0, 4, address, {7'b0, word}, bucket_known[address], {7'b0, bucket_word[address]});
      word |= stuck_mask(0, 4, address);
      bucket_word[address] = word;
      entry_read[address][0] = entry_decode(word[112:0]);
      entry_read[address][1] = entry_decode(word[225:113]);
      bucket_known[address] = 1;
    endfunction

    // every macro word to zero, as a finished BIST leaves it
    function void bist_clear();
      for (int f = 0; f < 4; f++)
        for (int level = 2; level < 4; level++)
          for (int i = 0; i < level_nodes(level); i++)
            store_node(f, level, i, '0);
      for (int b = 0; b < 1024; b++)
        store_bucket(b, '0);
      invalid = 1;
    endfunction

    function void apply(change_t change);
      case (change.kind)
        CHANGE_NODE: store_node(change.field, change.level, change.index, change.node_word);
        CHANGE_BUCKET: store_bucket(change.index, change.bucket_word);
        CHANGE_DEFAULT: begin
          default_action = change.action;
          default_known = 1;
        end
        CHANGE_BIST: bist_clear();
        CHANGE_CLEAR_INVALID: invalid = 0;
        default: ;
      endcase
    endfunction

    // field search: label, and whether an uncorrectable or corrected word was read
    function void search(int field, logic [31:0] value, output logic [11:0] label, output bit uncorrectable,
                         output bit corrected, output bit known);
      int node = 0;
      int child;
      label = '0;
      uncorrectable = 0;
      corrected = 0;
      known = 1;
      for (int level = 0; level < 4; level++) begin
        if (!node_known[field][level][node]) begin
          known = 0;
          return;
        end
        if (node_read[field][level][node].status == ECC_UNCORRECTABLE) begin
          uncorrectable = 1;
          return;
        end
        if (node_read[field][level][node].status == ECC_CORRECTED)
          corrected = 1;
        child = child_index(node_read[field][level][node].data[223:0], value, node_boundaries(level));
        label[11 - 3 * level -: 3] = child[2:0];
        node = node * 8 + child;
      end
    endfunction

    function result_t lookup(logic [127:0] key);
      result_t result;
      bit field_uncorrectable;
      bit field_corrected;
      bit field_known;
      bit any_uncorrectable = 0;
      bit any_corrected = 0;
      bit any_unknown = 0;
      bit matched = 0;
      logic [15:0] best_priority = '0;
      logic [31:0] best_action = '0;
      logic [31:0] fields [4];
      logic [7:0] protocol = key[103:96];
      logic [55:0] tuple;
      entry_t entry;
      int address;

      fields[0] = key[31:0];
      fields[1] = key[63:32];
      fields[2] = {16'b0, key[79:64]};
      fields[3] = {16'b0, key[95:80]};
      result.tag = key[119:104];

      for (int f = 0; f < 4; f++) begin
        search(f, fields[f], result.labels[f], field_uncorrectable, field_corrected, field_known);
        any_uncorrectable |= field_uncorrectable;
        any_corrected |= field_corrected;
        any_unknown |= !field_known;
      end

      // candidates in tie order: way 0 entry 0, way 0 entry 1, way 1 entry 0, way 1 entry 1
      if (!any_uncorrectable && !any_unknown) begin
        tuple = hash_tuple(result.labels, protocol);
        for (int way = 0; way < 2; way++) begin
          address = bucket_address(way, tuple);
          if (!bucket_known[address]) begin
            any_unknown = 1;
            continue;
          end
          for (int e = 0; e < 2; e++) begin
            if (entry_read[address][e].status == ECC_UNCORRECTABLE) begin
              any_uncorrectable = 1;
              continue;
            end
            if (entry_read[address][e].status == ECC_CORRECTED)
              any_corrected = 1;
            entry = entry_unpack(entry_read[address][e].data[104:0]);
            if (entry.valid && entry.protocol == protocol && entry.labels[0] == result.labels[0] &&
                entry.labels[1] == result.labels[1] && entry.labels[2] == result.labels[2] &&
                entry.labels[3] == result.labels[3] && (!matched || entry.priority_value > best_priority)) begin
              matched = 1;
              best_priority = entry.priority_value;
              best_action = entry.action;
            end
          end
        end
      end

      result.uncorrected = any_uncorrectable;
      result.corrected = any_corrected && !any_uncorrectable;
      result.known = default_known && (invalid || any_uncorrectable || !any_unknown);
      if (invalid || any_uncorrectable) begin
        result.action = default_action;
        result.hit = 0;
        result.error = 1;
      end else if (matched) begin
        result.action = best_action;
        result.hit = 1;
        result.error = 0;
      end else begin
        result.action = default_action;
        result.hit = 0;
        result.error = 0;
      end
      return result;
    endfunction

    // changes that a write command makes, from the staging registers as the core copies them

    function change_t node_change(int field, int level, int index, logic [31:0] staging [8], logic [31:0] inject);
      change_t change;
      boundary_list_t boundaries;
      for (int j = 0; j < 7; j++)
        boundaries[j] = staging[j];
      change.kind = CHANGE_NODE;
      change.field = field;
      change.level = level;
      // the partition takes only the node bits of the level, so a root write ignores the index
      change.index = index % (1 << (3 * level));
      change.node_word = node_encode(node_data(boundaries)) ^ inject_mask(inject, 233);
      change.slot = 1;
      change.optional = 0;
      return change;
    endfunction

    function change_t bucket_change(int address, logic [31:0] staging [8], logic [31:0] inject);
      change_t change;
      change.kind = CHANGE_BUCKET;
      change.index = address;
      change.bucket_word = bucket_encode(staging_entry(staging, 0), staging_entry(staging, 1)) ^ inject_mask(inject, 226);
      change.slot = 1;
      change.optional = 0;
      return change;
    endfunction

  endclass

  // boundary j of a node when the tree is filled from sorted[1] upwards, sorted[0] unused
  function automatic logic [31:0] fill_boundary(logic [31:0] sorted [$], int level, int node, int j);
    int rank = (node * 8 + j + 1) << (3 * (3 - level));
    return rank < sorted.size() ? sorted[rank] : 32'b0;
  endfunction

  // label of a value in a sorted list of boundaries, for checking the tree fill
  function automatic int rank_of(logic [31:0] sorted [$], logic [31:0] value);
    int count = 0;
    for (int i = 1; i < sorted.size(); i++)
      if (sorted[i] != 0 && sorted[i] <= value)
        count++;
    return count;
  endfunction

endpackage

// SEC-DED codes of the cache: (39,32) for each half of a data word and (24,18) for a tag.
package asyut_secded_pkg;

  // RESULT OF A CHECK
  typedef struct packed {
    logic [31:0] data;
    logic corrected;
    logic uncorrectable;
  } half_check_t;

  typedef struct packed {
    logic [17:0] tag;
    logic corrected;
    logic uncorrectable;
  } tag_check_t;

  // PARITY-CHECK COLUMNS
  // Each data bit takes a distinct weight-3 column in ascending order, and each check bit
  // a weight-1 column, so every single error gives an odd syndrome and every double an even one.
  function automatic logic [31:0][6:0] half_columns();
    logic [31:0][6:0] columns;
    int count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(7'(value)) == 3 && count < 32) begin
        columns[count] = 7'(value);
        count++;
      end
    end
    return columns;
  endfunction

  function automatic logic [17:0][5:0] tag_columns();
    logic [17:0][5:0] columns;
    int count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 64; value++) begin
      if ($countones(6'(value)) == 3 && count < 18) begin
        columns[count] = 6'(value);
        count++;
      end
    end
    return columns;
  endfunction

  localparam logic [31:0][6:0] HALF_COLUMNS = half_columns();
  localparam logic [17:0][5:0] TAG_COLUMNS = tag_columns();

  // HALF WORD
  function automatic logic [6:0] half_encode(input logic [31:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      check = check ^ (HALF_COLUMNS[i] & {7{data[i]}});
    end
    return check;
  endfunction

  function automatic half_check_t half_decode(input logic [31:0] data, input logic [6:0] check);
    half_check_t result;
    logic [6:0] syndrome;
    logic located;
    syndrome = half_encode(data) ^ check;
    located = ($countones(syndrome) == 1);
    result.data = data;
    for (int i = 0; i < 32; i++) begin
      if (syndrome == HALF_COLUMNS[i]) begin
        result.data[i] = ~data[i];
        located = 1'b1;
      end
    end
    result.corrected = (syndrome != '0) && located;
    result.uncorrectable = (syndrome != '0) && !located;
    return result;
  endfunction

  // Code of a half whose enabled bytes take new data and whose other bytes keep the stored
  // ones, corrected. A corrected bit in a kept byte changes the code by its column, which is the
  // syndrome, so the encoder works on the uncorrected merge in parallel with the check.
  function automatic logic [6:0] half_merge_encode(input logic [31:0] stored, input logic [6:0] check,
                                                   input logic [31:0] fresh, input logic [3:0] take);
    logic [31:0] merged;
    logic [6:0] syndrome;
    logic kept_error;
    syndrome = half_encode(stored) ^ check;
    kept_error = 1'b0;
    for (int i = 0; i < 32; i++) begin
      merged[i] = take[i / 8] ? fresh[i] : stored[i];
      if (!take[i / 8] && syndrome == HALF_COLUMNS[i]) begin
        kept_error = 1'b1;
      end
    end
    return half_encode(merged) ^ (kept_error ? syndrome : 7'd0);
  endfunction

  // TAG
  function automatic logic [5:0] tag_encode(input logic [17:0] tag);
    logic [5:0] check;
    check = '0;
    for (int i = 0; i < 18; i++) begin
      check = check ^ (TAG_COLUMNS[i] & {6{tag[i]}});
    end
    return check;
  endfunction

  function automatic tag_check_t tag_decode(input logic [17:0] tag, input logic [5:0] check);
    tag_check_t result;
    logic [5:0] syndrome;
    logic located;
    syndrome = tag_encode(tag) ^ check;
    located = ($countones(syndrome) == 1);
    result.tag = tag;
    for (int i = 0; i < 18; i++) begin
      if (syndrome == TAG_COLUMNS[i]) begin
        result.tag[i] = ~tag[i];
        located = 1'b1;
      end
    end
    result.corrected = (syndrome != '0) && located;
    result.uncorrectable = (syndrome != '0) && !located;
    return result;
  endfunction

  // MACRO WORD LAYOUTS
  // A word's code holds the high half's check bits above the low half's, and the code macro keeps
  // them in bits 14:8 and 6:0.
  function automatic logic [13:0] word_encode(input logic [63:0] data);
    return {half_encode(data[63:32]), half_encode(data[31:0])};
  endfunction

  function automatic logic [15:0] code_to_macro(input logic [13:0] code);
    return {1'b0, code[13:7], 1'b0, code[6:0]};
  endfunction

  function automatic logic [13:0] code_from_macro(input logic [15:0] word);
    return {word[14:8], word[6:0]};
  endfunction

  // One way of the tag macro word: tag in bits 17:0, its check bits in 23:18, zero above.
  function automatic logic [31:0] tag_entry(input logic [17:0] tag);
    return {8'h00, tag_encode(tag), tag};
  endfunction

endpackage

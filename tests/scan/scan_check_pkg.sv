// Length and inversion of a scan chain from the bits sent in and seen out.
package scan_check_pkg;

  // Cycles after the chain has filled that must all agree.
  localparam int SETTLED = 64;

  // Bit t of sent is captured by the rising edge t of the shift clock and
  // bit t of seen is read after it, so a chain of L flops repeats sent[t]
  // at seen[t + L - 1]. The shortest such delay is taken, with one fixed
  // inversion for the whole stream; -1 if there is none.
  function automatic int measure(input bit sent[$], input bit seen[$], output bit inverted);
    inverted = 1'b0;
    for (int lag = 0; lag + SETTLED <= seen.size(); lag++) begin
      bit flip;
      bit match;
      flip = seen[lag] ^ sent[0];
      match = 1'b1;
      for (int t = lag; t < seen.size() && match; t++)
        match = seen[t] == (sent[t - lag] ^ flip);
      if (match) begin
        inverted = flip;
        return lag + 1;
      end
    end
    return -1;
  endfunction

  // Every SDFH flop shifts its scan input out inverted.
  function automatic int judge(input string label, input int length, input bit inverted, input int expected);
    bit expected_inverted;
    string output_sense;
    string expected_sense;
    expected_inverted = expected[0];
    output_sense = inverted ? "inverted" : "true";
    expected_sense = expected_inverted ? "inverted" : "true";
    $display("%s: length %0d (expected %0d), output %s (expected %s)", label, length, expected,
             output_sense, expected_sense);
    return int'(length != expected || inverted != expected_inverted);
  endfunction

endpackage

// Deliberately unparsable source for the xcheck compile failure.
module xcheck_broken (
  input logic a
  output logic b
);
endmodule

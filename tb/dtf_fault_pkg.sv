// Fault switch of the macro models, set by the testbench.
package dtf_fault_pkg;

  // FAULT KINDS
  localparam int unsigned FAULT_STUCK_ONE = 0;    // read data bit stuck at 1
  localparam int unsigned FAULT_STUCK_ZERO = 1;   // read data bit stuck at 0
  localparam int unsigned FAULT_COUPLING = 2;     // a write to the aggressor word also inverts the bit in the word above

  // BIST index of the faulty macro; 255 leaves every macro good
  int unsigned corrupt_macro = 255;
  int unsigned corrupt_kind = FAULT_STUCK_ONE;
  int unsigned corrupt_bit = 5;
  int unsigned corrupt_word = 0;                  // aggressor word of a coupling fault

endpackage

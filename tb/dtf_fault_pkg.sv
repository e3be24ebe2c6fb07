// Fault switch of the macro models, set by the testbench.
package dtf_fault_pkg;

  // BIST index of the macro whose read data has a stuck-at-1 bit; 255 leaves every macro good
  int unsigned corrupt_macro = 255;
  int unsigned corrupt_bit = 5;

endpackage

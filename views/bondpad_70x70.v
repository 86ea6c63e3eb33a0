// ============================================================================
// bondpad_70x70.v   Behavioural view of the bond pad
// ============================================================================

// The bond pad is metal over the pad cell's own pad pin and holds no device;
// its LEF pin has no direction, which reads as an input.
module bondpad_70x70 (
  input wire pad
);
endmodule

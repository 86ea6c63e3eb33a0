// ============================================================================
// bondpad_70x70.v   Behavioural view of the bond pad
// ============================================================================

// The bond pad is metal over the pad cell's own pad pin and holds no device.
module bondpad_70x70 (
  inout wire pad
);
endmodule

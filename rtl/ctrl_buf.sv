// Named buffer for a static test control, held by case analysis
module ctrl_buf (
  input  logic a,
  output logic y
);

  BUFx2_ASAP7_75t_R u_buf (
    .A (a),
    .Y (y)
  );

endmodule

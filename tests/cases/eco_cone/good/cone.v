module tiny_eco_cone(a, b_n, y);
  input a;
  input b_n;
  output y;
  wire _1_;
  INVx1_ASAP7_75t_R _2_ (
    .Y(_1_),
    .A(b_n)
  );
  NAND2x1_ASAP7_75t_R _3_ (
    .Y(y),
    .A(a),
    .B(_1_)
  );
endmodule

module top (a);
  input a;
  unknown_cell u_one (.A(a));
endmodule

// Bond pad, a metal opening with no function
module bondpad_70x70 (
  inout pad
);

endmodule

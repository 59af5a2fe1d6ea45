// Late resolution of synchroniser flops, for the chip testbench
`ifndef CHINOOK_SYNC_MODEL_PKG
`define CHINOOK_SYNC_MODEL_PKG
package sync_model_pkg;

  bit          enable = 1'b0;
  int unsigned state = 32'h2545_F491;
  longint      changes = 0;
  longint      late = 0;

  function automatic void start(int seed);
    enable = 1'b1;
    state = 32'hA511_E9B3 ^ (seed * 32'h9E37_79B9);
    if (state == 0) state = 1;
  endfunction

  // Called by a synchroniser's first flop in each cycle in which its input differs from it
  function automatic bit resolve_late();
    changes++;
    if (!enable) return 1'b0;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    if (state[16]) late++;
    return state[16];
  endfunction

endpackage

`endif

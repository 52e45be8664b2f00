`timescale 1ns / 1ps

// Locked bench with the update margin monitor beside it
module limits_tb;

  fbc_tb bench ();

  update_margin_monitor monitor ();

endmodule

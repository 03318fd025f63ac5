// Runs of the top-level bench beyond the twelve that one bench may hold
`timescale 1ns/1ps

module cse_stress_tb;

  cse_tb bench ();

endmodule

// Mutated register port for the bridge miter

`define MUTANT
`include "register_port.sv"
`undef MUTANT

// LUT, flip-flop, carry, wide-mux and distributed RAM models of the installed
// Yosys, found through the include path of the netlist target; their I/O
// buffer wrappers are left out because tb/prims provides those cells
`define NO_INCLUDES
`include "common_sim.vh"
`include "ccu2c_sim.vh"
`undef NO_INCLUDES

// Netlist simulation defines

// Leave out the Yosys wrapper cells, which the netlist no longer holds and the project's I/O models define
`define NO_INCLUDES

// Empty stand-ins for the layout's physical-only cells, for netlist simulation
module bondpad_70x70 (
    input wire pad
);
endmodule

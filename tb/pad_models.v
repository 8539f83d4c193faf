// Logic of the kit's pad cells for netlist equivalence, where the cells
// would otherwise stand as boxes and hide scan_en's constant from the core
module sg13g2_IOPadIn (input pad, output p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

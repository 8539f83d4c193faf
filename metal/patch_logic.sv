// Logic that the revision adds to the base, built from spare cells. Its
// inputs are nets of the base and its outputs take the place of the nets
// that metal/patch_ports.tcl names. The register file's FAIL_LOW bits are
// spare flops on the always-on clock, loaded through a multiplexer while the
// PORT_CFG write's gate is enabled.
module metal_patch (
    input  logic [3:0]  fail_synced,
    input  logic [3:0]  fail_low,
    input  logic [3:0]  port_cfg_write,
    input  logic        wdata_20,
    input  logic [2:0]  addr,
    input  logic        register_space,
    input  logic        idle,
    input  logic        id_read_n,
    input  logic        response_0_old,
    input  logic        response_1_old,
    input  logic        response_20_old,
    output logic [3:0]  fail_active,
    output logic [3:0]  fail_low_next,
    output logic        response_0,
    output logic        response_1,
    output logic        response_20
);

    logic register_read;
    logic id_read;

    // Reads of the register space from the bridge's idle state; the base
    // already decodes the ID read
    assign register_read = register_space && idle;
    assign id_read       = !id_read_n;

    // FAIL_LOW
    for (genvar p = 0; p < 4; p++) begin : g_port
        assign fail_active[p]   = fail_synced[p] ^ fail_low[p];
        assign fail_low_next[p] = port_cfg_write[p] ? wdata_20 : fail_low[p];
    end

    // ID 0x56504702 in place of 0x56504701, and bit 20 of PORT_CFG
    assign response_0  = response_0_old && !id_read;
    assign response_1  = response_1_old || id_read;
    assign response_20 = response_20_old || (register_read && addr[2] && fail_low[addr[1:0]]);

endmodule

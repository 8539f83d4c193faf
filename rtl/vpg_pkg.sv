// Shared sizes, opcodes and the prefetch entry format
package vpg_pkg;

    localparam int PORTS = 4;
    localparam int BANKS = 8;
    localparam int LOOP_DEPTH = 4;

    // Opcodes, instruction bits 30:28
    localparam logic [2:0] OP_VEC  = 3'b001;
    localparam logic [2:0] OP_REP  = 3'b010;
    localparam logic [2:0] OP_LOOP = 3'b011;
    localparam logic [2:0] OP_SYNC = 3'b100;

    // Prefetch entry, without its data word. A word entry plays lanes first to
    // last, or one lane repeats + 1 times. A SYNC entry keeps its mask in
    // repeats[3:0].
    typedef struct packed {
        logic        sync;
        logic        stop;
        logic [1:0]  first;
        logic [1:0]  last;
        logic [13:0] repeats;
    } entry_t;

    // Word request with its entry, as the sequencer queues it
    typedef struct packed {
        entry_t     entry;
        logic [2:0] bank;
        logic [8:0] row;
    } request_t;

endpackage

// Register offsets and STATUS bit positions of the Interface chapter, section Registers, shared by
// the register unit benches. They are written from the chapter, not taken from the RTL's indices.

// register offsets
localparam logic [11:0] ID = 12'h000;
localparam logic [11:0] CTRL = 12'h004;
localparam logic [11:0] STATUS = 12'h008;
localparam logic [11:0] IRQ_STATUS = 12'h00C;
localparam logic [11:0] IRQ_ENABLE = 12'h010;
localparam logic [11:0] PART_MASK = 12'h014;
localparam logic [11:0] DONE_COUNT = 12'h018;
localparam logic [11:0] LAST_TAG = 12'h01C;
localparam logic [11:0] DESC_LO = 12'h020;
localparam logic [11:0] DESC_HI = 12'h024;
localparam logic [11:0] IRQ_COALESCE = 12'h028;
localparam logic [11:0] BIST_CTRL = 12'h030;
localparam logic [11:0] BIST_STATUS = 12'h034;
localparam logic [11:0] WEIGHT = 12'h040;

// STATUS bits
localparam int CORE_RESET = 0;
localparam int HALTED = 1;
localparam int BUSY = 2;
localparam int BIST_BUSY = 3;
localparam int CONFIG_PENDING = 4;
localparam int QUEUE_FULL = 5;
localparam int QUEUE_EMPTY = 6;

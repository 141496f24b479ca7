// Cell engine memory words, number formats and frame schedule
package engine_pkg;

    // VC state, as the host reads it
    typedef struct packed {
        logic [7:0]  count;
        logic [8:0]  tail;
        logic [8:0]  head;
        logic [18:0] sustained_tat;
        logic [18:0] peak_tat;
    } vc_state_t;

    // VC descriptor, as the host writes it
    typedef struct packed {
        logic [7:0]  allocation;
        logic [11:0] burst_tolerance;
        logic [8:0]  cdvt;
        logic        port;
        logic [1:0]  service_class;
        logic [15:0] sustained_increment;
        logic [15:0] peak_increment;
    } descriptor_t;

    typedef struct packed {
        logic [3:0]  unused;
        logic [3:0]  gfc;
        logic [7:0]  vpi;
        logic [15:0] vci;
    } header_t;

    // due list of slot s and half-turn list s of port p at address 256p + s
    typedef struct packed {
        logic [2:0] unused;
        logic       half_valid;
        logic [8:0] half_head;
        logic       due_valid;
        logic [8:0] due_tail;
        logic [8:0] due_head;
    } calendar_t;

    // per VC, links the slot lists and the UBR queues
    typedef struct packed {
        logic [6:0] offset;
        logic [8:0] next;
    } slot_link_t;

    // per buffer, links the VC queues and the free list
    typedef struct packed {
        logic [2:0] unused;
        logic       clp;
        logic [2:0] pti;
        logic [8:0] next;
    } buffer_link_t;

    // write masks of the fields that change
    localparam logic [63:0] MASK_PEAK_TAT = 64'h0000_0000_0007_FFFF;
    localparam logic [63:0] MASK_SUSTAINED_TAT = 64'h0000_003F_FFF8_0000;
    localparam logic [63:0] MASK_HEAD = 64'h0000_7FC0_0000_0000;
    localparam logic [63:0] MASK_TAIL = 64'h00FF_8000_0000_0000;
    localparam logic [63:0] MASK_COUNT = 64'hFF00_0000_0000_0000;
    localparam logic [15:0] MASK_NEXT = 16'h01FF;
    localparam logic [31:0] MASK_DUE = 32'h0007_FFFF;
    localparam logic [31:0] MASK_HALF = 32'h1FF8_0000;

    // 458,752 units (28,672 slots), the reach of a TAT ahead of the slot
    localparam logic [20:0] REACH_UNITS = 21'd458752;

    // frame schedule, in core cycles of the 40-cycle frame
    localparam int FRAME_LAST = 39;
    localparam int CYCLE_CHOOSE = 0;
    localparam int CYCLE_SWEEP_READ = 0;
    localparam int CYCLE_SLOT_READ = 1;
    localparam int CYCLE_NEXT_SLOT_READ = 2;
    localparam int CYCLE_SWEEP_CHECK = 2;
    localparam int CYCLE_FIRST_VISIT = 3;
    localparam int CYCLE_SWEEP_WRITE = 4;
    localparam int CYCLE_SPI_EARLY = 15;
    localparam int CYCLE_ARRIVAL = 16;
    localparam int CYCLE_ARRIVAL_CHECK = 18;
    localparam int CYCLE_ARRIVAL_STORE = 19;
    localparam int CYCLE_ARRIVAL_LINK = 20;
    localparam int CYCLE_ARRIVAL_APPEND = 21;
    localparam int CYCLE_ARRIVAL_INSERT = 23;
    localparam int CYCLE_SPREAD_CHOOSE = 26;
    localparam int CYCLE_SPREAD_READ = 27;
    localparam int CYCLE_SPREAD_OPEN = 29;
    localparam int CYCLE_SPREAD_CLOSE = 38;
    localparam int CYCLE_SPI_FIRST = 30;
    localparam int CYCLE_SPI_WRITE_LAST = 36;

    // An increment is m units for e = 0, else (4096 + m) * 2^(e-1). Only
    // exponents up to 7 fit a contract that the descriptor checks accept.
    function automatic logic [18:0] increment_units(input logic [15:0] increment);
        logic [3:0]  exponent;
        logic [18:0] mantissa;
        exponent = increment[15:12];
        mantissa = {6'b0, exponent != 4'd0, increment[11:0]};
        if (exponent == 4'd0) begin
            return mantissa;
        end
        return mantissa << (exponent[2:0] - 3'd1);
    endfunction

    // a tolerance is m slots for e = 0, else (256 + m) * 2^(e-1)
    function automatic logic [14:0] tolerance_slots(input logic [11:0] tolerance);
        logic [3:0]  exponent;
        logic [14:0] mantissa;
        exponent = tolerance[11:8];
        mantissa = {6'b0, exponent != 4'd0, tolerance[7:0]};
        if (exponent == 4'd0) begin
            return mantissa;
        end
        return mantissa << (exponent[2:0] - 3'd1);
    endfunction

    // no two requesters of one memory in a cycle
    function automatic logic at_most_one(input logic [7:0] requests);
        return (requests & (requests - 8'd1)) == 8'd0;
    endfunction

    // ITU-T I.432 header check over the four header bytes
    function automatic logic [7:0] header_check(input logic [31:0] header);
        logic [7:0] crc;
        logic       feedback;
        crc = 8'h00;
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
            feedback = crc[7] ^ header[bit_index];
            crc = {crc[6:0], 1'b0} ^ {5'b0, feedback, feedback, feedback};
        end
        return crc ^ 8'h55;
    endfunction

endpackage

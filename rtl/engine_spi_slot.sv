// Table accesses for the register file, in the SPI slots of the frame.
// A read or a header write may start in cycle 15 or in any of cycles 30 to
// 39. A descriptor write starts in cycles 30 to 36, reads the old entry and
// the VC's count, and writes three cycles later unless a check refuses it.
// A write that moves an empty VC to the other port also sets both of its
// TATs to that port's slot, since the old ones count the other port's time.
// The contract checks take two stages on the held write data, so their
// result is ready in the cycle that reads back the old entry.
module engine_spi_slot
    import zamora_pkg::*;
    import engine_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        running,
    input  logic [5:0]  cycle,

    input  logic        mem_req,
    input  logic        mem_write,
    input  logic [1:0]  mem_table,
    input  logic [8:0]  mem_index,
    input  logic [63:0] mem_wdata,
    output logic        mem_ack,
    output logic        mem_refused,
    output logic [63:0] mem_rdata,

    input  vc_state_t   state_rdata,
    input  descriptor_t descriptor_rdata,
    input  logic [31:0] header_rdata,
    input  logic [1:0][14:0] slot_counter,

    output logic        state_men,
    output logic        state_wen,
    output logic [8:0]  state_addr,
    output vc_state_t   state_wdata,
    output logic [63:0] state_wmask,
    output logic        descriptor_men,
    output logic        descriptor_wen,
    output logic [8:0]  descriptor_addr,
    output logic [63:0] descriptor_wdata,
    output logic        header_men,
    output logic        header_wen,
    output logic [8:0]  header_addr,
    output logic [31:0] header_wdata
);

    descriptor_t requested;

    assign requested = mem_wdata;

    // contract checks
    logic [18:0] peak_units;
    logic [18:0] sustained_units;
    logic [14:0] burst_slots;
    logic        peak_large;
    logic        sustained_large;
    logic        burst_large;
    logic        peak_small;
    logic        peak_over;
    logic        sustained_short;
    logic        sustained_over;
    logic        contract_refused;
    logic        shaped_request;
    logic        vbr_request;

    // exponents from 8 on reach past 458,752 units on their own
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_units       <= '0;
            sustained_units  <= '0;
            burst_slots      <= '0;
            peak_large       <= 1'b0;
            sustained_large  <= 1'b0;
            burst_large      <= 1'b0;
            contract_refused <= 1'b0;
        end else if (mem_req) begin
            peak_units       <= increment_units(requested.peak_increment);
            sustained_units  <= increment_units(requested.sustained_increment);
            burst_slots      <= tolerance_slots(requested.burst_tolerance);
            peak_large       <= requested.peak_increment[15];
            sustained_large  <= requested.sustained_increment[15];
            burst_large      <= requested.burst_tolerance[11];
            contract_refused <= (shaped_request && (peak_small || peak_over))
                                || (vbr_request && (sustained_short || sustained_over));
        end
    end

    assign shaped_request = (requested.service_class == CLASS_CBR) || (requested.service_class == CLASS_VBR);
    assign vbr_request = requested.service_class == CLASS_VBR;
    assign peak_small = !peak_large && (peak_units < 19'd16);
    assign peak_over = peak_large || (({2'b0, peak_units} + {8'b0, requested.cdvt, 4'b0}) > REACH_UNITS);
    assign sustained_short = !sustained_large && (peak_large || (sustained_units < peak_units));
    assign sustained_over = sustained_large || burst_large || (({2'b0, sustained_units} + {2'b0, burst_slots, 4'b0}) > REACH_UNITS);

    // slot start
    logic descriptor_write;
    logic slot_open;
    logic start;
    logic busy;

    assign descriptor_write = mem_write && (mem_table == TABLE_DESCRIPTOR);

    always_comb begin
        slot_open = 1'b0;
        if (running && descriptor_write) begin
            slot_open = (cycle >= 6'(CYCLE_SPI_FIRST)) && (cycle <= 6'(CYCLE_SPI_WRITE_LAST));
        end else if (running) begin
            slot_open = (cycle == 6'(CYCLE_SPI_EARLY)) || (cycle >= 6'(CYCLE_SPI_FIRST));
        end
    end

    assign start = mem_req && !busy && slot_open;

    // access kinds and their steps
    logic       descriptor_table;
    logic       header_table;
    logic       read_descriptor;
    logic       read_header;
    logic       read_state;
    logic       quick_write;
    logic       slow_write;
    logic [3:1] step;
    logic       refused;
    logic       class_change;
    logic       port_move;

    // any other table number reads as the VC state
    assign descriptor_table = mem_table == TABLE_DESCRIPTOR;
    assign header_table = mem_table == TABLE_HEADER;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy            <= 1'b0;
            step            <= '0;
            read_descriptor <= 1'b0;
            read_header     <= 1'b0;
            read_state      <= 1'b0;
            quick_write     <= 1'b0;
            slow_write      <= 1'b0;
            refused         <= 1'b0;
            port_move       <= 1'b0;
        end else begin
            step <= {step[2:1], start};
            if (start) begin
                busy            <= 1'b1;
                read_descriptor <= !mem_write && descriptor_table;
                read_header     <= !mem_write && header_table;
                read_state      <= !mem_write && !descriptor_table && !header_table;
                quick_write     <= mem_write && !descriptor_table;
                slow_write      <= descriptor_write;
            end else if (mem_ack) begin
                busy <= 1'b0;
            end
            if (step[2]) begin
                refused   <= contract_refused || class_change;
                port_move <= descriptor_rdata.port != requested.port;
            end
        end
    end

    assign class_change = ((descriptor_rdata.service_class != requested.service_class) || (descriptor_rdata.port != requested.port))
                          && (state_rdata.count != 8'd0);

    // memory requests: reads and header writes at the start, the descriptor write three cycles later
    logic state_reset;

    assign state_reset = step[3] && slow_write && !refused && port_move;
    assign state_men = (start && ((!mem_write && !descriptor_table && !header_table) || descriptor_write)) || state_reset;
    assign state_wen = state_reset;
    assign state_addr = state_men ? mem_index : '0;

    always_comb begin
        state_wdata = '0;
        state_wmask = '0;
        if (state_reset) begin
            state_wdata.peak_tat      = {slot_counter[requested.port], 4'b0};
            state_wdata.sustained_tat = {slot_counter[requested.port], 4'b0};
            state_wmask               = MASK_PEAK_TAT | MASK_SUSTAINED_TAT;
        end
    end

    always_comb begin
        descriptor_men   = 1'b0;
        descriptor_wen   = 1'b0;
        descriptor_addr  = '0;
        descriptor_wdata = '0;
        if (start && descriptor_table) begin
            descriptor_men  = 1'b1;
            descriptor_addr = mem_index;
        end else if (step[3] && slow_write && !refused) begin
            descriptor_men   = 1'b1;
            descriptor_wen   = 1'b1;
            descriptor_addr  = mem_index;
            descriptor_wdata = mem_wdata;
        end
    end

    // header bits 31:28 are kept at 0
    assign header_men = start && header_table;
    assign header_wen = header_men && mem_write;
    assign header_addr = header_men ? mem_index : '0;
    assign header_wdata = header_wen ? {4'b0, mem_wdata[27:0]} : '0;

    // answers
    assign mem_ack = (step[1] && quick_write)
                     || (step[2] && (read_descriptor || read_header || read_state))
                     || (step[3] && slow_write);
    assign mem_refused = step[3] && slow_write && refused;

    always_comb begin
        mem_rdata = descriptor_rdata;
        if (read_state) begin
            mem_rdata = state_rdata;
        end else if (read_header) begin
            mem_rdata = {32'b0, header_rdata};
        end
    end

endmodule

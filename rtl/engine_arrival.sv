// Arrival of the ingress FIFO's head cell, one per frame from cycle 16.
// We read the VC's state and descriptor and the free-list head's link, check
// the cell in the order of the acceptance rules, then write the payload, the
// state, the buffer link with PTI and CLP, and the old tail's link. A VC that
// was empty goes to its UBR queue or, from the GCRA result, to its calendar.
module engine_arrival
    import zamora_pkg::*;
    import engine_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              running,
    input  logic [5:0]        cycle,
    input  logic [14:0]       ingress_base,

    input  logic              in_cell_valid,
    input  logic [31:0]       in_header,
    output logic              in_cell_pop,

    input  vc_state_t         state_rdata,
    input  descriptor_t       descriptor_rdata,
    input  buffer_link_t      buffer_link_rdata,
    input  logic [8:0]        free_head,
    input  logic              free_empty,
    input  logic [1:0][14:0]  slot_counter,

    output logic              state_men,
    output logic              state_wen,
    output logic [8:0]        state_addr,
    output vc_state_t         state_wdata,
    output logic [63:0]       state_wmask,
    output logic              descriptor_men,
    output logic [8:0]        descriptor_addr,
    output logic              buffer_link_men,
    output logic              buffer_link_wen,
    output logic [8:0]        buffer_link_addr,
    output buffer_link_t      buffer_link_wdata,
    output logic [15:0]       buffer_link_wmask,
    output logic              payload_write_next,
    output logic [8:0]        payload_addr_next,

    output logic              free_pop,
    output logic [8:0]        free_next,
    output logic              gcra_load,
    output logic [14:0]       arrival_slot,
    input  logic              gcra_slot_valid,
    output logic              insert_start,
    output logic              insert_fast,
    output logic              arrival_port,
    output logic [8:0]        arrival_vc,
    output logic              ubr_append,

    output logic              ev_cell_in,
    output logic              ev_drop_allocation,
    output logic              ev_drop_unknown,
    output logic              ev_drop_no_buffer
);

    // take the head cell
    logic       take;
    logic       arrival_active;
    logic       base_mismatch;
    logic [2:0] cell_pti;
    logic       cell_clp;

    logic [31:0] header;

    assign take = running && in_cell_valid && (cycle == 6'(CYCLE_ARRIVAL));

    // The head cell's header is held one cycle ahead of the take, because the
    // path from the FIFO's slot select to the table addresses is too long for
    // one cycle. A cell that is valid in the take cycle was written at least
    // two cycles before, and the head moves only with the pop in cycle 19.
    always_ff @(posedge clk) begin
        if (cycle == 6'(CYCLE_ARRIVAL - 1)) begin
            header <= in_header;
        end
    end

    // word 0 is GFC, VPI, VCI[15:12] and word 1 VCI[11:0], PTI, CLP
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_active <= 1'b0;
            arrival_vc     <= '0;
            base_mismatch  <= 1'b0;
            cell_pti       <= '0;
            cell_clp       <= 1'b0;
        end else if (take) begin
            arrival_active <= 1'b1;
            arrival_vc     <= header[28:20];
            base_mismatch  <= {header[3:0], header[31:29], header[11:4]} != ingress_base;
            cell_pti       <= header[19:17];
            cell_clp       <= header[16];
        end else if (cycle == 6'(CYCLE_ARRIVAL_INSERT)) begin
            arrival_active <= 1'b0;
        end
    end

    // acceptance, in the order of the rules
    logic       check;
    logic       unknown;
    logic       over_allocation;
    logic       accept;
    logic       store;
    logic       was_empty;
    logic [7:0] old_count;
    logic [8:0] old_tail;
    logic [8:0] buffer;
    logic       shaped;
    logic       shaped_class;
    logic       ubr;

    assign check = arrival_active && (cycle == 6'(CYCLE_ARRIVAL_CHECK));
    assign unknown = base_mismatch || (descriptor_rdata.service_class == CLASS_OFF);
    assign over_allocation = state_rdata.count >= descriptor_rdata.allocation;
    assign accept = !unknown && !over_allocation && !free_empty;
    assign shaped_class = (descriptor_rdata.service_class == CLASS_CBR) || (descriptor_rdata.service_class == CLASS_VBR);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store              <= 1'b0;
            was_empty          <= 1'b0;
            old_count          <= '0;
            old_tail           <= '0;
            buffer             <= '0;
            shaped             <= 1'b0;
            ubr                <= 1'b0;
            insert_fast        <= 1'b0;
            arrival_port       <= 1'b0;
            ev_cell_in         <= 1'b0;
            ev_drop_unknown    <= 1'b0;
            ev_drop_allocation <= 1'b0;
            ev_drop_no_buffer  <= 1'b0;
            in_cell_pop        <= 1'b0;
        end else begin
            ev_cell_in         <= check && accept;
            ev_drop_unknown    <= check && unknown;
            ev_drop_allocation <= check && !unknown && over_allocation;
            ev_drop_no_buffer  <= check && !unknown && !over_allocation && free_empty;
            in_cell_pop        <= check;
            if (check) begin
                store        <= accept;
                was_empty    <= state_rdata.count == 8'd0;
                old_count    <= state_rdata.count;
                old_tail     <= state_rdata.tail;
                buffer       <= free_head;
                shaped       <= shaped_class;
                ubr          <= descriptor_rdata.service_class == CLASS_UBR;
                insert_fast  <= increment_units(descriptor_rdata.peak_increment) < 19'd4096;
                arrival_port <= descriptor_rdata.port;
            end else if (cycle == 6'(CYCLE_ARRIVAL_INSERT)) begin
                store <= 1'b0;
            end
        end
    end

    // reads in cycle 16
    assign state_men = take || (store && cycle == 6'(CYCLE_ARRIVAL_STORE));
    assign descriptor_men = take;
    assign descriptor_addr = take ? header[28:20] : '0;

    // state: tail, count and, for an empty VC, head
    always_comb begin
        state_wen   = 1'b0;
        state_addr  = '0;
        state_wdata = '0;
        state_wmask = '0;
        if (take) begin
            state_addr = header[28:20];
        end else if (store && cycle == 6'(CYCLE_ARRIVAL_STORE)) begin
            state_wen         = 1'b1;
            state_addr        = arrival_vc;
            state_wdata.count = old_count + 8'd1;
            state_wdata.tail  = buffer;
            state_wdata.head  = buffer;
            state_wmask       = was_empty ? (MASK_COUNT | MASK_TAIL | MASK_HEAD) : (MASK_COUNT | MASK_TAIL);
        end
    end

    // buffer links: free-list head, the new buffer's PTI and CLP, the old tail
    always_comb begin
        buffer_link_men   = 1'b0;
        buffer_link_wen   = 1'b0;
        buffer_link_addr  = '0;
        buffer_link_wdata = '0;
        buffer_link_wmask = '0;
        if (take) begin
            buffer_link_men  = 1'b1;
            buffer_link_addr = free_head;
        end else if (store && cycle == 6'(CYCLE_ARRIVAL_LINK)) begin
            buffer_link_men       = 1'b1;
            buffer_link_wen       = 1'b1;
            buffer_link_addr      = buffer;
            buffer_link_wdata.pti = cell_pti;
            buffer_link_wdata.clp = cell_clp;
            buffer_link_wmask     = '1;
        end else if (store && !was_empty && cycle == 6'(CYCLE_ARRIVAL_APPEND)) begin
            buffer_link_men        = 1'b1;
            buffer_link_wen        = 1'b1;
            buffer_link_addr       = old_tail;
            buffer_link_wdata.next = buffer;
            buffer_link_wmask      = MASK_NEXT;
        end
    end

    // payload in cycle 19, while the FIFO still presents the cell
    assign payload_write_next = check && accept;
    assign payload_addr_next = free_head;

    assign free_pop = store && cycle == 6'(CYCLE_ARRIVAL_STORE);
    assign free_next = buffer_link_rdata.next;

    // first insertion of an empty VC
    assign gcra_load = check && accept && (state_rdata.count == 8'd0) && shaped_class;
    assign arrival_slot = slot_counter[descriptor_rdata.port];
    assign ubr_append = store && was_empty && ubr && cycle == 6'(CYCLE_ARRIVAL_APPEND);
    assign insert_start = store && was_empty && shaped && cycle == 6'(CYCLE_ARRIVAL_INSERT);

    assert property (@(posedge clk) disable iff (!rst_n) !insert_start || gcra_slot_valid);

endmodule

// The calendar service makes one departure per frame for the due port. We
// read slot s in cycle 1 and slot s + 1 in cycle 2. A due list holds only VCs
// due in its slot, so its head departs: the head's link word and state are
// read in cycle 3 and the decision falls in cycle 5, or in cycle 3 for an
// empty slot. Every later step runs at a fixed distance from the decision,
// which puts the FIFO write three cycles and the end of the reinsert ten
// cycles after it.
module engine_departure
    import zamora_pkg::*;
    import engine_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              running,
    input  logic [5:0]        cycle,
    input  logic [1:0]        eg_fifo_ready,
    input  logic [1:0]        list_empty,

    input  logic [1:0]        ubr_valid,
    input  logic [1:0][8:0]   ubr_head,
    output logic              ubr_rotate,
    output logic              ubr_rotate_port,
    output logic [8:0]        ubr_rotate_next,
    output logic              ubr_rotate_keep,

    input  calendar_t         calendar_rdata,
    input  slot_link_t        link_rdata,
    input  vc_state_t         state_rdata,
    input  descriptor_t       descriptor_rdata,
    input  buffer_link_t      buffer_link_rdata,

    output logic              calendar_men,
    output logic              calendar_wen,
    output logic [8:0]        calendar_addr,
    output calendar_t         calendar_wdata,
    output logic [31:0]       calendar_wmask,
    output logic              link_men,
    output logic              link_wen,
    output logic [8:0]        link_addr,
    output slot_link_t        link_wdata,
    output logic [15:0]       link_wmask,
    output logic              state_men,
    output logic              state_wen,
    output logic [8:0]        state_addr,
    output vc_state_t         state_wdata,
    output logic [63:0]       state_wmask,
    output logic              descriptor_men,
    output logic [8:0]        descriptor_addr,
    output logic              header_men,
    output logic [8:0]        header_addr,
    output logic              buffer_link_men,
    output logic [8:0]        buffer_link_addr,
    output logic              payload_read_next,
    output logic [8:0]        payload_addr_next,

    output logic              gcra_load,
    output logic [14:0]       departure_slot,
    input  logic              gcra_times_valid,
    input  logic [18:0]       gcra_peak_tat,
    input  logic [18:0]       gcra_sustained_tat,
    input  logic              gcra_slot_valid,
    output logic              insert_start,
    output logic              insert_fast,
    output logic              departure_port,
    output logic [8:0]        departure_vc,

    output logic              release_buffer,
    output logic [8:0]        released,

    output logic              assemble,
    output logic              departure_idle,

    output logic [1:0][14:0]  slot_counter,
    output logic              slot_advance,
    output logic              decision,
    output logic              list_write
);

    // port choice
    logic       choose;
    logic [1:0] port_due;
    logic       pick_port;
    logic       departure_active;
    logic       last_served;

    // A port waits while its current half-turn list may still hold VCs.
    assign port_due = eg_fifo_ready & list_empty;
    assign choose = running && (cycle == 6'(CYCLE_CHOOSE)) && (port_due != 2'b00);
    assign pick_port = (port_due == 2'b11) ? ~last_served : port_due[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            departure_active <= 1'b0;
            departure_port   <= 1'b0;
            departure_slot   <= '0;
            last_served      <= 1'b1;
        end else if (running && cycle == 6'(CYCLE_CHOOSE)) begin
            departure_active <= choose;
            if (choose) begin
                departure_port <= pick_port;
                departure_slot <= slot_counter[pick_port];
                last_served    <= pick_port;
            end
        end
    end

    // due list of slot s, back in cycle 3
    logic       first_visit;
    logic       slot_clk;
    logic [8:0] slot_head;
    logic [8:0] slot_tail;

    assign first_visit = departure_active && (cycle == 6'(CYCLE_FIRST_VISIT));

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (first_visit),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slot_head  <= calendar_rdata.due_head;
        slot_tail  <= calendar_rdata.due_tail;
    end

    // head visit
    logic       visit_issue;
    logic [1:0] visit_wait;
    logic       decide;
    logic       decide_calendar;
    logic       decide_ubr;
    logic [8:0] decide_vc;

    assign visit_issue = first_visit && calendar_rdata.due_valid;
    assign decide_calendar = visit_wait[1];
    assign decide = decide_calendar || (first_visit && !calendar_rdata.due_valid);
    assign decide_ubr = !decide_calendar && ubr_valid[departure_port];
    assign decide_vc = decide_calendar ? slot_head : ubr_head[departure_port];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            visit_wait <= '0;
        end else begin
            visit_wait <= {visit_wait[0], visit_issue};
        end
    end

    // decision and its fixed steps
    logic [10:1] step;
    logic        departure_calendar;
    logic        departure_ubr;
    logic        rest_valid;
    logic [8:0]  rest_head;
    logic [8:0]  departure_buffer;
    logic [7:0]  departure_count;
    logic        departure_vbr;
    logic        departure_fast;
    logic [8:0]  next_buffer;
    logic        reinsert;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step               <= '0;
            departure_calendar <= 1'b0;
            departure_ubr      <= 1'b0;
            departure_idle     <= 1'b1;
            rest_valid         <= 1'b0;
            rest_head          <= '0;
            departure_vc       <= '0;
            departure_buffer   <= '0;
            departure_count    <= '0;
            departure_vbr      <= 1'b0;
            departure_fast     <= 1'b0;
            next_buffer        <= '0;
        end else begin
            step <= {step[9:1], decide};
            if (decide) begin
                departure_calendar <= decide_calendar;
                departure_ubr      <= decide_ubr;
                departure_idle     <= !decide_calendar && !decide_ubr;
                rest_valid         <= decide_calendar && (slot_head != slot_tail);
                rest_head          <= link_rdata.next;
                departure_vc       <= decide_vc;
                departure_buffer   <= state_rdata.head;
                departure_count    <= state_rdata.count;
            end
            if (step[2]) begin
                departure_vbr  <= descriptor_rdata.service_class == CLASS_VBR;
                departure_fast <= increment_units(descriptor_rdata.peak_increment) < 19'd4096;
                next_buffer    <= buffer_link_rdata.next;
            end
        end
    end

    assign decision = decide;
    assign reinsert = departure_calendar && (departure_count > 8'd1);

    // Header, descriptor and head buffer link in the decision cycle, payload
    // in the next one. The state read of cycle 1 (UBR head) or of cycle 3
    // (due head) is in the capture register then.
    assign header_men = decide && (decide_calendar || decide_ubr);
    assign header_addr = header_men ? decide_vc : '0;
    assign descriptor_men = decide_calendar;
    assign descriptor_addr = decide_calendar ? slot_head : '0;
    assign buffer_link_men = header_men;
    assign buffer_link_addr = header_men ? state_rdata.head : '0;
    assign payload_read_next = header_men;
    assign payload_addr_next = header_men ? state_rdata.head : '0;

    // calendar: slot s and s + 1 reads, slot s cleared, rest behind slot s + 1
    always_comb begin
        calendar_men   = 1'b0;
        calendar_wen   = 1'b0;
        calendar_addr  = '0;
        calendar_wdata = '0;
        calendar_wmask = '0;
        if (departure_active && cycle == 6'(CYCLE_SLOT_READ)) begin
            calendar_men  = 1'b1;
            calendar_addr = {departure_port, departure_slot[7:0]};
        end else if (departure_active && cycle == 6'(CYCLE_NEXT_SLOT_READ)) begin
            calendar_men  = 1'b1;
            calendar_addr = {departure_port, departure_slot[7:0] + 8'd1};
        end else if (step[1] && departure_calendar) begin
            calendar_men   = 1'b1;
            calendar_wen   = 1'b1;
            calendar_addr  = {departure_port, departure_slot[7:0]};
            calendar_wmask = MASK_DUE;
        end else if (step[2] && rest_valid) begin
            calendar_men             = 1'b1;
            calendar_wen             = 1'b1;
            calendar_addr            = {departure_port, departure_slot[7:0] + 8'd1};
            calendar_wdata.due_valid = 1'b1;
            calendar_wdata.due_head  = calendar_rdata.due_valid ? calendar_rdata.due_head : rest_head;
            calendar_wdata.due_tail  = slot_tail;
            calendar_wmask           = MASK_DUE;
        end
    end

    // slot links: head visit, old tail of slot s + 1, UBR head
    always_comb begin
        link_men   = 1'b0;
        link_wen   = 1'b0;
        link_addr  = '0;
        link_wdata = '0;
        link_wmask = '0;
        if (visit_issue) begin
            link_men  = 1'b1;
            link_addr = calendar_rdata.due_head;
        end else if (step[2] && rest_valid && calendar_rdata.due_valid) begin
            link_men        = 1'b1;
            link_wen        = 1'b1;
            link_addr       = calendar_rdata.due_tail;
            link_wdata.next = rest_head;
            link_wmask      = MASK_NEXT;
        end else if (step[3] && departure_ubr) begin
            link_men  = 1'b1;
            link_addr = departure_vc;
        end
    end

    // state: UBR head, due head, then the departing VC's update
    always_comb begin
        state_men   = 1'b0;
        state_wen   = 1'b0;
        state_addr  = '0;
        state_wdata = '0;
        state_wmask = '0;
        if (departure_active && cycle == 6'(CYCLE_SLOT_READ) && ubr_valid[departure_port]) begin
            state_men  = 1'b1;
            state_addr = ubr_head[departure_port];
        end else if (visit_issue) begin
            state_men  = 1'b1;
            state_addr = calendar_rdata.due_head;
        end else if (step[5] && !departure_idle) begin
            state_men                 = 1'b1;
            state_wen                 = 1'b1;
            state_addr                = departure_vc;
            state_wdata.count         = departure_count - 8'd1;
            state_wdata.head          = next_buffer;
            state_wdata.peak_tat      = gcra_peak_tat;
            state_wdata.sustained_tat = gcra_sustained_tat;
            state_wmask               = MASK_COUNT | MASK_HEAD;
            if (departure_calendar) begin
                state_wmask = state_wmask | MASK_PEAK_TAT;
            end
            if (departure_calendar && departure_vbr) begin
                state_wmask = state_wmask | MASK_SUSTAINED_TAT;
            end
        end
    end

    // recompute, buffer release, UBR turn, reinsert
    assign gcra_load = step[2] && departure_calendar;
    assign assemble = step[2];
    assign release_buffer = step[4] && !departure_idle;
    assign released = departure_buffer;

    assign ubr_rotate = step[5] && departure_ubr;
    assign ubr_rotate_port = departure_port;
    assign ubr_rotate_next = link_rdata.next;
    assign ubr_rotate_keep = departure_count > 8'd1;

    assign insert_start = step[7] && reinsert;
    assign insert_fast = departure_fast;

    // slot counters count the cells handed to each port
    assign slot_advance = step[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_counter <= '0;
        end else if (step[3]) begin
            slot_counter[departure_port] <= slot_counter[departure_port] + 15'd1;
        end
    end

    assign list_write = (step[1] && departure_calendar)
                      || (step[2] && rest_valid)
                      || (step[5] && departure_ubr)
                      || (step[9] && reinsert)
                      || (step[10] && reinsert);

    // schedule
    assert property (@(posedge clk) disable iff (!rst_n) !(step[5] && departure_calendar) || gcra_times_valid);

    assert property (@(posedge clk) disable iff (!rst_n) !(step[7] && departure_calendar) || gcra_slot_valid);

endmodule

// Puts one VC on its port's calendar for slot T. A VC whose T lies in the
// port's current or next half-turn goes on the due list of slot T mod 256, at
// the head when it is faster than the wheel and at the tail otherwise. Any
// other VC goes to the head of half-turn list (T div 128) mod 256. Both read
// the calendar word, write their own fields two cycles later through the bit
// mask, and write the VC's link word in the cycle after.
module engine_calendar_insert
    import engine_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        port,
    input  logic [14:0] slot,
    input  logic        half_turn,
    input  logic        fast,
    input  logic [8:0]  vc,
    input  calendar_t   calendar_rdata,

    output logic        calendar_men,
    output logic        calendar_wen,
    output logic [8:0]  calendar_addr,
    output calendar_t   calendar_wdata,
    output logic [31:0] calendar_wmask,
    output logic        link_men,
    output logic [8:0]  link_addr,
    output slot_link_t  link_wdata,
    output logic [15:0] link_wmask
);

    logic [3:1] step;
    logic [8:0] word_address;
    logic [8:0] insert_vc;
    logic [6:0] insert_offset;
    logic       insert_half;
    logic       insert_fast;
    logic [8:0] start_address;

    assign start_address = half_turn ? {port, slot[14:7]} : {port, slot[7:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step          <= '0;
            word_address  <= '0;
            insert_vc     <= '0;
            insert_offset <= '0;
            insert_half   <= 1'b0;
            insert_fast   <= 1'b0;
        end else begin
            step <= {step[2:1], start};
            if (start) begin
                word_address  <= start_address;
                insert_vc     <= vc;
                insert_offset <= slot[6:0];
                insert_half   <= half_turn;
                insert_fast   <= fast;
            end
        end
    end

    // word read, then the half-turn or the due fields
    assign calendar_men = start | step[2];
    assign calendar_wen = step[2];

    always_comb begin
        calendar_addr  = '0;
        calendar_wdata = '0;
        calendar_wmask = '0;
        if (start) begin
            calendar_addr = start_address;
        end else if (step[2] && insert_half) begin
            calendar_addr             = word_address;
            calendar_wdata.half_valid = 1'b1;
            calendar_wdata.half_head  = insert_vc;
            calendar_wmask            = MASK_HALF;
        end else if (step[2] && insert_fast) begin
            calendar_addr            = word_address;
            calendar_wdata.due_valid = 1'b1;
            calendar_wdata.due_head  = insert_vc;
            calendar_wdata.due_tail  = calendar_rdata.due_valid ? calendar_rdata.due_tail : insert_vc;
            calendar_wmask           = MASK_DUE;
        end else if (step[2]) begin
            calendar_addr            = word_address;
            calendar_wdata.due_valid = 1'b1;
            calendar_wdata.due_head  = calendar_rdata.due_valid ? calendar_rdata.due_head : insert_vc;
            calendar_wdata.due_tail  = insert_vc;
            calendar_wmask           = MASK_DUE;
        end
    end

    // Old due tail points to the VC, then the VC's own word, which points to
    // the old head of the list it joined at the head. The capture register
    // still holds the calendar word in step 3, because the frame has no
    // calendar read in the cycle after an insert's own.
    logic       join_head;
    logic [8:0] old_head;

    assign join_head = insert_half ? calendar_rdata.half_valid : (insert_fast && calendar_rdata.due_valid);
    assign old_head = insert_half ? calendar_rdata.half_head : calendar_rdata.due_head;

    always_comb begin
        link_men   = 1'b0;
        link_addr  = '0;
        link_wdata = '0;
        link_wmask = '0;
        if (step[2] && !insert_half && !insert_fast && calendar_rdata.due_valid) begin
            link_men        = 1'b1;
            link_addr       = calendar_rdata.due_tail;
            link_wdata.next = insert_vc;
            link_wmask      = MASK_NEXT;
        end else if (step[3]) begin
            link_men          = 1'b1;
            link_addr         = insert_vc;
            link_wdata.offset = insert_offset;
            link_wdata.next   = join_head ? old_head : insert_vc;
            link_wmask        = '1;
        end
    end

    // the word must have come back from the read two cycles earlier
    assert property (@(posedge clk) disable iff (!rst_n) !(step[2] && start));

endmodule

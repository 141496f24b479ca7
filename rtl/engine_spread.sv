// Calendar spreading moves up to three VCs a frame from a half-turn list to
// the due lists of their slots. For each port we keep whether its current
// half-turn list and the next one are known to be empty, and each frame we
// take the first list not known empty of one port, the port not spread last
// when both have one. We read the list's word in cycle 27 and follow its
// links from cycle 29, one VC every three cycles, and write back what is left
// of the list in cycle 38.
module engine_spread
    import engine_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              running,
    input  logic [5:0]        cycle,
    input  logic [1:0][14:0]  slot_counter,
    input  logic              slot_advance,
    input  logic              advance_port,

    input  calendar_t         calendar_rdata,
    input  slot_link_t        link_rdata,

    output logic [1:0]        current_empty,

    output logic              calendar_men,
    output logic              calendar_wen,
    output logic [8:0]        calendar_addr,
    output calendar_t         calendar_wdata,
    output logic [31:0]       calendar_wmask,
    output logic              link_men,
    output logic              link_wen,
    output logic [8:0]        link_addr,
    output slot_link_t        link_wdata,
    output logic [15:0]       link_wmask
);

    // known-empty lists
    logic [1:0] next_empty;
    logic       crossing;
    logic       finish;
    logic       spread_port;
    logic       spread_current;
    logic       rest_valid;

    // The counter steps in this cycle, so 127 becomes a multiple of 128.
    assign crossing = slot_advance && (slot_counter[advance_port][6:0] == 7'd127);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_empty <= 2'b11;
            next_empty    <= 2'b00;
        end else if (crossing) begin
            current_empty[advance_port] <= next_empty[advance_port];
            next_empty[advance_port]    <= 1'b0;
        end else if (finish && !rest_valid) begin
            if (spread_current) begin
                current_empty[spread_port] <= 1'b1;
            end else begin
                next_empty[spread_port] <= 1'b1;
            end
        end
    end

    // list choice
    logic [1:0] has_list;
    logic       choose;
    logic       pick_port;
    logic       spread_active;
    logic       last_spread;
    logic [7:0] spread_list;

    assign has_list = ~current_empty | ~next_empty;
    assign choose = running && (cycle == 6'(CYCLE_SPREAD_CHOOSE)) && (has_list != 2'b00);
    assign pick_port = (has_list == 2'b11) ? ~last_spread : has_list[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spread_active  <= 1'b0;
            spread_port    <= 1'b0;
            spread_current <= 1'b0;
            spread_list    <= '0;
            last_spread    <= 1'b1;
        end else if (running && cycle == 6'(CYCLE_SPREAD_CHOOSE)) begin
            spread_active <= choose;
            if (choose) begin
                spread_port    <= pick_port;
                spread_current <= !current_empty[pick_port];
                spread_list    <= slot_counter[pick_port][14:7] + {7'b0, current_empty[pick_port]};
                last_spread    <= pick_port;
            end
        end
    end

    // list word, then one link read every three cycles
    logic       list_read;
    logic       list_open;
    logic       list_found;
    logic [8:0] rest_head;
    logic       link_issue;
    logic [8:0] link_target;
    logic [2:0] link_wait;
    logic       evaluate;
    logic [1:0] taken;
    logic [8:0] read_vc;

    assign list_read = spread_active && (cycle == 6'(CYCLE_SPREAD_READ));
    assign list_open = spread_active && (cycle == 6'(CYCLE_SPREAD_OPEN));
    assign finish = spread_active && (cycle == 6'(CYCLE_SPREAD_CLOSE));
    assign evaluate = link_wait[1];

    always_comb begin
        link_issue  = 1'b0;
        link_target = '0;
        if (list_open && calendar_rdata.half_valid) begin
            link_issue  = 1'b1;
            link_target = calendar_rdata.half_head;
        end else if (link_wait[2] && rest_valid && taken != 2'd3) begin
            link_issue  = 1'b1;
            link_target = rest_head;
        end
    end

    // A half-turn list ends at a VC that points to itself.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_found <= 1'b0;
            rest_valid <= 1'b0;
            rest_head  <= '0;
            link_wait  <= '0;
            taken      <= '0;
            read_vc    <= '0;
        end else begin
            link_wait <= {link_wait[1:0], link_issue};
            if (list_open) begin
                list_found <= calendar_rdata.half_valid;
                rest_valid <= calendar_rdata.half_valid;
                rest_head  <= calendar_rdata.half_head;
            end else if (evaluate) begin
                rest_valid <= link_rdata.next != read_vc;
                rest_head  <= link_rdata.next;
            end
            if (link_issue) begin
                read_vc <= link_target;
                taken   <= list_open ? 2'd1 : taken + 2'd1;
            end
        end
    end

    // due word of the VC's slot, written two cycles after its read
    logic [1:0] place_wait;
    logic       place;
    logic [8:0] place_vc;
    logic [8:0] place_address;
    logic [8:0] due_address;

    assign place = place_wait[1];
    assign due_address = {spread_port, spread_list[0], link_rdata.offset};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            place_wait    <= '0;
            place_vc      <= '0;
            place_address <= '0;
        end else begin
            place_wait <= {place_wait[0], evaluate};
            if (evaluate) begin
                place_vc      <= read_vc;
                place_address <= due_address;
            end
        end
    end

    // calendar: list word, due words, what is left of the list
    always_comb begin
        calendar_men   = 1'b0;
        calendar_wen   = 1'b0;
        calendar_addr  = '0;
        calendar_wdata = '0;
        calendar_wmask = '0;
        if (list_read) begin
            calendar_men  = 1'b1;
            calendar_addr = {spread_port, spread_list};
        end else if (evaluate) begin
            calendar_men  = 1'b1;
            calendar_addr = due_address;
        end else if (place) begin
            calendar_men             = 1'b1;
            calendar_wen             = 1'b1;
            calendar_addr            = place_address;
            calendar_wdata.due_valid = 1'b1;
            calendar_wdata.due_head  = calendar_rdata.due_valid ? calendar_rdata.due_head : place_vc;
            calendar_wdata.due_tail  = place_vc;
            calendar_wmask           = MASK_DUE;
        end else if (finish && list_found) begin
            calendar_men              = 1'b1;
            calendar_wen              = 1'b1;
            calendar_addr             = {spread_port, spread_list};
            calendar_wdata.half_valid = rest_valid;
            calendar_wdata.half_head  = rest_head;
            calendar_wmask            = MASK_HALF;
        end
    end

    // slot links: list walk, old due tail points to the placed VC
    always_comb begin
        link_men   = 1'b0;
        link_wen   = 1'b0;
        link_addr  = '0;
        link_wdata = '0;
        link_wmask = '0;
        if (link_issue) begin
            link_men  = 1'b1;
            link_addr = link_target;
        end else if (place && calendar_rdata.due_valid) begin
            link_men        = 1'b1;
            link_wen        = 1'b1;
            link_addr       = calendar_rdata.due_tail;
            link_wdata.next = place_vc;
            link_wmask      = MASK_NEXT;
        end
    end

    // the walk fits between the list read and the frame's end
    assert property (@(posedge clk) disable iff (!rst_n) !(link_issue && place));

    assert property (@(posedge clk) disable iff (!rst_n) !(finish && (evaluate || place)));

endmodule

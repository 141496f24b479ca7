// Unit testbench of the cell engine, with a reference model of the shaping rules
`timescale 1ns/1ps
module cell_engine_tb;
    import zamora_pkg::*;

    // clock and resets
    real  period_ns = 8.474;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic rst_chip_n = 1'b0;
    int   cycle_count = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
    end

    // engine ports
    logic [14:0]            ingress_base = '0;
    logic                   in_cell_valid = 1'b0;
    logic [CELL_BITS-1:0]   in_cell = '0;
    logic                   in_cell_pop;
    logic [1:0]             eg_fifo_ready = '0;
    logic [1:0]             eg_fifo_write;
    logic [CELL_BITS-1:0]   eg_cell;
    logic                   engine_ready;
    logic                   init_busy;
    logic                   mem_req = 1'b0;
    logic                   mem_write = 1'b0;
    logic [1:0]             mem_table = '0;
    logic [8:0]             mem_index = '0;
    logic [63:0]            mem_wdata = '0;
    logic                   mem_ack;
    logic                   mem_refused;
    logic [63:0]            mem_rdata;
    logic                   ev_cell_in;
    logic                   ev_drop_allocation;
    logic                   ev_drop_unknown;
    logic                   ev_drop_no_buffer;
    logic [1:0]             ev_cell_out;
    logic [1:0]             ev_idle_out;
    logic [14:0]            slot_0;
    logic [14:0]            slot_1;
    logic                   latency_clear = 1'b0;
    logic [7:0]             reinsert_latency_max;
    logic [7:0]             write_latency_max;
    logic                   bist_en = 1'b0;
    logic [12:0]            bist_bus = '0;
    logic                   bist_clear = 1'b0;
    logic                   bist_done = 1'b0;
    logic [MACRO_COUNT-1:0] bist_fail;

    cell_engine dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .rst_chip_n           (rst_chip_n),
        .scan_en              (1'b0),
        .ingress_base         (ingress_base),
        .in_cell_valid        (in_cell_valid),
        .in_cell              (in_cell),
        .in_cell_pop          (in_cell_pop),
        .eg_fifo_ready        (eg_fifo_ready),
        .eg_fifo_write        (eg_fifo_write),
        .eg_cell              (eg_cell),
        .engine_ready         (engine_ready),
        .init_busy            (init_busy),
        .mem_req              (mem_req),
        .mem_write            (mem_write),
        .mem_table            (mem_table),
        .mem_index            (mem_index),
        .mem_wdata            (mem_wdata),
        .mem_ack              (mem_ack),
        .mem_refused          (mem_refused),
        .mem_rdata            (mem_rdata),
        .ev_cell_in           (ev_cell_in),
        .ev_drop_allocation   (ev_drop_allocation),
        .ev_drop_unknown      (ev_drop_unknown),
        .ev_drop_no_buffer    (ev_drop_no_buffer),
        .ev_cell_out          (ev_cell_out),
        .ev_idle_out          (ev_idle_out),
        .slot_0               (slot_0),
        .slot_1               (slot_1),
        .latency_clear        (latency_clear),
        .reinsert_latency_max (reinsert_latency_max),
        .write_latency_max    (write_latency_max),
        .bist_en              (bist_en),
        .bist_bus             (bist_bus),
        .bist_clear           (bist_clear),
        .bist_done            (bist_done),
        .bist_fail            (bist_fail)
    );

    // failures
    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at cycle %0d: %s", cycle_count, text);
        end
    endfunction

    // number formats
    function automatic logic [15:0] increment_code(longint units);
        if (units < 4096) begin
            return {4'd0, 12'(units)};
        end
        for (int exponent = 1; exponent < 16; exponent++) begin
            longint scaled;
            scaled = units >> (exponent - 1);
            if (((scaled << (exponent - 1)) == units) && scaled >= 4096 && scaled < 8192) begin
                return {4'(exponent), 12'(scaled - 4096)};
            end
        end
        $fatal(1, "increment %0d has no exact code", units);
        return '0;
    endfunction

    function automatic longint increment_value(logic [15:0] code);
        if (code[15:12] == 4'd0) begin
            return longint'(code[11:0]);
        end
        return (longint'(4096) + longint'(code[11:0])) << (code[15:12] - 1);
    endfunction

    function automatic logic [11:0] tolerance_code(longint slots);
        if (slots < 256) begin
            return {4'd0, 8'(slots)};
        end
        for (int exponent = 1; exponent < 16; exponent++) begin
            longint scaled;
            scaled = slots >> (exponent - 1);
            if (((scaled << (exponent - 1)) == slots) && scaled >= 256 && scaled < 512) begin
                return {4'(exponent), 8'(scaled - 256)};
            end
        end
        $fatal(1, "tolerance %0d has no exact code", slots);
        return '0;
    endfunction

    function automatic longint tolerance_value(logic [11:0] code);
        if (code[11:8] == 4'd0) begin
            return longint'(code[7:0]);
        end
        return (longint'(256) + longint'(code[7:0])) << (code[11:8] - 1);
    endfunction

    function automatic logic [63:0] descriptor_word(int service, int port, longint peak, longint sustained,
                                                     longint cdvt, longint burst, int allocation);
        logic [63:0] word;
        word = '0;
        word[15:0]  = increment_code(peak);
        word[31:16] = increment_code(sustained);
        word[33:32] = 2'(service);
        word[34]    = 1'(port);
        word[43:35] = 9'(cdvt);
        word[55:44] = tolerance_code(burst);
        word[63:56] = 8'(allocation);
        return word;
    endfunction

    // header check by long division of the header times x^8
    function automatic logic [7:0] expected_hec(logic [31:0] header);
        logic [39:0] remainder;
        remainder = {header, 8'h00};
        for (int bit_index = 39; bit_index >= 8; bit_index--) begin
            if (remainder[bit_index]) begin
                remainder[bit_index -: 9] = remainder[bit_index -: 9] ^ 9'h107;
            end
        end
        return remainder[7:0] ^ 8'h55;
    endfunction

    // reference model
    typedef struct {
        int          service;
        int          port;
        longint      peak;
        longint      sustained;
        longint      cdvt;
        longint      burst;
        int          allocation;
        logic [63:0] word;
    } contract_t;

    // A VC on a due list of the calendar, or on a half-turn list that will
    // spread it onto one. The list order is kept as pairs in ordered: an
    // entry may leave only when no entry that must precede it is still on
    // its list. A spread VC is ordered only against the VCs spread onto the
    // same list, so its place among the others stays free.
    typedef struct {
        int     vc;
        longint target;
        bit     spread;
        int     order;
    } entry_t;

    contract_t      contract [512];
    logic [31:0]    header_entry [512];
    logic [431:0]   vc_cells [512][$];
    longint         peak_tat [512];
    longint         sustained_tat [512];
    entry_t         calendar [2][$];
    int             insert_count;
    bit             ordered [longint];
    int             half_load [longint];
    int             held_count [longint];
    longint         widest_ahead;
    int             ubr_queue [2][$];
    longint         model_slot [2];
    int             cells_held;
    bit             model_on = 1'b0;

    // policers and statistics
    longint         police_peak [512];
    longint         police_sustained [512];
    bit             police_started [512];
    int             departures [512];
    longint         first_slot [512];
    longint         last_slot [512];
    int             drops_unknown;
    int             drops_allocation;
    int             drops_no_buffer;
    int             accepted;
    int             idle_cells [2];
    int             shaped_cells;
    int             ubr_cells;
    int             case_merge;
    int             case_merge_onto;
    int             case_free_order;
    int             case_half_reinsert;
    int             case_half_insert;
    int             case_hold;
    int             case_policer_checks;

    function automatic void clear_configuration();
        for (int vc = 0; vc < 512; vc++) begin
            contract[vc] = '{0, 0, 0, 0, 0, 0, 0, 64'd0};
            header_entry[vc] = '0;
        end
    endfunction

    function automatic void clear_model();
        for (int vc = 0; vc < 512; vc++) begin
            vc_cells[vc].delete();
            peak_tat[vc] = 0;
            sustained_tat[vc] = 0;
            police_started[vc] = 1'b0;
            departures[vc] = 0;
        end
        for (int port = 0; port < 2; port++) begin
            calendar[port].delete();
            ubr_queue[port].delete();
            model_slot[port] = 0;
            idle_cells[port] = 0;
        end
        cells_held = 0;
        drops_unknown = 0;
        drops_allocation = 0;
        drops_no_buffer = 0;
        accepted = 0;
        shaped_cells = 0;
        ubr_cells = 0;
        insert_count = 0;
        ordered.delete();
        half_load.delete();
        held_count.delete();
        widest_ahead = 0;
        case_merge = 0;
        case_merge_onto = 0;
        case_free_order = 0;
        case_half_reinsert = 0;
        case_half_insert = 0;
        case_hold = 0;
        case_policer_checks = 0;
    endfunction

    function automatic contract_t decode_contract(logic [63:0] word);
        contract_t entry;
        entry.word       = word;
        entry.peak       = increment_value(word[15:0]);
        entry.sustained  = increment_value(word[31:16]);
        entry.service    = int'(word[33:32]);
        entry.port       = int'(word[34]);
        entry.cdvt       = longint'(word[43:35]);
        entry.burst      = tolerance_value(word[55:44]);
        entry.allocation = int'(word[63:56]);
        return entry;
    endfunction

    function automatic longint ceil_div16(longint value);
        if (value >= 0) begin
            return (value + 15) / 16;
        end
        return -((-value) / 16);
    endfunction

    function automatic longint earliest(int vc);
        longint result;
        result = peak_tat[vc] - 16 * contract[vc].cdvt;
        if (contract[vc].service == CLASS_VBR && sustained_tat[vc] - 16 * contract[vc].burst > result) begin
            result = sustained_tat[vc] - 16 * contract[vc].burst;
        end
        return result;
    endfunction

    function automatic logic [431:0] expected_cell(int vc, logic [431:0] cell_bits);
        logic [431:0] result;
        logic [31:0]  header;
        header = {header_entry[vc][27:24], header_entry[vc][23:16], header_entry[vc][15:0], cell_bits[19:16]};
        result = cell_bits;
        result[15:0]  = header[31:16];
        result[31:16] = header[15:0];
        result[47:32] = {expected_hec(header), 8'h00};
        return result;
    endfunction

    function automatic logic [431:0] idle_cell();
        logic [431:0] result;
        result[15:0]  = 16'h0000;
        result[31:16] = 16'h0001;
        result[47:32] = 16'h5200;
        for (int byte_index = 0; byte_index < 48; byte_index++) begin
            result[48 + 8 * byte_index +: 8] = 8'h6A;
        end
        return result;
    endfunction

    // GCRA policer on slot numbers, in units
    function automatic void police(int vc, longint slot);
        longint arrival;
        arrival = 16 * slot;
        case_policer_checks++;
        if (police_started[vc]) begin
            if (arrival < police_peak[vc] - 16 * contract[vc].cdvt) begin
                fail($sformatf("VC %0d at slot %0d breaks GCRA(%0d, %0d): TAT %0d", vc, slot,
                               contract[vc].peak, 16 * contract[vc].cdvt, police_peak[vc]));
            end
            if (contract[vc].service == CLASS_VBR && arrival < police_sustained[vc] - 16 * contract[vc].burst) begin
                fail($sformatf("VC %0d at slot %0d breaks GCRA(%0d, %0d): TAT %0d", vc, slot,
                               contract[vc].sustained, 16 * contract[vc].burst, police_sustained[vc]));
            end
            police_peak[vc] = ((arrival > police_peak[vc]) ? arrival : police_peak[vc]) + contract[vc].peak;
            police_sustained[vc] = ((arrival > police_sustained[vc]) ? arrival : police_sustained[vc]) + contract[vc].sustained;
        end else begin
            police_started[vc] = 1'b1;
            police_peak[vc] = arrival + contract[vc].peak;
            police_sustained[vc] = arrival + contract[vc].sustained;
        end
    endfunction

    function automatic void precede(int first, int second);
        ordered[{longint'(first), 32'd0} | longint'(second)] = 1'b1;
    endfunction

    function automatic bit precedes(int first, int second);
        return ordered.exists({longint'(first), 32'd0} | longint'(second));
    endfunction

    // A VC whose T lies beyond the next half-turn goes on half-turn list
    // T div 128, and otherwise on the due list of T, at the head when it is
    // faster than the wheel and at the tail otherwise. Half-turn lists are
    // pushed at the head and spread from it, so the later push leaves first.
    function automatic void place(int port, int vc, longint target, longint now, bit reinsert);
        entry_t entry;
        entry.vc = vc;
        entry.target = target;
        entry.spread = target / 128 > now / 128 + 1;
        entry.order = insert_count;
        insert_count++;
        foreach (calendar[port][index]) begin
            if (calendar[port][index].target != target || calendar[port][index].spread != entry.spread) begin
                continue;
            end
            if (entry.spread || contract[vc].peak < 4096) begin
                precede(entry.order, calendar[port][index].order);
            end else begin
                precede(calendar[port][index].order, entry.order);
            end
        end
        if (entry.spread) begin
            if (!half_load.exists(2 * (target / 128) + port)) begin
                half_load[2 * (target / 128) + port] = 0;
            end
            half_load[2 * (target / 128) + port]++;
            if (reinsert) begin
                case_half_reinsert++;
            end else begin
                case_half_insert++;
            end
        end
        if (target - now > widest_ahead) begin
            widest_ahead = target - now;
        end
        calendar[port].push_back(entry);
    endfunction

    // An entry is a head of due list t when nothing that precedes it is left there
    function automatic bit list_head(int port, int index, longint t);
        foreach (calendar[port][other]) begin
            if (calendar[port][other].target == t && precedes(calendar[port][other].order, calendar[port][index].order)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic string list_heads(int port, longint t);
        string text;
        text = "";
        foreach (calendar[port][index]) begin
            if (calendar[port][index].target == t && list_head(port, index, t)) begin
                text = {text, $sformatf(" %0d", calendar[port][index].vc)};
            end
        end
        return text;
    endfunction

    // VCs that are still on a half-turn list, whose spreading has not begun
    function automatic int half_turn_waiting(int port);
        int total;
        total = 0;
        foreach (calendar[port][index]) begin
            if (calendar[port][index].spread && calendar[port][index].target / 128 > model_slot[port] / 128 + 1) begin
                total++;
            end
        end
        return total;
    endfunction

    function automatic int due_count(int port, longint slot);
        int total;
        total = 0;
        foreach (calendar[port][index]) begin
            if (calendar[port][index].target == slot) begin
                total++;
            end
        end
        return total;
    endfunction

    function automatic longint limited_tat(longint tat, longint increment, longint t);
        longint result;
        result = ((tat > 16 * t) ? tat : 16 * t) + increment;
        return result < 16 * t + 458752 ? result : 16 * t + 458752;
    endfunction

    // one slot of port p, as the shaping rules serve it
    function automatic void model_departure(int port, logic [431:0] cell_bits, logic cell_event, logic idle_event);
        longint t;
        int     chosen;
        int     first_head;
        int     departing;
        int     observed;
        int     waiting;
        bit     from_calendar;
        logic [431:0] expected;

        t = model_slot[port];
        if ((port == 0 ? slot_0 : slot_1) != 15'(t)) begin
            fail($sformatf("slot counter of port %0d is %0d, model %0d", port, port == 0 ? slot_0 : slot_1, t));
        end

        // the head of due list t leaves, and any other VC of the list may
        // only where the order is free
        foreach (calendar[port][index]) begin
            if (calendar[port][index].target < t) begin
                fail($sformatf("port %0d slot %0d: VC %0d still on the due list of slot %0d", port, t,
                               calendar[port][index].vc, calendar[port][index].target));
            end
        end
        observed = int'(cell_bits[56:48]);
        chosen = -1;
        first_head = -1;
        foreach (calendar[port][index]) begin
            if (calendar[port][index].target == t && first_head < 0 && list_head(port, index, t)) begin
                first_head = index;
            end
            if (calendar[port][index].target == t && calendar[port][index].vc == observed) begin
                chosen = index;
            end
        end
        departing = -1;
        from_calendar = first_head >= 0;
        if (from_calendar) begin
            if (chosen < 0 || !list_head(port, chosen, t)) begin
                if (chosen >= 0) begin
                    fail($sformatf("port %0d slot %0d: VC %0d left, expected one of%0s", port, t, observed,
                                   list_heads(port, t)));
                end
                chosen = first_head;
            end
            foreach (calendar[port][index]) begin
                if (index != chosen && calendar[port][index].target == t
                    && !precedes(calendar[port][index].order, calendar[port][chosen].order)
                    && !precedes(calendar[port][chosen].order, calendar[port][index].order)) begin
                    case_free_order++;
                    break;
                end
            end
            departing = calendar[port][chosen].vc;
            calendar[port].delete(chosen);

            // the rest goes behind the VCs on the due list of t + 1, and
            // spread VCs that join that list later may come before it
            waiting = 0;
            foreach (calendar[port][index]) begin
                if (calendar[port][index].target == t) begin
                    waiting++;
                    foreach (calendar[port][other]) begin
                        if (calendar[port][other].target == t + 1 && !calendar[port][other].spread) begin
                            precede(calendar[port][other].order, calendar[port][index].order);
                        end
                    end
                end
            end
            if (waiting > 0) begin
                case_merge++;
                if (due_count(port, t + 1) > 0) begin
                    case_merge_onto++;
                end
            end
            foreach (calendar[port][index]) begin
                if (calendar[port][index].target == t) begin
                    calendar[port][index].target = t + 1;
                    calendar[port][index].spread = 1'b0;
                end
            end
        end
        if (!from_calendar && ubr_queue[port].size() > 0) begin
            departing = ubr_queue[port].pop_front();
        end

        if (departing < 0) begin
            expected = idle_cell();
            idle_cells[port]++;
            if (!idle_event || cell_event) begin
                fail($sformatf("port %0d slot %0d: idle cell without its event", port, t));
            end
        end else begin
            logic [431:0] stored;
            stored = vc_cells[departing].pop_front();
            cells_held--;
            expected = expected_cell(departing, stored);
            departures[departing]++;
            if (departures[departing] == 1) begin
                first_slot[departing] = t;
            end
            last_slot[departing] = t;
            if (!cell_event || idle_event) begin
                fail($sformatf("port %0d slot %0d: cell without its event", port, t));
            end
            if (from_calendar) begin
                shaped_cells++;
                police(departing, t);
                peak_tat[departing] = limited_tat(peak_tat[departing], contract[departing].peak, t);
                if (contract[departing].service == CLASS_VBR) begin
                    sustained_tat[departing] = limited_tat(sustained_tat[departing], contract[departing].sustained, t);
                end
                if (vc_cells[departing].size() > 0) begin
                    longint target;
                    target = ceil_div16(earliest(departing));
                    if (target < t + 1) begin
                        target = t + 1;
                    end
                    place(port, departing, target, t + 1, 1'b1);
                end
            end else begin
                ubr_cells++;
                if (vc_cells[departing].size() > 0) begin
                    ubr_queue[port].push_back(departing);
                end
            end
        end
        if (cell_bits !== expected) begin
            fail($sformatf("port %0d slot %0d: cell %0s, expected %0s", port, t,
                           describe(cell_bits), describe(expected)));
        end
        model_slot[port] = t + 1;
    endfunction

    function automatic string describe(logic [431:0] cell_bits);
        return $sformatf("[%04h %04h %04h | %04h %04h ...]", cell_bits[15:0], cell_bits[31:16], cell_bits[47:32], cell_bits[63:48], cell_bits[79:64]);
    endfunction

    // one cell from the ingress FIFO
    function automatic void model_arrival(logic [431:0] cell_bits, logic event_in, logic event_allocation,
                                          logic event_unknown, logic event_no_buffer);
        int vc;
        bit unknown;
        bit over;
        bit no_buffer;
        vc = int'(cell_bits[28:20]);
        unknown = ({cell_bits[3:0], cell_bits[31:29], cell_bits[11:4]} != ingress_base) || contract[vc].service == CLASS_OFF;
        over = !unknown && vc_cells[vc].size() >= contract[vc].allocation;
        no_buffer = !unknown && !over && cells_held >= 512;
        if (event_unknown !== unknown || event_allocation !== over || event_no_buffer !== no_buffer
            || event_in !== (!unknown && !over && !no_buffer)) begin
            fail($sformatf("VC %0d arrival events in %b alloc %b unknown %b buffer %b, model %b %b %b",
                           vc, event_in, event_allocation, event_unknown, event_no_buffer, over, unknown, no_buffer));
        end
        if (unknown) begin
            drops_unknown++;
            return;
        end
        if (over) begin
            drops_allocation++;
            return;
        end
        if (no_buffer) begin
            drops_no_buffer++;
            return;
        end
        accepted++;
        cells_held++;
        vc_cells[vc].push_back(cell_bits);
        if (vc_cells[vc].size() == 1) begin
            int port;
            port = contract[vc].port;
            if (contract[vc].service == CLASS_UBR) begin
                ubr_queue[port].push_back(vc);
            end else begin
                longint target;
                target = ceil_div16(earliest(vc));
                if (target < model_slot[port]) begin
                    target = model_slot[port];
                end
                place(port, vc, target, model_slot[port], 1'b0);
            end
        end
    endfunction

    // ingress FIFO head
    logic [431:0] ingress_queue [$];
    int           ingress_gap = 0;
    int           sequence_number [512];
    bit           feed_on = 1'b0;
    int           feed_vcs [$];
    int           feed_depth = 6;
    int           feed_unknown_percent = 0;

    function automatic logic [431:0] make_cell(int vc, logic [15:0] vci_high, logic [7:0] vpi);
        logic [431:0] cell_bits;
        logic [15:0]  vci;
        vci = {vci_high[15:9], 9'(vc)};
        for (int word = 0; word < 27; word++) begin
            cell_bits[16 * word +: 16] = 16'($urandom);
        end
        cell_bits[15:0]  = {4'($urandom), vpi, vci[15:12]};
        cell_bits[31:16] = {vci[11:0], 3'($urandom), 1'($urandom)};
        cell_bits[63:48] = 16'(vc);
        cell_bits[79:64] = 16'(sequence_number[vc]);
        sequence_number[vc]++;
        return cell_bits;
    endfunction

    function automatic logic [431:0] known_cell(int vc);
        return make_cell(vc, {ingress_base[14:8], 9'b0}, ingress_base[7:0]);
    endfunction

    // the next cell, from a fed VC below the depth taken in order or from a
    // random start, or from an unknown VC
    bit feed_in_order = 1'b0;

    function automatic void feed();
        int start;
        if (feed_unknown_percent > 0 && ($urandom % 100) < feed_unknown_percent) begin
            ingress_queue.push_back(make_cell($urandom % 512, {~ingress_base[14:8], 9'b0}, ingress_base[7:0]));
            return;
        end
        start = feed_in_order ? 0 : $urandom % feed_vcs.size();
        for (int index = 0; index < feed_vcs.size(); index++) begin
            int vc;
            vc = feed_vcs[(start + index) % feed_vcs.size()];
            if (vc_cells[vc].size() < feed_depth) begin
                ingress_queue.push_back(known_cell(vc));
                return;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (in_cell_pop) begin
            logic [431:0] cell_bits;
            if (!in_cell_valid) begin
                fail("pop without a cell");
            end
            cell_bits = ingress_queue.pop_front();
            if (model_on) begin
                model_arrival(cell_bits, ev_cell_in, ev_drop_allocation, ev_drop_unknown, ev_drop_no_buffer);
            end
            ingress_gap = 2;
        end else begin
            if (ingress_gap > 0) begin
                ingress_gap--;
            end
            if (ev_cell_in || ev_drop_allocation || ev_drop_unknown || ev_drop_no_buffer) begin
                fail("arrival event without a pop");
            end
        end
        if (feed_on && ingress_queue.size() == 0) begin
            feed();
        end
        in_cell_valid <= (ingress_queue.size() > 0) && (ingress_gap == 0) && !in_cell_pop;
        if (ingress_queue.size() > 0) begin
            in_cell <= ingress_queue[0];
        end
    end

    // Egress FIFOs with a depth, a drain period and an optional random stall.
    // A closed port stops draining, so its FIFO fills and ready falls.
    int  fifo_depth = 3;
    int  fifo_cells [2] = '{0, 0};
    int  drain_period [2] = '{20, 20};
    int  drain_timer [2] = '{0, 0};
    bit  port_open [2] = '{1'b1, 1'b1};
    int  stall_percent = 0;
    int  last_port = -1;
    bit  both_due = 1'b0;

    // A FIFO write falls within a few cycles of the same point of every
    // frame, idle cells a little earlier than shaped ones. A frame without a
    // write while a port has had room all along holds that port back, which
    // is allowed only at the first slot of a half-turn whose list still holds
    // VCs, and for no longer than spreading that list at three VCs a frame
    // takes.
    int  last_write = -1;
    int  ready_run [2] = '{0, 0};

    function automatic void model_hold(int port);
        longint key;
        key = 2 * (model_slot[port] / 128) + port;
        if (model_slot[port] % 128 != 0 || !half_load.exists(key)) begin
            fail($sformatf("port %0d held back at slot %0d, expected a hold only before a half-turn whose list was filled",
                           port, model_slot[port]));
            return;
        end
        if (!held_count.exists(key)) begin
            held_count[key] = 0;
        end
        held_count[key]++;
        case_hold++;
        if (held_count[key] > (half_load[key] + 2) / 3 + 2) begin
            fail($sformatf("port %0d held back %0d frames at slot %0d for a list of %0d VCs", port, held_count[key],
                           model_slot[port], half_load[key]));
        end
    endfunction

    function automatic int held_before(int port, longint slot);
        if (!held_count.exists(2 * (slot / 128) + port)) begin
            return 0;
        end
        return held_count[2 * (slot / 128) + port];
    endfunction

    always @(posedge clk) begin
        for (int port = 0; port < 2; port++) begin
            if (eg_fifo_write[port]) begin
                if (!eg_fifo_ready[port]) begin
                    fail($sformatf("write to port %0d without room", port));
                end
                fifo_cells[port]++;
                if (model_on) begin
                    if (last_port == port && both_due) begin
                        fail("both ports due and the same port served twice");
                    end
                    last_port = port;
                    model_departure(port, eg_cell, ev_cell_out[port], ev_idle_out[port]);
                end
            end else if (ev_cell_out[port] || ev_idle_out[port]) begin
                fail("departure event without a write");
            end
            if (drain_timer[port] > 0) begin
                drain_timer[port]--;
            end else if (port_open[port] && fifo_cells[port] > 0 && !(stall_percent > 0 && ($urandom % 100) < stall_percent)) begin
                fifo_cells[port]--;
                drain_timer[port] = drain_period[port];
            end
        end
        if (eg_fifo_write == 2'b11) begin
            fail("both FIFOs written at once");
        end
        if (model_on) begin
            if (eg_fifo_write != 2'b00) begin
                last_write = cycle_count;
            end else if (last_write >= 0 && cycle_count - last_write >= 46 && (cycle_count - last_write - 46) % 40 == 0) begin
                for (int port = 0; port < 2; port++) begin
                    if (ready_run[port] >= 45) begin
                        model_hold(port);
                    end
                end
            end
        end else begin
            last_write = -1;
        end
        for (int port = 0; port < 2; port++) begin
            ready_run[port] = eg_fifo_ready[port] ? ready_run[port] + 1 : 0;
        end
        both_due = (eg_fifo_write != 2'b00 || both_due) && eg_fifo_ready == 2'b11;
        eg_fifo_ready[0] <= fifo_cells[0] < fifo_depth;
        eg_fifo_ready[1] <= fifo_cells[1] < fifo_depth;
    end

    // table access as the register file makes it
    int mem_wait_max = 0;
    int read_wait_max = 0;

    // The register file leaves one idle cycle after each answer, and no_gap
    // sends the next request at once instead.
    bit no_gap = 1'b0;

    task automatic table_access(input bit write, input logic [1:0] table_number, input int index,
                                input logic [63:0] data, output logic [63:0] result, output bit refused);
        int waited;
        while (!engine_ready) begin
            @(posedge clk);
        end
        mem_req   <= 1'b1;
        mem_write <= write;
        mem_table <= table_number;
        mem_index <= 9'(index);
        mem_wdata <= data;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (!mem_ack);
        result = mem_rdata;
        refused = mem_refused;
        mem_req <= 1'b0;
        if (!no_gap) begin
            @(posedge clk);
        end
        if (waited > mem_wait_max) begin
            mem_wait_max = waited;
        end
        if (!write && waited > read_wait_max) begin
            read_wait_max = waited;
        end
        if (write && table_number == TABLE_DESCRIPTOR && !refused) begin
            contract[index] = decode_contract(data);
        end
        if (write && table_number == TABLE_HEADER) begin
            header_entry[index] = {4'b0, data[27:0]};
        end
    endtask

    task automatic write_descriptor(int vc, logic [63:0] word, bit expect_refused = 1'b0);
        logic [63:0] unused;
        bit          refused;
        table_access(1'b1, TABLE_DESCRIPTOR, vc, word, unused, refused);
        if (refused !== expect_refused) begin
            fail($sformatf("descriptor write of VC %0d: refused %b, expected %b", vc, refused, expect_refused));
        end
    endtask

    task automatic write_header(int vc, logic [31:0] word);
        logic [63:0] unused;
        bit          refused;
        table_access(1'b1, TABLE_HEADER, vc, {32'b0, word}, unused, refused);
    endtask

    task automatic read_table(logic [1:0] table_number, int vc, output logic [63:0] word);
        bit refused;
        table_access(1'b0, table_number, vc, 64'd0, word, refused);
    endtask

    task automatic configure(int vc, int service, int port, longint peak, longint sustained,
                             longint cdvt, longint burst, int allocation);
        write_descriptor(vc, descriptor_word(service, port, peak, sustained, cdvt, burst, allocation));
        write_header(vc, {4'hF, 4'(vc % 16), 8'(vc * 7), 16'(16'h0100 + vc)});
    endtask

    // resets and waits
    task automatic cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic start_engine(bit chip);
        model_on = 1'b0;
        feed_on = 1'b0;
        rst_n <= 1'b0;
        if (chip) begin
            rst_chip_n <= 1'b0;
        end
        cycles(4);
        ingress_queue.delete();
        ingress_gap = 0;
        fifo_cells = '{0, 0};
        last_port = -1;
        clear_model();
        if (chip) begin
            clear_configuration();
            rst_chip_n <= 1'b1;
        end
        cycles(1);
        rst_n <= 1'b1;
        while (!engine_ready) begin
            @(posedge clk);
        end
        model_on = 1'b1;
    endtask

    task automatic settle(int frames);
        cycles(40 * frames);
    endtask

    // stop feeding and wait until every queued cell has left
    task automatic drain(int limit_frames);
        feed_on = 1'b0;
        for (int frame = 0; frame < limit_frames && (cells_held > 0 || ingress_queue.size() > 0); frame++) begin
            settle(1);
        end
        if (cells_held > 0) begin
            fail($sformatf("%0d cells still held after draining", cells_held));
        end
    endtask

    // A backlogged VC gets its rate. The span of n cells is (n - 1) increments,
    // less at most its tolerance and more by a little collision delay.
    function automatic void check_rate(int vc, longint increment, longint tolerance, string label);
        real span;
        real ideal;
        if (departures[vc] < 3) begin
            fail($sformatf("%s: VC %0d departed only %0d times", label, vc, departures[vc]));
            return;
        end
        span = real'(last_slot[vc] - first_slot[vc]);
        ideal = real'(departures[vc] - 1) * real'(increment) / 16.0;
        $display("%s: VC %0d %0d cells, %.3f slots apart, contract %.3f", label, vc, departures[vc],
                 span / real'(departures[vc] - 1), real'(increment) / 16.0);
        if (span < ideal - real'(tolerance) - 1.0 || span > ideal * 1.02 + 16.0) begin
            fail($sformatf("%s: VC %0d spans %.0f slots, ideal %.0f", label, vc, span, ideal));
        end
    endfunction

    // tests
    string test_name = "shaping";

    task automatic test_shaping();
        start_engine(1'b1);
        ingress_base = 15'h2A31;
        configure(10, CLASS_CBR, 0, 64, 64, 2, 0, 40);
        configure(11, CLASS_VBR, 0, 32, 160, 1, 40, 60);
        configure(12, CLASS_CBR, 0, 48, 48, 3, 0, 40);
        configure(13, CLASS_CBR, 1, 32, 32, 0, 0, 40);
        configure(14, CLASS_VBR, 1, 64, 256, 3, 100, 60);
        configure(20, CLASS_UBR, 0, 0, 0, 0, 0, 20);
        configure(21, CLASS_UBR, 0, 0, 0, 0, 0, 20);
        configure(22, CLASS_UBR, 1, 0, 0, 0, 0, 20);
        feed_vcs = '{10, 11, 12, 13, 14, 20, 21, 22};
        feed_in_order = 1'b1;
        feed_depth = 8;
        feed_unknown_percent = 3;
        feed_on = 1'b1;
        settle(6000);
        check_rate(10, 64, 2, "CBR quarter rate");
        check_rate(12, 48, 3, "CBR third rate");
        check_rate(13, 32, 0, "CBR half rate");
        check_rate(11, 160, 40, "VBR sustained");
        check_rate(14, 256, 100, "VBR sustained");
        drain(400);
        if (ubr_cells == 0 || drops_unknown == 0) begin
            fail("no UBR cells or no unknown drops in the shaping run");
        end
        $display("shaping: %0d shaped, %0d UBR, %0d idle cells", shaped_cells, ubr_cells, idle_cells[0] + idle_cells[1]);
    endtask

    // five, then four, first cells meet in one slot while the port is closed
    task automatic test_collision();
        start_engine(1'b1);
        port_open = '{1'b0, 1'b0};
        settle(8);
        for (int vc = 40; vc < 45; vc++) begin
            configure(vc, CLASS_CBR, 0, 128, 128, 4, 0, 20);
        end
        for (int vc = 50; vc < 54; vc++) begin
            configure(vc, CLASS_CBR, 1, 96, 96, 2, 0, 20);
        end
        feed_vcs = '{40, 41, 42, 43, 44, 50, 51, 52, 53};
        feed_depth = 3;
        feed_on = 1'b1;
        settle(40);
        feed_on = 1'b0;
        if (due_count(0, model_slot[0]) != 5 || due_count(1, model_slot[1]) != 4) begin
            fail("the first cells did not meet in one slot");
        end
        port_open = '{1'b1, 1'b1};
        feed_on = 1'b1;
        settle(1500);
        drain(300);
        if (case_merge_onto == 0 || case_merge < 7) begin
            fail($sformatf("collisions not exercised: %0d merges, %0d onto a list", case_merge, case_merge_onto));
        end
        $display("collision: %0d merges, %0d onto an occupied slot, %0d policer checks", case_merge, case_merge_onto, case_policer_checks);
    endtask

    // VCs slower than the wheel on port 0, then two with the largest
    // increments, whose T lies 28,671 slots ahead and beyond the slot
    // counter's wrap at 2^15
    task automatic test_wrap();
        start_engine(1'b1);
        port_open = '{1'b1, 1'b0};
        configure(60, CLASS_CBR, 0, 16000, 16000, 0, 0, 10);
        configure(61, CLASS_CBR, 0, 4800, 4800, 10, 0, 10);
        configure(62, CLASS_UBR, 0, 0, 0, 0, 0, 4);
        configure(63, CLASS_CBR, 0, 458752, 458752, 0, 0, 4);
        configure(64, CLASS_CBR, 0, 457152, 457152, 100, 0, 4);
        feed_vcs = '{60, 61, 62};
        feed_depth = 3;
        feed_on = 1'b1;
        settle(4200);
        if (departures[60] < 4 || case_half_reinsert == 0) begin
            fail("the slow VC did not wait on a half-turn list");
        end
        check_rate(60, 16000, 0, "slower than the wheel");
        check_rate(61, 4800, 10, "slower than the wheel");

        ingress_queue.push_back(known_cell(63));
        ingress_queue.push_back(known_cell(63));
        ingress_queue.push_back(known_cell(64));
        ingress_queue.push_back(known_cell(64));
        settle(28800);
        if (departures[63] != 2 || departures[64] != 2 || model_slot[0] < 32768 + 64) begin
            fail($sformatf("largest increments: VC 63 left %0d times, VC 64 %0d times, port 0 at slot %0d",
                           departures[63], departures[64], model_slot[0]));
        end
        if (widest_ahead != 28671) begin
            fail($sformatf("largest increments: T was at most %0d slots ahead, expected 28671", widest_ahead));
        end
        $display("wrap: %0d reinserts and %0d arrivals on half-turn lists, VC 63 at slots %0d and %0d, T up to %0d slots ahead",
                 case_half_reinsert, case_half_insert, first_slot[63], last_slot[63], widest_ahead);
        drain(3500);
    endtask

    // Port 0 alone, brought to stand at an exact slot: it runs to a few
    // slots short, then lets one cell at a time out of its full FIFO.
    task automatic stand_at(longint slot);
        int before_drain;
        port_open[0] = 1'b1;
        while (model_slot[0] < slot - fifo_depth - 2) begin
            cycles(1);
        end
        port_open[0] = 1'b0;
        settle(4);
        while (model_slot[0] < slot) begin
            before_drain = fifo_cells[0];
            port_open[0] = 1'b1;
            while (fifo_cells[0] >= before_drain) begin
                cycles(1);
            end
            port_open[0] = 1'b0;
            settle(3);
        end
        if (model_slot[0] != slot) begin
            fail($sformatf("port 0 stands at slot %0d, expected %0d", model_slot[0], slot));
        end
    endtask

    // Slot counter wrap at 2^15. VC 80 at 348 slots leaves at 32,171 and
    // 32,519, and its reinsert from S_p 32,520 gets T 32,867, which is 99
    // after the wrap and goes on half-turn list 0, two half-turns ahead.
    // Cells for VCs 81 and 82 then arrive at S_p 32,700 with T 50 and 28,000
    // slots ahead, the second on half-turn list 218 behind the counter's
    // own half-turn 255.
    task automatic test_slot_wrap();
        longint expected [3][$];
        int vc;
        start_engine(1'b1);
        port_open = '{1'b1, 1'b0};
        configure(80, CLASS_CBR, 0, 5568, 5568, 0, 0, 4);
        configure(81, CLASS_CBR, 0, 5568, 5568, 0, 0, 4);
        configure(82, CLASS_CBR, 0, 458752, 458752, 0, 0, 4);

        stand_at(32028);
        ingress_queue.push_back(known_cell(82));
        settle(4);
        stand_at(32171);
        for (int i = 0; i < 3; i++) begin
            ingress_queue.push_back(known_cell(80));
        end
        settle(4);
        stand_at(32402);
        ingress_queue.push_back(known_cell(81));
        settle(4);
        stand_at(32700);
        ingress_queue.push_back(known_cell(81));
        ingress_queue.push_back(known_cell(82));
        settle(4);
        port_open[0] = 1'b1;
        while (model_slot[0] < 60700 + 8) begin
            settle(100);
        end

        expected[0] = '{32171, 32519, 32867};
        expected[1] = '{32402, 32750};
        expected[2] = '{32028, 60700};
        for (int i = 0; i < 3; i++) begin
            vc = 80 + i;
            if (departures[vc] != expected[i].size() || first_slot[vc] != expected[i][0]
                || last_slot[vc] != expected[i][expected[i].size() - 1]) begin
                fail($sformatf("slot wrap: VC %0d left %0d times from slot %0d to %0d, expected %0d times from %0d to %0d",
                               vc, departures[vc], first_slot[vc], last_slot[vc], expected[i].size(),
                               expected[i][0], expected[i][expected[i].size() - 1]));
            end
        end
        if (case_half_reinsert == 0 || case_half_insert == 0) begin
            fail("slot wrap: no VC went through a half-turn list");
        end
        $display("slot wrap: VC 80 at slots %0d and %0d, VC 81 at %0d, VC 82 at %0d (slot counter %0d)",
                 first_slot[80], last_slot[80], last_slot[81], last_slot[82], last_slot[82] % 32768);
    endtask

    // a VC idle for more than 4,096 slots must still read as behind
    task automatic test_sweep();
        start_engine(1'b1);
        port_open = '{1'b1, 1'b0};
        configure(70, CLASS_VBR, 0, 64, 640, 0, 20, 10);
        ingress_queue.push_back(known_cell(70));
        ingress_queue.push_back(known_cell(70));
        settle(5200);
        ingress_queue.push_back(known_cell(70));
        ingress_queue.push_back(known_cell(70));
        settle(60);
        if (departures[70] != 4 || last_slot[70] > 5260) begin
            fail($sformatf("VC 70 after a long idle: %0d departures, last at slot %0d", departures[70], last_slot[70]));
        end
    endtask

    // unknown, over allocation and no buffer
    task automatic test_drops();
        start_engine(1'b1);
        ingress_base = 15'h1234;
        port_open = '{1'b0, 1'b0};
        settle(8);
        configure(80, CLASS_UBR, 0, 0, 0, 0, 0, 255);
        configure(81, CLASS_CBR, 1, 64, 64, 0, 0, 255);
        configure(82, CLASS_VBR, 0, 64, 128, 0, 10, 2);
        configure(83, CLASS_CBR, 0, 64, 64, 0, 0, 0);
        for (int index = 0; index < 4; index++) begin
            ingress_queue.push_back(known_cell(82));
        end
        ingress_queue.push_back(known_cell(83));
        ingress_queue.push_back(known_cell(84));
        ingress_queue.push_back(make_cell(80, 16'h0000, ingress_base[7:0]));
        ingress_queue.push_back(make_cell(80, {ingress_base[14:8], 9'b0}, ingress_base[7:0] ^ 8'h01));
        configure(85, CLASS_CBR, 0, 16, 16, 0, 0, 255);
        for (int index = 0; index < 170; index++) begin
            ingress_queue.push_back(known_cell(80));
            ingress_queue.push_back(known_cell(81));
            ingress_queue.push_back(known_cell(85));
        end
        for (int index = 0; index < 4; index++) begin
            ingress_queue.push_back(known_cell(80 + index % 2));
        end
        settle(530);
        if (drops_unknown != 3 || drops_allocation != 3 || drops_no_buffer != 4 || accepted != 512) begin
            fail($sformatf("drops unknown %0d allocation %0d no buffer %0d, accepted %0d",
                           drops_unknown, drops_allocation, drops_no_buffer, accepted));
        end
        port_open = '{1'b1, 1'b1};
        drain(2000);

        // every buffer once more, from the free list the departures rebuilt
        port_open = '{1'b0, 1'b0};
        settle(8);
        for (int index = 0; index < 171; index++) begin
            ingress_queue.push_back(known_cell(80));
            ingress_queue.push_back(known_cell(81));
            ingress_queue.push_back(known_cell(85));
        end
        settle(520);
        if (drops_no_buffer != 5 || accepted != 1024) begin
            fail($sformatf("second fill: no buffer %0d, accepted %0d", drops_no_buffer, accepted));
        end
        port_open = '{1'b1, 1'b1};
        drain(2000);
        $display("drops: unknown %0d, allocation %0d, no buffer %0d, accepted %0d", drops_unknown, drops_allocation,
                 drops_no_buffer, accepted);
    endtask

    // descriptor checks, table reads and writes
    task automatic test_tables();
        logic [63:0] word;
        logic [63:0] stored_word;
        bit          refused;
        start_engine(1'b1);
        port_open = '{1'b0, 1'b0};
        settle(8);
        configure(90, CLASS_CBR, 0, 64, 64, 2, 0, 8);
        read_table(TABLE_DESCRIPTOR, 90, stored_word);
        if (stored_word !== contract[90].word) begin
            fail("descriptor read back");
        end
        write_descriptor(91, descriptor_word(CLASS_CBR, 0, 15, 15, 0, 0, 4), 1'b1);
        write_descriptor(91, descriptor_word(CLASS_CBR, 0, 16, 16, 0, 0, 4));
        write_descriptor(91, descriptor_word(CLASS_CBR, 0, 454656, 0, 256, 0, 4));
        write_descriptor(91, descriptor_word(CLASS_CBR, 0, 454656, 0, 257, 0, 4), 1'b1);
        write_descriptor(91, {8'd4, 12'd0, 9'd0, 1'b0, 2'(CLASS_CBR), 16'd0, 4'd8, 12'd0}, 1'b1);
        write_descriptor(91, descriptor_word(CLASS_VBR, 0, 64, 48, 0, 0, 4), 1'b1);
        write_descriptor(91, descriptor_word(CLASS_VBR, 0, 64, 409600, 0, 3072, 4));
        write_descriptor(91, descriptor_word(CLASS_VBR, 0, 64, 409600, 0, 3200, 4), 1'b1);
        write_descriptor(91, {8'd4, 4'd8, 8'd0, 9'd0, 1'b0, 2'(CLASS_VBR), 16'd64, 16'd64}, 1'b1);
        write_descriptor(91, {8'd4, 12'd0, 9'd0, 1'b0, 2'(CLASS_UBR), 16'hFFFF, 16'd0});
        read_table(TABLE_DESCRIPTOR, 91, word);
        if (word !== {8'd4, 12'd0, 9'd0, 1'b0, 2'(CLASS_UBR), 16'hFFFF, 16'd0}) begin
            fail("accepted UBR descriptor not stored");
        end

        // a VC that holds cells keeps its class and port
        ingress_queue.push_back(known_cell(90));
        settle(2);
        write_descriptor(90, descriptor_word(CLASS_UBR, 0, 64, 64, 2, 0, 8), 1'b1);
        write_descriptor(90, descriptor_word(CLASS_CBR, 1, 64, 64, 2, 0, 8), 1'b1);
        write_descriptor(90, descriptor_word(CLASS_CBR, 0, 128, 128, 5, 0, 9));
        read_table(TABLE_DESCRIPTOR, 90, word);
        if (word !== descriptor_word(CLASS_CBR, 0, 128, 128, 5, 0, 9)) begin
            fail("rate change of a busy VC not stored");
        end
        write_descriptor(90, stored_word, 1'b0);

        // requests back to back at every phase of the frame, each checked on
        // its own data
        for (int phase = 0; phase < 40; phase += 3) begin
            cycles(phase);
            no_gap = 1'b1;
            write_descriptor(93, descriptor_word(CLASS_CBR, 0, 64, 64, 0, 0, 4));
            write_descriptor(93, descriptor_word(CLASS_CBR, 0, 8, 8, 0, 0, 4), 1'b1);
            write_descriptor(93, descriptor_word(CLASS_VBR, 1, 64, 64, 0, 0, 4));
            read_table(TABLE_DESCRIPTOR, 93, word);
            no_gap = 1'b0;
            if (word !== descriptor_word(CLASS_VBR, 1, 64, 64, 0, 0, 4)) begin
                fail("back-to-back descriptor writes");
            end
        end

        // header bits 31:28 stay 0, VC state is read only
        write_header(92, 32'hFFFF_FFFF);
        read_table(TABLE_HEADER, 92, word);
        if (word !== 64'h0000_0000_0FFF_FFFF) begin
            fail($sformatf("header read %h", word));
        end
        header_entry[92] = 32'h0FFF_FFFF;
        read_table(TABLE_STATE, 90, word);
        if (word[63:56] != 8'd1 || word[46:38] != word[55:47]) begin
            fail($sformatf("state of VC 90 with one cell: %h", word));
        end
        stored_word = word;
        table_access(1'b1, TABLE_STATE, 90, 64'hFFFF_FFFF_FFFF_FFFF, word, refused);
        read_table(TABLE_STATE, 90, word);
        if (word !== stored_word) begin
            fail("state write was not ignored");
        end
        port_open = '{1'b1, 1'b1};
        drain(20);
        read_table(TABLE_STATE, 90, word);
        if (word[63:56] != 8'd0 || word[18:0] != 19'(peak_tat[90])) begin
            fail($sformatf("state of VC 90 after its departure: %h, model TAT %0d", word, peak_tat[90]));
        end
        $display("tables: longest table access %0d cycles, longest read %0d cycles", mem_wait_max, read_wait_max);
        if (read_wait_max > 18) begin
            fail($sformatf("table read took %0d cycles", read_wait_max));
        end
    endtask

    // latency monitors against the engine's fixed schedule
    task automatic test_latency();
        start_engine(1'b1);
        if (reinsert_latency_max != 0 || write_latency_max != 0) begin
            fail("latency monitors not clear after reset");
        end
        port_open = '{1'b1, 1'b0};
        settle(10);
        if (write_latency_max != 8'd3 || reinsert_latency_max != 8'd0) begin
            fail($sformatf("idle slots: write %0d reinsert %0d", write_latency_max, reinsert_latency_max));
        end
        configure(95, CLASS_UBR, 0, 0, 0, 0, 0, 8);
        ingress_queue.push_back(known_cell(95));
        ingress_queue.push_back(known_cell(95));
        settle(8);
        if (reinsert_latency_max != 8'd5) begin
            fail($sformatf("UBR turn: reinsert %0d", reinsert_latency_max));
        end
        latency_clear <= 1'b1;
        cycles(1);
        latency_clear <= 1'b0;
        cycles(1);
        if (reinsert_latency_max != 0 || write_latency_max != 0) begin
            fail("latency clear");
        end
        for (int vc = 96; vc < 98; vc++) begin
            configure(vc, CLASS_CBR, 0, 64, 64, 0, 0, 8);
        end
        configure(98, CLASS_CBR, 0, 6400, 6400, 0, 0, 8);
        feed_vcs = '{96, 97, 98};
        feed_depth = 3;
        feed_on = 1'b1;
        settle(200);
        drain(1300);
        $display("latency: reinsert %0d cycles, FIFO write %0d cycles, %0d reinserts on half-turn lists",
                 reinsert_latency_max, write_latency_max, case_half_reinsert);
        if (reinsert_latency_max != 8'd10 || write_latency_max != 8'd3 || case_half_reinsert == 0) begin
            fail($sformatf("shaped traffic: reinsert %0d write %0d, %0d reinserts on half-turn lists",
                           reinsert_latency_max, write_latency_max, case_half_reinsert));
        end
    endtask

    // engine reset mid traffic keeps the tables, chip reset clears them
    task automatic test_reset();
        logic [63:0] word;
        int          ready_cycles;
        start_engine(1'b1);
        configure(100, CLASS_CBR, 0, 48, 48, 1, 0, 20);
        configure(101, CLASS_UBR, 1, 0, 0, 0, 0, 20);
        configure(102, CLASS_CBR, 0, 9600, 9600, 0, 0, 20);
        for (int index = 0; index < 3; index++) begin
            ingress_queue.push_back(known_cell(102));
        end
        feed_vcs = '{100, 101};
        feed_depth = 10;
        feed_on = 1'b1;
        settle(300);
        if (half_turn_waiting(0) == 0) begin
            fail("no VC waits on a half-turn list at the engine reset");
        end
        cycles($urandom % 40);
        model_on = 1'b0;
        feed_on = 1'b0;
        rst_n <= 1'b0;
        cycles(3);
        ingress_queue.delete();
        ingress_gap = 0;
        fifo_cells = '{0, 0};
        last_port = -1;
        clear_model();
        rst_n <= 1'b1;
        ready_cycles = 0;
        while (!engine_ready) begin
            @(posedge clk);
            ready_cycles++;
            if (ready_cycles > 2 && !init_busy && !engine_ready) begin
                fail("init_busy low before the engine is ready");
            end
        end
        model_on = 1'b1;
        if (ready_cycles != 513 || slot_0 != 0 || slot_1 != 0) begin
            fail($sformatf("engine ready %0d cycles after reset, slots %0d %0d", ready_cycles, slot_0, slot_1));
        end
        read_table(TABLE_DESCRIPTOR, 100, word);
        if (word !== contract[100].word) begin
            fail("engine reset lost a descriptor");
        end
        read_table(TABLE_HEADER, 101, word);
        if (word[31:0] !== header_entry[101]) begin
            fail("engine reset lost a header");
        end
        read_table(TABLE_STATE, 100, word);
        if (word !== 64'd0) begin
            fail($sformatf("engine reset kept VC state %h", word));
        end
        ingress_queue.push_back(known_cell(102));
        ingress_queue.push_back(known_cell(102));
        feed_on = 1'b1;
        settle(300);
        drain(1300);
        if (departures[102] != 2) begin
            fail($sformatf("VC 102 after the engine reset: %0d departures, expected 2", departures[102]));
        end
        start_engine(1'b1);
        read_table(TABLE_DESCRIPTOR, 100, word);
        if (word !== 64'd0) begin
            fail("chip reset kept a descriptor");
        end
    endtask

    // BIST through the engine's collars. The payload keeps the pattern,
    // initialization overwrites the control memories, and bist_done clears
    // the tables.
    task automatic bist_step(bit men, bit wen, bit data, int address);
        bist_bus <= {data, ~wen & men, wen, men, 9'(address)};
        cycles(1);
    endtask

    task automatic test_bist();
        logic [63:0] word;
        start_engine(1'b1);
        configure(7, CLASS_CBR, 0, 64, 64, 0, 0, 3);
        model_on = 1'b0;
        rst_n <= 1'b0;
        cycles(2);
        bist_en <= 1'b1;
        cycles(2);
        bist_step(1'b1, 1'b1, 1'b1, 7);
        bist_step(1'b0, 1'b0, 1'b0, 0);
        cycles(2);
        bist_en <= 1'b0;
        cycles(2);
        rst_n <= 1'b1;
        while (!engine_ready) begin
            @(posedge clk);
        end
        rst_n <= 1'b0;
        cycles(2);
        bist_en <= 1'b1;
        cycles(2);
        bist_clear <= 1'b1;
        cycles(1);
        bist_clear <= 1'b0;
        bist_step(1'b1, 1'b0, 1'b1, 7);
        bist_step(1'b0, 1'b0, 1'b0, 0);
        cycles(4);
        if (bist_fail !== 12'hD40) begin
            fail($sformatf("BIST fail bits %h, expected D40", bist_fail));
        end
        bist_clear <= 1'b1;
        cycles(1);
        bist_clear <= 1'b0;
        cycles(1);
        if (bist_fail !== 12'h000) begin
            fail("BIST clear");
        end
        bist_en <= 1'b0;
        bist_done <= 1'b1;
        cycles(1);
        bist_done <= 1'b0;
        cycles(2);
        rst_n <= 1'b1;
        while (!engine_ready) begin
            @(posedge clk);
        end
        read_table(TABLE_DESCRIPTOR, 7, word);
        if (word !== 64'd0) begin
            fail("descriptor kept after BIST");
        end
    endtask

    // All 512 VCs on port 0, slower than the wheel. The first cells leave
    // one per slot, and each second cell puts its VC on a half-turn list:
    // VCs 0 to 99 on the slot 50 before a half-turn and VCs 100 to 511 on its
    // first slot. The 412 need more spreading than one half-turn gives, so
    // port 0 is held back there while the first 100 still merge into that
    // slot. Every slot takes one visit of its due list.
    task automatic test_visits();
        longint start;
        longint late_target;
        int     fewest;
        start_engine(1'b1);
        port_open = '{1'b0, 1'b0};
        settle(8);
        start = model_slot[0];
        late_target = 128 * ((start + 512 + 8) / 128 + 2);
        for (int vc = 0; vc < 100; vc++) begin
            configure(vc, CLASS_CBR, 0, 16 * (late_target - 50 - start), 16 * (late_target - 50 - start), vc, 0, 2);
        end
        for (int vc = 100; vc < 512; vc++) begin
            configure(vc, CLASS_CBR, 0, 16 * (late_target - start - 100), 16 * (late_target - start - 100), vc - 100, 0, 2);
        end
        for (int vc = 0; vc < 512; vc++) begin
            ingress_queue.push_back(known_cell(vc));
        end
        settle(530);
        port_open = '{1'b1, 1'b0};
        for (int vc = 0; vc < 512; vc++) begin
            while (departures[vc] == 0) begin
                @(posedge clk);
            end
            ingress_queue.push_back(known_cell(vc));
        end
        drain(1200);
        for (int vc = 0; vc < 512; vc++) begin
            if (departures[vc] != 2 || first_slot[vc] != start + vc) begin
                fail($sformatf("VC %0d left %0d times, first at slot %0d, expected twice and first at %0d", vc,
                               departures[vc], first_slot[vc], start + vc));
                break;
            end
        end
        fewest = (412 - 3 * 129 + 2) / 3;
        if (held_before(0, late_target) < fewest || held_before(0, late_target) > fewest + 3 || case_half_insert != 512) begin
            fail($sformatf("port 0 held back %0d frames at slot %0d, %0d VCs on half-turn lists, expected %0d to %0d and 512",
                           held_before(0, late_target), late_target, case_half_insert, fewest, fewest + 3));
        end
        $display("visits: %0d VCs on half-turn lists, held back %0d frames at slot %0d, %0d merges, %0d free orders",
                 case_half_insert, held_before(0, late_target), late_target, case_merge, case_free_order);
    endtask

    // many VCs of every kind, throttled ports, ingress gaps
    task automatic test_random(int seed);
        void'($urandom(seed));
        start_engine(1'b1);
        ingress_base = 15'($urandom);
        drain_period = '{10 + $urandom % 80, 10 + $urandom % 80};
        stall_percent = 20;
        feed_vcs.delete();
        for (int index = 0; index < 48; index++) begin
            int     vc;
            int     service;
            longint peak;
            longint sustained;
            vc = 200 + index * 5;
            service = (index % 6 == 5) ? CLASS_UBR : ((index % 3 == 1) ? CLASS_VBR : CLASS_CBR);
            case ($urandom % 4)
                0: peak = 16 * (1 + $urandom % 8);
                1: peak = 16 * (8 + $urandom % 32);
                2: peak = 64;
                default: peak = 16 * (257 + $urandom % 300);
            endcase
            sustained = (peak > 4096) ? peak : peak * (1 + $urandom % 4);
            configure(vc, service, index % 2, peak, sustained, $urandom % 12, $urandom % 60, 2 + $urandom % 10);
            feed_vcs.push_back(vc);
        end
        feed_depth = 3;
        feed_unknown_percent = 5;
        feed_on = 1'b1;
        settle(8000);
        drain(12000);
        $display("random: merges %0d onto %0d, half-turn lists %0d+%0d, free orders %0d, holds %0d, policed %0d",
                 case_merge, case_merge_onto, case_half_reinsert, case_half_insert, case_free_order, case_hold,
                 case_policer_checks);
        if (case_merge_onto == 0 || case_half_reinsert == 0 || case_half_insert == 0) begin
            fail("random run missed a calendar case");
        end
    endtask

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        for (int vc = 0; vc < 512; vc++) begin
            sequence_number[vc] = 0;
        end
        clear_configuration();
        clear_model();
        case (test_name)
            "shaping":   test_shaping();
            "collision": test_collision();
            "wrap":      test_wrap();
            "slot_wrap": test_slot_wrap();
            "sweep":     test_sweep();
            "drops":     test_drops();
            "tables":    test_tables();
            "latency":   test_latency();
            "reset":     test_reset();
            "bist":      test_bist();
            "visits":    test_visits();
            "random":    test_random(seed);
            default:     fail($sformatf("unknown test %s", test_name));
        endcase
        cycles(10);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #(5.0e7);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule

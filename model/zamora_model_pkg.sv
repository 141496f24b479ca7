// Reference model of Zamora-TM as seen at its pins and registers
package zamora_model_pkg;

    localparam int CELL_WORDS = 27;
    localparam int VC_COUNT = 512;
    localparam int BUFFER_COUNT = 512;
    localparam int SLOTS_PER_WHEEL = 256;
    localparam longint UNITS_PER_SLOT = 16;
    localparam longint TIME_LIMIT_UNITS = 458752;
    localparam int LATENESS_SEARCH = 32768;
    localparam logic [31:0] CHIP_ID = 32'h5A4D_0100;
    localparam logic [31:0] BUSY_PATTERN = 32'hFFFF_FFFF;

    // The bench is also built against netlists, which carry no RTL package,
    // so the register map is repeated here.
    localparam logic [14:0] REG_ID = 15'h0000;
    localparam logic [14:0] REG_CONTROL = 15'h0001;
    localparam logic [14:0] REG_STATUS = 15'h0002;
    localparam logic [14:0] REG_IRQ_STATUS = 15'h0003;
    localparam logic [14:0] REG_IRQ_ENABLE = 15'h0004;
    localparam logic [14:0] REG_INGRESS_BASE = 15'h0005;
    localparam logic [14:0] REG_BIST_CONTROL = 15'h0006;
    localparam logic [14:0] REG_BIST_FAIL = 15'h0007;
    localparam logic [14:0] REG_BIST_CYCLES = 15'h0008;
    localparam logic [14:0] REG_LATENCY = 15'h0009;
    localparam logic [14:0] REG_SLOT = 15'h000A;
    localparam logic [14:0] REG_CELLS_IN = 15'h0010;
    localparam logic [14:0] REG_DROP_ALLOCATION = 15'h0011;
    localparam logic [14:0] REG_DROP_UNKNOWN = 15'h0012;
    localparam logic [14:0] REG_DROP_NO_BUFFER = 15'h0013;
    localparam logic [14:0] REG_INGRESS_ERRORS = 15'h0014;
    localparam logic [14:0] REG_CELLS_OUT_0 = 15'h0015;
    localparam logic [14:0] REG_CELLS_OUT_1 = 15'h0016;
    localparam logic [14:0] REG_IDLE_OUT_0 = 15'h0017;
    localparam logic [14:0] REG_IDLE_OUT_1 = 15'h0018;
    localparam logic [14:0] REG_REFUSED_WRITES = 15'h0019;
    localparam logic [14:0] TABLE_DESCRIPTOR = 15'h1000;
    localparam logic [14:0] TABLE_HEADER = 15'h2000;
    localparam logic [14:0] TABLE_STATE = 15'h3000;

    // CONTROL bits
    localparam int TRAFFIC_ENABLE = 0;
    localparam int INGRESS_RESET = 1;
    localparam int EGRESS_RESET = 2;
    localparam int ENGINE_RESET = 3;

    // STATUS bits
    localparam int ENGINE_READY = 0;
    localparam int INIT_BUSY = 1;
    localparam int BIST_BUSY = 2;
    localparam int BIST_DONE = 3;
    localparam int BIST_PASS = 4;
    localparam int WRITE_HELD = 5;

    // IRQ_STATUS bits
    localparam int IRQ_DROP_ALLOCATION = 0;
    localparam int IRQ_DROP_UNKNOWN = 1;
    localparam int IRQ_DROP_NO_BUFFER = 2;
    localparam int IRQ_INGRESS_ERROR = 3;
    localparam int IRQ_WRITE_REFUSED = 4;
    localparam int IRQ_MEMORY_BUSY = 5;
    localparam int IRQ_BIST_DONE = 6;
    localparam int IRQ_BIST_REFUSED = 7;

    // counters, in register order from CELLS_IN
    localparam int COUNTER_COUNT = 10;
    localparam int CNT_CELLS_IN = 0;
    localparam int CNT_DROP_ALLOCATION = 1;
    localparam int CNT_DROP_UNKNOWN = 2;
    localparam int CNT_DROP_NO_BUFFER = 3;
    localparam int CNT_INGRESS_ERRORS = 4;
    localparam int CNT_CELLS_OUT_0 = 5;
    localparam int CNT_CELLS_OUT_1 = 6;
    localparam int CNT_IDLE_OUT_0 = 7;
    localparam int CNT_IDLE_OUT_1 = 8;
    localparam int CNT_REFUSED_WRITES = 9;

    localparam logic [1:0] CLASS_OFF = 2'd0;
    localparam logic [1:0] CLASS_CBR = 2'd1;
    localparam logic [1:0] CLASS_VBR = 2'd2;
    localparam logic [1:0] CLASS_UBR = 2'd3;

    // acceptance outcomes
    localparam int OUTCOME_ACCEPT = 0;
    localparam int OUTCOME_DROP_UNKNOWN = 1;
    localparam int OUTCOME_DROP_ALLOCATION = 2;
    localparam int OUTCOME_DROP_NO_BUFFER = 3;
    localparam int OUTCOME_UNDETERMINED = 4;

    // Worst lag from the last ingress word of a cell to its arrival in the
    // engine: a full ingress FIFO of four cells, one frame each, plus sync.
    localparam real ARRIVAL_LAG_NS = 2500.0;

    // A departure decision for port position k comes after the cell at
    // position k - DECISION_LOOKBACK started on the bus (FIFO of up to four).
    localparam int DECISION_LOOKBACK = 5;

    typedef struct packed {
        logic [7:0] allocation;
        logic [11:0] burst_tolerance;
        logic [8:0] cdvt;
        logic port;
        logic [1:0] service;
        logic [15:0] sustained_increment;
        logic [15:0] peak_increment;
    } descriptor_t;

    typedef struct {
        int seq;
        logic [2:0] pti;
        logic clp;
        bit optional;
        bit counted_if_lost;
        real sent_ns;
    } expected_cell_t;

    typedef struct {
        int vc;
        int seq;
        logic [7:0] vpi;
        logic [6:0] vci_high;
        logic [3:0] gfc;
        logic [2:0] pti;
        logic clp;
        int abort_after;
        bit ignore_clav;
        int stray_words;
        bit stray_soc;
        bit error_certain;
    } sar_cell_t;

    // header error control
    function automatic logic [7:0] header_hec(logic [31:0] header);
        logic [7:0] crc;
        logic feedback;
        crc = 8'h00;
        for (int i = 31; i >= 0; i--) begin
            feedback = crc[7] ^ header[i];
            crc = {crc[6:0], 1'b0};
            if (feedback)
                crc = crc ^ 8'h07;
        end
        return crc ^ 8'h55;
    endfunction

    // increment and tolerance formats
    function automatic longint increment_units(logic [15:0] code);
        longint mantissa;
        int exponent;
        mantissa = longint'(code[11:0]);
        exponent = int'(code[15:12]);
        if (exponent == 0)
            return mantissa;
        return (4096 + mantissa) << (exponent - 1);
    endfunction

    function automatic longint tolerance_slots(logic [11:0] code);
        longint mantissa;
        int exponent;
        mantissa = longint'(code[7:0]);
        exponent = int'(code[11:8]);
        if (exponent == 0)
            return mantissa;
        return (256 + mantissa) << (exponent - 1);
    endfunction

    // Returns the code of an exactly representable increment, or -1.
    function automatic int increment_code(longint units);
        if (units < 4096)
            return int'(units);
        for (int exponent = 1; exponent < 16; exponent++) begin
            longint step;
            step = longint'(1) << (exponent - 1);
            if (units % step == 0 && units / step >= 4096 && units / step < 8192)
                return (exponent << 12) | int'(units / step - 4096);
        end
        return -1;
    endfunction

    function automatic int tolerance_code(longint slots);
        if (slots < 256)
            return int'(slots);
        for (int exponent = 1; exponent < 16; exponent++) begin
            longint step;
            step = longint'(1) << (exponent - 1);
            if (slots % step == 0 && slots / step >= 256 && slots / step < 512)
                return (exponent << 8) | int'(slots / step - 256);
        end
        return -1;
    endfunction

    // descriptor write checks
    function automatic string descriptor_refusal(descriptor_t current, descriptor_t proposed,
                                                 bit holds_cells);
        longint peak;
        longint sustained;
        peak = increment_units(proposed.peak_increment);
        sustained = increment_units(proposed.sustained_increment);
        if (proposed.service == CLASS_CBR || proposed.service == CLASS_VBR) begin
            if (peak < UNITS_PER_SLOT)
                return "peak increment below one slot";
            if (peak + UNITS_PER_SLOT * longint'(proposed.cdvt) > TIME_LIMIT_UNITS)
                return "peak increment plus CDVT above the limit";
            if (proposed.service == CLASS_VBR && sustained < peak)
                return "sustained increment below peak";
            if (proposed.service == CLASS_VBR
                && sustained + UNITS_PER_SLOT * tolerance_slots(proposed.burst_tolerance)
                   > TIME_LIMIT_UNITS)
                return "sustained increment plus burst tolerance above the limit";
        end
        if (holds_cells && (proposed.service != current.service || proposed.port != current.port))
            return "class or port changed while the VC holds cells";
        return "";
    endfunction

    // cell contents
    function automatic logic [15:0] payload_word(int vc, int seq, int index);
        logic [31:0] mix;
        if (index == 3)
            return 16'(seq);
        if (index == 4)
            return {7'(seq >> 16), 9'(vc)};
        mix = 32'(vc) * 32'h9E37_79B1 ^ 32'(seq) * 32'h85EB_CA77 ^ 32'(index) * 32'hC2B2_AE3D;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2C1B_3C6D;
        mix = mix ^ (mix >> 12);
        return mix[15:0];
    endfunction

    function automatic bit is_idle_header(logic [15:0] word0, logic [15:0] word1);
        return word0 == 16'h0000 && word1 == 16'h0001;
    endfunction

    // Worked examples of the interface specification and the design review,
    // run before every test. Returns an error text, or an empty string.
    function automatic string self_check();
        descriptor_t value;
        longint tolerance;
        if (header_hec(32'h0000_0001) != 8'h52)
            return $sformatf("idle cell HEC %02h, expected 52", header_hec(32'h0000_0001));
        if (header_hec(32'h0000_0000) != 8'h55)
            return $sformatf("HEC of an all-zero header %02h, expected 55", header_hec(32'h0000_0000));
        if (increment_units(16'h0040) != 64 || increment_code(64) != 16'h0040)
            return "a quarter of the line rate is not 64 units (e = 0, m = 64)";
        if (increment_units({4'd2, 12'd3904}) != 16000 || increment_code(16000) != {4'd2, 12'd3904})
            return "1/1000 of the line rate is not 16,000 units (e = 2, m = 3904)";
        tolerance = tolerance_slots({4'd7, 8'd191});
        if (tolerance != 28608 || tolerance_code(28608) != {4'd7, 8'd191})
            return $sformatf("tolerance e = 7, m = 191 is %0d slots, expected 28,608", tolerance);
        if (tolerance_slots(12'h0FF) != 255 || tolerance_slots(12'h100) != 256)
            return "tolerance codes 0FF and 100 are not 255 and 256 slots";

        // the limit of 28,672 slots, met exactly and passed by one unit or slot
        value = '0;
        value.service = CLASS_VBR;
        value.peak_increment = 16'h0040;
        value.sustained_increment = 16'h0400;
        value.burst_tolerance = {4'd7, 8'd191};
        if (descriptor_refusal('0, value, 1'b0) != "")
            return "a sustained increment plus tolerance of exactly 28,672 slots is refused";
        value.burst_tolerance = {4'd7, 8'd192};
        if (descriptor_refusal('0, value, 1'b0) == "")
            return "a sustained increment plus tolerance of 28,736 slots is accepted";
        value.service = CLASS_CBR;
        value.peak_increment = 16'h000F;
        if (descriptor_refusal('0, value, 1'b0) == "")
            return "a peak increment of 15 units is accepted";
        value.service = CLASS_UBR;
        if (descriptor_refusal('0, value, 1'b0) != "")
            return "a UBR descriptor is refused for its increments";
        return "";
    endfunction

    // One VC as the model expects it
    class vc_record;
        int number;
        descriptor_t descriptor;
        logic [31:0] header;
        expected_cell_t queue[$];
        int next_seq;
        longint peak_tat;
        longint sustained_tat;
        bit departed;
        longint last_slot;
        int last_position;
        bit timing_known;
        int departures;
        longint departure_slots[$];
        longint worst_lateness;
        int last_ubr_index;
        int follows;
        bit pti_mix;

        function new(int vc);
            number = vc;
            descriptor = '0;
            header = 32'h0;
            next_seq = 0;
            peak_tat = 0;
            sustained_tat = 0;
            departed = 0;
            last_slot = 0;
            last_position = 0;
            timing_known = 0;
            departures = 0;
            worst_lateness = 0;
            last_ubr_index = -1;
            follows = -1;
            pti_mix = 0;
        endfunction

        function int held();
            return queue.size();
        endfunction

        function bit shaped();
            return descriptor.service == CLASS_CBR || descriptor.service == CLASS_VBR;
        endfunction

        function longint peak_increment();
            return increment_units(descriptor.peak_increment);
        endfunction

        function longint sustained_increment();
            return increment_units(descriptor.sustained_increment);
        endfunction

        // earliest slot after the stored times
        function longint eligible_slot();
            longint earliest;
            longint sustained_earliest;
            earliest = peak_tat - UNITS_PER_SLOT * longint'(descriptor.cdvt);
            if (descriptor.service == CLASS_VBR) begin
                sustained_earliest = sustained_tat
                                     - UNITS_PER_SLOT * tolerance_slots(descriptor.burst_tolerance);
                if (sustained_earliest > earliest)
                    earliest = sustained_earliest;
            end
            return (earliest + 15) >>> 4;
        endfunction

        // Reference policer: an error text if a departure at slot t does not
        // conform, else an empty string
        function string police(longint t);
            longint peak_limit;
            longint sustained_limit;
            peak_limit = UNITS_PER_SLOT * longint'(descriptor.cdvt);
            sustained_limit = UNITS_PER_SLOT * tolerance_slots(descriptor.burst_tolerance);
            if (UNITS_PER_SLOT * t < peak_tat - peak_limit)
                return $sformatf("VC %0d fails GCRA(%0d, %0d) by %0d units (TAT %0d), expected a conforming cell",
                                 number, peak_increment(), peak_limit,
                                 peak_tat - peak_limit - UNITS_PER_SLOT * t, peak_tat);
            if (descriptor.service == CLASS_VBR && UNITS_PER_SLOT * t < sustained_tat - sustained_limit)
                return $sformatf("VC %0d fails sustained GCRA(%0d, %0d) by %0d units (TAT %0d), expected a conforming cell",
                                 number, sustained_increment(), sustained_limit,
                                 sustained_tat - sustained_limit - UNITS_PER_SLOT * t, sustained_tat);
            return "";
        endfunction

        // theoretical arrival times after a departure at slot t
        // Each new time is held within TIME_LIMIT_UNITS of 16t, which only
        // matters after a contract change while the VC ran ahead.
        function void advance(longint t);
            if (peak_tat < UNITS_PER_SLOT * t)
                peak_tat = UNITS_PER_SLOT * t;
            peak_tat += peak_increment();
            if (peak_tat > UNITS_PER_SLOT * t + TIME_LIMIT_UNITS)
                peak_tat = UNITS_PER_SLOT * t + TIME_LIMIT_UNITS;
            if (descriptor.service == CLASS_VBR) begin
                if (sustained_tat < UNITS_PER_SLOT * t)
                    sustained_tat = UNITS_PER_SLOT * t;
                sustained_tat += sustained_increment();
                if (sustained_tat > UNITS_PER_SLOT * t + TIME_LIMIT_UNITS)
                    sustained_tat = UNITS_PER_SLOT * t + TIME_LIMIT_UNITS;
            end
        endfunction

        function bit fast();
            return peak_increment() < UNITS_PER_SLOT * SLOTS_PER_WHEEL;
        endfunction

        // most cells that a conforming VC sends in n consecutive slots
        function longint most_cells(longint n);
            longint cells;
            longint sustained_cells;
            cells = 1 + (UNITS_PER_SLOT * (n - 1 + longint'(descriptor.cdvt))) / peak_increment();
            if (descriptor.service == CLASS_VBR) begin
                sustained_cells = 1 + (UNITS_PER_SLOT * (n - 1 + tolerance_slots(descriptor.burst_tolerance)))
                                  / sustained_increment();
                if (sustained_cells < cells)
                    cells = sustained_cells;
            end
            return cells;
        endfunction

        function void reset_times();
            peak_tat = 0;
            sustained_tat = 0;
            departed = 0;
            timing_known = 0;
            last_ubr_index = -1;
        endfunction
    endclass

    // The whole chip as the model expects it
    class chip_model;
        vc_record vcs[VC_COUNT];
        int header_owner[logic [31:0]];
        logic [14:0] ingress_base;

        // counters as a range, because some events are uncertain
        longint counter_low[COUNTER_COUNT];
        longint counter_high[COUNTER_COUNT];
        logic [7:0] irq_must;
        logic [7:0] irq_may;

        // egress view, per port
        int position[2];
        int history_base[2];
        real soc_history[2][$];
        bit lateness_on[2];
        int idle_seen[2];
        int real_seen[2];
        int loss_budget[2];
        int lateness_slack[2];
        int exact_vc[2];
        bit frozen[2];
        bit ubr_strict[2];
        int ubr_count[2];
        int ubr_steady_start[2];
        int optional_total;
        int lost_total;
        string problem;

        // how often each check had something to judge
        int policed;
        int timed;
        int rotations;
        int sequences;

        function new();
            for (int vc = 0; vc < VC_COUNT; vc++)
                vcs[vc] = new(vc);
            ingress_base = '0;
            irq_must = '0;
            irq_may = '0;
            for (int i = 0; i < COUNTER_COUNT; i++) begin
                counter_low[i] = 0;
                counter_high[i] = 0;
            end
            for (int p = 0; p < 2; p++) begin
                position[p] = 0;
                history_base[p] = 0;
                lateness_on[p] = 1;
                idle_seen[p] = 0;
                real_seen[p] = 0;
                loss_budget[p] = 0;
                lateness_slack[p] = 0;
                exact_vc[p] = -1;
                frozen[p] = 0;
                ubr_strict[p] = 0;
                ubr_count[p] = 0;
                ubr_steady_start[p] = 0;
            end
            optional_total = 0;
            lost_total = 0;
            problem = "";
            policed = 0;
            timed = 0;
            rotations = 0;
            sequences = 0;
        endfunction

        // chip reset: registers, tables, queues, slots and every VC's times
        function void power_reset();
            flush_queues();
            clear_tables();
            for (int vc = 0; vc < VC_COUNT; vc++)
                vcs[vc] = new(vc);
            restart_slots();
            ingress_base = '0;
            irq_must = '0;
            irq_may = '0;
            for (int i = 0; i < COUNTER_COUNT; i++) begin
                counter_low[i] = 0;
                counter_high[i] = 0;
            end
            for (int p = 0; p < 2; p++) begin
                lateness_on[p] = 1;
                loss_budget[p] = 0;
                frozen[p] = 0;
                ubr_strict[p] = 0;
            end
        endfunction

        function void count(int index, longint amount = 1);
            counter_low[index] += amount;
            counter_high[index] += amount;
        endfunction

        function void count_maybe(int index, longint amount = 1);
            counter_high[index] += amount;
        endfunction

        function void clear_counter(int index);
            counter_low[index] = 0;
            counter_high[index] = 0;
        endfunction

        function void raise_irq(int bit_index);
            irq_must[bit_index] = 1'b1;
            irq_may[bit_index] = 1'b1;
        endfunction

        function void raise_irq_maybe(int bit_index);
            irq_may[bit_index] = 1'b1;
        endfunction

        function void clear_irq(logic [7:0] mask);
            irq_must = irq_must & ~mask;
            irq_may = irq_may & ~mask;
        endfunction

        // tables
        function void set_header(int vc, logic [31:0] entry);
            if (header_owner.exists(vcs[vc].header) && header_owner[vcs[vc].header] == vc)
                header_owner.delete(vcs[vc].header);
            vcs[vc].header = entry & 32'h0FFF_FFFF;
            header_owner[vcs[vc].header] = vc;
        endfunction

        function descriptor_t make_descriptor(logic [1:0] service, int port, longint peak_units,
                                              int cdvt, longint sustained_units, longint burst_slots,
                                              int allocation);
            descriptor_t value;
            int code;
            value = '0;
            value.service = service;
            value.port = 1'(port);
            value.cdvt = 9'(cdvt);
            value.allocation = 8'(allocation);
            code = increment_code(peak_units);
            if (code < 0)
                problem = $sformatf("stimulus error: peak increment %0d has no exact code", peak_units);
            value.peak_increment = 16'(code);
            code = increment_code(sustained_units);
            if (code < 0)
                problem = $sformatf("stimulus error: sustained increment %0d has no exact code",
                                    sustained_units);
            value.sustained_increment = 16'(code);
            code = tolerance_code(burst_slots);
            if (code < 0)
                problem = $sformatf("stimulus error: burst tolerance %0d has no exact code", burst_slots);
            value.burst_tolerance = 12'(code);
            return value;
        endfunction

        // cells the SAR sends
        function logic [31:0] header_for(int vc);
            logic [15:0] vci;
            vci = {7'(vc * 13 + 5), 9'(vc)};
            return {4'h0, 4'(vc * 7 + 3), 8'(vc * 29 + 3), vci};
        endfunction

        function sar_cell_t no_cell();
            sar_cell_t item;
            item.vc = -1;
            item.seq = 0;
            item.vpi = 8'h00;
            item.vci_high = 7'h00;
            item.gfc = 4'h0;
            item.pti = 3'b000;
            item.clp = 1'b0;
            item.abort_after = 0;
            item.ignore_clav = 1'b0;
            item.stray_words = 0;
            item.stray_soc = 1'b0;
            item.error_certain = 1'b1;
            return item;
        endfunction

        // AAL5 frames of three cells (PTI 000, 000, 001), F5 OAM cells and CLP
        function sar_cell_t new_cell(int vc);
            sar_cell_t item;
            item = no_cell();
            item.vc = vc;
            item.seq = vcs[vc].next_seq;
            vcs[vc].next_seq++;
            item.vpi = ingress_base[7:0];
            item.vci_high = ingress_base[14:8];
            item.gfc = 4'(item.seq);
            if (vcs[vc].pti_mix) begin
                case (item.seq % 8)
                    2: item.pti = 3'b001;
                    3: item.pti = 3'b100;
                    5: item.pti = 3'b001;
                    6: item.pti = 3'b101;
                    7: item.pti = 3'b010;
                    default: item.pti = 3'b000;
                endcase
                item.clp = 1'(item.seq % 3 == 1);
            end else begin
                item.pti = 3'b000;
                item.clp = 1'(item.seq % 5 == 4);
            end
            return item;
        endfunction

        function logic [15:0] ingress_word(sar_cell_t item, int index);
            logic [15:0] vci;
            vci = {item.vci_high, 9'(item.vc)};
            case (index)
                0: return {item.gfc, item.vpi, vci[15:12]};
                1: return {vci[11:0], item.pti, item.clp};
                2: return {8'(item.seq * 7 + 16'h5A), 8'(item.vc)};
                default: return payload_word(item.vc, item.seq, index);
            endcase
        endfunction

        function string refusal(int vc, descriptor_t value);
            return descriptor_refusal(vcs[vc].descriptor, value, vcs[vc].held() > 0);
        endfunction

        // A move to the other port starts both times at that port's slot.
        // The bus position trails the engine's slot by the cells in the egress
        // FIFO, so these times are a lower bound and the policer stays safe.
        function void set_descriptor(int vc, descriptor_t value);
            if (value.port != vcs[vc].descriptor.port) begin
                vcs[vc].peak_tat = UNITS_PER_SLOT * longint'(position[value.port]);
                vcs[vc].sustained_tat = vcs[vc].peak_tat;
                vcs[vc].departed = 0;
                vcs[vc].timing_known = 0;
            end
            vcs[vc].descriptor = value;
        endfunction

        // Both tables are cleared by rst_n and by BIST
        function void clear_tables();
            header_owner.delete();
            for (int vc = 0; vc < VC_COUNT; vc++) begin
                vcs[vc].descriptor = '0;
                vcs[vc].header = 32'h0;
            end
        endfunction

        function int total_held();
            int total;
            total = 0;
            for (int vc = 0; vc < VC_COUNT; vc++)
                total += vcs[vc].queue.size();
            return total;
        endfunction

        function int required_held();
            int total;
            total = 0;
            for (int vc = 0; vc < VC_COUNT; vc++)
                foreach (vcs[vc].queue[i])
                    if (!vcs[vc].queue[i].optional)
                        total++;
            return total;
        endfunction

        function int held_on_port(int port);
            int total;
            total = 0;
            for (int vc = 0; vc < VC_COUNT; vc++)
                if (vcs[vc].descriptor.port == port)
                    total += vcs[vc].queue.size();
            return total;
        endfunction

        function int shaped_on_port(int port);
            int total;
            total = 0;
            for (int vc = 0; vc < VC_COUNT; vc++)
                if (vcs[vc].shaped() && vcs[vc].descriptor.port == port)
                    total++;
            return total;
        endfunction

        // Lateness bound. From its T on, a waiting VC is on the due list of
        // the slot being served, so every slot until it leaves sends a cell
        // of another shaped VC, and those cells conform. The wait n is
        // therefore below the first n for which the port's VCs can send
        // fewer than n cells in n slots. A VC faster than the wheel is
        // pushed at the head of its due list and spread VCs go to the tail,
        // so the only such VC on its port leaves exactly at T, as long as
        // its T never reaches a half-turn list (increments of at most 128
        // slots). A port without a bound below LATENESS_SEARCH slots gets
        // no lateness check.
        function void derive_slack();
            vc_record members[$];
            int fast_count;
            longint total;
            for (int p = 0; p < 2; p++) begin
                members.delete();
                fast_count = 0;
                exact_vc[p] = -1;
                for (int vc = 0; vc < VC_COUNT; vc++)
                    if (vcs[vc].shaped() && vcs[vc].descriptor.port == p) begin
                        members.push_back(vcs[vc]);
                        if (vcs[vc].fast()) begin
                            fast_count++;
                            exact_vc[p] = vc;
                        end
                    end
                if (fast_count != 1 || vcs[exact_vc[p]].peak_increment() > UNITS_PER_SLOT * 128
                    || (vcs[exact_vc[p]].descriptor.service == CLASS_VBR
                        && vcs[exact_vc[p]].sustained_increment() > UNITS_PER_SLOT * 128))
                    exact_vc[p] = -1;
                lateness_slack[p] = LATENESS_SEARCH;
                for (longint n = 1; n <= LATENESS_SEARCH; n++) begin
                    total = 0;
                    foreach (members[i]) begin
                        total += members[i].most_cells(n);
                        if (total >= n)
                            break;
                    end
                    if (total < n) begin
                        lateness_slack[p] = int'(n - 1);
                        break;
                    end
                end
            end
        endfunction

        function int slack_for(vc_record record, int port);
            return record.number == exact_vc[port] ? 0 : lateness_slack[port];
        endfunction

        function int ubr_on_port(int port);
            int total;
            total = 0;
            for (int vc = 0; vc < VC_COUNT; vc++)
                if (vcs[vc].descriptor.service == CLASS_UBR && vcs[vc].descriptor.port == port)
                    total++;
            return total;
        endfunction

        function bit has_optional(int vc);
            foreach (vcs[vc].queue[i])
                if (vcs[vc].queue[i].optional)
                    return 1;
            return 0;
        endfunction

        // Acceptance of a cell that has just left the SAR. Undetermined where
        // a departure racing with the arrival could change the decision.
        function int decide(logic [7:0] vpi, logic [6:0] vci_high, int vc);
            vc_record record;
            record = vcs[vc];
            if (vpi != ingress_base[7:0] || vci_high != ingress_base[14:8]
                || record.descriptor.service == CLASS_OFF)
                return OUTCOME_DROP_UNKNOWN;
            if (record.held() >= int'(record.descriptor.allocation)) begin
                if (!frozen[record.descriptor.port] || has_optional(vc))
                    return OUTCOME_UNDETERMINED;
                return OUTCOME_DROP_ALLOCATION;
            end
            if (total_held() >= BUFFER_COUNT) begin
                if (!frozen[0] || !frozen[1] || optional_total != 0)
                    return OUTCOME_UNDETERMINED;
                return OUTCOME_DROP_NO_BUFFER;
            end
            return OUTCOME_ACCEPT;
        endfunction

        function void accept(int vc, int seq, logic [2:0] pti, logic clp, real sent_ns,
                             bit optional, bit counted_if_lost);
            expected_cell_t entry;
            entry.seq = seq;
            entry.pti = pti;
            entry.clp = clp;
            entry.optional = optional;
            entry.counted_if_lost = counted_if_lost;
            entry.sent_ns = sent_ns;
            vcs[vc].queue.push_back(entry);
            if (optional) begin
                optional_total++;
                count_maybe(CNT_CELLS_IN);
            end else begin
                count(CNT_CELLS_IN);
            end
        endfunction

        // A cell that a reset may have caught in the ingress path
        function void mark_optional(int vc, int seq, bit counted_if_lost);
            foreach (vcs[vc].queue[i])
                if (vcs[vc].queue[i].seq == seq && !vcs[vc].queue[i].optional) begin
                    vcs[vc].queue[i].optional = 1;
                    vcs[vc].queue[i].counted_if_lost = counted_if_lost;
                    optional_total++;
                    counter_low[CNT_CELLS_IN]--;
                end
        endfunction

        function void resolve_lost(expected_cell_t entry);
            lost_total++;
            if (entry.optional) begin
                optional_total--;
                if (!entry.counted_if_lost)
                    counter_high[CNT_CELLS_IN]--;
            end
        endfunction

        // Optional cells still waiting after a drain were lost
        function void drop_optional();
            for (int vc = 0; vc < VC_COUNT; vc++)
                for (int i = vcs[vc].queue.size() - 1; i >= 0; i--)
                    if (vcs[vc].queue[i].optional) begin
                        resolve_lost(vcs[vc].queue[i]);
                        vcs[vc].queue.delete(i);
                    end
        endfunction

        // Engine or chip reset: every queued cell is gone
        function void flush_queues();
            for (int vc = 0; vc < VC_COUNT; vc++) begin
                lost_total += vcs[vc].queue.size();
                vcs[vc].queue.delete();
            end
            optional_total = 0;
        endfunction

        function void restart_slots();
            for (int p = 0; p < 2; p++) begin
                position[p] = 0;
                history_base[p] = 0;
                soc_history[p].delete();
                ubr_count[p] = 0;
                ubr_steady_start[p] = 0;
            end
            for (int vc = 0; vc < VC_COUNT; vc++) begin
                vcs[vc].reset_times();
                vcs[vc].departure_slots.delete();
            end
        endfunction

        // After an egress reset the slot numbering is taken from SLOT
        function void resync_position(int port, int slot);
            position[port] = slot;
            history_base[port] = slot;
            soc_history[port].delete();
            lateness_on[port] = 0;
            for (int vc = 0; vc < VC_COUNT; vc++)
                if (vcs[vc].descriptor.port == port) begin
                    vcs[vc].timing_known = 0;
                    vcs[vc].last_ubr_index = -1;
                end
        endfunction

        // Start time of the cell at position k of a port, or -1 if unknown
        function real soc_at(int port, int k);
            int index;
            index = k - history_base[port];
            if (index < 0 || index >= soc_history[port].size())
                return -1.0;
            return soc_history[port][index];
        endfunction

        function int cells_started_by(int port, real time_ns);
            int low;
            int high;
            int middle;
            low = 0;
            high = soc_history[port].size();
            while (low < high) begin
                middle = (low + high) / 2;
                if (soc_history[port][middle] <= time_ns)
                    low = middle + 1;
                else
                    high = middle;
            end
            return history_base[port] + low;
        endfunction

        // Called for every whole cell seen on the egress bus. Returns an
        // error text, or an empty string.
        function string egress_cell(int port, logic [15:0] words[CELL_WORDS], real soc_ns);
            logic [31:0] header;
            logic [31:0] entry_key;
            logic [7:0] hec;
            int vc;
            int slot;
            vc_record record;
            expected_cell_t expected;
            string problem;

            slot = position[port];
            position[port]++;
            soc_history[port].push_back(soc_ns);
            header = {words[0], words[1]};
            hec = header_hec(header);
            if (words[2] != {hec, 8'h00})
                return $sformatf("port %0d slot %0d: HEC/UDF word %04h, expected %04h (header %08h)",
                                 port, slot, words[2], {hec, 8'h00}, header);

            // idle cell
            if (is_idle_header(words[0], words[1])) begin
                for (int i = 3; i < CELL_WORDS; i++)
                    if (words[i] != 16'h6A6A)
                        return $sformatf("port %0d slot %0d: idle cell word %0d is %04h, expected 6a6a",
                                         port, slot, i, words[i]);
                idle_seen[port]++;
                count(port == 0 ? CNT_IDLE_OUT_0 : CNT_IDLE_OUT_1);
                return "";
            end

            // owner of the header
            entry_key = {4'h0, words[0][15:12], words[0][11:4], words[0][3:0], words[1][15:4]};
            if (!header_owner.exists(entry_key))
                return $sformatf("port %0d slot %0d: header %08h belongs to no configured VC, expected none",
                                 port, slot, header);
            vc = header_owner[entry_key];
            record = vcs[vc];
            if (record.descriptor.port != port)
                return $sformatf("port %0d slot %0d: VC %0d left on the wrong port, expected port %0d",
                                 port, slot, vc, record.descriptor.port);

            // match against the queue, passing over cells a reset may have lost
            forever begin
                if (record.queue.size() == 0)
                    return $sformatf("port %0d slot %0d: VC %0d sent a cell with sequence field %0d, expected no cell",
                                     port, slot, vc, int'({words[4][15:9], words[3]}));
                expected = record.queue[0];
                problem = compare_cell(vc, expected, words);
                if (problem == "")
                    break;
                if (expected.optional) begin
                    resolve_lost(expected);
                    void'(record.queue.pop_front());
                    continue;
                end
                if (loss_budget[port] > 0) begin
                    loss_budget[port]--;
                    lost_total++;
                    void'(record.queue.pop_front());
                    continue;
                end
                return $sformatf("port %0d slot %0d: VC %0d %s", port, slot, vc, problem);
            end
            void'(record.queue.pop_front());
            if (expected.optional) begin
                optional_total--;
                counter_low[CNT_CELLS_IN]++;
            end
            real_seen[port]++;
            count(port == 0 ? CNT_CELLS_OUT_0 : CNT_CELLS_OUT_1);
            if (record.descriptor.service == CLASS_UBR)
                return ubr_departure(record, port);
            if (record.shaped())
                return shaped_departure(record, port, slot, expected.sent_ns);
            return $sformatf("port %0d slot %0d: VC %0d is switched off but sent a cell, expected none",
                             port, slot, vc);
        endfunction

        function string compare_cell(int vc, expected_cell_t expected, logic [15:0] words[CELL_WORDS]);
            if (words[1][3:0] != {expected.pti, expected.clp})
                return $sformatf("cell %0d has PTI/CLP %0h, expected %0h", expected.seq,
                                 words[1][3:0], {expected.pti, expected.clp});
            for (int i = 3; i < CELL_WORDS; i++)
                if (words[i] != payload_word(vc, expected.seq, i))
                    return $sformatf("payload word %0d is %04h, expected %04h of cell %0d (sequence field %0d)",
                                     i, words[i], payload_word(vc, expected.seq, i), expected.seq,
                                     int'({words[4][15:9], words[3]}));
            return "";
        endfunction

        // UBR round robin, checked while every UBR VC of the port is backlogged
        function string ubr_departure(vc_record record, int port);
            int members;
            bit steady;
            string problem;
            problem = "";
            members = ubr_on_port(port);
            if (ubr_strict[port] && record.last_ubr_index >= 0
                && record.last_ubr_index >= ubr_steady_start[port])
                rotations++;
            if (ubr_strict[port] && record.last_ubr_index >= 0
                && record.last_ubr_index >= ubr_steady_start[port]
                && ubr_count[port] - record.last_ubr_index != members)
                problem = $sformatf("port %0d: UBR VC %0d came %0d UBR cells after its last one, expected %0d (round robin)",
                                    port, record.number, ubr_count[port] - record.last_ubr_index, members);
            record.last_ubr_index = ubr_count[port];
            ubr_count[port]++;
            steady = 1;
            for (int vc = 0; vc < VC_COUNT; vc++)
                if (vcs[vc].descriptor.service == CLASS_UBR && vcs[vc].descriptor.port == port
                    && vcs[vc].held() < 13)
                    steady = 0;
            if (!steady)
                ubr_steady_start[port] = ubr_count[port];
            return problem;
        endfunction

        // Policer and lateness of one CBR or VBR departure at slot t
        function string shaped_departure(vc_record record, int port, int slot, real sent_ns);
            longint t;
            longint ideal;
            longint lateness;
            real decision_ns;
            bit ideal_known;
            string problem;

            t = longint'(slot);

            // reference policer
            problem = record.police(t);
            if (problem != "")
                return $sformatf("port %0d slot %0d: %s", port, slot, problem);
            policed++;

            // lateness against the slot that the scheduler rules give
            ideal_known = 0;
            ideal = 0;
            if (record.departed && record.timing_known && lateness_on[port]) begin
                ideal = record.eligible_slot();
                if (ideal < record.last_slot + 1)
                    ideal = record.last_slot + 1;
                decision_ns = soc_at(port, record.last_position - DECISION_LOOKBACK);
                if (decision_ns >= 0.0 && sent_ns + ARRIVAL_LAG_NS <= decision_ns)
                    ideal_known = 1;
                else if (record.eligible_slot()
                         >= cells_started_by(port, sent_ns + ARRIVAL_LAG_NS) + DECISION_LOOKBACK)
                    ideal_known = 1;
            end
            if (ideal_known) begin
                timed++;
                lateness = t - ideal;
                if (lateness < 0)
                    problem = $sformatf("port %0d slot %0d: VC %0d left before slot %0d, expected no earlier departure",
                                        port, slot, record.number, ideal);
                else if (lateness > slack_for(record, port))
                    problem = $sformatf("port %0d slot %0d: VC %0d left %0d slots after slot %0d, expected at most %0d",
                                        port, slot, record.number, lateness, ideal,
                                        slack_for(record, port));
                if (lateness > record.worst_lateness)
                    record.worst_lateness = lateness;
            end

            // where the outcome is determined, a VC's first cell leaves right after another's
            if (record.follows >= 0 && lateness_on[port] && record.departures == 0) begin
                sequences++;
                if (problem == "" && (!vcs[record.follows].departed || vcs[record.follows].last_slot != t - 1))
                    problem = $sformatf("port %0d slot %0d: VC %0d sent its first cell %s, expected it right after VC %0d",
                                        port, slot, record.number,
                                        vcs[record.follows].departed
                                            ? $sformatf("after VC %0d at slot %0d", record.follows,
                                                        vcs[record.follows].last_slot)
                                            : "first", record.follows);
            end

            // theoretical arrival times after the departure
            record.advance(t);
            record.departed = 1;
            record.timing_known = 1;
            record.last_slot = t;
            record.last_position = slot;
            record.departures++;
            record.departure_slots.push_back(t);
            return problem;
        endfunction
    endclass

    // The policer on the collision case of the design review and on the
    // largest accepted burst tolerance
    function automatic string policer_check();
        vc_record record;
        record = new(0);
        record.descriptor.service = CLASS_CBR;
        record.descriptor.peak_increment = 16'h0040;
        record.descriptor.cdvt = 9'd2;
        record.advance(3);
        if (record.police(4) == "")
            return "GCRA(4, 2) passes a cell one slot after a delayed one, expected a failure";
        if (record.police(5) != "")
            return "GCRA(4, 2) fails a cell two slots after a delayed one, expected a pass";

        // line rate until the sustained time is 28,608 slots ahead, then 1/64
        record = new(1);
        record.descriptor.service = CLASS_VBR;
        record.descriptor.peak_increment = 16'h0010;
        record.descriptor.sustained_increment = 16'h0400;
        record.descriptor.burst_tolerance = {4'd7, 8'd191};
        for (int slot = 0; slot < 455; slot++) begin
            if (record.police(slot) != "")
                return $sformatf("the burst fails at cell %0d, expected 455 cells at line rate", slot);
            record.advance(slot);
        end
        if (record.police(455) == "" || record.police(511) == "" || record.police(512) != "")
            return "after 455 cells at line rate the next one is not due at slot 512";
        return "";
    endfunction

endpackage

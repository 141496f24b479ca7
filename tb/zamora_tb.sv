// Self-checking top-level testbench of Zamora-TM
module zamora_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import zamora_model_pkg::*;

    localparam real SPI_HALF_PERIOD = 20.0;
    localparam real SPI_GAP = 100.0;
    localparam real LINE_CELL_NS = 707.8;
    localparam real EGRESS_PERIOD_NS = 10.0;

    localparam int FRAMER_STOPPED = 0;
    localparam int FRAMER_OPEN = 1;
    localparam int FRAMER_PACED = 2;
    localparam int FRAMER_STOPPING = 3;
    localparam int PACED_CAPACITY = 2;
    localparam int STARVE_LIMIT = 40;
    localparam int CLAV_NOTICE = 4;

    // The egress FIFO readers keep their head cell for 27 egress cycles once
    // ENGINE_RESET reaches them. rst_n this long after the CONTROL write has
    // ended falls inside that window.
    localparam real FLUSH_RESET_DELAY = 60.0;

    // pins
    logic clk_core = 1'b0;
    logic in_clk = 1'b0;
    logic eg_osc = 1'b0;
    logic spi_sclk = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic in_enb_n = 1'b1;
    logic in_soc = 1'b0;
    logic [15:0] in_data = 16'h0000;
    logic [1:0] eg_clav = 2'b00;
    logic spi_cs_n = 1'b0;
    logic spi_mosi = 1'b0;
    wire in_clav;
    wire [1:0] eg_enb_n;
    wire eg_soc;
    wire [15:0] eg_data;
    wire eg_clk;
    wire spi_miso;
    wire irq_n;

    zamora_chip dut (
        .clk_core  (clk_core),
        .in_clk    (in_clk),
        .eg_osc    (eg_osc),
        .spi_sclk  (spi_sclk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .in_clav   (in_clav),
        .in_enb_n  (in_enb_n),
        .in_soc    (in_soc),
        .in_data   (in_data),
        .eg_clav   (eg_clav),
        .eg_enb_n  (eg_enb_n),
        .eg_soc    (eg_soc),
        .eg_data   (eg_data),
        .eg_clk    (eg_clk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq_n     (irq_n)
    );

    chip_model model = new();
    string test_name = "workload";
    real core_period = 8.474;
    real watchdog_ns = 4000000.0;
    bit failed = 1'b0;
    longint core_cycles = 0;
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    // run control
    string failure = "";

    function void fail(string text);
        if (!failed)
            failure = text;
        failed = 1'b1;
    endfunction

    initial begin : report_failure
        wait (failed);
        $display("error at %0.1f ns in test %s: %s", $realtime, test_name, failure);
        $display("BENCH FAIL");
        $finish;
    end

    function void note(string text);
        $display("%0.1f ns: %s", $realtime, text);
    endfunction

    function int unsigned random_below(int unsigned limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return 32'(random_state[47:16]) % limit;
    endfunction

    initial begin : watchdog
        forever begin
            #(10000.0);
            if ($realtime > watchdog_ns)
                fail($sformatf("watchdog: the run did not end within %0.0f ns, expected it to finish", watchdog_ns));
        end
    end

    // clocks
    real core_rise_ns = 0.0;
    bit ingress_on_core = 1'b0;

    always @(posedge clk_core) begin
        core_cycles <= core_cycles + 1;
        core_rise_ns = $realtime;
    end

    initial begin : core_clock
        #(1.37);
        forever begin
            clk_core = 1'b1;
            #(core_period / 2.0);
            clk_core = 1'b0;
            #(core_period / 2.0);
        end
    end

    // In test mode the SAR model runs on clk_core, as the chip's ingress does
    initial begin : ingress_clock
        real half;
        #(3.11);
        forever begin
            if (ingress_on_core) begin
                in_clk = clk_core;
                @(clk_core);
                continue;
            end
            half = 5.0006 + (real'(random_below(31)) - 15.0) * 0.001;
            in_clk = 1'b1;
            #(half);
            in_clk = 1'b0;
            #(half);
        end
    end

    initial begin : egress_clock
        real half;
        #(6.53);
        forever begin
            half = 4.9993 + (real'(random_below(31)) - 15.0) * 0.001;
            eg_osc = 1'b1;
            #(half);
            eg_osc = 1'b0;
            #(half);
        end
    end

    // SPI host, mode 0, 25 MHz. One process drives the pins, so that every
    // access inlines only a short request.
    logic [55:0] spi_out_bits = 56'h0;
    logic [55:0] spi_in_bits = 56'h0;
    logic [71:0] spi_extra_bits = 72'h0;
    int spi_edges = 0;
    int spi_quiet_edges = 0;
    bit spi_go = 1'b0;
    real spi_release_ns = SPI_HALF_PERIOD;

    initial begin : spi_host
        forever begin
            wait (spi_go);
            spi_in_bits = '0;
            spi_cs_n = 1'b0;
            for (int edge_index = 0; edge_index < spi_edges; edge_index++) begin
                if (edge_index < 56)
                    spi_mosi = spi_out_bits[55 - edge_index];
                else
                    spi_mosi = edge_index < 128 ? spi_extra_bits[127 - edge_index] : 1'b0;
                #(SPI_HALF_PERIOD);
                if (edge_index < 56)
                    spi_in_bits[55 - edge_index] = spi_miso;
                else if (spi_miso !== 1'b0)
                    fail($sformatf("MISO high on edge %0d of a long transfer, expected 0 after the read data",
                                   edge_index));
                spi_sclk = 1'b1;
                #(SPI_HALF_PERIOD);
                spi_sclk = 1'b0;
            end
            spi_mosi = 1'b0;
            #(spi_release_ns);
            spi_cs_n = 1'b1;
            #(SPI_GAP);
            if (spi_miso !== 1'b0)
                fail("spi_miso is not low between transfers, expected 0");
            for (int edge_index = 0; edge_index < spi_quiet_edges; edge_index++)
                if (spi_in_bits[55 - edge_index] !== 1'b0)
                    fail($sformatf("MISO high on edge %0d of a transfer to %04h, expected 0 outside read data",
                                   edge_index, spi_out_bits[54:40]));
            spi_go = 1'b0;
        end
    end

    task automatic spi_transfer(input logic [55:0] out_bits, input int edges, input int quiet_edges);
        spi_out_bits = out_bits;
        spi_edges = edges;
        spi_quiet_edges = quiet_edges;
        spi_go = 1'b1;
        wait (!spi_go);
    endtask

    // Host commands. Register work runs in one process, so that each call
    // site inlines only a handful of assignments.
    localparam int HOST_READ = 0;
    localparam int HOST_WRITE = 1;
    localparam int HOST_CUT_READ = 2;
    localparam int HOST_CUT_WRITE = 3;
    localparam int HOST_EXPECT = 4;
    localparam int HOST_COUNTERS = 5;
    localparam int HOST_IRQ = 6;
    localparam int HOST_DESCRIPTOR = 7;
    localparam int HOST_CHECK_DESCRIPTOR = 8;
    localparam int HOST_WAIT_READY = 9;
    localparam int HOST_LATENCY = 10;
    localparam int HOST_CONFIGURE = 11;

    int host_command = 0;
    logic [14:0] host_address = 15'h0;
    logic [31:0] host_data = 32'h0;
    logic [31:0] host_mask = 32'h0;
    int host_edges = 0;
    int host_vc = 0;
    descriptor_t host_descriptor = '0;
    bit host_refused = 1'b0;
    real host_timeout = 0.0;
    string host_what = "";
    bit host_go = 1'b0;

    int latency_reinsert = 0;
    int latency_write = 0;
    int latency_launch = 0;
    bit latency_launch_valid = 1'b0;
    logic [31:0] latency_value = 32'h0;

    function automatic string counter_name(int index);
        case (index)
            CNT_CELLS_IN: return "CELLS_IN";
            CNT_DROP_ALLOCATION: return "DROP_ALLOCATION";
            CNT_DROP_UNKNOWN: return "DROP_UNKNOWN";
            CNT_DROP_NO_BUFFER: return "DROP_NO_BUFFER";
            CNT_INGRESS_ERRORS: return "INGRESS_ERRORS";
            CNT_CELLS_OUT_0: return "CELLS_OUT_0";
            CNT_CELLS_OUT_1: return "CELLS_OUT_1";
            CNT_IDLE_OUT_0: return "IDLE_OUT_0";
            CNT_IDLE_OUT_1: return "IDLE_OUT_1";
            default: return "REFUSED_WRITES";
        endcase
    endfunction

    initial begin : host
        logic [31:0] value;
        longint high;
        string refusal;
        real limit;
        forever begin
            wait (host_go);
            case (host_command)
                HOST_READ: begin
                    spi_transfer({1'b1, host_address, 40'h0}, 56, 24);
                    host_data = spi_in_bits[31:0];
                end
                HOST_WRITE:
                    spi_transfer({1'b0, host_address, host_data, 8'h0}, 48, 48);
                HOST_CUT_READ: begin
                    spi_transfer({1'b1, host_address, 40'h0}, host_edges, host_edges < 24 ? host_edges : 24);
                    host_data = spi_in_bits[31:0];
                end
                HOST_CUT_WRITE:
                    spi_transfer({1'b0, host_address, host_data, 8'h0}, host_edges, host_edges);
                HOST_EXPECT: begin
                    spi_transfer({1'b1, host_address, 40'h0}, 56, 24);
                    value = spi_in_bits[31:0];
                    if ((value & host_mask) !== (host_data & host_mask))
                        fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h",
                                       host_what, host_address, value, host_data, host_mask));
                end

                // Idle cells already in a full egress FIFO may be counted when
                // queued, so the idle counters may run up to four ahead of the bus.
                HOST_COUNTERS:
                    for (int index = 0; index < COUNTER_COUNT; index++) begin
                        spi_transfer({1'b1, 15'(REG_CELLS_IN + index), 40'h0}, 56, 24);
                        value = spi_in_bits[31:0];
                        high = model.counter_high[index];
                        if (index == CNT_IDLE_OUT_0 || index == CNT_IDLE_OUT_1)
                            high += 4;
                        if (longint'(value) < model.counter_low[index] || longint'(value) > high)
                            fail($sformatf("%s: %s is %0d, expected %0d to %0d", host_what,
                                           counter_name(index), value, model.counter_low[index], high));
                    end
                HOST_IRQ: begin
                    spi_transfer({1'b1, REG_IRQ_STATUS, 40'h0}, 56, 24);
                    value = spi_in_bits[31:0];
                    if ((value[7:0] & model.irq_must) != model.irq_must
                        || (value[7:0] & ~model.irq_may) != 8'h00 || value[31:8] != 24'h0)
                        fail($sformatf("%s: IRQ_STATUS %02h, expected set %02h and nothing outside %02h",
                                       host_what, value, model.irq_must, model.irq_may));
                end

                // both words, with the checks of the high word in the model
                HOST_DESCRIPTOR,
                HOST_CONFIGURE: begin
                    if (model.problem != "")
                        fail(model.problem);
                    if (host_command == HOST_CONFIGURE) begin
                        spi_transfer({1'b0, 15'(TABLE_HEADER + host_vc), model.header_for(host_vc), 8'h0}, 48, 48);
                        model.set_header(host_vc, model.header_for(host_vc));
                    end
                    spi_transfer({1'b0, 15'(TABLE_DESCRIPTOR + 2 * host_vc), host_descriptor[31:0], 8'h0}, 48, 48);
                    spi_transfer({1'b0, 15'(TABLE_DESCRIPTOR + 2 * host_vc + 1), host_descriptor[63:32], 8'h0},
                                 48, 48);
                    refusal = model.refusal(host_vc, host_descriptor);
                    if ((refusal != "") != host_refused)
                        fail($sformatf("stimulus error: the write to VC %0d is %s refused (%s)", host_vc,
                                       host_refused ? "not" : "", refusal));
                    if (refusal == "") begin
                        model.set_descriptor(host_vc, host_descriptor);
                    end else begin
                        model.count(CNT_REFUSED_WRITES);
                        model.raise_irq(IRQ_WRITE_REFUSED);
                    end
                end
                HOST_CHECK_DESCRIPTOR:
                    for (int half = 0; half < 2; half++) begin
                        spi_transfer({1'b1, 15'(TABLE_DESCRIPTOR + 2 * host_vc + half), 40'h0}, 56, 24);
                        value = spi_in_bits[31:0];
                        if (value !== (half == 0 ? model.vcs[host_vc].descriptor[31:0]
                                                 : model.vcs[host_vc].descriptor[63:32]))
                            fail($sformatf("%s: descriptor of VC %0d word %0d reads %08h, expected %016h",
                                           host_what, host_vc, half, value, model.vcs[host_vc].descriptor));
                    end
                HOST_WAIT_READY: begin
                    limit = $realtime + host_timeout;
                    value = 32'h0;
                    while ($realtime < limit) begin
                        spi_transfer({1'b1, REG_STATUS, 40'h0}, 56, 24);
                        value = spi_in_bits[31:0];
                        if (value[ENGINE_READY])
                            break;
                        #(500.0);
                    end
                    if (!value[ENGINE_READY])
                        fail($sformatf("%s: STATUS %08h after %0.0f ns, expected ENGINE_READY",
                                       host_what, value, host_timeout));
                end
                HOST_LATENCY: begin
                    spi_transfer({1'b1, REG_LATENCY, 40'h0}, 56, 24);
                    value = spi_in_bits[31:0];
                    latency_value = value;
                    note($sformatf("%s: LATENCY reinsert %0d, write %0d core cycles, launch %0d egress cycles",
                                   host_what, value[7:0], value[15:8], value[23:16]));
                    if (int'(value[7:0]) > latency_reinsert)
                        latency_reinsert = int'(value[7:0]);
                    if (int'(value[15:8]) > latency_write)
                        latency_write = int'(value[15:8]);
                    if (latency_launch_valid && int'(value[23:16]) > latency_launch)
                        latency_launch = int'(value[23:16]);
                    if (value[31:24] != 8'h00)
                        fail($sformatf("%s: LATENCY %08h has bits above 23 set, expected 0", host_what, value));
                end
                default: ;
            endcase
            host_go = 1'b0;
        end
    end

    task automatic host_run(input int command);
        host_command = command;
        host_go = 1'b1;
        wait (!host_go);
    endtask

    task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
        host_address = address;
        host_run(HOST_READ);
        data = host_data;
    endtask

    task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
        host_address = address;
        host_data = data;
        host_run(HOST_WRITE);
    endtask

    // Stops after the given number of rising edges
    task automatic spi_cut_write(input logic [14:0] address, input logic [31:0] data, input int edges);
        host_address = address;
        host_data = data;
        host_edges = edges;
        host_run(HOST_CUT_WRITE);
    endtask

    task automatic spi_cut_read(input logic [14:0] address, input int edges);
        host_address = address;
        host_edges = edges;
        host_run(HOST_CUT_READ);
    endtask

    task automatic expect_masked(input logic [14:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
        host_address = address;
        host_mask = mask;
        host_data = expected;
        host_what = what;
        host_run(HOST_EXPECT);
    endtask

    task automatic expect_register(input logic [14:0] address, input logic [31:0] expected,
                                   input string what);
        expect_masked(address, 32'hFFFF_FFFF, expected, what);
    endtask

    task automatic check_counters(input string what);
        host_what = what;
        host_run(HOST_COUNTERS);
    endtask

    task automatic check_irq(input string what);
        host_what = what;
        host_run(HOST_IRQ);
    endtask

    task automatic write_descriptor(input int vc, input descriptor_t value, input bit expect_refused);
        host_vc = vc;
        host_descriptor = value;
        host_refused = expect_refused;
        host_run(HOST_DESCRIPTOR);
    endtask

    task automatic check_descriptor(input int vc, input string what);
        host_vc = vc;
        host_what = what;
        host_run(HOST_CHECK_DESCRIPTOR);
    endtask

    task automatic wait_ready(input real timeout_ns, input string what);
        host_timeout = timeout_ns;
        host_what = what;
        host_run(HOST_WAIT_READY);
    endtask

    // LAUNCH_MAX counts only after cells held back by a stopped framer have
    // gone, and while no traffic flows.
    task automatic read_latency(input string what, input bit launch_valid);
        host_what = what;
        latency_launch_valid = launch_valid;
        host_run(HOST_LATENCY);
    endtask

    // ingress: the SAR model
    typedef struct {
        int vc;
        int seq;
        logic [2:0] pti;
        logic clp;
        real start_ns;
        real done_ns;
        bit accepted;
    } sar_log_t;

    sar_cell_t sar_queue[$];
    sar_log_t sar_log[$];
    bit sar_auto = 1'b0;
    int sar_pause_percent = 0;
    int sar_gap_percent = 0;
    int auto_target[VC_COUNT];
    int auto_limit[VC_COUNT];
    int auto_list[$];
    int auto_pointer = 0;
    bit sar_busy = 1'b0;
    bit sar_hold = 1'b0;
    bit sar_at_hold = 1'b0;
    bit measure_in = 1'b0;
    longint in_start_cycles[$];
    bit clav_must_be_low = 1'b0;
    bit clav_seen_low_start = 1'b0;
    real optional_started_before = -1.0;
    bit optional_counted_if_lost = 1'b0;
    bit ingress_errors_uncertain = 1'b0;
    real clav_rise_ns = -1.0;
    real first_start_after_rise_ns = -1.0;

    initial begin
        for (int vc = 0; vc < VC_COUNT; vc++) begin
            auto_target[vc] = 0;
            auto_limit[vc] = -1;
        end
    end

    task automatic queue_cells(int vc, int count);
        repeat (count)
            sar_queue.push_back(model.new_cell(vc));
    endtask

    // Round robin over the VCs still below their target
    function automatic bit auto_pick(output int vc);
        int index;
        vc = 0;
        for (int i = 0; i < auto_list.size(); i++) begin
            index = (auto_pointer + i) % auto_list.size();
            if (auto_limit[auto_list[index]] != 0
                && model.vcs[auto_list[index]].held() < auto_target[auto_list[index]]) begin
                vc = auto_list[index];
                auto_pointer = index + 1;
                if (auto_limit[vc] > 0)
                    auto_limit[vc]--;
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit sar_next(bit clav, output sar_cell_t item);
        int vc;
        item = model.no_cell();
        if (sar_queue.size() > 0) begin
            if (!clav && !sar_queue[0].ignore_clav && sar_queue[0].vc >= 0)
                return 1'b0;
            item = sar_queue.pop_front();
            return 1'b1;
        end
        if (sar_auto && clav && auto_pick(vc)) begin
            item = model.new_cell(vc);
            return 1'b1;
        end
        return 1'b0;
    endfunction

    // Decision of the model when the last word of a cell has been driven
    function automatic void sar_finish(sar_cell_t item, real start_ns, bit clav_low, bit aborted);
        sar_log_t entry;
        int outcome;
        bit optional;
        real done_ns;
        done_ns = $realtime + 10.0;
        entry.vc = item.vc;
        entry.seq = item.seq;
        entry.pti = item.pti;
        entry.clp = item.clp;
        entry.start_ns = start_ns;
        entry.done_ns = done_ns;
        entry.accepted = 1'b0;
        if (aborted || clav_low) begin
            if (clav_low)
                clav_seen_low_start = 1'b1;
            if (item.error_certain && !ingress_errors_uncertain) begin
                model.count(CNT_INGRESS_ERRORS);
                model.raise_irq(IRQ_INGRESS_ERROR);
            end else begin
                model.count_maybe(CNT_INGRESS_ERRORS);
                model.raise_irq_maybe(IRQ_INGRESS_ERROR);
            end
            sar_log.push_back(entry);
            return;
        end
        outcome = model.decide(item.vpi, item.vci_high, item.vc);
        case (outcome)
            OUTCOME_ACCEPT: begin
                optional = start_ns < optional_started_before;
                model.accept(item.vc, item.seq, item.pti, item.clp, done_ns, optional,
                             optional_counted_if_lost);
                entry.accepted = 1'b1;
            end
            OUTCOME_DROP_UNKNOWN: begin
                model.count(CNT_DROP_UNKNOWN);
                model.raise_irq(IRQ_DROP_UNKNOWN);
            end
            OUTCOME_DROP_ALLOCATION: begin
                model.count(CNT_DROP_ALLOCATION);
                model.raise_irq(IRQ_DROP_ALLOCATION);
            end
            OUTCOME_DROP_NO_BUFFER: begin
                model.count(CNT_DROP_NO_BUFFER);
                model.raise_irq(IRQ_DROP_NO_BUFFER);
            end
            default:
                fail($sformatf("stimulus error: the outcome of a cell for VC %0d cannot be predicted", item.vc));
        endcase
        sar_log.push_back(entry);
    endfunction

    initial begin : sar
        sar_cell_t item;
        sar_cell_t next_item;
        logic [15:0] words[CELL_WORDS];
        int word_index;
        int stray_left;
        bit stray_soc;
        bit clav_sampled;
        bit clav_previous;
        bit clav_low;
        real start_ns;
        word_index = -1;
        stray_left = 0;
        stray_soc = 1'b0;
        clav_sampled = 1'b0;
        clav_previous = 1'b0;
        clav_low = 1'b0;
        start_ns = 0.0;
        item = model.no_cell();
        next_item = model.no_cell();
        for (int i = 0; i < CELL_WORDS; i++)
            words[i] = 16'h0;
        forever begin
            @(negedge in_clk);
            clav_previous = clav_sampled;
            clav_sampled = (in_clav === 1'b1);
            if (clav_must_be_low && clav_sampled)
                fail("in_clav is high while the ingress must be closed, expected 0");
            if (clav_sampled && !clav_previous)
                clav_rise_ns = $realtime;
            @(posedge in_clk);
            #(1.5);
            in_enb_n = 1'b1;
            in_soc = 1'b0;
            in_data = 16'h0000;

            // stray words outside a cell
            if (word_index < 0 && stray_left > 0) begin
                in_enb_n = 1'b0;
                in_soc = stray_soc;
                in_data = 16'(16'hC3C3 + stray_left);
                stray_left--;
                continue;
            end

            // start of a cell
            if (word_index < 0) begin
                if (sar_gap_percent > 0 && random_below(100) < sar_gap_percent)
                    continue;
                if (!sar_next(clav_sampled, item))
                    continue;
                if (item.vc < 0) begin
                    stray_left = item.stray_words;
                    stray_soc = item.stray_soc;
                    continue;
                end
                for (int i = 0; i < CELL_WORDS; i++)
                    words[i] = model.ingress_word(item, i);
                clav_low = !clav_sampled;
                start_ns = $realtime;
                sar_busy = 1'b1;
                if (measure_in)
                    in_start_cycles.push_back(core_cycles);
                if (clav_rise_ns >= 0.0 && first_start_after_rise_ns < 0.0)
                    first_start_after_rise_ns = $realtime;
                in_enb_n = 1'b0;
                in_soc = 1'b1;
                in_data = words[0];
                word_index = 1;
                continue;
            end

            // pause inside a cell
            if (sar_pause_percent > 0 && random_below(100) < sar_pause_percent)
                continue;

            // SOC inside a cell: the partial cell is given up, and the next
            // cell starts once in_clav allows it or when it ignores in_clav.
            // sar_hold keeps the SAR paused just before that SOC.
            if (item.abort_after > 0 && word_index == item.abort_after) begin
                sar_at_hold = sar_hold;
                if (sar_hold)
                    continue;
                if (!clav_sampled && !(sar_queue.size() > 0 && sar_queue[0].ignore_clav))
                    continue;
                sar_finish(item, start_ns, 1'b0, 1'b1);
                word_index = -1;
                sar_busy = 1'b0;
                if (!sar_next(clav_sampled, next_item) || next_item.vc < 0) begin
                    fail("stimulus error: no cell to follow an aborted one");
                    continue;
                end
                item = next_item;
                for (int i = 0; i < CELL_WORDS; i++)
                    words[i] = model.ingress_word(item, i);
                clav_low = !clav_sampled;
                start_ns = $realtime;
                sar_busy = 1'b1;
                in_enb_n = 1'b0;
                in_soc = 1'b1;
                in_data = words[0];
                word_index = 1;
                continue;
            end

            in_enb_n = 1'b0;
            in_data = words[word_index];
            word_index++;
            if (word_index == CELL_WORDS) begin
                sar_finish(item, start_ns, clav_low, 1'b0);
                word_index = -1;
                sar_busy = 1'b0;
            end
        end
    end

    task automatic wait_sar_idle(input real timeout_ns);
        real limit;
        limit = $realtime + timeout_ns;
        while ((sar_queue.size() > 0 || sar_busy) && $realtime < limit)
            #(100.0);
        if (sar_queue.size() > 0 || sar_busy)
            fail($sformatf("the SAR still has %0d cells to send after %0.0f ns, expected in_clav to let them in",
                           sar_queue.size(), timeout_ns));
    endtask

    // egress: framer models and bus monitor
    int framer_mode[2];
    int framer_occupancy[2];
    int framer_complete[2];
    bit line_running[2];
    real line_next[2];
    int starve_cycles[2];
    bit paced_checks = 1'b0;
    bit monitor_armed = 1'b0;
    int cell_port = -1;
    int cell_words = 0;
    logic [15:0] cell_data[CELL_WORDS];
    real cell_soc_ns = 0.0;
    bit gap_seen = 1'b1;
    real cut_from_ns = -1.0;
    real cut_until_ns = -1.0;
    int cut_cells = 0;
    bit egress_silent = 1'b0;
    bit egress_idle_only = 1'b0;
    string idle_only_what = "";
    longint egress_starts = 0;
    real last_soc_ns = 0.0;
    bit measure_out = 1'b0;
    longint out_start_cycles[$];
    int clav_low_edges[2];

    initial begin
        for (int p = 0; p < 2; p++) begin
            framer_mode[p] = FRAMER_STOPPED;
            framer_occupancy[p] = 0;
            framer_complete[p] = 0;
            line_running[p] = 1'b0;
            line_next[p] = 0.0;
            starve_cycles[p] = 0;
            clav_low_edges[p] = 0;
        end
        for (int i = 0; i < CELL_WORDS; i++)
            cell_data[i] = 16'h0;
    end

    function automatic void framer_drive(int port);
        case (framer_mode[port])
            FRAMER_OPEN,
            FRAMER_STOPPING:
                eg_clav[port] = 1'b1;
            FRAMER_PACED:
                eg_clav[port] = framer_occupancy[port] < PACED_CAPACITY;
            default:
                eg_clav[port] = 1'b0;
        endcase
    endfunction

    function automatic void framer_set(int port, int mode);
        framer_mode[port] = mode;
        line_running[port] = 1'b0;
        if (mode == FRAMER_PACED || mode == FRAMER_OPEN) begin
            framer_occupancy[port] = 0;
            framer_complete[port] = 0;
            starve_cycles[port] = 0;
        end
        framer_drive(port);
    endfunction

    // A cell may start up to four eg_clk cycles after Clav falls, so a
    // stopped framer still takes a cell that starts in time.
    function automatic void framer_soc(int port);
        if (eg_clav[port] === 1'b0 && clav_low_edges[port] > CLAV_NOTICE)
            fail($sformatf("a cell started to framer %0d %0d eg_clk cycles after its Clav fell, expected at most %0d",
                           port, clav_low_edges[port], CLAV_NOTICE));
        if (framer_mode[port] == FRAMER_PACED) begin
            framer_occupancy[port]++;
            if (framer_occupancy[port] > PACED_CAPACITY)
                fail($sformatf("framer %0d overflowed: a cell started after Clav fell, expected none", port));
        end
    endfunction

    // Paced and stopping framers lower Clav as late as the rule allows, four
    // eg_clk cycles before the last word of the cell in transfer.
    function automatic void framer_word(int port, int words);
        if (words != CELL_WORDS - CLAV_NOTICE)
            return;
        case (framer_mode[port])
            FRAMER_STOPPING: begin
                framer_mode[port] = FRAMER_STOPPED;
                framer_drive(port);
            end
            FRAMER_PACED:
                framer_drive(port);
            default: ;
        endcase
    endfunction

    function automatic void framer_cell_done(int port);
        if (framer_mode[port] != FRAMER_PACED)
            return;
        framer_complete[port]++;
        if (!line_running[port]) begin
            line_running[port] = 1'b1;
            line_next[port] = $realtime;
        end
    endfunction

    // The line side of a paced framer takes one cell every 707.8 ns
    for (genvar p = 0; p < 2; p++) begin : framer_line
        initial begin
            forever begin
                wait (line_running[p]);
                if (line_next[p] > $realtime)
                    #(line_next[p] - $realtime);
                if (!line_running[p] || framer_mode[p] != FRAMER_PACED)
                    continue;
                if (framer_complete[p] > 0) begin
                    framer_complete[p]--;
                    framer_occupancy[p]--;
                    framer_drive(p);
                end else if (paced_checks) begin
                    fail($sformatf("framer %0d ran out of cells at its line rate, expected a cell every %0.1f ns",
                                   p, LINE_CELL_NS));
                end
                line_next[p] += LINE_CELL_NS;
            end
        end
    end

    // departures of one watched VC, and its deadline while its queue stands
    int watch_vc = -1;
    int watch_seen = 0;
    longint watch_slots[$];
    bit watch_deadline = 1'b0;
    longint watch_due = -1;

    function automatic void watch_step(int port);
        vc_record record;
        if (watch_vc < 0)
            return;
        record = model.vcs[watch_vc];
        if (int'(record.descriptor.port) != port)
            return;
        if (record.departures != watch_seen) begin
            watch_seen = record.departures;
            watch_slots.push_back(record.last_slot);
            watch_due = -1;
            if (record.held() > 0) begin
                watch_due = record.eligible_slot();
                if (watch_due < record.last_slot + 1)
                    watch_due = record.last_slot + 1;
            end
        end else if (watch_deadline && watch_due >= 0
                     && model.position[port] > watch_due + model.slack_for(record, port) + 1) begin
            fail($sformatf("VC %0d has not left by slot %0d of port %0d, expected it at slot %0d (slack %0d) after its departure at slot %0d",
                           watch_vc, model.position[port] - 1, port, watch_due, model.slack_for(record, port),
                           record.last_slot));
        end
    endfunction

    task automatic watch(input int vc, input bit deadline);
        watch_vc = vc;
        watch_seen = model.vcs[vc].departures;
        watch_slots.delete();
        watch_deadline = deadline;
        watch_due = -1;
    endtask

    function automatic bit cut_allowed();
        return $realtime >= cut_from_ns && $realtime <= cut_until_ns;
    endfunction

    function automatic void monitor_step();
        logic [1:0] enables;
        int port;
        string problem;

        for (int p = 0; p < 2; p++)
            clav_low_edges[p] = eg_clav[p] === 1'b0 ? clav_low_edges[p] + 1 : 0;

        if (!monitor_armed) begin
            cell_port = -1;
            gap_seen = 1'b1;
            return;
        end
        enables = eg_enb_n;

        // a paced framer with Clav high must not wait long for a cell
        for (int p = 0; p < 2; p++) begin
            if (framer_mode[p] == FRAMER_PACED && paced_checks && eg_clav[p] && cell_port != p)
                starve_cycles[p]++;
            else
                starve_cycles[p] = 0;
            if (starve_cycles[p] > STARVE_LIMIT)
                fail($sformatf("framer %0d had Clav high for %0d eg_clk cycles with no cell, expected its FIFO to keep up",
                               p, STARVE_LIMIT));
        end

        if (^enables === 1'bx || ^eg_soc === 1'bx || ^eg_data === 1'bx) begin
            fail("egress outputs unknown after reset, expected 0 or 1");
            return;
        end
        if (enables == 2'b00) begin
            fail("both eg_enb_n are low, expected at most one");
            return;
        end

        // both enables high
        if (enables == 2'b11) begin
            if (cell_port >= 0) begin
                if (cut_allowed()) begin
                    cut_cells++;
                end else begin
                    fail($sformatf("cell to port %0d stopped after %0d words, expected 27 (cut allowed %0.1f to %0.1f ns)",
                                   cell_port, cell_words, cut_from_ns, cut_until_ns));
                end
                cell_port = -1;
            end
            if (eg_soc !== 1'b0 || eg_data !== 16'h0000)
                fail($sformatf("eg_soc %b eg_data %04h while both enables are high, expected 0", eg_soc, eg_data));
            gap_seen = 1'b1;
            return;
        end

        port = enables[0] ? 1 : 0;
        if (eg_soc) begin
            if (cell_port >= 0) begin
                if (cut_allowed())
                    cut_cells++;
                else
                    fail($sformatf("SOC at word %0d of a cell to port %0d, expected 27 words", cell_words, cell_port));
            end
            if (!gap_seen)
                fail("two cells without an idle cycle between them, expected one");
            if (egress_silent)
                fail($sformatf("a cell started to port %0d while the egress must be silent, expected none", port));
            framer_soc(port);
            cell_port = port;
            cell_words = 1;
            cell_data[0] = eg_data;
            cell_soc_ns = $realtime;
            gap_seen = 1'b0;
            egress_starts++;
            last_soc_ns = $realtime;
            if (measure_out)
                out_start_cycles.push_back(core_cycles);
            return;
        end

        if (cell_port < 0) begin
            fail($sformatf("word %04h to port %0d without a cell start, expected SOC first", eg_data, port));
            return;
        end
        if (port != cell_port) begin
            fail($sformatf("enable moved from port %0d to port %0d inside a cell, expected one port", cell_port, port));
            return;
        end
        cell_data[cell_words] = eg_data;
        cell_words++;
        framer_word(cell_port, cell_words);
        if (cell_words == CELL_WORDS) begin
            if (egress_idle_only && !is_idle_header(cell_data[0], cell_data[1]))
                fail($sformatf("port %0d sent a cell with header %04h%04h and HEC word %04h %s, expected idle cells or none",
                               cell_port, cell_data[0], cell_data[1], cell_data[2], idle_only_what));
            problem = model.egress_cell(cell_port, cell_data, cell_soc_ns);
            if (problem != "")
                fail(problem);
            watch_step(cell_port);
            framer_cell_done(cell_port);
            cell_port = -1;
        end
    endfunction

    initial begin : egress_monitor
        forever begin
            @(posedge eg_clk);
            monitor_step();
        end
    end

    // framer tasks
    task automatic start_framers(input int mode0, input int mode1);
        framer_set(0, mode0);
        framer_set(1, mode1);
        model.frozen[0] = mode0 == FRAMER_STOPPED;
        model.frozen[1] = mode1 == FRAMER_STOPPED;
    endtask

    // Lowers Clav four cycles before the end of a cell, then waits for the bus to settle
    task automatic stop_framer(input int port);
        real limit;
        if (framer_mode[port] == FRAMER_STOPPED)
            return;
        framer_set(port, FRAMER_STOPPING);
        limit = $realtime + 20000.0;
        while (framer_mode[port] != FRAMER_STOPPED && $realtime < limit)
            #(50.0);
        if (framer_mode[port] != FRAMER_STOPPED)
            fail($sformatf("no cell started to framer %0d within 20 us of Clav, expected one every slot", port));
    endtask

    task automatic stop_framers();
        stop_framer(0);
        stop_framer(1);
        wait_bus_quiet(3000.0);
        model.frozen[0] = model.held_on_port(0) == 0;
        model.frozen[1] = model.held_on_port(1) == 0;
    endtask

    // Raises Clav for one egress cycle on an idle bus, 1 ns after the chip's
    // egress clock edge, so that the synchronizer sees the fall a whole cycle
    // late and a cell starts as late as the rule lets it.
    task automatic blink_framer(input int port);
        longint starts;
        starts = egress_starts;
        @(posedge eg_osc);
        #(1.0);
        framer_set(port, FRAMER_OPEN);
        @(posedge eg_osc);
        #(1.0);
        framer_set(port, FRAMER_STOPPED);
        #(100.0);
        wait_bus_quiet(3000.0);
        note($sformatf("Clav blink on framer %0d: %0d cell started", port, egress_starts - starts));
    endtask

    task automatic wait_bus_quiet(input real quiet_ns);
        real limit;
        limit = $realtime + 100000.0;
        while ($realtime < limit && ($realtime - last_soc_ns < quiet_ns || cell_port >= 0))
            #(100.0);
        if ($realtime >= limit)
            fail("the egress bus did not fall quiet, expected no cells with both framers stopped");
    endtask

    task automatic wait_drained(input real timeout_ns);
        real limit;
        limit = $realtime + timeout_ns;
        while (model.required_held() > 0 && $realtime < limit)
            #(200.0);
        if (model.required_held() > 0) begin
            for (int vc = 0; vc < VC_COUNT; vc++)
                if (model.vcs[vc].held() > 0)
                    note($sformatf("VC %0d still expects %0d cells, first sequence %0d",
                                   vc, model.vcs[vc].held(), model.vcs[vc].queue[0].seq));
            fail($sformatf("%0d accepted cells did not leave within %0.0f ns, expected every accepted cell to depart",
                           model.required_held(), timeout_ns));
        end
        #(3000.0);
        model.drop_optional();
    endtask

    // reset and start-up
    task automatic apply_reset(input real low_ns);
        monitor_armed = 1'b0;
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
        #(7.3);
        monitor_armed = 1'b1;
    endtask

    // Waits until every egress FIFO holds idle cells only, so no slot is served
    task automatic settle_stopped();
        #(6000.0);
        model.frozen[0] = framer_mode[0] == FRAMER_STOPPED && model.held_on_port(0) == 0;
        model.frozen[1] = framer_mode[1] == FRAMER_STOPPED && model.held_on_port(1) == 0;
    endtask

    // configuration
    task automatic write_control(input logic [3:0] value);
        spi_write(REG_CONTROL, {28'h0, value});
    endtask

    task automatic write_base(input logic [14:0] value);
        spi_write(REG_INGRESS_BASE, {17'h0, value});
        model.ingress_base = value;
    endtask

    task automatic write_header(input int vc, input logic [31:0] entry);
        spi_write(15'(TABLE_HEADER + vc), entry);
        model.set_header(vc, entry);
    endtask

    task automatic configure_vc(input int vc, input descriptor_t value, input int target);
        host_vc = vc;
        host_descriptor = value;
        host_refused = 1'b0;
        host_run(HOST_CONFIGURE);
        auto_target[vc] = target;
        if (target > 0 && !(vc inside {auto_list}))
            auto_list.push_back(vc);
    endtask

    // Idle or real cells waiting in the emptied egress FIFOs may have been counted
    function automatic void egress_flush_uncertainty(int cells);
        for (int p = 0; p < 2; p++) begin
            model.count_maybe(p == 0 ? CNT_CELLS_OUT_0 : CNT_CELLS_OUT_1, cells);
            model.count_maybe(p == 0 ? CNT_IDLE_OUT_0 : CNT_IDLE_OUT_1, cells);
        end
    endfunction

    // counters and interrupts
    task automatic clear_irq(input logic [7:0] mask);
        spi_write(REG_IRQ_STATUS, {24'h0, mask});
        model.clear_irq(mask);
    endtask

    task automatic expect_irq_pin(input logic expected, input string what);
        #(300.0);
        if (irq_n !== expected)
            fail($sformatf("%s: irq_n is %b, expected %b", what, irq_n, expected));
    endtask

    // LATENCY figures
    function automatic real first_word_ns();
        return real'(latency_write) * core_period + real'(latency_launch + 2) * EGRESS_PERIOD_NS;
    endfunction

    task automatic check_latency_bounds(input string what);
        if (latency_reinsert > 40)
            fail($sformatf("%s: reinsert took %0d core cycles, expected at most 40", what, latency_reinsert));
        if (first_word_ns() > 100.84)
            fail($sformatf("%s: first word after %0.2f ns, expected at most 100.84", what, first_word_ns()));
    endtask

    // The engine writes the egress FIFO 3 cycles and ends a reinsert with its
    // merge 10 cycles after the decision, so any traffic with a reinsert reads
    // exactly these two values.
    task automatic check_latency_schedule(input string what);
        if (latency_value[7:0] != 8'd10 || latency_value[15:8] != 8'd3)
            fail($sformatf("%s: LATENCY reinsert %0d and write %0d core cycles, expected exactly 10 and 3",
                           what, latency_value[7:0], latency_value[15:8]));
    endtask

    task automatic print_latency_figures();
        $display("FIGURE reinsert_cycles_max %0d", latency_reinsert);
        $display("FIGURE first_word_ns_max %0.2f", first_word_ns());
    endtask

    // common traffic sets
    task automatic enable_traffic();
        write_control(4'b0001);
    endtask

    task automatic finish_traffic(input real drain_ns, input string what);
        sar_auto = 1'b0;
        wait_sar_idle(20000.0);
        wait_drained(drain_ns);
        stop_framers();
        check_counters(what);
        check_irq(what);
    endtask

    task automatic run_until_slots(input int slots0, input int slots1, input real timeout_ns);
        real limit;
        limit = $realtime + timeout_ns;
        while ((model.position[0] < slots0 || model.position[1] < slots1) && $realtime < limit)
            #(500.0);
        if (model.position[0] < slots0 || model.position[1] < slots1)
            fail($sformatf("ports reached slots %0d and %0d, expected %0d and %0d within %0.0f ns",
                           model.position[0], model.position[1], slots0, slots1, timeout_ns));
    endtask

    task automatic fill_until(input int cells, input real timeout_ns);
        real limit;
        limit = $realtime + timeout_ns;
        while (model.total_held() < cells && $realtime < limit)
            #(200.0);
        if (model.total_held() < cells)
            fail($sformatf("only %0d cells accepted, expected %0d within %0.0f ns", model.total_held(),
                           cells, timeout_ns));
    endtask

    // More than 2,048 frames after initialization the sweep has visited every
    // VC, so each VC that was never configured (port 0, no cells) has both
    // times pulled up to a slot that port 0 has already reached.
    task automatic check_ageing();
        logic [31:0] low;
        logic [31:0] high;
        longint peak;
        longint sustained;
        if (core_cycles < 2100 * 40)
            fail("stimulus error: the run is too short for a whole sweep");
        for (int vc = 1; vc < VC_COUNT; vc += 64) begin
            if (model.vcs[vc].descriptor != '0)
                continue;
            spi_read(15'(TABLE_STATE + 2 * vc), low);
            spi_read(15'(TABLE_STATE + 2 * vc + 1), high);
            peak = longint'(low[18:0]);
            sustained = longint'({high[5:0], low[31:19]});
            if (peak == 0 || peak != sustained || peak % UNITS_PER_SLOT != 0
                || peak > UNITS_PER_SLOT * longint'(model.position[0] + 5) || high[31:24] != 8'h00)
                fail($sformatf("idle VC %0d state %08h %08h, expected both times aged to one slot of port 0 (at most %0d)",
                               vc, high, low, model.position[0] + 5));
        end
    endtask

    // The sweep starts with VC 0 in the first frame after initialization and
    // visits VC k in frame 4k. With both framers stopped the slots stand still
    // after a few frames, so a VC well behind the sweep has both times at the
    // slot of port 0 and one well ahead of it still has both at 0.
    task automatic check_sweep_position(input longint release_cycles);
        logic [31:0] slots;
        logic [31:0] low;
        logic [31:0] high;
        longint frames;
        int behind;
        int ahead;
        spi_read(REG_SLOT, slots);
        frames = (core_cycles - release_cycles - 516) / 40;
        behind = int'(frames / 4) - 4;
        ahead = int'(frames / 4) + 12;
        if (behind < 8 || ahead >= VC_COUNT || slots[14:0] == 15'd0)
            fail($sformatf("stimulus error: the sweep is at VC %0d with port 0 at slot %0d, expected it between 12 and 500 and a slot above 0",
                           frames / 4, slots[14:0]));

        spi_read(15'(TABLE_STATE + 2 * behind), low);
        spi_read(15'(TABLE_STATE + 2 * behind + 1), high);
        if (low[18:0] != {slots[14:0], 4'h0} || {high[5:0], low[31:19]} != {slots[14:0], 4'h0})
            fail($sformatf("VC %0d state %08h %08h in frame %0d, expected both times aged to slot %0d",
                           behind, high, low, frames, slots[14:0]));

        spi_read(15'(TABLE_STATE + 2 * ahead), low);
        spi_read(15'(TABLE_STATE + 2 * ahead + 1), high);
        if (low != 32'h0 || high != 32'h0)
            fail($sformatf("VC %0d state %08h %08h in frame %0d, expected 0 before the sweep reaches it",
                           ahead, high, low, frames));
        frames = (core_cycles - release_cycles - 516) / 40;
        if (4 * ahead < frames + 8)
            fail("stimulus error: the sweep came too near the VC read ahead of it");
    endtask

    // workload: capacity run with both framers taking cells back to back
    task automatic test_workload();
        real ratio_in;
        real ratio_out;
        int window;
        watchdog_ns = 1500000.0;
        apply_reset(213.0);
        wait_ready(20000.0, "after rst_n");
        settle_stopped();
        write_base({7'h15, 8'h2C});

        // port 0
        configure_vc(7, model.make_descriptor(CLASS_CBR, 0, 64, 1, 0, 0, 16), 6);
        configure_vc(140, model.make_descriptor(CLASS_CBR, 0, 160, 3, 0, 0, 16), 6);
        configure_vc(300, model.make_descriptor(CLASS_CBR, 0, 520, 0, 0, 0, 16), 3);
        configure_vc(77, model.make_descriptor(CLASS_VBR, 0, 48, 0, 192, 40, 16), 6);
        configure_vc(260, model.make_descriptor(CLASS_CBR, 0, 4800, 4, 0, 0, 8), 3);
        auto_limit[260] = 3;
        for (int i = 0; i < 3; i++)
            configure_vc(90 + i, model.make_descriptor(CLASS_CBR, 0, 16 * (12 - i), 0, 0, 0, 16), 6);
        configure_vc(95, model.make_descriptor(CLASS_CBR, 0, 16 * 262, 0, 0, 0, 4), 3);
        configure_vc(96, model.make_descriptor(CLASS_CBR, 0, 16 * 268, 0, 0, 0, 4), 3);
        auto_limit[95] = 3;
        auto_limit[96] = 3;
        configure_vc(21, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 80), 45);
        configure_vc(150, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 80), 45);
        configure_vc(333, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 80), 45);
        configure_vc(499, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 80), 45);

        // port 1
        for (int i = 0; i < 4; i++)
            configure_vc(38 + i, model.make_descriptor(CLASS_CBR, 1, 16 * (16 - i), 1, 0, 0, 16), 5);
        configure_vc(402, model.make_descriptor(CLASS_VBR, 1, 32, 1, 128, 100, 16), 8);
        configure_vc(511, model.make_descriptor(CLASS_CBR, 1, 112, 2, 0, 0, 16), 6);
        configure_vc(0, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 80), 45);
        configure_vc(256, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 80), 45);
        configure_vc(460, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 80), 45);
        model.vcs[77].pti_mix = 1'b1;
        model.vcs[150].pti_mix = 1'b1;
        model.vcs[402].pti_mix = 1'b1;
        model.derive_slack();

        // backlog while both framers hold Clav low
        enable_traffic();
        sar_auto = 1'b1;
        fill_until(260, 200000.0);
        note($sformatf("workload: %0d cells queued, both framers open", model.total_held()));
        spi_write(REG_LATENCY, 32'h0);
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        while (egress_starts < 200)
            #(100.0);
        read_latency("workload start", 1'b0);
        check_latency_schedule("workload start");
        spi_write(REG_LATENCY, 32'h0);
        model.ubr_strict[0] = 1'b1;
        model.ubr_strict[1] = 1'b1;

        // measurement window
        window = 1000;
        in_start_cycles.delete();
        out_start_cycles.delete();
        measure_in = 1'b1;
        measure_out = 1'b1;
        while (in_start_cycles.size() <= window || out_start_cycles.size() <= window)
            #(200.0);
        measure_in = 1'b0;
        measure_out = 1'b0;
        ratio_in = real'(in_start_cycles[window] - in_start_cycles[0]) / real'(window);
        ratio_out = real'(out_start_cycles[window] - out_start_cycles[0]) / real'(window);
        note($sformatf("workload: %0.3f core cycles per cell in, %0.3f per cell out over %0d cells",
                       ratio_in, ratio_out, window));
        if (model.idle_seen[0] + model.idle_seen[1] > 2 * 4)
            note($sformatf("workload: %0d idle cells seen", model.idle_seen[0] + model.idle_seen[1]));

        finish_traffic(300000.0, "workload end");
        check_ageing();
        read_latency("workload", 1'b1);
        check_latency_schedule("workload");
        check_latency_bounds("workload");
        $display("FIGURE cycles_per_cell_in %0.2f", ratio_in);
        $display("FIGURE cycles_per_cell_out %0.2f", ratio_out);
        print_latency_figures();
    endtask

    // paced: both framers at the OC-12c cell rate, with 4-way and 5-way collisions
    task automatic test_paced();
        longint worst0;
        longint worst1;
        watchdog_ns = 1500000.0;
        apply_reset(187.0);
        wait_ready(20000.0, "after rst_n");
        settle_stopped();

        // port 0: five CBR VCs at 20 to 16 slots and one at 20 slots with
        // CDVT 4, all faster than the wheel. Their first cells arrive in VC
        // order on one slot, and each is pushed at the head of its due list,
        // so they leave in reverse order in six consecutive slots. Later
        // collisions depend on the arrivals and are checked for lateness only.
        for (int i = 0; i < 5; i++)
            configure_vc(100 + i, model.make_descriptor(CLASS_CBR, 0, 16 * (20 - i), 0, 0, 0, 12), 4);
        configure_vc(105, model.make_descriptor(CLASS_CBR, 0, 16 * 20, 4, 0, 0, 12), 4);
        for (int i = 0; i < 5; i++)
            model.vcs[100 + i].follows = 101 + i;
        configure_vc(110, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 30), 10);
        configure_vc(111, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 30), 10);

        // port 1: four CBR VCs every 16 slots, the increment-4 CDVT-2 VC, a VBR VC
        for (int i = 0; i < 4; i++)
            configure_vc(200 + i, model.make_descriptor(CLASS_CBR, 1, 16 * (16 - i), 2, 0, 0, 12), 4);
        configure_vc(210, model.make_descriptor(CLASS_CBR, 1, 64, 2, 0, 0, 12), 4);
        configure_vc(220, model.make_descriptor(CLASS_VBR, 1, 80, 1, 320, 30, 16), 6);
        configure_vc(230, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 30), 10);
        configure_vc(231, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 30), 10);
        model.vcs[111].pti_mix = 1'b1;
        model.vcs[220].pti_mix = 1'b1;
        model.derive_slack();

        // every shaped VC lands on the frozen current slot, in this order
        enable_traffic();
        for (int i = 0; i < 6; i++)
            queue_cells(100 + i, 1);
        for (int i = 0; i < 4; i++)
            queue_cells(200 + i, 1);
        queue_cells(210, 1);
        queue_cells(220, 1);
        wait_sar_idle(20000.0);
        sar_pause_percent = 4;
        sar_gap_percent = 10;
        sar_auto = 1'b1;
        fill_until(70, 100000.0);

        start_framers(FRAMER_PACED, FRAMER_PACED);
        paced_checks = 1'b1;
        run_until_slots(540, 540, 900000.0);
        sar_auto = 1'b0;
        wait_sar_idle(20000.0);
        wait_drained(100000.0);
        paced_checks = 1'b0;
        stop_framers();
        check_counters("paced end");
        check_irq("paced end");
        blink_framer(0);
        blink_framer(1);
        check_counters("after Clav blinks");

        worst0 = 0;
        worst1 = 0;
        for (int i = 0; i < 5; i++)
            if (model.vcs[100 + i].worst_lateness > worst0)
                worst0 = model.vcs[100 + i].worst_lateness;
        for (int i = 0; i < 5; i++)
            if (model.vcs[200 + i].worst_lateness > worst1)
                worst1 = model.vcs[200 + i].worst_lateness;
        note($sformatf("paced: worst collision delay %0d slots on port 0, %0d on port 1, %0d idle cells",
                       worst0, worst1, model.idle_seen[0] + model.idle_seen[1]));
        if (worst0 < 2 || worst1 < 3 || model.sequences != 5)
            fail($sformatf("paced: collision delays %0d and %0d slots and %0d first cells in order, expected at least 2, at least 3 and 5",
                           worst0, worst1, model.sequences));
    endtask

    // latency: single cells on an idle bus, and reinsert with a merge
    task automatic test_latency();
        watchdog_ns = 600000.0;
        apply_reset(201.0);
        wait_ready(20000.0, "after rst_n");
        settle_stopped();
        configure_vc(5, model.make_descriptor(CLASS_CBR, 0, 128, 0, 0, 0, 8), 0);
        configure_vc(6, model.make_descriptor(CLASS_VBR, 0, 64, 0, 256, 8, 8), 0);
        configure_vc(9, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 8), 0);
        for (int i = 0; i < 3; i++)
            configure_vc(12 + i, model.make_descriptor(CLASS_CBR, 0, 16 * (6 - i), 0, 0, 0, 12), 0);
        configure_vc(15, model.make_descriptor(CLASS_CBR, 0, 16 * 262, 0, 0, 0, 4), 0);
        configure_vc(16, model.make_descriptor(CLASS_CBR, 0, 16 * 268, 0, 0, 0, 4), 0);
        model.derive_slack();
        spi_write(REG_LATENCY, 32'h0);
        expect_register(REG_LATENCY, 32'h0, "LATENCY after a clear with no traffic");

        // three VCs that meet on one slot every six slots, ten cells each,
        // and two slower than the wheel that come back through half-turn lists
        enable_traffic();
        queue_cells(15, 2);
        queue_cells(16, 2);
        for (int round = 0; round < 10; round++)
            for (int i = 0; i < 3; i++)
                queue_cells(12 + i, 1);
        wait_sar_idle(20000.0);
        #(2000.0);
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);

        // the idle cells held back by the stopped framer launch late
        while (model.position[0] < 30)
            #(100.0);
        read_latency("latency start", 1'b0);
        check_latency_schedule("latency start");
        spi_write(REG_LATENCY, 32'h0);
        wait_drained(150000.0);

        // single cells, each alone in the chip
        for (int round = 0; round < 6; round++) begin
            queue_cells(5, 1);
            wait_drained(20000.0);
            queue_cells(6, 1);
            wait_drained(20000.0);
            queue_cells(9, 1);
            wait_drained(20000.0);
        end
        stop_framer(0);
        wait_bus_quiet(3000.0);
        model.frozen[0] = 1'b1;
        read_latency("latency", 1'b1);
        check_latency_schedule("latency");
        if (latency_reinsert == 0 || latency_write == 0 || latency_launch == 0)
            fail("LATENCY has a zero field after traffic, expected every field measured");
        check_latency_bounds("latency");
        print_latency_figures();
        spi_write(REG_LATENCY, 32'h1234_5678);
        expect_register(REG_LATENCY, 32'h0, "LATENCY after a write");
        check_counters("latency end");
        check_irq("latency end");
    endtask

    // BIST: refused in traffic, the procedure, then traffic after BIST
    task automatic test_bist();
        logic [31:0] status;
        logic [31:0] failing;
        logic [31:0] cycles;
        real limit;
        watchdog_ns = 800000.0;
        apply_reset(199.0);
        wait_ready(20000.0, "after rst_n");
        settle_stopped();
        configure_vc(30, model.make_descriptor(CLASS_CBR, 0, 80, 1, 0, 0, 12), 5);
        configure_vc(31, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 20), 10);
        configure_vc(32, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 20), 10);
        model.derive_slack();
        enable_traffic();
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        sar_auto = 1'b1;
        #(20000.0);

        // refused while traffic flows
        spi_write(REG_BIST_CONTROL, 32'h1);
        model.raise_irq(IRQ_BIST_REFUSED);
        expect_masked(REG_STATUS, 32'h0000_001D, 32'h0000_0001, "BIST refused in traffic");
        #(20000.0);
        finish_traffic(100000.0, "before BIST");

        // refused with ENGINE_RESET but TRAFFIC_ENABLE still set
        clear_irq(8'hFF);
        write_control(4'b1001);
        egress_flush_uncertainty(4);
        spi_write(REG_BIST_CONTROL, 32'h1);
        model.raise_irq(IRQ_BIST_REFUSED);
        expect_masked(REG_STATUS, 32'h0000_0004, 32'h0, "BIST with TRAFFIC_ENABLE set");
        check_irq("BIST with TRAFFIC_ENABLE set");
        clear_irq(8'hFF);

        // the procedure
        spi_write(REG_IRQ_ENABLE, 32'h0000_0040);
        write_control(4'b1000);
        spi_write(REG_BIST_CONTROL, 32'h1);
        spi_read(REG_STATUS, status);
        if (!status[BIST_BUSY] || status[BIST_DONE] || status[ENGINE_READY])
            fail($sformatf("STATUS %08h after the BIST start, expected BIST_BUSY only", status));
        spi_write(REG_BIST_CONTROL, 32'h1);
        model.raise_irq(IRQ_BIST_REFUSED);
        expect_register(15'(TABLE_DESCRIPTOR + 60), BUSY_PATTERN, "table read during BIST");
        model.raise_irq(IRQ_MEMORY_BUSY);
        limit = $realtime + 300000.0;
        while (irq_n !== 1'b0 && $realtime < limit)
            #(100.0);
        if (irq_n !== 1'b0)
            fail("no BIST_DONE interrupt within 300 us, expected BIST to finish");
        model.raise_irq(IRQ_BIST_DONE);
        spi_read(REG_STATUS, status);
        spi_read(REG_BIST_FAIL, failing);
        if (status[5:0] != 6'b011000 || failing != 32'h0)
            fail($sformatf("STATUS %08h and BIST_FAIL %03h after BIST, expected BIST_DONE, BIST_PASS and no failing macro",
                           status, failing));
        spi_read(REG_BIST_CYCLES, cycles);
        if (cycles < 5120 || cycles > 65535)
            fail($sformatf("BIST_CYCLES %0d, expected at least the 5,120 operations of March C-", cycles));
        $display("FIGURE bist_cycles %0d", cycles);
        check_irq("after BIST");
        clear_irq(8'h40);
        expect_irq_pin(1'b1, "BIST_DONE cleared");
        clear_irq(8'hFF);

        // tables are cleared and written again
        model.clear_tables();
        model.flush_queues();
        model.restart_slots();
        write_control(4'b0000);
        wait_ready(20000.0, "after BIST");
        expect_masked(REG_STATUS, 32'h0000_0018, 32'h0000_0018, "BIST result kept");
        for (int vc = 30; vc <= 32; vc++) begin
            check_descriptor(vc, "descriptor after BIST");
            expect_register(15'(TABLE_HEADER + vc), 32'h0, "header after BIST");
        end
        configure_vc(30, model.make_descriptor(CLASS_CBR, 0, 80, 1, 0, 0, 12), 5);
        configure_vc(31, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 20), 10);
        configure_vc(32, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 20), 10);
        model.derive_slack();
        enable_traffic();
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        sar_auto = 1'b1;
        #(60000.0);
        finish_traffic(100000.0, "traffic after BIST");
        test_mode_capture();
    endtask

    // In test mode every register runs on clk_core, so in_clav may change only
    // just after a rising edge of clk_core. The SAR runs on clk_core too and
    // sends cells of an unknown VPI faster than the engine takes them, so the
    // ingress FIFO fills and in_clav toggles. The egress is not watched,
    // because eg_data[5:0] carry the scan outputs.
    bit clav_timing_check = 1'b0;
    int clav_changes = 0;

    initial begin : clav_timing
        real since;
        forever begin
            @(in_clav);
            if (clav_timing_check) begin
                since = $realtime - core_rise_ns;
                if (since > core_period - 0.01)
                    since = 0.0;
                if (since > 2.0)
                    fail($sformatf("in_clav changed %0.2f ns after a rising edge of clk_core in test mode, expected just after it",
                                   since));
                clav_changes++;
            end
        end
    end

    task automatic test_mode_capture();
        sar_cell_t item;
        monitor_armed = 1'b0;
        ingress_on_core = 1'b1;
        #(100.0);
        @(negedge clk_core);
        test_mode = 1'b1;
        #(200.0);
        clav_changes = 0;
        clav_timing_check = 1'b1;
        for (int i = 0; i < 24; i++) begin
            item = model.new_cell(31);
            item.vpi = 8'hE1;
            sar_queue.push_back(item);
        end
        wait_sar_idle(60000.0);
        #(2000.0);
        clav_timing_check = 1'b0;
        note($sformatf("test mode: in_clav changed %0d times", clav_changes));
        if (clav_changes < 6)
            fail($sformatf("stimulus error: in_clav changed %0d times in test mode, expected the ingress FIFO to fill",
                           clav_changes));
    endtask

    // resets: each soft reset alone in mid-traffic, then rst_n
    task automatic configure_reset_traffic();
        configure_vc(40, model.make_descriptor(CLASS_CBR, 0, 96, 2, 0, 0, 12), 5);
        configure_vc(41, model.make_descriptor(CLASS_CBR, 0, 144, 0, 0, 0, 12), 5);
        configure_vc(42, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 40), 20);
        configure_vc(43, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 40), 20);
        configure_vc(44, model.make_descriptor(CLASS_VBR, 1, 48, 0, 144, 20, 12), 5);
        configure_vc(45, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 40), 20);
        configure_vc(46, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 40), 20);
        model.vcs[45].pti_mix = 1'b1;
        model.derive_slack();
    endtask

    // Cells that left the SAR shortly before a reset may still be in the
    // ingress FIFO, so they may or may not come out.
    task automatic mark_recent_optional(input real reset_ns, input bit counted_if_lost);
        foreach (sar_log[i])
            if (sar_log[i].accepted && sar_log[i].done_ns >= reset_ns - ARRIVAL_LAG_NS)
                model.mark_optional(sar_log[i].vc, sar_log[i].seq, counted_if_lost);
        optional_started_before = reset_ns;
        optional_counted_if_lost = counted_if_lost;
    endtask

    task automatic forced_cell(input int vc, input bit error_certain);
        sar_cell_t item;
        item = model.new_cell(vc);
        item.ignore_clav = 1'b1;
        item.error_certain = error_certain;
        clav_seen_low_start = 1'b0;
        sar_queue.push_front(item);
        wait_sar_idle(20000.0);
        if (!clav_seen_low_start)
            fail("stimulus error: the forced cell did not meet a low in_clav");
    endtask

    task automatic reopen_check(input string what);
        real limit;
        limit = $realtime + 50000.0;
        while (first_start_after_rise_ns < 0.0 && $realtime < limit)
            #(100.0);
        if (first_start_after_rise_ns < 0.0)
            fail($sformatf("%s: in_clav did not rise again, expected the ingress to reopen", what));
        else if (first_start_after_rise_ns - clav_rise_ns > 15.0)
            fail($sformatf("%s: stimulus error: the first cell started %0.1f ns after in_clav rose",
                           what, first_start_after_rise_ns - clav_rise_ns));
    endtask

    // ingress reset, with a forced cell while it is held
    task automatic ingress_reset_episode();
        real reset_ns;
        write_control(4'b0011);
        reset_ns = $realtime;
        mark_recent_optional(reset_ns - SPI_GAP, 1'b0);
        ingress_errors_uncertain = 1'b1;
        model.count_maybe(CNT_INGRESS_ERRORS);
        model.raise_irq_maybe(IRQ_INGRESS_ERROR);
        #(400.0);
        clav_must_be_low = 1'b1;
        forced_cell(42, 1'b0);
        #(2000.0);
        clav_must_be_low = 1'b0;
        ingress_errors_uncertain = 1'b0;
        clav_rise_ns = -1.0;
        first_start_after_rise_ns = -1.0;
        write_control(4'b0001);
        reopen_check("after INGRESS_RESET");
        optional_started_before = -1.0;
    endtask

    // egress reset: a cell on the bus is cut, FIFO cells are lost
    task automatic egress_reset_episode();
        logic [31:0] value;
        cut_from_ns = $realtime + 2.0 * SPI_HALF_PERIOD * 40.0;
        cut_until_ns = $realtime + 2.0 * SPI_HALF_PERIOD * 48.0 + 600.0;
        write_control(4'b0101);
        model.loss_budget[0] = 5;
        model.loss_budget[1] = 5;
        egress_flush_uncertainty(5);
        #(500.0);
        egress_silent = 1'b1;
        #(2000.0);
        spi_read(REG_SLOT, value);
        model.resync_position(0, int'(value[14:0]));
        model.resync_position(1, int'(value[30:16]));
        egress_silent = 1'b0;
        write_control(4'b0001);
        run_until_slots(model.position[0] + 60, model.position[1] + 60, 200000.0);
        model.loss_budget[0] = 0;
        model.loss_budget[1] = 0;
    endtask

    // engine reset: queued cells are lost, configuration is kept
    task automatic engine_reset_episode();
        real reset_ns;
        write_control(4'b1001);
        reset_ns = $realtime;
        mark_recent_optional(reset_ns - SPI_GAP, 1'b1);
        egress_flush_uncertainty(5);
        #(1000.0);
        egress_silent = 1'b1;
        clav_must_be_low = 1'b1;
        model.flush_queues();
        optional_started_before = -1.0;

        // the cell on the ingress bus is finished, and may survive
        foreach (sar_log[i])
            if (sar_log[i].accepted && sar_log[i].done_ns > reset_ns - SPI_GAP - 10.0)
                model.accept(sar_log[i].vc, sar_log[i].seq, sar_log[i].pti, sar_log[i].clp,
                             sar_log[i].done_ns, 1'b1, 1'b1);
        forced_cell(43, 1'b1);
        #(1000.0);
        clav_must_be_low = 1'b0;
        clav_rise_ns = -1.0;
        first_start_after_rise_ns = -1.0;
        model.restart_slots();
        write_control(4'b0001);
        egress_silent = 1'b0;
        expect_register(15'(TABLE_DESCRIPTOR + 2 * 40), BUSY_PATTERN, "descriptor read during initialization");
        model.raise_irq(IRQ_MEMORY_BUSY);
        wait_ready(20000.0, "after ENGINE_RESET");
        check_descriptor(40, "descriptor kept through ENGINE_RESET");
        reopen_check("after ENGINE_RESET");
    endtask

    // rst_n, an access in its first cycle, then the traffic set again
    task automatic chip_reset_episode(input string what);
        cut_from_ns = $realtime;
        cut_until_ns = $realtime + 1000.0;
        monitor_armed = 1'b0;
        rst_n = 1'b0;
        spi_write(REG_IRQ_ENABLE, 32'h0000_00FF);
        #(300.0);
        sar_queue.delete();
        model.power_reset();
        auto_list.delete();
        for (int vc = 0; vc < VC_COUNT; vc++)
            auto_target[vc] = 0;
        framer_set(0, FRAMER_STOPPED);
        framer_set(1, FRAMER_STOPPED);
        rst_n = 1'b1;
        #(2.0);
        monitor_armed = 1'b1;
        expect_register(REG_ID, CHIP_ID, {"first access after ", what});
        expect_register(REG_CONTROL, 32'h0, {"CONTROL after ", what});
        expect_register(REG_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE written in ", what});
        wait_ready(20000.0, {"after ", what});
        expect_register(15'(TABLE_HEADER + 44), 32'h0, {"header after ", what});
        check_counters({"after ", what});
        configure_reset_traffic();
        enable_traffic();
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        sar_auto = 1'b1;
    endtask

    task automatic test_resets();
        watchdog_ns = 2500000.0;
        apply_reset(223.0);
        wait_ready(20000.0, "after rst_n");
        settle_stopped();
        configure_reset_traffic();
        enable_traffic();
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        sar_auto = 1'b1;
        #(30000.0);

        // each soft reset alone, at spread points of a cell
        for (int round = 0; round < 3; round++) begin
            #(real'(random_below(280)));
            ingress_reset_episode();
            #(15000.0);
            #(real'(random_below(280)));
            egress_reset_episode();
            #(15000.0);
        end
        for (int round = 0; round < 2; round++) begin
            #(real'(random_below(280)));
            engine_reset_episode();
            #(20000.0);
        end
        sar_auto = 1'b0;
        wait_sar_idle(20000.0);
        wait_drained(100000.0);
        stop_framers();
        check_counters("after the soft resets");
        check_irq("after the soft resets");
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        sar_auto = 1'b1;
        #(20000.0);

        // rst_n while the egress FIFOs are still being emptied after
        // ENGINE_RESET, with cells on the egress bus
        sar_auto = 1'b0;
        wait_sar_idle(20000.0);
        #(3000.0);
        write_control(4'b1001);
        #(FLUSH_RESET_DELAY);
        chip_reset_episode("rst_n during the FIFO flush");
        #(20000.0);

        // chip reset in mid-traffic
        sar_auto = 1'b0;
        chip_reset_episode("rst_n in mid-traffic");
        #(40000.0);
        finish_traffic(100000.0, "resets end");
        note($sformatf("resets: %0d cells lost as allowed, %0d cut on the egress bus",
                       model.lost_total, cut_cells));
    endtask

    // SPI: registers, reset values, W1C, aborted transfers, table access in reset
    task automatic test_spi();
        logic [31:0] value;
        logic [14:0] unused_addresses[9];
        descriptor_t first;
        descriptor_t second;
        longint release_cycles;
        watchdog_ns = 1000000.0;

        // first transfer right after rst_n
        monitor_armed = 1'b0;
        #(173.0);
        rst_n = 1'b1;
        release_cycles = core_cycles;
        #(1.3);
        monitor_armed = 1'b1;
        expect_register(REG_ID, CHIP_ID, "first transfer after rst_n");
        spi_read(REG_STATUS, value);
        if (value[31:2] != 0 || value[0])
            fail($sformatf("STATUS %08h right after rst_n, expected 0 or INIT_BUSY", value));
        wait_ready(20000.0, "after rst_n");
        settle_stopped();

        // reset values
        expect_register(REG_ID, CHIP_ID, "ID");
        expect_register(REG_CONTROL, 32'h0, "CONTROL reset value");
        expect_register(REG_STATUS, 32'h1, "STATUS after initialization");
        expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
        expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
        expect_register(REG_INGRESS_BASE, 32'h0, "INGRESS_BASE reset value");
        expect_register(REG_BIST_FAIL, 32'h0, "BIST_FAIL reset value");
        expect_register(REG_BIST_CYCLES, 32'h0, "BIST_CYCLES reset value");
        expect_masked(REG_LATENCY, 32'hFFFF_0000, 32'h0, "LATENCY with no cell launched");
        check_counters("reset values");
        for (int vc = 0; vc < VC_COUNT; vc += 73) begin
            expect_register(15'(TABLE_DESCRIPTOR + 2 * vc), 32'h0, "descriptor after initialization");
            expect_register(15'(TABLE_DESCRIPTOR + 2 * vc + 1), 32'h0, "descriptor after initialization");
            expect_register(15'(TABLE_HEADER + vc), 32'h0, "header after initialization");
            expect_register(15'(TABLE_STATE + 2 * vc + 1), 32'h0, "VC state after initialization");

            // idle times may already be aged up to the few slots sent since
            spi_read(15'(TABLE_STATE + 2 * vc), value);
            if (value[18:0] > 19'd64 || value[31:19] > 13'd64 || value[3:0] != 4'h0)
                fail($sformatf("VC %0d state low word %08h after initialization, expected times of at most 4 slots",
                               vc, value));
        end
        spi_read(REG_SLOT, value);
        if (value[31] || value[15] || value[14:0] > 4 || value[30:16] > 4)
            fail($sformatf("SLOT %08h with both framers stopped, expected at most 4 per port", value));
        check_sweep_position(release_cycles);

        // read-write registers and unused bits
        spi_write(REG_CONTROL, 32'hFFFF_FFF0);
        expect_register(REG_CONTROL, 32'h0, "CONTROL unused bits");
        spi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_register(REG_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE all ones");
        spi_write(REG_IRQ_ENABLE, 32'h0000_005A);
        expect_register(REG_IRQ_ENABLE, 32'h0000_005A, "IRQ_ENABLE pattern");
        spi_write(REG_IRQ_ENABLE, 32'h0);
        spi_write(REG_INGRESS_BASE, 32'hFFFF_FFFF);
        expect_register(REG_INGRESS_BASE, 32'h0000_7FFF, "INGRESS_BASE all ones");
        spi_write(REG_INGRESS_BASE, 32'h0000_1234);
        expect_register(REG_INGRESS_BASE, 32'h0000_1234, "INGRESS_BASE pattern");

        // read-only registers and unused addresses
        spi_write(REG_ID, 32'h0);
        spi_write(REG_STATUS, 32'hFFFF_FFFF);
        spi_write(REG_BIST_FAIL, 32'hFFFF_FFFF);
        spi_write(REG_BIST_CYCLES, 32'hFFFF_FFFF);
        spi_write(REG_BIST_CONTROL, 32'hFFFF_FFFE);
        spi_read(15'(TABLE_STATE + 8), value);
        spi_write(15'(TABLE_STATE + 8), 32'hFFFF_FFFF);
        expect_register(REG_ID, CHIP_ID, "ID after a write");
        expect_register(REG_STATUS, 32'h1, "STATUS after a write");
        expect_register(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
        expect_register(REG_BIST_CYCLES, 32'h0, "BIST_CYCLES after a write");
        expect_register(15'(TABLE_STATE + 8), value, "VC state after a write");
        unused_addresses = '{15'h000B, 15'h000F, 15'h001A, 15'h0FFF, 15'h1400, 15'h2200,
                             15'h3400, 15'h4000, 15'h7FFF};
        foreach (unused_addresses[i]) begin
            spi_write(unused_addresses[i], 32'hA5A5_A5A5);
            expect_register(unused_addresses[i], 32'h0, "unused address");
        end
        expect_register(REG_INGRESS_BASE, 32'h0000_1234, "INGRESS_BASE after unused writes");
        expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unused writes");
        expect_register(TABLE_DESCRIPTOR, 32'h0, "descriptor 0 after unused writes");
        expect_register(TABLE_HEADER, 32'h0, "header 0 after unused writes");

        // writes cut at every bit count are ignored
        spi_write(REG_INGRESS_BASE, 32'h0000_2AAA);
        for (int edges = 0; edges < 48; edges++) begin
            spi_cut_write(REG_INGRESS_BASE, 32'h0000_5500 | edges, edges);
            if (edges % 8 == 7)
                expect_register(REG_INGRESS_BASE, 32'h0000_2AAA, $sformatf("write cut after %0d edges", edges));
        end
        spi_cut_write(15'(TABLE_HEADER + 3), 32'h0123_4567, 47);
        expect_register(15'(TABLE_HEADER + 3), 32'h0, "header write cut at 47 edges");
        spi_cut_write(REG_INGRESS_BASE, 32'h0000_0155, 48);
        expect_register(REG_INGRESS_BASE, 32'h0000_0155, "write of exactly 48 edges");
        write_base(15'h0000);

        // reads cut at every bit count are harmless
        for (int edges = 1; edges < 56; edges++)
            spi_cut_read(edges % 3 == 0 ? REG_ID : 15'(TABLE_DESCRIPTOR + 2 * 9), edges);
        expect_register(REG_ID, CHIP_ID, "ID after cut reads");
        expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after cut reads");

        // A read of 128 edges returns its data once and then keeps MISO low.
        // From edge 64 MOSI carries a whole write to INGRESS_BASE, which the
        // chip must ignore.
        spi_extra_bits = {8'h00, 1'b0, REG_INGRESS_BASE, 32'h0000_5A5A, 16'h0000};
        spi_cut_read(REG_ID, 128);
        spi_extra_bits = '0;
        if (host_data !== CHIP_ID)
            fail($sformatf("read of 128 edges returns %08h, expected the ID %08h", host_data, CHIP_ID));
        expect_register(REG_INGRESS_BASE, 32'h0, "INGRESS_BASE after a long read carrying a write");
        expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a long read");

        // W1C, irq_n and counter clears, with a drop and an ingress error
        configure_vc(3, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 8), 0);
        enable_traffic();
        begin
            sar_cell_t item;
            item = model.new_cell(3);
            item.vpi = 8'h77;
            sar_queue.push_back(item);
            item = model.new_cell(3);
            item.abort_after = 9;
            sar_queue.push_back(item);
            item = model.new_cell(3);
            item.vpi = 8'h78;
            sar_queue.push_back(item);
        end
        wait_sar_idle(20000.0);
        #(3000.0);
        check_irq("after a drop and an ingress error");
        check_counters("after a drop and an ingress error");
        expect_irq_pin(1'b1, "no interrupt enabled");
        spi_write(REG_IRQ_ENABLE, 32'h0000_0002);
        expect_irq_pin(1'b0, "DROP_UNKNOWN enabled");
        clear_irq(8'h08);
        check_irq("INGRESS_ERROR cleared");
        expect_irq_pin(1'b0, "DROP_UNKNOWN still set");
        clear_irq(8'hF5);
        check_irq("clear of bits that are not set");
        clear_irq(8'h02);
        check_irq("DROP_UNKNOWN cleared");
        expect_irq_pin(1'b1, "all cleared");
        spi_write(REG_IRQ_ENABLE, 32'h0);
        spi_write(REG_DROP_UNKNOWN, 32'h0000_1234);
        model.clear_counter(CNT_DROP_UNKNOWN);
        spi_write(REG_INGRESS_ERRORS, 32'hFFFF_FFFF);
        model.clear_counter(CNT_INGRESS_ERRORS);
        stop_framers();
        check_counters("after counter clears");
        spi_read(REG_LATENCY, value);
        spi_write(REG_LATENCY, 32'h0000_0001);
        expect_register(REG_LATENCY, 32'h0, "LATENCY after a write");

        // table access with the engine held in reset
        write_header(11, 32'h0ABC_DEF1);
        write_control(4'b1000);
        egress_flush_uncertainty(4);
        first = model.make_descriptor(CLASS_CBR, 1, 160, 3, 0, 0, 20);
        second = model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 33);
        #(2000.0);
        clear_irq(8'hFF);
        expect_register(15'(TABLE_DESCRIPTOR + 2 * 11), BUSY_PATTERN, "descriptor read in ENGINE_RESET");
        model.raise_irq(IRQ_MEMORY_BUSY);
        check_irq("read in ENGINE_RESET");
        clear_irq(8'hFF);
        expect_masked(REG_STATUS, 32'h0000_0021, 32'h0, "STATUS in ENGINE_RESET");
        spi_write(15'(TABLE_DESCRIPTOR + 2 * 11), first[31:0]);
        spi_write(15'(TABLE_DESCRIPTOR + 2 * 11 + 1), first[63:32]);
        model.raise_irq_maybe(IRQ_MEMORY_BUSY);
        expect_masked(REG_STATUS, 32'h0000_0020, 32'h0000_0020, "WRITE_HELD");
        spi_write(15'(TABLE_HEADER + 11), 32'h0123_4567);
        model.raise_irq(IRQ_MEMORY_BUSY);
        check_irq("second table write while one is held");
        write_control(4'b0000);
        expect_register(15'(TABLE_HEADER + 11), BUSY_PATTERN, "header read during initialization");
        model.raise_irq(IRQ_MEMORY_BUSY);
        model.set_descriptor(11, first);
        wait_ready(20000.0, "after ENGINE_RESET");
        check_descriptor(11, "held descriptor write");
        expect_register(15'(TABLE_HEADER + 11), 32'h0ABC_DEF1, "dropped header write");
        expect_masked(REG_STATUS, 32'h0000_0020, 32'h0, "WRITE_HELD after initialization");

        // the low word is held for the next high-word write
        spi_write(15'(TABLE_DESCRIPTOR + 2 * 12), second[31:0]);
        spi_write(15'(TABLE_DESCRIPTOR + 2 * 12 + 1), second[63:32]);
        model.set_descriptor(12, second);
        second.allocation = 8'd44;
        spi_write(15'(TABLE_DESCRIPTOR + 2 * 12 + 1), second[63:32]);
        model.set_descriptor(12, second);
        check_descriptor(12, "high word written with the held low word");

        // writes during rst_n are ignored, and the first write after it works
        monitor_armed = 1'b0;
        rst_n = 1'b0;
        spi_write(REG_IRQ_ENABLE, 32'h0000_00FF);
        #(200.0);
        rst_n = 1'b1;
        #(1.1);
        monitor_armed = 1'b1;
        model.power_reset();
        for (int p = 0; p < 2; p++)
            framer_set(p, FRAMER_STOPPED);
        spi_write(REG_INGRESS_BASE, 32'h0000_0321);
        expect_register(REG_INGRESS_BASE, 32'h0000_0321, "first write after rst_n");
        expect_register(REG_IRQ_ENABLE, 32'h0, "write while rst_n was low");
        wait_ready(20000.0, "after the second rst_n");
        expect_register(15'(TABLE_DESCRIPTOR + 2 * 11 + 1), 32'h0, "descriptor after rst_n");
        clear_irq(8'hFF);
    endtask

    // drops: unknown VCs, allocation, ingress errors and a full buffer
    task automatic test_drops();
        sar_cell_t item;
        watchdog_ns = 1500000.0;
        apply_reset(211.0);
        wait_ready(20000.0, "after rst_n");
        settle_stopped();
        write_base({7'h03, 8'h41});
        configure_vc(5, model.make_descriptor(CLASS_CBR, 0, 64, 0, 0, 0, 3), 0);
        configure_vc(100, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 255), 0);
        configure_vc(101, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 255), 0);
        configure_vc(102, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 255), 0);
        configure_vc(300, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 0), 0);
        write_header(9, model.header_for(9));
        model.vcs[101].pti_mix = 1'b1;
        model.derive_slack();
        enable_traffic();

        // unknown VPI, aliased VCI, switched-off VC
        item = model.new_cell(5);
        item.vpi = 8'h40;
        sar_queue.push_back(item);
        item = model.new_cell(5);
        item.vci_high = 7'h04;
        sar_queue.push_back(item);
        queue_cells(9, 1);

        // allocation
        queue_cells(5, 5);
        queue_cells(300, 1);

        // ingress errors and stray words
        item = model.no_cell();
        item.stray_words = 5;
        sar_queue.push_back(item);
        item = model.new_cell(100);
        item.abort_after = 14;
        sar_queue.push_back(item);
        queue_cells(100, 1);
        wait_sar_idle(20000.0);
        #(3000.0);
        check_counters("after the first drops");
        check_irq("after the first drops");
        expect_masked(15'(TABLE_STATE + 2 * 5 + 1), 32'hFF00_0000, 32'h0300_0000, "VC 5 count");

        // a cell started while in_clav is low
        write_control(4'b0000);
        #(1000.0);
        clav_must_be_low = 1'b1;
        forced_cell(101, 1'b1);

        // eight SOC words in a row, each a refused cell. More than three
        // discards then wait at once, so only three are sure to count.
        item = model.no_cell();
        item.stray_words = 8;
        item.stray_soc = 1'b1;
        sar_queue.push_back(item);
        wait_sar_idle(20000.0);
        #(500.0);
        model.count(CNT_INGRESS_ERRORS, 3);
        model.count_maybe(CNT_INGRESS_ERRORS, 5);
        model.raise_irq(IRQ_INGRESS_ERROR);
        clav_must_be_low = 1'b0;

        // in_clav falls under an open cell, and a new SOC cuts it: the cut
        // cell and the refused one are both discarded
        enable_traffic();
        sar_hold = 1'b1;
        item = model.new_cell(100);
        item.abort_after = 9;
        sar_queue.push_back(item);
        begin
            real limit;
            limit = $realtime + 20000.0;
            while (!sar_at_hold && $realtime < limit)
                #(50.0);
            if (!sar_at_hold)
                fail("stimulus error: the SAR did not reach word 9 of the held cell");
        end
        write_control(4'b0000);
        #(1000.0);
        clav_must_be_low = 1'b1;
        item = model.new_cell(100);
        item.ignore_clav = 1'b1;
        sar_queue.push_back(item);
        clav_seen_low_start = 1'b0;
        sar_hold = 1'b0;
        wait_sar_idle(20000.0);
        if (!clav_seen_low_start)
            fail("stimulus error: the cutting cell did not meet a low in_clav");
        clav_must_be_low = 1'b0;
        enable_traffic();

        // fill every buffer, then three more cells
        for (int i = 0; i < 254; i++) begin
            queue_cells(100, 1);
            queue_cells(101, 1);
        end
        while (model.total_held() + sar_queue.size() < BUFFER_COUNT)
            queue_cells(102, 1);
        queue_cells(101, 1);
        queue_cells(102, 2);
        wait_sar_idle(400000.0);
        #(3000.0);
        if (model.total_held() != BUFFER_COUNT)
            fail($sformatf("stimulus error: %0d cells held, expected all %0d buffers", model.total_held(), BUFFER_COUNT));
        check_counters("with every buffer taken");
        check_irq("with every buffer taken");

        // everything leaves in order, and the buffers come back
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        wait_drained(700000.0);
        queue_cells(5, 3);
        queue_cells(102, 4);
        wait_sar_idle(20000.0);
        wait_drained(40000.0);
        stop_framers();
        check_counters("drops end");
        clear_irq(8'hFF);
        check_irq("drops end");
    endtask

    // vbr: descriptor checks, the largest burst tolerance, half-turn lists, PTI and CLP
    task automatic test_vbr();
        descriptor_t value;
        watchdog_ns = 2000000.0;
        apply_reset(205.0);
        wait_ready(20000.0, "after rst_n");
        settle_stopped();

        // each refusal, and the accepted value beside it
        value = model.make_descriptor(CLASS_CBR, 0, 15, 0, 0, 0, 4);
        write_descriptor(20, value, 1'b1);
        check_descriptor(20, "peak increment below one slot");
        value = model.make_descriptor(CLASS_CBR, 0, 16, 0, 0, 0, 4);
        write_descriptor(20, value, 1'b0);
        value = model.make_descriptor(CLASS_CBR, 0, 450624, 508, 0, 0, 4);
        write_descriptor(20, value, 1'b0);
        check_descriptor(20, "peak increment plus CDVT at the limit");
        value.cdvt = 9'd509;
        write_descriptor(20, value, 1'b1);
        check_descriptor(20, "peak increment plus CDVT over the limit");
        value = model.make_descriptor(CLASS_VBR, 0, 64, 0, 48, 10, 4);
        write_descriptor(20, value, 1'b1);
        check_descriptor(20, "sustained increment below peak");
        value = model.make_descriptor(CLASS_VBR, 0, 64, 0, 1024, 28608, 4);
        write_descriptor(20, value, 1'b0);
        check_descriptor(20, "burst tolerance at the limit");
        value.burst_tolerance = 12'h7C0;
        write_descriptor(20, value, 1'b1);
        check_descriptor(20, "burst tolerance over the limit");
        value = model.make_descriptor(CLASS_VBR, 0, 64, 0, 64, 0, 4);
        value.peak_increment = 16'hF000;
        write_descriptor(20, value, 1'b1);
        check_descriptor(20, "peak increment far over the limit");
        value = model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 4);
        value.peak_increment = 16'h0003;
        value.sustained_increment = 16'h0001;
        write_descriptor(20, value, 1'b0);
        check_descriptor(20, "UBR with any increments");
        value = model.make_descriptor(CLASS_OFF, 0, 0, 511, 0, 0, 0);
        value.burst_tolerance = 12'hFFF;
        write_descriptor(21, value, 1'b0);
        check_descriptor(21, "switched-off VC with any fields");
        check_counters("descriptor checks");
        check_irq("descriptor checks");
        clear_irq(8'hFF);

        // class and port are locked while the VC holds cells
        write_header(22, model.header_for(22));
        write_descriptor(22, model.make_descriptor(CLASS_CBR, 1, 160, 0, 0, 0, 8), 1'b0);
        enable_traffic();
        queue_cells(22, 2);
        wait_sar_idle(20000.0);
        #(3000.0);
        write_descriptor(22, model.make_descriptor(CLASS_CBR, 0, 160, 0, 0, 0, 8), 1'b1);
        write_descriptor(22, model.make_descriptor(CLASS_UBR, 1, 160, 0, 0, 0, 8), 1'b1);
        write_descriptor(22, model.make_descriptor(CLASS_CBR, 1, 192, 1, 0, 0, 8), 1'b0);
        check_descriptor(22, "increment change while the VC holds cells");
        check_counters("locked class and port");
        check_irq("locked class and port");
        clear_irq(8'hFF);

        // port 0: VBR at line rate with the largest burst tolerance
        configure_vc(60, model.make_descriptor(CLASS_VBR, 0, 16, 0, 1024, 28608, 255), 200);
        configure_vc(62, model.make_descriptor(CLASS_UBR, 0, 0, 0, 0, 0, 40), 10);

        // port 1: two VCs slower than the wheel beside UBR
        configure_vc(70, model.make_descriptor(CLASS_CBR, 1, 4320, 0, 0, 0, 10), 4);
        configure_vc(71, model.make_descriptor(CLASS_CBR, 1, 8480, 5, 0, 0, 10), 4);
        configure_vc(72, model.make_descriptor(CLASS_UBR, 1, 0, 0, 0, 0, 40), 12);
        auto_limit[60] = 459;
        auto_limit[70] = 3;
        auto_limit[71] = 2;
        model.vcs[60].pti_mix = 1'b1;
        model.vcs[72].pti_mix = 1'b1;
        model.derive_slack();

        sar_auto = 1'b1;
        fill_until(225, 200000.0);
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        run_until_slots(720, 600, 1200000.0);
        sar_auto = 1'b0;
        wait_sar_idle(20000.0);
        wait_drained(600000.0);
        stop_framers();
        note($sformatf("vbr: VC 60 sent %0d cells, worst lateness %0d; VC 70 %0d, VC 71 %0d departures",
                       model.vcs[60].departures, model.vcs[60].worst_lateness,
                       model.vcs[70].departures, model.vcs[71].departures));
        if (model.vcs[60].departures != 459)
            fail($sformatf("VC 60 sent %0d cells, expected 459 (455 at line rate, 4 at its sustained rate)",
                           model.vcs[60].departures));
        if (model.vcs[70].departures < 3 || model.vcs[71].departures < 2)
            fail("the VCs slower than the wheel departed too rarely, expected 3 and 2 departures");

        check_counters("vbr end");
        check_irq("vbr end");
    endtask

    // review: directed cases on the sweep, the calendar, SPI release and
    // descriptor writes, each from rst_n. +case=N runs one of them alone.
    int review_case = 0;
    longint restart_cycles = 0;
    int feed_vc = -1;
    int feed_port = 0;
    int feed_every = 1;
    int feed_left = 0;

    // one cell of feed_vc every feed_every slots of feed_port
    initial begin : paced_feed
        int next;
        forever begin
            wait (feed_left > 0);
            next = model.position[feed_port];
            while (feed_left > 0) begin
                if (model.position[feed_port] >= next) begin
                    if (model.vcs[feed_vc].held() >= int'(model.vcs[feed_vc].descriptor.allocation))
                        fail($sformatf("VC %0d holds its allocation of %0d cells at slot %0d of port %0d, expected it to keep up with a feed at its contract rate",
                                       feed_vc, model.vcs[feed_vc].held(), model.position[feed_port], feed_port));
                    queue_cells(feed_vc, 1);
                    feed_left--;
                    next += feed_every;
                end
                #(100.0);
            end
        end
    end

    task automatic review_restart(input string what);
        monitor_armed = 1'b0;
        sar_auto = 1'b0;
        feed_left = 0;
        watch_vc = -1;
        watch_deadline = 1'b0;
        wait_sar_idle(20000.0);
        rst_n = 1'b0;
        #(300.0);
        sar_queue.delete();
        model.power_reset();
        auto_list.delete();
        for (int vc = 0; vc < VC_COUNT; vc++) begin
            auto_target[vc] = 0;
            auto_limit[vc] = -1;
        end
        framer_set(0, FRAMER_STOPPED);
        framer_set(1, FRAMER_STOPPED);
        paced_checks = 1'b0;
        rst_n = 1'b1;
        restart_cycles = core_cycles;
        #(7.3);
        monitor_armed = 1'b1;
        wait_ready(20000.0, what);
        settle_stopped();
    endtask

    function automatic longint largest_gap(int first, int last);
        longint gap;
        gap = 0;
        for (int i = first + 1; i <= last && i < watch_slots.size(); i++)
            if (watch_slots[i] - watch_slots[i - 1] > gap)
                gap = watch_slots[i] - watch_slots[i - 1];
        return gap;
    endfunction

    // peak ageing: a VBR VC whose sustained interval exceeds the 4,096-slot window
    // by more than its peak interval. Its peak time falls behind the window
    // while it waits on the calendar with cells queued.
    task automatic review_peak_ageing();
        int vc;
        real limit;
        vc = 300;
        review_restart("review peak ageing");
        configure_vc(vc, model.make_descriptor(CLASS_VBR, 0, 16 * 100, 0, 16 * 4400, 0, 8), 0);
        model.derive_slack();
        enable_traffic();
        queue_cells(vc, 3);
        wait_sar_idle(20000.0);
        #(3000.0);
        watch(vc, 1'b1);
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        limit = $realtime + 3600000.0;
        while (watch_slots.size() < 3 && $realtime < limit && !failed)
            #(2000.0);
        if (watch_slots.size() < 3)
            fail($sformatf("review peak ageing: VC %0d left %0d times by slot %0d, expected 3 departures 4,400 slots apart",
                           vc, watch_slots.size(), model.position[0]));
        else if (watch_slots[1] - watch_slots[0] != 4400 || watch_slots[2] - watch_slots[1] != 4400)
            fail($sformatf("review peak ageing: VC %0d left at slots %0d, %0d and %0d, expected 4,400 slots apart",
                           vc, watch_slots[0], watch_slots[1], watch_slots[2]));
        note($sformatf("review peak ageing: VC %0d left at slots %0d, %0d and %0d",
                       vc, watch_slots[0], watch_slots[1], watch_slots[2]));
        stop_framers();
        check_counters("review peak ageing");
        check_irq("review peak ageing");
    endtask

    // blocked slots: three slow VCs on each of 166 wheel slots in a row, and a
    // CBR VC due every 4 slots on those slots. Group g of the slow VCs leaves
    // 166 g slots after group 0 and has an interval 90 g slots longer, so all
    // three groups come back on the same 166 wheel slots, one turn apart, long
    // after the CBR VC has finished.
    //
    // A due list holds only VCs due in its slot, so the CBR VC is due alone
    // and, with cells standing in its queue, leaves exactly at its T: 64 cells
    // in every turn, 4 slots apart once its CDVT is used up. Each slow VC is
    // then due alone in its slot and leaves exactly at its T too.
    localparam int SLOW_RETURN = 3000;

    task automatic review_blocked_slots();
        int fast;
        int vc;
        descriptor_t value;
        longint start;
        longint window_start;
        longint expected;
        int counts[4];
        int index;
        int first_index;
        int last_index;
        longint gap;
        int fewest;
        int most;
        fast = 2;
        review_restart("review blocked slots");
        configure_vc(fast, model.make_descriptor(CLASS_CBR, 0, 64, 2, 0, 0, 8), 0);

        // the low word is written once per group and held for each high word
        for (int group = 0; group < 3; group++) begin
            value = model.make_descriptor(CLASS_CBR, 0, 16 * (SLOW_RETURN + 90 * group), 0, 0, 0, 2);
            spi_write(15'(TABLE_DESCRIPTOR + 2 * (10 + 166 * group)), value[31:0]);
            for (int j = 0; j < 166; j++) begin
                vc = 10 + 166 * group + j;
                write_header(vc, model.header_for(vc));
                spi_write(15'(TABLE_DESCRIPTOR + 2 * vc + 1), value[63:32]);
                model.set_descriptor(vc, value);
            end
            check_descriptor(10 + 166 * group + 165, "descriptor written with the held low word");
        end
        model.derive_slack();

        // one cell each on the frozen slot, leaving one per slot in this order
        enable_traffic();
        for (vc = 10; vc < 508; vc++)
            queue_cells(vc, 1);
        wait_sar_idle(400000.0);
        #(3000.0);
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        wait_drained(400000.0);
        start = model.vcs[10].last_slot;
        for (vc = 10; vc < 508; vc++)
            if (model.vcs[vc].last_slot != start + vc - 10)
                fail($sformatf("review blocked slots: VC %0d left at slot %0d, expected slot %0d (one per slot in arrival order)",
                               vc, model.vcs[vc].last_slot, start + vc - 10));

        // second cells put the slow VCs on the calendar some 12 turns ahead
        for (vc = 10; vc < 508; vc++)
            queue_cells(vc, 1);
        wait_sar_idle(400000.0);
        #(3000.0);

        // the CBR VC with a standing queue, fed at its contract rate
        watch(fast, 1'b0);
        queue_cells(fast, 4);
        feed_vc = fast;
        feed_port = 0;
        feed_every = 4;
        feed_left = 300;
        while (feed_left > 0 && !failed)
            #(2000.0);
        while (model.vcs[fast].held() > 0 && !failed)
            #(500.0);

        // four wheel turns, from 64 slots after the first departure
        window_start = watch_slots[0] + 64;
        for (int w = 0; w < 4; w++)
            counts[w] = 0;
        first_index = -1;
        last_index = -1;
        foreach (watch_slots[i]) begin
            index = int'((watch_slots[i] - window_start) / SLOTS_PER_WHEEL);
            if (watch_slots[i] >= window_start && index < 4) begin
                counts[index]++;
                if (first_index < 0)
                    first_index = i;
                last_index = i;
            end
        end
        gap = largest_gap(first_index, last_index);
        fewest = counts[0];
        most = counts[0];
        for (int w = 1; w < 4; w++) begin
            if (counts[w] < fewest)
                fewest = counts[w];
            if (counts[w] > most)
                most = counts[w];
        end
        note($sformatf("review blocked slots: VC %0d sent %0d, %0d, %0d and %0d cells in four turns from slot %0d, largest gap %0d slots, %0d cells in all, worst lateness %0d",
                       fast, counts[0], counts[1], counts[2], counts[3], window_start, gap,
                       watch_slots.size(), model.vcs[fast].worst_lateness));
        if (fewest != 64 || most != 64 || gap > 4 || model.vcs[fast].worst_lateness != 0)
            fail($sformatf("review blocked slots: VC %0d sent %0d to %0d cells per turn with gaps up to %0d slots and left up to %0d slots after its T, expected 64 per turn, gaps of at most 4 and no lateness",
                           fast, fewest, most, gap, model.vcs[fast].worst_lateness));

        // the slow VCs come back one per slot, each at its own T
        wait_drained(4000000.0);
        for (vc = 10; vc < 508 && !failed; vc++) begin
            expected = start + vc - 10 + SLOW_RETURN + 90 * ((vc - 10) / 166);
            if (model.vcs[vc].departure_slots.size() != 2 || model.vcs[vc].last_slot != expected)
                fail($sformatf("review blocked slots: slow VC %0d left %0d times, last at slot %0d, expected its second cell at slot %0d",
                               vc, model.vcs[vc].departure_slots.size(), model.vcs[vc].last_slot, expected));
        end
        note($sformatf("review blocked slots: the slow VCs left again from slot %0d to slot %0d",
                       model.vcs[10].last_slot, model.vcs[507].last_slot));
        stop_framers();
        check_counters("review blocked slots");
        check_irq("review blocked slots");
    endtask

    // SPI release: each write with spi_cs_n raised 20 ns, then 1 ns, after the last
    // falling SCLK edge. A refused descriptor write counts once per execution.
    task automatic review_spi_release();
        descriptor_t accepted;
        descriptor_t refused;
        real releases[2];
        logic [14:0] base;
        logic [31:0] enable;
        int vc;
        releases = '{20.0, 1.0};
        review_restart("review SPI release");
        for (int i = 0; i < 2; i++) begin
            vc = 33 + i;
            base = i == 0 ? 15'h2B5C : 15'h54A3;
            enable = i == 0 ? 32'h0000_005A : 32'h0000_00A5;
            accepted = model.make_descriptor(CLASS_CBR, 1, 16 * (40 + i), 3 + i, 0, 0, 21 + i);
            refused = model.make_descriptor(CLASS_CBR, 0, 15, 0, 0, 0, 9);
            spi_release_ns = releases[i];
            spi_write(REG_INGRESS_BASE, {17'h0, base});
            spi_write(REG_IRQ_ENABLE, enable);
            spi_write(15'(TABLE_DESCRIPTOR + 2 * vc), accepted[31:0]);
            spi_write(15'(TABLE_DESCRIPTOR + 2 * vc + 1), accepted[63:32]);
            spi_write(15'(TABLE_DESCRIPTOR + 2 * vc), refused[31:0]);
            spi_write(15'(TABLE_DESCRIPTOR + 2 * vc + 1), refused[63:32]);
            spi_release_ns = SPI_HALF_PERIOD;
            model.ingress_base = base;
            model.set_descriptor(vc, accepted);
            model.count(CNT_REFUSED_WRITES);
            model.raise_irq(IRQ_WRITE_REFUSED);
            expect_register(REG_INGRESS_BASE, {17'h0, base}, $sformatf("INGRESS_BASE, cs_n %0.0f ns after SCLK", releases[i]));
            expect_register(REG_IRQ_ENABLE, enable, $sformatf("IRQ_ENABLE, cs_n %0.0f ns after SCLK", releases[i]));
            check_descriptor(vc, $sformatf("descriptor, cs_n %0.0f ns after SCLK", releases[i]));
            expect_register(REG_ID, CHIP_ID, $sformatf("ID, cs_n %0.0f ns after SCLK", releases[i]));
            expect_register(REG_CONTROL, 32'h0, $sformatf("CONTROL, cs_n %0.0f ns after SCLK", releases[i]));
            check_counters($sformatf("one refused write each, cs_n %0.0f ns after SCLK", releases[i]));
            check_irq($sformatf("cs_n %0.0f ns after SCLK", releases[i]));
        end
        spi_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    // port move: port 1 lags port 0, and a VC that was never used moves to port 1
    task automatic review_port_move();
        int vc;
        logic [31:0] slots;
        logic [31:0] low;
        real sent_ns;
        longint arrival_position;
        longint delay;
        real limit;
        vc = 200;
        review_restart("review port move");
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        run_until_slots(1000, 0, 1000000.0);
        spi_read(REG_SLOT, slots);
        spi_read(15'(TABLE_STATE + 2 * vc), low);
        note($sformatf("review port move: slots %0d and %0d, VC %0d peak time at slot %0d",
                       slots[14:0], slots[30:16], vc, low[18:4]));
        configure_vc(vc, model.make_descriptor(CLASS_CBR, 1, 958, 4, 0, 0, 32), 0);
        model.derive_slack();
        enable_traffic();
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        #(3000.0);
        watch(vc, 1'b0);
        feed_vc = vc;
        feed_port = 1;
        feed_every = 60;
        feed_left = 12;
        while (model.vcs[vc].queue.size() == 0 && !failed)
            #(100.0);
        sent_ns = model.vcs[vc].queue[0].sent_ns;
        arrival_position = longint'(model.cells_started_by(1, sent_ns));
        limit = $realtime + 1500000.0;
        while (watch_slots.size() == 0 && $realtime < limit && !failed)
            #(1000.0);
        if (watch_slots.size() == 0) begin
            fail($sformatf("review port move: the first cell of VC %0d did not leave within 1.5 ms, expected it at once",
                           vc));
        end else begin
            delay = watch_slots[0] - arrival_position;
            note($sformatf("review port move: the first cell left at slot %0d of port 1, %0d slots after it arrived",
                           watch_slots[0], delay));
            if (delay > 12)
                fail($sformatf("review port move: the first cell of VC %0d left %0d slots after it arrived, expected at most 12",
                               vc, delay));
        end
        while (feed_left > 0 && !failed)
            #(2000.0);
        wait_sar_idle(20000.0);
        wait_drained(200000.0);
        stop_framers();
        note($sformatf("review port move: VC %0d sent %0d cells", vc, watch_slots.size()));
        check_counters("review port move");
        check_irq("review port move");
    endtask

    // switch-off: a CBR VC with cells queued, then once it is empty
    task automatic review_switch_off();
        int vc;
        descriptor_t active;
        descriptor_t off;
        logic [31:0] value;
        real limit;
        vc = 400;
        active = model.make_descriptor(CLASS_CBR, 0, 1024, 0, 0, 0, 16);
        off = active;
        off.service = CLASS_OFF;
        review_restart("review switch-off");
        configure_vc(vc, active, 0);
        model.derive_slack();
        enable_traffic();
        queue_cells(vc, 10);
        wait_sar_idle(20000.0);
        #(3000.0);
        expect_masked(15'(TABLE_STATE + 2 * vc + 1), 32'hFF00_0000, 32'h0A00_0000, "count before the switch-off");
        write_descriptor(vc, off, 1'b1);
        check_descriptor(vc, "switch-off with 10 cells queued");
        check_irq("switch-off with 10 cells queued");
        check_counters("switch-off with 10 cells queued");
        clear_irq(8'hFF);

        // the host waits until the VC state counts no cell
        watch(vc, 1'b1);
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        limit = $realtime + 400000.0;
        value = 32'hFFFF_FFFF;
        while (value[31:24] != 8'h00 && $realtime < limit) begin
            #(5000.0);
            spi_read(15'(TABLE_STATE + 2 * vc + 1), value);
        end
        if (value[31:24] != 8'h00)
            fail($sformatf("review switch-off: VC %0d still counts %0d cells, expected it to drain", vc, value[31:24]));
        wait_drained(20000.0);
        if (watch_slots.size() != 10 || largest_gap(0, 9) != 64 || watch_slots[9] - watch_slots[0] != 9 * 64)
            fail($sformatf("review switch-off: %0d departures with gaps up to %0d slots, expected 10 cells 64 slots apart",
                           watch_slots.size(), largest_gap(0, watch_slots.size() - 1)));
        note($sformatf("review switch-off: 10 queued cells left from slot %0d to slot %0d",
                       watch_slots[0], watch_slots[watch_slots.size() - 1]));
        write_descriptor(vc, off, 1'b0);
        check_descriptor(vc, "switch-off of an empty VC");

        // cells of the switched-off VC are dropped
        queue_cells(vc, 3);
        wait_sar_idle(20000.0);
        #(3000.0);
        stop_framers();
        check_counters("cells of a switched-off VC");
        check_irq("cells of a switched-off VC");

        // switched on again
        write_descriptor(vc, active, 1'b0);
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        queue_cells(vc, 5);
        wait_sar_idle(20000.0);
        wait_drained(200000.0);
        stop_framers();
        if (watch_slots.size() != 15)
            fail($sformatf("review switch-off: VC %0d sent %0d cells, expected 15", vc, watch_slots.size()));
        check_counters("switched on again");
        check_irq("switched on again");
    endtask

    // +case: 1 peak ageing, 2 blocked slots, 3 SPI release, 4 port move, 5 switch-off.
    // Without +case all five run in turn.
    task automatic test_review();
        watchdog_ns = 12000000.0;
        void'($value$plusargs("case=%d", review_case));
        if (review_case == 0 || review_case == 3)
            review_spi_release();
        if (review_case == 0 || review_case == 5)
            review_switch_off();
        if (review_case == 0 || review_case == 4)
            review_port_move();
        if (review_case == 0 || review_case == 1)
            review_peak_ageing();
        if (review_case == 0 || review_case == 2)
            review_blocked_slots();
    endtask

    // calendar: directed cases on the due lists and the half-turn lists, each
    // from rst_n, on port 0 with port 1 idle

    // Frames without a cell before position k. With its framer open and the
    // other port idle, a port sends one cell per frame unless it is held back
    // for the spreading.
    function automatic int held_frames(int port, int k);
        real gap;
        if (model.soc_at(port, k - 1) < 0.0 || model.soc_at(port, k) < 0.0)
            return 0;
        gap = model.soc_at(port, k) - model.soc_at(port, k - 1);
        return int'($floor(gap / (40.0 * core_period) + 0.5)) - 1;
    endfunction

    // Port 0 may be held only before slot hold_slot, for hold_fewest to
    // hold_most frames.
    task automatic check_holds(input string what, input int first, input int last, input int hold_slot,
                               input int hold_fewest, input int hold_most);
        int held;
        int total;
        total = 0;
        for (int k = first + 1; k <= last && !failed; k++) begin
            held = held_frames(0, k);
            if (held <= 0)
                continue;
            if (k == hold_slot)
                total += held;
            else
                fail($sformatf("%s: port 0 was held back %0d frames before slot %0d, expected one cell per frame there",
                               what, held, k));
        end
        if (total < hold_fewest || total > hold_most)
            fail($sformatf("%s: port 0 was held back %0d frames before slot %0d, expected %0d to %0d",
                           what, total, hold_slot, hold_fewest, hold_most));
        if (hold_slot >= 0)
            note($sformatf("%s: port 0 held back %0d frames before slot %0d", what, total, hold_slot));
    endtask

    // crowded half-turn: all 512 VCs on port 0, each slower than the wheel.
    // The first cells leave one per slot from the frozen slot. Each second
    // cell arrives for an empty VC whose CDVT puts its T on one of two slots:
    // VCs 0 to 99 on slot late_target - 50 and VCs 100 to 511 on late_target,
    // the first slot of a half-turn. Both sets wait on half-turn lists, which
    // are pushed at the head, so each set leaves in the reverse of its arrival
    // order. VCs 99 to 50 leave one per slot up to late_target, and the rest
    // of that set is then appended to the due list of late_target while the
    // later set is still being spread onto it. The 412 later VCs need 138
    // frames of spreading and get at most 129 before late_target, so the port
    // is held back there. Where the two sets meet on that list their order
    // is free, and all 512 leave in a run of consecutive slots.
    localparam int CROWD_EARLY = 100;

    task automatic calendar_crowded();
        descriptor_t value;
        logic [31:0] slots;
        longint start;
        longint late_target;
        longint target[VC_COUNT];
        longint expected[VC_COUNT];
        int slot_taken[longint];
        int group_first;
        int wrong;
        int first_wrong;
        int fewest;
        real limit;
        review_restart("calendar crowded");
        spi_read(REG_SLOT, slots);
        start = longint'(slots[14:0]);
        late_target = 128 * ((start + VC_COUNT + 8) / 128 + 2);

        // one low word per set, and a CDVT for each VC from its arrival order
        group_first = 0;
        value = '0;
        for (int vc = 0; vc < VC_COUNT; vc++) begin
            if (vc == 0) begin
                value = model.make_descriptor(CLASS_CBR, 0, 16 * (late_target - 50 - start), 0, 0, 0, 2);
                spi_write(15'(TABLE_DESCRIPTOR + 2 * vc), value[31:0]);
                group_first = vc;
            end
            if (vc == CROWD_EARLY) begin
                value = model.make_descriptor(CLASS_CBR, 0, 16 * (late_target - start - CROWD_EARLY), 0, 0, 0, 2);
                spi_write(15'(TABLE_DESCRIPTOR + 2 * vc), value[31:0]);
                group_first = vc;
            end
            value.cdvt = 9'(vc - group_first);
            write_header(vc, model.header_for(vc));
            spi_write(15'(TABLE_DESCRIPTOR + 2 * vc + 1), value[63:32]);
            model.set_descriptor(vc, value);
        end
        check_descriptor(VC_COUNT - 1, "descriptor written with the held low word");
        for (int vc = 0; vc < VC_COUNT; vc++)
            if (model.vcs[vc].peak_increment() <= UNITS_PER_SLOT * SLOTS_PER_WHEEL)
                fail($sformatf("stimulus error: VC %0d is not slower than the wheel", vc));
        model.derive_slack();

        // first cells on the frozen slot
        enable_traffic();
        for (int vc = 0; vc < VC_COUNT; vc++)
            queue_cells(vc, 1);
        wait_sar_idle(400000.0);
        #(3000.0);

        // each second cell follows its VC's first departure
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        limit = $realtime + 400000.0;
        for (int vc = 0; vc < VC_COUNT && !failed; vc++) begin
            while (model.vcs[vc].departure_slots.size() == 0 && $realtime < limit)
                #(50.0);
            if (model.vcs[vc].departure_slots.size() == 0) begin
                fail($sformatf("calendar crowded: VC %0d did not leave by slot %0d, expected slot %0d",
                               vc, model.position[0], start + vc));
                break;
            end
            target[vc] = model.vcs[vc].eligible_slot();
            if (target[vc] / 128 <= (model.position[0] + 8) / 128 + 1)
                fail($sformatf("stimulus error: VC %0d is due at slot %0d, expected it beyond the half-turn after slot %0d",
                               vc, target[vc], model.position[0] + 8));
            queue_cells(vc, 1);
        end
        for (int vc = 0; vc < VC_COUNT && !failed; vc++)
            if (model.vcs[vc].departure_slots[0] != start + vc)
                fail($sformatf("calendar crowded: VC %0d left first at slot %0d, expected slot %0d (one per slot in arrival order)",
                               vc, model.vcs[vc].departure_slots[0], start + vc));

        // each set in the reverse of its arrival order, all in one run of slots
        wait_drained(1500000.0);
        wrong = 0;
        first_wrong = -1;
        slot_taken.delete();
        for (int vc = 0; vc < VC_COUNT; vc++) begin
            expected[vc] = late_target - 50 + CROWD_EARLY - 1 - vc;
            if (model.vcs[vc].departure_slots.size() != 2 || model.vcs[vc].last_slot < target[vc]
                || (vc != CROWD_EARLY - 1 && vc != VC_COUNT - 1
                    && model.vcs[vc].last_slot <= model.vcs[vc + 1].last_slot)
                || (vc >= CROWD_EARLY / 2 && vc < CROWD_EARLY && model.vcs[vc].last_slot != expected[vc])
                || model.vcs[vc].last_slot < late_target - 50
                || model.vcs[vc].last_slot >= late_target - 50 + VC_COUNT
                || slot_taken.exists(model.vcs[vc].last_slot)) begin
                wrong++;
                if (first_wrong < 0)
                    first_wrong = vc;
            end
            slot_taken[model.vcs[vc].last_slot] = vc;
        end
        if (wrong > 0)
            fail($sformatf("calendar crowded: %0d VCs left their second cell out of order or outside slots %0d to %0d, first VC %0d at slot %0d (T %0d, VC %0d at slot %0d)",
                           wrong, late_target - 50, late_target - 50 + VC_COUNT - 1, first_wrong,
                           model.vcs[first_wrong].last_slot, target[first_wrong],
                           first_wrong + 1 < VC_COUNT ? first_wrong + 1 : first_wrong,
                           model.vcs[first_wrong + 1 < VC_COUNT ? first_wrong + 1 : first_wrong].last_slot));
        note($sformatf("calendar crowded: second cells from slot %0d to slot %0d, VC 0 at slot %0d and VC 100 at slot %0d, worst lateness %0d against %0d",
                       late_target - 50, late_target - 50 + VC_COUNT - 1, model.vcs[0].last_slot,
                       model.vcs[CROWD_EARLY].last_slot, model.vcs[0].last_slot - target[0],
                       model.lateness_slack[0]));
        fewest = (VC_COUNT - CROWD_EARLY - 3 * 129 + 2) / 3;
        check_holds("calendar crowded", int'(start), model.position[0] - 1, int'(late_target), fewest, fewest + 3);
        stop_framers();
        check_counters("calendar crowded");
        check_irq("calendar crowded");
    endtask

    // arrival at the current slot: VCs 20 to 22 leave once, and the port then
    // stands at slot S. Each VC's CDVT is set so that its next cell is
    // eligible at S (VC 20, with a half-slot increment rounded up), S + 1
    // (VC 21) or S - 1 (VC 22). The cells arrive in that order while the port
    // stands, so VCs 20 and 22 join the due list of S itself and VC 21 that of
    // S + 1. All three are faster than the wheel and join at the head, so VC
    // 22 leaves at S, VC 21 at S + 1 and VC 20, moved behind VC 21, at S + 2.
    task automatic calendar_current_slot();
        int offset[3];
        int leave[3];
        logic [31:0] slots;
        longint current;
        longint tolerance;
        descriptor_t value;
        int vc;
        offset = '{0, 1, -1};
        leave = '{2, 1, 0};
        review_restart("calendar current slot");
        configure_vc(20, model.make_descriptor(CLASS_CBR, 0, 16 * 64 - 8, 0, 0, 0, 4), 0);
        configure_vc(21, model.make_descriptor(CLASS_CBR, 0, 16 * 64, 0, 0, 0, 4), 0);
        configure_vc(22, model.make_descriptor(CLASS_CBR, 0, 16 * 64, 0, 0, 0, 4), 0);
        model.derive_slack();
        enable_traffic();
        for (vc = 20; vc < 23; vc++)
            queue_cells(vc, 1);
        wait_sar_idle(20000.0);
        #(3000.0);
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        wait_drained(20000.0);
        stop_framers();
        settle_stopped();
        spi_read(REG_SLOT, slots);
        current = longint'(slots[14:0]);

        for (int i = 0; i < 3; i++) begin
            vc = 20 + i;
            value = model.vcs[vc].descriptor;
            tolerance = model.vcs[vc].eligible_slot() - (current + offset[i]);
            if (tolerance < 0 || tolerance > 511)
                fail($sformatf("stimulus error: VC %0d needs a CDVT of %0d slots", vc, tolerance));
            value.cdvt = 9'(tolerance);
            write_descriptor(vc, value, 1'b0);
            if (model.vcs[vc].eligible_slot() != current + offset[i])
                fail($sformatf("stimulus error: VC %0d is eligible at slot %0d, expected %0d",
                               vc, model.vcs[vc].eligible_slot(), current + offset[i]));
        end
        for (vc = 20; vc < 23; vc++)
            queue_cells(vc, 1);
        wait_sar_idle(20000.0);
        #(3000.0);
        expect_masked(REG_SLOT, 32'h0000_7FFF, 32'(current), "calendar current slot: SLOT while port 0 stands");
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        wait_drained(40000.0);
        for (int i = 0; i < 3; i++) begin
            vc = 20 + i;
            if (model.vcs[vc].departure_slots.size() != 2 || model.vcs[vc].last_slot != current + leave[i])
                fail($sformatf("calendar current slot: VC %0d left at slot %0d, expected slot %0d (eligible at %0d with port 0 at slot %0d)",
                               vc, model.vcs[vc].last_slot, current + leave[i], current + offset[i], current));
        end
        note($sformatf("calendar current slot: VCs 22, 21 and 20 left at slots %0d, %0d and %0d",
                       model.vcs[22].last_slot, model.vcs[21].last_slot, model.vcs[20].last_slot));
        stop_framers();
        check_counters("calendar current slot");
        check_irq("calendar current slot");
    endtask

    // last slot of a half-turn: VCs 30 to 32 leave from the frozen slot, and
    // each leaves again at the last slot of a half-turn (127, 255, 383). Its
    // reinsert, made as the slot count enters the next half-turn, targets
    // that half-turn (VC 30), the one after it (VC 31, its due list) or the
    // next again (VC 32, a half-turn list). VCs 30 and 31 are faster than the
    // wheel and join the frozen slot's list at the head, so the first cells
    // arrive as 32, 31, 30 to leave as 30, 31, 32.
    task automatic calendar_half_turn_end();
        longint ends[3];
        longint increment[3];
        longint expected[3];
        logic [31:0] slots;
        longint start;
        int vc;
        ends = '{127, 255, 383};
        review_restart("calendar half-turn end");
        spi_read(REG_SLOT, slots);
        start = longint'(slots[14:0]);
        for (int i = 0; i < 3; i++) begin
            increment[i] = ends[i] - (start + i);
            if (increment[i] <= 128 * i || increment[i] > 128 * (i + 1))
                fail($sformatf("stimulus error: VC %0d needs an increment of %0d slots from slot %0d",
                               30 + i, increment[i], start + i));
            configure_vc(30 + i, model.make_descriptor(CLASS_CBR, 0, 16 * increment[i], 0, 0, 0, 4), 0);
        end
        model.derive_slack();
        enable_traffic();
        for (int i = 2; i >= 0; i--)
            queue_cells(30 + i, 1);
        for (int i = 0; i < 3; i++)
            queue_cells(30 + i, 2);
        wait_sar_idle(20000.0);
        #(3000.0);
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        wait_drained(400000.0);
        for (int i = 0; i < 3; i++) begin
            vc = 30 + i;
            expected = '{start + i, ends[i], ends[i] + increment[i]};
            if (model.vcs[vc].departure_slots.size() != 3)
                fail($sformatf("calendar half-turn end: VC %0d left %0d times, expected 3", vc,
                               model.vcs[vc].departure_slots.size()));
            else
                for (int j = 0; j < 3; j++)
                    if (model.vcs[vc].departure_slots[j] != expected[j])
                        fail($sformatf("calendar half-turn end: VC %0d left for the %0d. time at slot %0d, expected slot %0d",
                                       vc, j + 1, model.vcs[vc].departure_slots[j], expected[j]));
        end
        note($sformatf("calendar half-turn end: third cells at slots %0d, %0d and %0d",
                       model.vcs[30].last_slot, model.vcs[31].last_slot, model.vcs[32].last_slot));
        check_holds("calendar half-turn end", int'(start), model.position[0] - 1, -1, 0, 0);
        stop_framers();
        check_counters("calendar half-turn end");
        check_irq("calendar half-turn end");
    endtask

    // engine reset with VCs on half-turn lists: VCs 40 to 63 wait on list 2
    // and VCs 64 to 69 on list 3 when ENGINE_RESET is written, as port 0
    // enters half-turn 1 and list 2 is being spread. After the reset the same
    // traffic runs again and must leave exactly as it did before, with no
    // cell or hold left over from the lists.
    task automatic calendar_engine_reset();
        logic [31:0] slots;
        longint start;
        longint increment;
        int vc;
        review_restart("calendar engine reset");
        for (vc = 40; vc < 70; vc++)
            configure_vc(vc, model.make_descriptor(CLASS_CBR, 0, 16 * (vc < 64 ? 300 : 450), 0, 0, 0, 4), 0);
        model.derive_slack();
        enable_traffic();
        for (int round = 0; round < 2 && !failed; round++) begin
            spi_read(REG_SLOT, slots);
            start = longint'(slots[14:0]);
            for (vc = 40; vc < 70; vc++)
                queue_cells(vc, 1);
            for (vc = 40; vc < 70; vc++)
                queue_cells(vc, 1);
            wait_sar_idle(20000.0);
            #(3000.0);
            start_framers(FRAMER_OPEN, FRAMER_STOPPED);

            // the reset lands some six slots after the write starts
            if (round == 0) begin
                while (model.position[0] < 122 && !failed)
                    #(100.0);
                check_holds("calendar engine reset, before", int'(start), model.position[0] - 1, -1, 0, 0);
                for (vc = 40; vc < 70; vc++)
                    if (model.vcs[vc].departure_slots[0] != start + vc - 40)
                        fail($sformatf("calendar engine reset: VC %0d left first at slot %0d, expected slot %0d",
                                       vc, model.vcs[vc].departure_slots[0], start + vc - 40));
                write_control(4'b1001);
                egress_flush_uncertainty(5);
                #(1000.0);
                egress_silent = 1'b1;
                framer_set(0, FRAMER_STOPPED);
                model.flush_queues();
                model.restart_slots();
                write_control(4'b0001);
                egress_silent = 1'b0;
                wait_ready(20000.0, "calendar engine reset");
                settle_stopped();
                continue;
            end

            wait_drained(400000.0);
            for (vc = 40; vc < 70; vc++) begin
                increment = vc < 64 ? 300 : 450;
                if (model.vcs[vc].departure_slots.size() != 2 || model.vcs[vc].departure_slots[0] != start + vc - 40
                    || model.vcs[vc].departure_slots[1] != start + vc - 40 + increment)
                    fail($sformatf("calendar engine reset: VC %0d left %0d times after the reset, last at slot %0d, expected slots %0d and %0d",
                                   vc, model.vcs[vc].departure_slots.size(), model.vcs[vc].last_slot, start + vc - 40,
                                   start + vc - 40 + increment));
            end
            check_holds("calendar engine reset, after", 1, model.position[0] - 1, -1, 0, 0);
        end
        note($sformatf("calendar engine reset: %0d queued cells lost, the same traffic left on time afterwards",
                       model.lost_total));
        stop_framers();
        check_counters("calendar engine reset");
        check_irq("calendar engine reset");
    endtask

    // CBR behind slow VCs: a CBR VC at 4 slots (CDVT 2) and 498 VCs at 1,040
    // slots (CDVT 2), whose first cells leave one per slot and which keep a
    // cell queued for two of their periods. The slow VCs need 664 slots
    // beside the CBR VC, so each of their rounds keeps a backlog of merged
    // VCs moving ahead of the next slot. The CBR VC is the only VC on the
    // port faster than the wheel, so it joins its due list at the head and
    // leaves at its T, 64 cells in every turn.
    localparam int SLOW_PERIOD = 1040;

    task automatic calendar_cbr_behind_slow();
        int fast;
        descriptor_t value;
        longint window_start;
        longint gap;
        int first_index;
        int sent[VC_COUNT];
        fast = 2;
        review_restart("calendar CBR behind slow VCs");
        configure_vc(fast, model.make_descriptor(CLASS_CBR, 0, 64, 2, 0, 0, 8), 0);
        value = model.make_descriptor(CLASS_CBR, 0, 16 * SLOW_PERIOD, 2, 0, 0, 3);
        spi_write(15'(TABLE_DESCRIPTOR + 2 * 10), value[31:0]);
        for (int vc = 10; vc < 508; vc++) begin
            write_header(vc, model.header_for(vc));
            spi_write(15'(TABLE_DESCRIPTOR + 2 * vc + 1), value[63:32]);
            model.set_descriptor(vc, value);
        end
        check_descriptor(507, "descriptor written with the held low word");
        model.derive_slack();
        if (model.exact_vc[0] != fast)
            fail($sformatf("calendar CBR behind slow VCs: VC %0d is not checked for exact departures", fast));

        // The buffer holds one cell per slow VC, so each gets its next cell
        // right after a departure, until it has sent three.
        enable_traffic();
        for (int vc = 10; vc < 508; vc++) begin
            queue_cells(vc, 1);
            sent[vc] = 1;
        end
        wait_sar_idle(800000.0);
        #(3000.0);
        watch(fast, 1'b1);
        queue_cells(fast, 4);
        feed_vc = fast;
        feed_port = 0;
        feed_every = 4;
        feed_left = 2 * SLOW_PERIOD / 4;
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        while (feed_left > 0 && !failed) begin
            for (int vc = 10; vc < 508; vc++)
                if (sent[vc] < 3 && model.vcs[vc].departures == sent[vc]) begin
                    queue_cells(vc, 1);
                    sent[vc]++;
                end
            #(2000.0);
        end
        wait_drained(8000000.0);

        // every gap after the first turn is 4 slots
        first_index = 0;
        window_start = watch_slots[0] + SLOTS_PER_WHEEL;
        while (first_index < watch_slots.size() && watch_slots[first_index] < window_start)
            first_index++;
        gap = largest_gap(first_index, watch_slots.size() - 1);
        note($sformatf("calendar CBR behind slow VCs: VC %0d sent %0d cells from slot %0d to %0d, largest gap %0d after slot %0d, worst lateness %0d; slow VCs sent their third cells by slot %0d",
                       fast, watch_slots.size(), watch_slots[0], watch_slots[watch_slots.size() - 1], gap,
                       window_start, model.vcs[fast].worst_lateness, model.vcs[507].last_slot));
        if (gap != 4 || model.vcs[fast].worst_lateness != 0)
            fail($sformatf("calendar CBR behind slow VCs: VC %0d had gaps up to %0d slots and left up to %0d slots after its T, expected 4 and 0 (64 cells in every turn)",
                           fast, gap, model.vcs[fast].worst_lateness));
        for (int vc = 10; vc < 508 && !failed; vc++)
            if (model.vcs[vc].departure_slots.size() != 3)
                fail($sformatf("calendar CBR behind slow VCs: VC %0d left %0d times, expected 3",
                               vc, model.vcs[vc].departure_slots.size()));
        stop_framers();
        check_counters("calendar CBR behind slow VCs");
        check_irq("calendar CBR behind slow VCs");
    endtask

    // contract change while ahead: VCs 5 and 6 at 400 slots with CDVT 400
    // leave once, and a second cell each, arriving while port 0 stands, is
    // due at once. With both on the due list, the host writes 28,672 slots
    // and CDVT 0. Each of those cells leaves on the old contract some 390
    // slots ahead, and the new increment would put PEAK_TAT 29,060 slots
    // ahead, which reads as behind for the next 390 slots. The limit keeps
    // it at 28,672. A cell for VC 5 then arrives a few slots after its
    // departure, and one for VC 6 1,000 slots after its departure with the
    // sweep's visit to VC 6 in between, about 100 slots after it. Neither
    // may leave within the run.
    task automatic calendar_contract_change();
        descriptor_t value;
        descriptor_t old_value;
        longint frames;
        longint departed_at[2];
        int earlier[2];
        real limit;
        review_restart("calendar contract change");
        earlier = '{model.vcs[5].departures, model.vcs[6].departures};
        for (int vc = 5; vc < 7; vc++)
            configure_vc(vc, model.make_descriptor(CLASS_CBR, 0, 16 * 400, 400, 0, 0, 8), 0);
        model.derive_slack();
        enable_traffic();
        queue_cells(5, 1);
        queue_cells(6, 1);
        wait_sar_idle(20000.0);
        #(3000.0);
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        wait_drained(20000.0);
        stop_framers();
        settle_stopped();

        // second cells due at the standing slot, then the new contract
        queue_cells(5, 1);
        queue_cells(6, 1);
        wait_sar_idle(20000.0);
        #(3000.0);
        old_value = model.vcs[5].descriptor;
        value = old_value;
        value.peak_increment = 16'(increment_code(458752));
        value.cdvt = 9'd0;
        for (int vc = 5; vc < 7; vc++) begin
            write_descriptor(vc, value, 1'b0);
            model.vcs[vc].descriptor = old_value;
        end

        // The sweep visits VC 6 in frame 24 of every 2,048, so port 0 is
        // started some 100 frames before that.
        limit = $realtime + 1000000.0;
        frames = (core_cycles - restart_cycles - 516) / 40;
        while ((frames + 76) % 2048 >= 8 && $realtime < limit) begin
            #(100.0);
            frames = (core_cycles - restart_cycles - 516) / 40;
        end
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);
        limit = $realtime + 40000.0;
        while ((model.vcs[5].departures < earlier[0] + 2 || model.vcs[6].departures < earlier[1] + 2)
               && $realtime < limit)
            #(100.0);
        if (model.vcs[5].departures != earlier[0] + 2 || model.vcs[6].departures != earlier[1] + 2)
            fail($sformatf("calendar contract change: VCs 5 and 6 left %0d and %0d times, expected twice",
                           model.vcs[5].departures - earlier[0], model.vcs[6].departures - earlier[1]));

        // The model takes the new contract from here. Each VC left ahead of
        // its TAT, so the limit decides the new time.
        for (int vc = 5; vc < 7; vc++) begin
            departed_at[vc - 5] = model.vcs[vc].last_slot;
            model.vcs[vc].descriptor = value;
            model.vcs[vc].peak_tat = 16 * model.vcs[vc].last_slot + TIME_LIMIT_UNITS;
        end
        frames = (core_cycles - restart_cycles - 516) / 40;
        note($sformatf("calendar contract change: VCs 5 and 6 left on the old contract at slots %0d and %0d, frame %0d",
                       departed_at[0], departed_at[1], frames));

        // late arrivals
        queue_cells(5, 1);
        while (model.position[0] < departed_at[1] + 1000 && !failed)
            #(1000.0);
        queue_cells(6, 1);
        while (model.position[0] < departed_at[1] + 1500 && !failed)
            #(2000.0);
        for (int vc = 5; vc < 7; vc++)
            if (model.vcs[vc].departures != earlier[vc - 5] + 2 || model.vcs[vc].held() != 1)
                fail($sformatf("calendar contract change: VC %0d left %0d times, last at slot %0d, expected it to hold its cell until slot %0d",
                               vc, model.vcs[vc].departures - earlier[vc - 5], model.vcs[vc].last_slot,
                               departed_at[vc - 5] + 28672));
        note($sformatf("calendar contract change: VCs 5 and 6 hold their late cells up to slot %0d",
                       model.position[0]));
        stop_framers();
        model.flush_queues();
    endtask

    function automatic bit same_slots(longint seen[$], longint wanted[$]);
        if (seen.size() != wanted.size())
            return 0;
        foreach (seen[i])
            if (seen[i] != wanted[i])
                return 0;
        return 1;
    endfunction

    // same-word collisions, one port: VC 70 leaves at 255 and reinserts for
    // 511 onto the list being cleared, VC 71 leaves at 261 and pushes T = 700
    // onto half-turn list 5, in the served slot's word, VC 72 waits on
    // half-turn list 4 for T = 516, in the word of due list 4, and VCs 73 to
    // 78 are spread three a frame onto due list 517. The spreading takes list
    // 4 from its head, so VCs 78 to 73 leave at 517 to 522.
    task automatic calendar_same_word();
        logic [31:0] slots;
        longint start;
        longint target[9];
        longint expected[9][$];
        int vc;
        real limit;
        review_restart("calendar same word");
        spi_read(REG_SLOT, slots);
        start = longint'(slots[14:0]);
        target = '{255, 261, 516, 517, 517, 517, 517, 517, 517};
        for (int i = 0; i < 9; i++) begin
            vc = 70 + i;
            configure_vc(vc, model.make_descriptor(CLASS_CBR, 0, 16 * (target[i] - start - i), 0, 0, 0, 4), 0);
        end
        model.derive_slack();
        enable_traffic();
        for (int i = 0; i < 9; i++)
            queue_cells(70 + i, i < 2 ? 3 : 2);
        wait_sar_idle(40000.0);
        #(3000.0);
        start_framers(FRAMER_OPEN, FRAMER_STOPPED);

        // the later increments, from the next departure on
        limit = $realtime + 100000.0;
        while ((model.vcs[70].departures == 0 || model.vcs[71].departures == 0) && $realtime < limit)
            #(100.0);
        write_descriptor(70, model.make_descriptor(CLASS_CBR, 0, 4096, 0, 0, 0, 4), 1'b0);
        write_descriptor(71, model.make_descriptor(CLASS_CBR, 0, 16 * (700 - 261), 0, 0, 0, 4), 1'b0);
        if (model.position[0] > 250)
            fail("stimulus error: the descriptors were written too late");

        wait_drained(4000000.0);
        expected[0] = '{start, 255, 511};
        expected[1] = '{start + 1, 261, 700};
        expected[2] = '{start + 2, 516};
        for (int i = 3; i < 9; i++)
            expected[i] = '{start + i, 517 + 8 - i};
        for (int i = 0; i < 9; i++) begin
            vc = 70 + i;
            if (!same_slots(model.vcs[vc].departure_slots, expected[i]))
                fail($sformatf("calendar same word: VC %0d left %0d times, last at slot %0d, expected %0d times and last at slot %0d",
                               vc, model.vcs[vc].departure_slots.size(), model.vcs[vc].last_slot,
                               expected[i].size(), expected[i][expected[i].size() - 1]));
        end
        note($sformatf("calendar same word: VCs 70 to 72 left last at slots %0d, %0d and %0d, VCs 78 and 73 at %0d and %0d",
                       model.vcs[70].last_slot, model.vcs[71].last_slot, model.vcs[72].last_slot,
                       model.vcs[78].last_slot, model.vcs[73].last_slot));
        stop_framers();
        check_counters("calendar same word");
        check_irq("calendar same word");
    endtask

    // +case: 1 crowded half-turn, 2 arrival at the current slot, 3 last slot
    // of a half-turn, 4 engine reset with half-turn lists, 5 CBR behind slow
    // VCs, 6 contract change while ahead, 7 same-word collisions. Without
    // +case all seven run in turn. The slot counter's wrap is left to the
    // cell engine's unit bench, because it takes some 32,000 slots here.
    task automatic test_calendar();
        watchdog_ns = 30000000.0;
        void'($value$plusargs("case=%d", review_case));
        if (review_case == 0 || review_case == 2)
            calendar_current_slot();
        if (review_case == 0 || review_case == 3)
            calendar_half_turn_end();
        if (review_case == 0 || review_case == 4)
            calendar_engine_reset();
        if (review_case == 0 || review_case == 1)
            calendar_crowded();
        if (review_case == 0 || review_case == 6)
            calendar_contract_change();
        if (review_case == 0 || review_case == 7)
            calendar_same_word();
        if (review_case == 0 || review_case == 5)
            calendar_cbr_behind_slow();
    endtask

    // bist_release: ENGINE_RESET cleared at several points of a BIST run,
    // with both framers open and the tables written. BIST holds the engine in
    // reset whatever CONTROL holds, and the engine initializes after it.
    // +case: 1 CONTROL 0 at 300 cycles, 2 CONTROL 0 at 1,000, 3 CONTROL 1 at
    // 1,000, 4 CONTROL 1 at 4,000 of the 5,126-cycle run. Without +case all
    // four rounds run in turn.
    bit bist_end_watch = 1'b0;
    real bist_end_ns = -1.0;
    bit release_opens_ingress = 1'b0;

    // With only BIST_DONE enabled, irq_n falls two core cycles after BIST
    // ends, as the engine leaves reset. The slot counters restart here,
    // because the first cell after the initialization is slot 0.
    initial begin : bist_end
        forever begin
            wait (bist_end_watch && irq_n === 1'b0);
            bist_end_ns = $realtime;
            bist_end_watch = 1'b0;
            model.restart_slots();
            idle_only_what = "after BIST, before the tables are written again";
            if (release_opens_ingress)
                clav_must_be_low = 1'b0;
        end
    end

    // One STATUS read while BIST may still run. Returns whether BIST has ended.
    task automatic check_bist_status(input string what, output bit ended);
        logic [31:0] status;
        spi_read(REG_STATUS, status);
        ended = status[BIST_DONE];
        if (!ended && status != 32'h0000_0004)
            fail($sformatf("%s: STATUS %08h while BIST runs, expected 00000004 (BIST_BUSY alone, ENGINE_READY and INIT_BUSY clear)",
                           what, status));
        if (ended && (status[31:2] != 30'h6 || status[1:0] == 2'b11))
            fail($sformatf("%s: STATUS %08h as BIST ends, expected BIST_DONE and BIST_PASS, BIST_BUSY clear",
                           what, status));
    endtask

    task automatic release_round(input int cycles, input logic [3:0] control);
        string what;
        real read_ns;
        real bist_edge_ns;
        real write_at_ns;
        real written_cycles;
        real limit;
        bit ended;
        int reads;
        logic [31:0] value;
        what = $sformatf("CONTROL %0h at %0d cycles of BIST", control, cycles);
        read_ns = 112.0 * SPI_HALF_PERIOD + spi_release_ns + SPI_GAP;

        // steps 1 and 2 of the procedure
        clear_irq(8'hFF);
        spi_write(REG_IRQ_ENABLE, 32'h0000_0040);
        idle_only_what = "while BIST runs";
        egress_idle_only = 1'b1;
        write_control(4'b1000);
        egress_flush_uncertainty(4);
        #(400.0);
        clav_must_be_low = 1'b1;
        clav_rise_ns = -1.0;
        release_opens_ingress = control[TRAFFIC_ENABLE];
        bist_end_ns = -1.0;
        bist_end_watch = 1'b1;
        spi_write(REG_BIST_CONTROL, 32'h1);
        model.clear_tables();

        // A write is taken on its 48th rising SCLK edge, 95 half periods
        // after it starts, so the CONTROL write starts that much earlier.
        bist_edge_ns = $realtime - SPI_HALF_PERIOD - spi_release_ns - SPI_GAP;
        write_at_ns = bist_edge_ns + real'(cycles) * core_period - 95.0 * SPI_HALF_PERIOD;
        while ($realtime + read_ns < write_at_ns)
            check_bist_status(what, ended);
        if ($realtime > write_at_ns)
            fail($sformatf("%s: stimulus error: the CONTROL write is %0.0f ns late", what, $realtime - write_at_ns));
        else
            #(write_at_ns - $realtime);
        write_control(control);
        written_cycles = ($realtime - SPI_HALF_PERIOD - spi_release_ns - SPI_GAP - bist_edge_ns) / core_period;

        // the rest of the run, with the engine still in reset
        limit = $realtime + 100000.0;
        ended = 1'b0;
        reads = 0;
        while (!ended && !failed && $realtime < limit) begin
            check_bist_status(what, ended);
            reads++;
        end
        if (!ended)
            fail($sformatf("%s: STATUS without BIST_DONE after 100 us, expected BIST to end", what));
        if (bist_end_ns < 0.0)
            fail($sformatf("%s: irq_n high with BIST_DONE in STATUS, expected the BIST_DONE interrupt", what));
        model.raise_irq(IRQ_BIST_DONE);

        // result and initialization
        wait_ready(20000.0, {what, ", after BIST"});
        expect_register(REG_STATUS, 32'h0000_0019, {what, ", STATUS after the initialization"});
        expect_register(REG_BIST_FAIL, 32'h0, {what, ", BIST_FAIL"});
        spi_read(REG_BIST_CYCLES, value);
        if (value < 5120 || value >= 15000)
            fail($sformatf("%s: BIST_CYCLES %0d, expected the 5,120 operations of March C- and under 15,000",
                           what, value));
        // ENGINE_READY rises 513 cycles after the engine's release, which
        // is within a few cycles of the fall of irq_n, so 505 leaves a margin.
        if (release_opens_ingress && in_clav !== 1'b1)
            fail($sformatf("%s: in_clav low after the initialization, expected it high with TRAFFIC_ENABLE",
                           what));
        else if (release_opens_ingress && clav_rise_ns - bist_end_ns < 505.0 * core_period)
            fail($sformatf("%s: in_clav rose %0.0f core cycles after irq_n fell for BIST_DONE, expected after the 512-cycle initialization",
                           what, (clav_rise_ns - bist_end_ns) / core_period));
        check_irq({what, ", after BIST"});
        clear_irq(8'hFF);
        spi_write(REG_IRQ_ENABLE, 32'h0);
        note($sformatf("%s: written after %0.0f cycles, %0d STATUS reads to BIST_DONE, BIST_CYCLES %0d",
                       what, written_cycles, reads, value));
        if (release_opens_ingress)
            note($sformatf("%s: in_clav rose %0.0f core cycles after irq_n fell", what,
                           (clav_rise_ns - bist_end_ns) / core_period));

        // step 4 of the procedure: descriptors and headers cleared, no VC holds cells
        foreach (auto_list[i]) begin
            check_descriptor(auto_list[i], {what, ", descriptor after BIST"});
            expect_register(15'(TABLE_HEADER + auto_list[i]), 32'h0, {what, ", header after BIST"});
            expect_masked(15'(TABLE_STATE + 2 * auto_list[i] + 1), 32'hFFFF_FFC0, 32'h0,
                          {what, ", queue and count of the VC state after BIST"});
        end

        // tables written again, and traffic against the model
        configure_reset_traffic();
        egress_idle_only = 1'b0;
        clav_must_be_low = 1'b0;
        enable_traffic();
        sar_auto = 1'b1;
        #(20000.0);
        finish_traffic(100000.0, {what, ", traffic after BIST"});
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
    endtask

    task automatic test_bist_release();
        int moments[4];
        logic [3:0] values[4];
        watchdog_ns = 2000000.0;
        moments = '{300, 1000, 1000, 4000};
        values = '{4'b0000, 4'b0000, 4'b0001, 4'b0001};
        void'($value$plusargs("case=%d", review_case));
        apply_reset(211.0);
        wait_ready(20000.0, "after rst_n");
        settle_stopped();
        configure_reset_traffic();
        enable_traffic();
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        sar_auto = 1'b1;
        #(20000.0);
        finish_traffic(100000.0, "traffic before BIST");
        start_framers(FRAMER_OPEN, FRAMER_OPEN);
        for (int round = 0; round < 4; round++)
            if (review_case == 0 || review_case == round + 1)
                release_round(moments[round], values[round]);
    endtask

    // main
    initial begin : main
        real period;
        if ($value$plusargs("period_ns=%f", period))
            core_period = period;
        void'($value$plusargs("test=%s", test_name));

        if (self_check() != "")
            fail({"model self-check: ", self_check()});
        if (policer_check() != "")
            fail({"model self-check: ", policer_check()});

        // Both resets get a real edge, because a reset held from time 0 sets
        // no event off in an event-driven simulator.
        #(0.5);
        spi_cs_n = 1'b1;
        #(0.5);
        rst_n = 1'b0;
        case (test_name)
            "workload": test_workload();
            "paced": test_paced();
            "latency": test_latency();
            "bist": test_bist();
            "resets": test_resets();
            "spi": test_spi();
            "drops": test_drops();
            "vbr": test_vbr();
            "review": test_review();
            "calendar": test_calendar();
            "bist_release": test_bist_release();
            default: fail($sformatf("unknown test %s, expected one of workload, paced, latency, bist, resets, spi, drops, vbr, review, calendar, bist_release",
                                    test_name));
        endcase
        #(1000.0);
        if (!failed) begin
            note($sformatf("%s: %0d cells out, %0d idle, %0d core cycles", test_name,
                           model.real_seen[0] + model.real_seen[1],
                           model.idle_seen[0] + model.idle_seen[1], core_cycles));
            note($sformatf("%s: %0d departures policed, %0d timed, %0d UBR turns, %0d collision orders checked",
                           test_name, model.policed, model.timed, model.rotations, model.sequences));
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule

// Core-side register file. An SPI request is taken on the synchronized edge
// of its toggle, captured, and decoded one cycle later. Registers answer in
// that cycle, table accesses go to the engine through one request slot that
// holds its fields until the engine acknowledges. The slot also keeps the one
// table write that may wait while the engine is not ready.
module register_file
    import zamora_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   engine_rst_n,
    input  logic                   scan_en,

    input  logic                   spi_req_toggle,
    input  logic                   spi_req_write,
    input  logic [14:0]            spi_req_addr,
    input  logic [31:0]            spi_req_wdata,
    output logic [31:0]            spi_rdata,

    output logic                   traffic_enable,
    output logic                   soft_reset_ingress,
    output logic                   soft_reset_egress,
    output logic                   soft_reset_engine,
    output logic [14:0]            ingress_base,
    output logic                   accept_enable,

    input  logic                   engine_ready,
    input  logic                   init_busy,
    output logic                   mem_req,
    output logic                   mem_write,
    output logic [1:0]             mem_table,
    output logic [8:0]             mem_index,
    output logic [63:0]            mem_wdata,
    input  logic                   mem_ack,
    input  logic                   mem_refused,
    input  logic [63:0]            mem_rdata,

    input  logic                   ev_cell_in,
    input  logic                   ev_drop_allocation,
    input  logic                   ev_drop_unknown,
    input  logic                   ev_drop_no_buffer,
    input  logic [1:0]             ev_cell_out,
    input  logic [1:0]             ev_idle_out,
    input  logic                   soc_error_toggle,

    input  logic [14:0]            slot_0,
    input  logic [14:0]            slot_1,
    output logic                   latency_clear,
    output logic                   latency_clear_toggle,
    input  logic [7:0]             reinsert_latency_max,
    input  logic [7:0]             write_latency_max,
    input  logic [7:0]             launch_latency_max,

    output logic                   bist_start,
    input  logic                   bist_busy,
    input  logic                   bist_done,
    input  logic [MACRO_COUNT-1:0] bist_fail,
    input  logic [15:0]            bist_cycles,
    output logic                   irq_n
);

    // table pages: 0x1000 to 0x13FF, 0x2000 to 0x21FF, 0x3000 to 0x33FF
    localparam logic [4:0] DESCRIPTOR_PAGE = 5'b00100;
    localparam logic [5:0] HEADER_PAGE = 6'b010000;
    localparam logic [4:0] STATE_PAGE = 5'b01100;

    localparam int COUNTER_COUNT = 10;
    localparam int IRQ_BITS = 8;

    // request from the SPI domain
    logic        toggle_synced;
    logic        toggle_seen;
    logic        request_pulse;
    logic        request_clk;
    logic        request_valid;
    logic        request_write;
    logic [14:0] request_addr;
    logic [31:0] request_wdata;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spi_req_toggle),
        .data_out (toggle_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen   <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            toggle_seen   <= toggle_synced;
            request_valid <= request_pulse;
        end
    end

    assign request_pulse = toggle_synced ^ toggle_seen;

    // Every gate below stays open during reset, so registers behind it see
    // clock edges while their reset is low and start from their reset value
    // even in an edge-driven simulation.
    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_pulse | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    // The SPI side holds these fields until its next request, which is at
    // least 680 ns away, so they are taken here without synchronizers.
    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_write <= 1'b0;
            request_addr  <= '0;
            request_wdata <= '0;
        end else begin
            request_write <= spi_req_write;
            request_addr  <= spi_req_addr;
            request_wdata <= spi_req_wdata;
        end
    end

    // decode
    logic write_strobe;
    logic read_strobe;
    logic is_descriptor;
    logic is_header;
    logic is_state;
    logic is_table;
    logic table_read;
    logic table_write;
    logic low_write;

    assign write_strobe = request_valid & request_write;
    assign read_strobe = request_valid & ~request_write;
    assign is_descriptor = request_addr[14:10] == DESCRIPTOR_PAGE;
    assign is_header = request_addr[14:9] == HEADER_PAGE;
    assign is_state = request_addr[14:10] == STATE_PAGE;
    assign is_table = is_descriptor | is_header | is_state;
    assign table_read = read_strobe & is_table;
    assign table_write = write_strobe & (is_header | (is_descriptor & request_addr[0]));
    assign low_write = write_strobe & is_descriptor & ~request_addr[0];

    // control registers
    logic [3:0]          control;
    logic [IRQ_BITS-1:0] irq_enable;
    logic                base_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= '0;
        end else if (write_strobe & (request_addr == REG_CONTROL)) begin
            control <= request_wdata[3:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= '0;
        end else if (write_strobe & (request_addr == REG_IRQ_ENABLE)) begin
            irq_enable <= request_wdata[IRQ_BITS-1:0];
        end
    end

    clock_gate u_base_gate (
        .clk         (clk),
        .enable      ((write_strobe & (request_addr == REG_INGRESS_BASE)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
        if (!rst_n) begin
            ingress_base <= '0;
        end else begin
            ingress_base <= request_wdata[14:0];
        end
    end

    assign traffic_enable = control[0];
    assign soft_reset_ingress = control[1];
    assign soft_reset_egress = control[2];
    // BIST drives the engine's memories, so it holds the engine in reset
    // whatever CONTROL holds, and the engine initializes after it.
    assign soft_reset_engine = control[3] | bist_busy;

    // registered, because the ingress domain synchronizes it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_enable <= 1'b0;
        end else begin
            accept_enable <= control[0] & engine_ready & ~soft_reset_engine;
        end
    end

    // descriptor low word, held until the high word is written
    logic        low_clk;
    logic [31:0] descriptor_low;

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_low <= '0;
        end else begin
            descriptor_low <= request_wdata;
        end
    end

    // memory request slot
    // A read is taken only while the engine is ready and the slot is free.
    // Any other table read gets the busy pattern at once, so the answer is
    // always within the SPI turnaround.
    logic        read_issue;
    logic        read_busy;
    logic        write_accept;
    logic        write_drop;
    logic        slot_load;
    logic        slot_clk;
    logic        slot_valid;
    logic        slot_write;
    logic        slot_high;
    logic [1:0]  slot_table;
    logic [8:0]  slot_index;
    logic [63:0] slot_wdata;
    logic        slot_done;
    logic        read_done;
    logic        write_refused;

    assign read_issue = table_read & engine_ready & ~slot_valid;
    assign read_busy = table_read & ~read_issue;
    assign write_accept = table_write & ~slot_valid;
    assign write_drop = table_write & slot_valid;
    assign slot_load = read_issue | write_accept;

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_write <= 1'b0;
            slot_high  <= 1'b0;
            slot_table <= TABLE_DESCRIPTOR;
            slot_index <= '0;
            slot_wdata <= '0;
        end else begin
            slot_write <= request_write;
            slot_high  <= ~is_header & request_addr[0];
            slot_table <= is_descriptor ? TABLE_DESCRIPTOR : (is_header ? TABLE_HEADER : TABLE_STATE);
            slot_index <= is_header ? request_addr[8:0] : request_addr[9:1];
            slot_wdata <= is_header ? {36'b0, request_wdata[27:0]} : {request_wdata, descriptor_low};
        end
    end

    assign slot_done = mem_req & mem_ack;
    assign read_done = slot_done & ~slot_write;
    assign write_refused = slot_done & slot_write & mem_refused;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else if (slot_load) begin
            slot_valid <= 1'b1;
        end else if (slot_done) begin
            slot_valid <= 1'b0;
        end
    end

    assign mem_req = slot_valid & engine_ready;
    assign mem_write = slot_write;
    assign mem_table = slot_table;
    assign mem_index = slot_index;
    assign mem_wdata = slot_wdata;

    // ingress errors from the clk_in domain
    logic error_synced;
    logic error_seen;
    logic ingress_error;

    sync_2ff u_error_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (soc_error_toggle),
        .data_out (error_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_seen <= 1'b0;
        end else begin
            error_seen <= error_synced;
        end
    end

    // An ingress soft reset clears the toggle in its own domain. Changes seen
    // while the reset bit is set are that clear, not a discarded cell.
    assign ingress_error = (error_synced ^ error_seen) & ~soft_reset_ingress;

    // event counters, in address order from CELLS_IN
    logic [COUNTER_COUNT-1:0] counter_event;
    logic [COUNTER_COUNT-1:0] counter_clear;
    logic [31:0]              counter_value [COUNTER_COUNT];

    assign counter_event = {
        write_refused,
        ev_idle_out[1],
        ev_idle_out[0],
        ev_cell_out[1],
        ev_cell_out[0],
        ingress_error,
        ev_drop_no_buffer,
        ev_drop_unknown,
        ev_drop_allocation,
        ev_cell_in
    };

    for (genvar index = 0; index < COUNTER_COUNT; index++) begin : g_counter
        logic        count_clk;
        logic [31:0] count;

        assign counter_clear[index] = write_strobe & (request_addr == REG_CELLS_IN + 15'(index));

        clock_gate u_count_gate (
            .clk         (clk),
            .enable      (counter_event[index] | counter_clear[index] | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else if (counter_clear[index]) begin
                count <= '0;
            end else begin
                count <= count + 32'd1;
            end
        end

        assign counter_value[index] = count;
    end

    // BIST start
    logic bist_request;
    logic bist_allowed;
    logic bist_refused;
    logic bist_done_seen;
    logic bist_done_rise;
    logic bist_pass;

    assign bist_request = write_strobe & (request_addr == REG_BIST_CONTROL) & request_wdata[0];
    assign bist_allowed = control[3] & ~control[0] & ~bist_busy;
    assign bist_refused = bist_request & ~bist_allowed;
    assign bist_done_rise = bist_done & ~bist_done_seen;
    assign bist_pass = bist_done & ~|bist_fail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start     <= 1'b0;
            bist_done_seen <= 1'b0;
        end else begin
            bist_start     <= bist_request & bist_allowed;
            bist_done_seen <= bist_done;
        end
    end

    // latency clear, as a pulse here and a toggle for the egress domain
    logic latency_write;

    assign latency_write = write_strobe & (request_addr == REG_LATENCY);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_clear        <= 1'b0;
            latency_clear_toggle <= 1'b0;
        end else begin
            latency_clear        <= latency_write;
            latency_clear_toggle <= latency_clear_toggle ^ latency_write;
        end
    end

    // interrupt status, a set wins over a clear in the same cycle
    logic [IRQ_BITS-1:0] irq_status;
    logic [IRQ_BITS-1:0] irq_set;
    logic [IRQ_BITS-1:0] irq_clear;
    logic                memory_busy;

    assign memory_busy = read_busy | write_drop;

    assign irq_set = {
        bist_refused,
        bist_done_rise,
        memory_busy,
        write_refused,
        ingress_error,
        ev_drop_no_buffer,
        ev_drop_unknown,
        ev_drop_allocation
    };

    assign irq_clear = (write_strobe & (request_addr == REG_IRQ_STATUS)) ? request_wdata[IRQ_BITS-1:0] : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq_n      <= 1'b1;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq_n      <= ~|(irq_status & irq_enable);
        end
    end

    // read data
    logic [31:0] register_value;
    logic [5:0]  status;
    logic        rdata_load;
    logic        rdata_clk;

    assign status = {slot_valid & slot_write, bist_pass, bist_done, bist_busy, init_busy, engine_ready};

    always_comb begin
        register_value = '0;
        case (request_addr)
            REG_ID:           register_value = CHIP_ID;
            REG_CONTROL:      register_value = {28'b0, control};
            REG_STATUS:       register_value = {26'b0, status};
            REG_IRQ_STATUS:   register_value = {24'b0, irq_status};
            REG_IRQ_ENABLE:   register_value = {24'b0, irq_enable};
            REG_INGRESS_BASE: register_value = {17'b0, ingress_base};
            REG_BIST_FAIL:    register_value = {20'b0, bist_fail};
            REG_BIST_CYCLES:  register_value = {16'b0, bist_cycles};
            REG_LATENCY:      register_value = {8'b0, launch_latency_max, write_latency_max, reinsert_latency_max};
            REG_SLOT:         register_value = {1'b0, slot_1, 1'b0, slot_0};
            default:          register_value = '0;
        endcase
        for (int index = 0; index < COUNTER_COUNT; index++) begin
            if (request_addr == REG_CELLS_IN + 15'(index)) begin
                register_value = counter_value[index];
            end
        end
    end

    assign rdata_load = (read_strobe & ~table_read) | read_busy | read_done;

    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rdata_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_rdata <= '0;
        end else if (read_done) begin
            spi_rdata <= slot_high ? mem_rdata[63:32] : mem_rdata[31:0];
        end else if (read_busy) begin
            spi_rdata <= BUSY_PATTERN;
        end else begin
            spi_rdata <= register_value;
        end
    end

endmodule

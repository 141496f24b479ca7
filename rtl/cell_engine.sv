// The cell engine is the only master of the twelve memories. A fixed frame
// of 40 cycles gives each unit its own cycles on each memory, with the TAT
// sweep first, then the departure of the due port, the arrival of one ingress
// cell, the calendar spreading and the SPI slot. The units drive their requests to zero outside their
// cycles, so each memory input is the OR of the requests.
module cell_engine
    import zamora_pkg::*;
    import engine_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   rst_chip_n,
    input  logic                   scan_en,

    input  logic [14:0]            ingress_base,
    input  logic                   in_cell_valid,
    input  logic [CELL_BITS-1:0]   in_cell,
    output logic                   in_cell_pop,

    input  logic [1:0]             eg_fifo_ready,
    output logic [1:0]             eg_fifo_write,
    output logic [CELL_BITS-1:0]   eg_cell,

    output logic                   engine_ready,
    output logic                   init_busy,

    input  logic                   mem_req,
    input  logic                   mem_write,
    input  logic [1:0]             mem_table,
    input  logic [8:0]             mem_index,
    input  logic [63:0]            mem_wdata,
    output logic                   mem_ack,
    output logic                   mem_refused,
    output logic [63:0]            mem_rdata,

    output logic                   ev_cell_in,
    output logic                   ev_drop_allocation,
    output logic                   ev_drop_unknown,
    output logic                   ev_drop_no_buffer,
    output logic [1:0]             ev_cell_out,
    output logic [1:0]             ev_idle_out,

    output logic [14:0]            slot_0,
    output logic [14:0]            slot_1,
    input  logic                   latency_clear,
    output logic [7:0]             reinsert_latency_max,
    output logic [7:0]             write_latency_max,

    input  logic                   bist_en,
    input  logic [12:0]            bist_bus,
    input  logic                   bist_clear,
    input  logic                   bist_done,
    output logic [MACRO_COUNT-1:0] bist_fail
);

    // capture registers
    logic [5:0][63:0] payload_rdata;
    logic [63:0]      state_raw;
    logic [63:0]      descriptor_raw;
    logic [31:0]      calendar_raw;
    logic [31:0]      header_raw;
    logic [15:0]      slot_link_raw;
    logic [15:0]      buffer_link_raw;
    vc_state_t        state_rdata;
    descriptor_t      descriptor_rdata;
    calendar_t        calendar_rdata;
    header_t          header_rdata;
    slot_link_t       slot_link_rdata;
    buffer_link_t     buffer_link_rdata;

    assign state_rdata = state_raw;
    assign descriptor_rdata = descriptor_raw;
    assign calendar_rdata = calendar_raw;
    assign header_rdata = header_raw;
    assign slot_link_rdata = slot_link_raw;
    assign buffer_link_rdata = buffer_link_raw;

    // initialization and frame
    logic       running;
    logic [8:0] init_address;
    logic       clear_tables;
    logic [5:0] cycle;
    logic [1:0] frame_index;
    logic       second_half;

    engine_init u_init (
        .clk          (clk),
        .rst_n        (rst_n),
        .rst_chip_n   (rst_chip_n),
        .bist_done    (bist_done),
        .init_busy    (init_busy),
        .engine_ready (engine_ready),
        .address      (init_address),
        .clear_tables (clear_tables)
    );

    assign running = engine_ready;

    engine_frame u_frame (
        .clk         (clk),
        .rst_n       (rst_n),
        .running     (running),
        .cycle       (cycle),
        .frame_index (frame_index),
        .second_half (second_half)
    );

    // shared recompute and calendar insertion
    logic        gcra_load;
    logic [14:0] gcra_base;
    logic        gcra_times_valid;
    logic [18:0] gcra_peak_tat;
    logic [18:0] gcra_sustained_tat;
    logic        gcra_slot_valid;
    logic [14:0] gcra_target_slot;
    logic        gcra_half_turn;

    logic        departure_gcra_load;
    logic [14:0] departure_slot;
    logic        arrival_gcra_load;
    logic [14:0] arrival_slot;

    // The first GCRA stage is clocked through a gate, so nothing it loads may
    // change on its load edge. The half-frame flag and both bases are steady
    // there, and the flag selects the arrival's base slot.
    assign gcra_load = departure_gcra_load | arrival_gcra_load;
    assign gcra_base = second_half ? arrival_slot : departure_slot;

    engine_gcra u_gcra (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .load          (gcra_load),
        .arrival       (second_half),
        .base_slot     (gcra_base),
        .state         (state_rdata),
        .descriptor    (descriptor_rdata),
        .times_valid   (gcra_times_valid),
        .peak_tat      (gcra_peak_tat),
        .sustained_tat (gcra_sustained_tat),
        .slot_valid    (gcra_slot_valid),
        .target_slot   (gcra_target_slot),
        .half_turn     (gcra_half_turn)
    );

    logic        departure_insert;
    logic        departure_fast;
    logic        departure_port;
    logic [8:0]  departure_vc;
    logic        arrival_insert;
    logic        arrival_fast;
    logic        arrival_port;
    logic [8:0]  arrival_vc;
    logic        insert_calendar_men;
    logic        insert_calendar_wen;
    logic [8:0]  insert_calendar_addr;
    calendar_t   insert_calendar_wdata;
    logic [31:0] insert_calendar_wmask;
    logic        insert_link_men;
    logic [8:0]  insert_link_addr;
    slot_link_t  insert_link_wdata;
    logic [15:0] insert_link_wmask;

    engine_calendar_insert u_insert (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (departure_insert | arrival_insert),
        .port           (arrival_insert ? arrival_port : departure_port),
        .slot           (gcra_target_slot),
        .half_turn      (gcra_half_turn),
        .fast           (arrival_insert ? arrival_fast : departure_fast),
        .vc             (arrival_insert ? arrival_vc : departure_vc),
        .calendar_rdata (calendar_rdata),
        .calendar_men   (insert_calendar_men),
        .calendar_wen   (insert_calendar_wen),
        .calendar_addr  (insert_calendar_addr),
        .calendar_wdata (insert_calendar_wdata),
        .calendar_wmask (insert_calendar_wmask),
        .link_men       (insert_link_men),
        .link_addr      (insert_link_addr),
        .link_wdata     (insert_link_wdata),
        .link_wmask     (insert_link_wmask)
    );

    // UBR queues and free list
    logic            ubr_rotate;
    logic            ubr_rotate_port;
    logic [8:0]      ubr_rotate_next;
    logic            ubr_rotate_keep;
    logic            ubr_append;
    logic [1:0]      ubr_valid;
    logic [1:0][8:0] ubr_head;
    logic            ubr_link_men;
    logic [8:0]      ubr_link_addr;
    logic [15:0]     ubr_link_wdata;
    logic [15:0]     ubr_link_wmask;

    engine_ubr_queue u_ubr (
        .clk         (clk),
        .rst_n       (rst_n),
        .rotate      (ubr_rotate),
        .rotate_port (ubr_rotate_port),
        .rotate_next (ubr_rotate_next),
        .rotate_keep (ubr_rotate_keep),
        .append      (ubr_append),
        .append_port (arrival_port),
        .append_vc   (arrival_vc),
        .queue_valid (ubr_valid),
        .queue_head  (ubr_head),
        .link_men    (ubr_link_men),
        .link_addr   (ubr_link_addr),
        .link_wdata  (ubr_link_wdata),
        .link_wmask  (ubr_link_wmask)
    );

    logic        release_buffer;
    logic [8:0]  released;
    logic        free_pop;
    logic [8:0]  free_next;
    logic [8:0]  free_head;
    logic        free_empty;
    logic        free_link_men;
    logic [8:0]  free_link_addr;
    logic [15:0] free_link_wdata;
    logic [15:0] free_link_wmask;

    engine_free_list u_free_list (
        .clk            (clk),
        .rst_n          (rst_n),
        .release_buffer (release_buffer),
        .released       (released),
        .pop            (free_pop),
        .pop_next       (free_next),
        .head           (free_head),
        .empty          (free_empty),
        .link_men       (free_link_men),
        .link_addr      (free_link_addr),
        .link_wdata     (free_link_wdata),
        .link_wmask     (free_link_wmask)
    );

    // departure
    logic             departure_calendar_men;
    logic             departure_calendar_wen;
    logic [8:0]       departure_calendar_addr;
    calendar_t        departure_calendar_wdata;
    logic [31:0]      departure_calendar_wmask;
    logic             departure_link_men;
    logic             departure_link_wen;
    logic [8:0]       departure_link_addr;
    slot_link_t       departure_link_wdata;
    logic [15:0]      departure_link_wmask;
    logic             departure_state_men;
    logic             departure_state_wen;
    logic [8:0]       departure_state_addr;
    vc_state_t        departure_state_wdata;
    logic [63:0]      departure_state_wmask;
    logic             departure_descriptor_men;
    logic [8:0]       departure_descriptor_addr;
    logic             departure_header_men;
    logic [8:0]       departure_header_addr;
    logic             departure_buffer_link_men;
    logic [8:0]       departure_buffer_link_addr;
    logic             payload_read_next;
    logic [8:0]       payload_read_addr;
    logic             assemble;
    logic             departure_idle;
    logic [1:0][14:0] slot_counter;
    logic             slot_advance;
    logic [1:0]       list_empty;
    logic             decision;
    logic             list_write;

    engine_departure u_departure (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .running            (running),
        .cycle              (cycle),
        .eg_fifo_ready      (eg_fifo_ready),
        .list_empty         (list_empty),
        .ubr_valid          (ubr_valid),
        .ubr_head           (ubr_head),
        .ubr_rotate         (ubr_rotate),
        .ubr_rotate_port    (ubr_rotate_port),
        .ubr_rotate_next    (ubr_rotate_next),
        .ubr_rotate_keep    (ubr_rotate_keep),
        .calendar_rdata     (calendar_rdata),
        .link_rdata         (slot_link_rdata),
        .state_rdata        (state_rdata),
        .descriptor_rdata   (descriptor_rdata),
        .buffer_link_rdata  (buffer_link_rdata),
        .calendar_men       (departure_calendar_men),
        .calendar_wen       (departure_calendar_wen),
        .calendar_addr      (departure_calendar_addr),
        .calendar_wdata     (departure_calendar_wdata),
        .calendar_wmask     (departure_calendar_wmask),
        .link_men           (departure_link_men),
        .link_wen           (departure_link_wen),
        .link_addr          (departure_link_addr),
        .link_wdata         (departure_link_wdata),
        .link_wmask         (departure_link_wmask),
        .state_men          (departure_state_men),
        .state_wen          (departure_state_wen),
        .state_addr         (departure_state_addr),
        .state_wdata        (departure_state_wdata),
        .state_wmask        (departure_state_wmask),
        .descriptor_men     (departure_descriptor_men),
        .descriptor_addr    (departure_descriptor_addr),
        .header_men         (departure_header_men),
        .header_addr        (departure_header_addr),
        .buffer_link_men    (departure_buffer_link_men),
        .buffer_link_addr   (departure_buffer_link_addr),
        .payload_read_next  (payload_read_next),
        .payload_addr_next  (payload_read_addr),
        .gcra_load          (departure_gcra_load),
        .departure_slot     (departure_slot),
        .gcra_times_valid   (gcra_times_valid),
        .gcra_peak_tat      (gcra_peak_tat),
        .gcra_sustained_tat (gcra_sustained_tat),
        .gcra_slot_valid    (gcra_slot_valid),
        .insert_start       (departure_insert),
        .insert_fast        (departure_fast),
        .departure_port     (departure_port),
        .departure_vc       (departure_vc),
        .release_buffer     (release_buffer),
        .released           (released),
        .assemble           (assemble),
        .departure_idle     (departure_idle),
        .slot_counter       (slot_counter),
        .slot_advance       (slot_advance),
        .decision           (decision),
        .list_write         (list_write)
    );

    assign slot_0 = slot_counter[0];
    assign slot_1 = slot_counter[1];

    // calendar spreading
    logic        spread_calendar_men;
    logic        spread_calendar_wen;
    logic [8:0]  spread_calendar_addr;
    calendar_t   spread_calendar_wdata;
    logic [31:0] spread_calendar_wmask;
    logic        spread_link_men;
    logic        spread_link_wen;
    logic [8:0]  spread_link_addr;
    slot_link_t  spread_link_wdata;
    logic [15:0] spread_link_wmask;

    engine_spread u_spread (
        .clk            (clk),
        .rst_n          (rst_n),
        .running        (running),
        .cycle          (cycle),
        .slot_counter   (slot_counter),
        .slot_advance   (slot_advance),
        .advance_port   (departure_port),
        .calendar_rdata (calendar_rdata),
        .link_rdata     (slot_link_rdata),
        .current_empty  (list_empty),
        .calendar_men   (spread_calendar_men),
        .calendar_wen   (spread_calendar_wen),
        .calendar_addr  (spread_calendar_addr),
        .calendar_wdata (spread_calendar_wdata),
        .calendar_wmask (spread_calendar_wmask),
        .link_men       (spread_link_men),
        .link_wen       (spread_link_wen),
        .link_addr      (spread_link_addr),
        .link_wdata     (spread_link_wdata),
        .link_wmask     (spread_link_wmask)
    );

    // arrival
    logic         arrival_state_men;
    logic         arrival_state_wen;
    logic [8:0]   arrival_state_addr;
    vc_state_t    arrival_state_wdata;
    logic [63:0]  arrival_state_wmask;
    logic         arrival_descriptor_men;
    logic [8:0]   arrival_descriptor_addr;
    logic         arrival_buffer_link_men;
    logic         arrival_buffer_link_wen;
    logic [8:0]   arrival_buffer_link_addr;
    buffer_link_t arrival_buffer_link_wdata;
    logic [15:0]  arrival_buffer_link_wmask;
    logic         payload_write_next;
    logic [8:0]   payload_write_addr;

    engine_arrival u_arrival (
        .clk                (clk),
        .rst_n              (rst_n),
        .running            (running),
        .cycle              (cycle),
        .ingress_base       (ingress_base),
        .in_cell_valid      (in_cell_valid),
        .in_header          (in_cell[31:0]),
        .in_cell_pop        (in_cell_pop),
        .state_rdata        (state_rdata),
        .descriptor_rdata   (descriptor_rdata),
        .buffer_link_rdata  (buffer_link_rdata),
        .free_head          (free_head),
        .free_empty         (free_empty),
        .slot_counter       (slot_counter),
        .state_men          (arrival_state_men),
        .state_wen          (arrival_state_wen),
        .state_addr         (arrival_state_addr),
        .state_wdata        (arrival_state_wdata),
        .state_wmask        (arrival_state_wmask),
        .descriptor_men     (arrival_descriptor_men),
        .descriptor_addr    (arrival_descriptor_addr),
        .buffer_link_men    (arrival_buffer_link_men),
        .buffer_link_wen    (arrival_buffer_link_wen),
        .buffer_link_addr   (arrival_buffer_link_addr),
        .buffer_link_wdata  (arrival_buffer_link_wdata),
        .buffer_link_wmask  (arrival_buffer_link_wmask),
        .payload_write_next (payload_write_next),
        .payload_addr_next  (payload_write_addr),
        .free_pop           (free_pop),
        .free_next          (free_next),
        .gcra_load          (arrival_gcra_load),
        .arrival_slot       (arrival_slot),
        .gcra_slot_valid    (gcra_slot_valid),
        .insert_start       (arrival_insert),
        .insert_fast        (arrival_fast),
        .arrival_port       (arrival_port),
        .arrival_vc         (arrival_vc),
        .ubr_append         (ubr_append),
        .ev_cell_in         (ev_cell_in),
        .ev_drop_allocation (ev_drop_allocation),
        .ev_drop_unknown    (ev_drop_unknown),
        .ev_drop_no_buffer  (ev_drop_no_buffer)
    );

    // TAT ageing
    logic        sweep_state_men;
    logic        sweep_state_wen;
    logic [8:0]  sweep_state_addr;
    vc_state_t   sweep_state_wdata;
    logic [63:0] sweep_state_wmask;
    logic        sweep_descriptor_men;
    logic [8:0]  sweep_descriptor_addr;

    engine_sweep u_sweep (
        .clk              (clk),
        .rst_n            (rst_n),
        .running          (running),
        .cycle            (cycle),
        .frame_index      (frame_index),
        .state_rdata      (state_rdata),
        .descriptor_rdata (descriptor_rdata),
        .slot_counter     (slot_counter),
        .state_men        (sweep_state_men),
        .state_wen        (sweep_state_wen),
        .state_addr       (sweep_state_addr),
        .state_wdata      (sweep_state_wdata),
        .state_wmask      (sweep_state_wmask),
        .descriptor_men   (sweep_descriptor_men),
        .descriptor_addr  (sweep_descriptor_addr)
    );

    // SPI slot
    logic        spi_state_men;
    logic        spi_state_wen;
    logic [8:0]  spi_state_addr;
    vc_state_t   spi_state_wdata;
    logic [63:0] spi_state_wmask;
    logic        spi_descriptor_men;
    logic        spi_descriptor_wen;
    logic [8:0]  spi_descriptor_addr;
    logic [63:0] spi_descriptor_wdata;
    logic        spi_header_men;
    logic        spi_header_wen;
    logic [8:0]  spi_header_addr;
    logic [31:0] spi_header_wdata;

    engine_spi_slot u_spi_slot (
        .clk              (clk),
        .rst_n            (rst_n),
        .running          (running),
        .cycle            (cycle),
        .mem_req          (mem_req),
        .mem_write        (mem_write),
        .mem_table        (mem_table),
        .mem_index        (mem_index),
        .mem_wdata        (mem_wdata),
        .mem_ack          (mem_ack),
        .mem_refused      (mem_refused),
        .mem_rdata        (mem_rdata),
        .state_rdata      (state_rdata),
        .descriptor_rdata (descriptor_rdata),
        .header_rdata     (header_raw),
        .slot_counter     (slot_counter),
        .state_men        (spi_state_men),
        .state_wen        (spi_state_wen),
        .state_addr       (spi_state_addr),
        .state_wdata      (spi_state_wdata),
        .state_wmask      (spi_state_wmask),
        .descriptor_men   (spi_descriptor_men),
        .descriptor_wen   (spi_descriptor_wen),
        .descriptor_addr  (spi_descriptor_addr),
        .descriptor_wdata (spi_descriptor_wdata),
        .header_men       (spi_header_men),
        .header_wen       (spi_header_wen),
        .header_addr      (spi_header_addr),
        .header_wdata     (spi_header_wdata)
    );

    // egress assembly and latency monitors
    engine_egress u_egress (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .assemble          (assemble),
        .port              (departure_port),
        .idle              (departure_idle),
        .header_rdata      (header_rdata),
        .buffer_link_rdata (buffer_link_rdata),
        .payload_rdata     (payload_rdata),
        .eg_fifo_write     (eg_fifo_write),
        .eg_cell           (eg_cell),
        .ev_cell_out       (ev_cell_out),
        .ev_idle_out       (ev_idle_out)
    );

    engine_latency u_latency (
        .clk          (clk),
        .rst_n        (rst_n),
        .decision     (decision),
        .fifo_write   (|eg_fifo_write),
        .list_write   (list_write),
        .clear        (latency_clear),
        .reinsert_max (reinsert_latency_max),
        .write_max    (write_latency_max)
    );

    // memory inputs
    logic        state_men;
    logic        state_wen;
    logic [8:0]  state_addr;
    logic [63:0] state_wdata;
    logic [63:0] state_wmask;
    logic        descriptor_men;
    logic        descriptor_wen;
    logic [8:0]  descriptor_addr;
    logic [63:0] descriptor_wdata;
    logic        calendar_men;
    logic        calendar_wen;
    logic [8:0]  calendar_addr;
    logic [31:0] calendar_wdata;
    logic [31:0] calendar_wmask;
    logic        header_men;
    logic        header_wen;
    logic [8:0]  header_addr;
    logic [31:0] header_wdata;
    logic        slot_link_men;
    logic        slot_link_wen;
    logic [8:0]  slot_link_addr;
    logic [15:0] slot_link_wdata;
    logic [15:0] slot_link_wmask;
    logic        buffer_link_men;
    logic        buffer_link_wen;
    logic [8:0]  buffer_link_addr;
    logic [15:0] buffer_link_wdata;
    logic [15:0] buffer_link_wmask;
    logic        clear_configuration;

    // Initialization writes every control memory at one address per cycle
    // and links each buffer to the next one, which builds the free list.
    assign clear_configuration = init_busy && clear_tables;

    assign state_men = init_busy | departure_state_men | arrival_state_men | sweep_state_men | spi_state_men;
    assign state_wen = init_busy | departure_state_wen | arrival_state_wen | sweep_state_wen | spi_state_wen;
    assign state_addr = (init_busy ? init_address : 9'd0) | departure_state_addr | arrival_state_addr | sweep_state_addr | spi_state_addr;
    assign state_wdata = departure_state_wdata | arrival_state_wdata | sweep_state_wdata | spi_state_wdata;
    assign state_wmask = {64{init_busy}} | departure_state_wmask | arrival_state_wmask | sweep_state_wmask | spi_state_wmask;

    assign descriptor_men = clear_configuration | departure_descriptor_men | arrival_descriptor_men | sweep_descriptor_men | spi_descriptor_men;
    assign descriptor_wen = clear_configuration | spi_descriptor_wen;
    assign descriptor_addr = (init_busy ? init_address : 9'd0) | departure_descriptor_addr | arrival_descriptor_addr | sweep_descriptor_addr | spi_descriptor_addr;
    assign descriptor_wdata = spi_descriptor_wdata;

    assign calendar_men = init_busy | departure_calendar_men | insert_calendar_men | spread_calendar_men;
    assign calendar_wen = init_busy | departure_calendar_wen | insert_calendar_wen | spread_calendar_wen;
    assign calendar_addr = (init_busy ? init_address : 9'd0) | departure_calendar_addr | insert_calendar_addr | spread_calendar_addr;
    assign calendar_wdata = departure_calendar_wdata | insert_calendar_wdata | spread_calendar_wdata;
    assign calendar_wmask = {32{init_busy}} | departure_calendar_wmask | insert_calendar_wmask | spread_calendar_wmask;

    assign header_men = clear_configuration | departure_header_men | spi_header_men;
    assign header_wen = clear_configuration | spi_header_wen;
    assign header_addr = (init_busy ? init_address : 9'd0) | departure_header_addr | spi_header_addr;
    assign header_wdata = spi_header_wdata;

    assign slot_link_men = init_busy | departure_link_men | insert_link_men | ubr_link_men | spread_link_men;
    assign slot_link_wen = init_busy | departure_link_wen | insert_link_men | ubr_link_men | spread_link_wen;
    assign slot_link_addr = (init_busy ? init_address : 9'd0) | departure_link_addr | insert_link_addr | ubr_link_addr | spread_link_addr;
    assign slot_link_wdata = departure_link_wdata | insert_link_wdata | ubr_link_wdata | spread_link_wdata;
    assign slot_link_wmask = {16{init_busy}} | departure_link_wmask | insert_link_wmask | ubr_link_wmask | spread_link_wmask;

    assign buffer_link_men = init_busy | departure_buffer_link_men | arrival_buffer_link_men | free_link_men;
    assign buffer_link_wen = init_busy | arrival_buffer_link_wen | free_link_men;
    assign buffer_link_addr = (init_busy ? init_address : 9'd0) | departure_buffer_link_addr | arrival_buffer_link_addr | free_link_addr;
    assign buffer_link_wdata = (init_busy ? {7'b0, init_address + 9'd1} : 16'd0) | arrival_buffer_link_wdata | free_link_wdata;
    assign buffer_link_wmask = {16{init_busy}} | arrival_buffer_link_wmask | free_link_wmask;

    // Payload controls are registered beside the engine and drive all six
    // banks, which stand in a column up to 1.6 mm away.
    logic       payload_men;
    logic       payload_wen;
    logic [8:0] payload_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_men  <= 1'b0;
            payload_wen  <= 1'b0;
            payload_addr <= '0;
        end else begin
            payload_men  <= payload_read_next | payload_write_next;
            payload_wen  <= payload_write_next;
            payload_addr <= payload_read_next ? payload_read_addr : payload_write_addr;
        end
    end

    // memories, in the order of the BIST fail bits
    sram_sp #(
        .WIDTH (64)
    ) u_payload_0 (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (payload_men),
        .wen        (payload_wen),
        .addr       (payload_addr),
        .wdata      (in_cell[48 +: 64]),
        .wmask      ({64{1'b1}}),
        .rdata      (payload_rdata[0]),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[0])
    );

    sram_sp #(
        .WIDTH (64)
    ) u_payload_1 (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (payload_men),
        .wen        (payload_wen),
        .addr       (payload_addr),
        .wdata      (in_cell[112 +: 64]),
        .wmask      ({64{1'b1}}),
        .rdata      (payload_rdata[1]),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[1])
    );

    sram_sp #(
        .WIDTH (64)
    ) u_payload_2 (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (payload_men),
        .wen        (payload_wen),
        .addr       (payload_addr),
        .wdata      (in_cell[176 +: 64]),
        .wmask      ({64{1'b1}}),
        .rdata      (payload_rdata[2]),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[2])
    );

    sram_sp #(
        .WIDTH (64)
    ) u_payload_3 (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (payload_men),
        .wen        (payload_wen),
        .addr       (payload_addr),
        .wdata      (in_cell[240 +: 64]),
        .wmask      ({64{1'b1}}),
        .rdata      (payload_rdata[3]),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[3])
    );

    sram_sp #(
        .WIDTH (64)
    ) u_payload_4 (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (payload_men),
        .wen        (payload_wen),
        .addr       (payload_addr),
        .wdata      (in_cell[304 +: 64]),
        .wmask      ({64{1'b1}}),
        .rdata      (payload_rdata[4]),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[4])
    );

    sram_sp #(
        .WIDTH (64)
    ) u_payload_5 (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (payload_men),
        .wen        (payload_wen),
        .addr       (payload_addr),
        .wdata      (in_cell[368 +: 64]),
        .wmask      ({64{1'b1}}),
        .rdata      (payload_rdata[5]),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[5])
    );

    sram_sp #(
        .WIDTH (64)
    ) u_state (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (state_men),
        .wen        (state_wen),
        .addr       (state_addr),
        .wdata      (state_wdata),
        .wmask      (state_wmask),
        .rdata      (state_raw),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[6])
    );

    sram_sp #(
        .WIDTH (64)
    ) u_descriptor (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (descriptor_men),
        .wen        (descriptor_wen),
        .addr       (descriptor_addr),
        .wdata      (descriptor_wdata),
        .wmask      ({64{1'b1}}),
        .rdata      (descriptor_raw),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[7])
    );

    sram_sp #(
        .WIDTH (32)
    ) u_calendar (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (calendar_men),
        .wen        (calendar_wen),
        .addr       (calendar_addr),
        .wdata      (calendar_wdata),
        .wmask      (calendar_wmask),
        .rdata      (calendar_raw),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[8])
    );

    sram_sp #(
        .WIDTH (32)
    ) u_header (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (header_men),
        .wen        (header_wen),
        .addr       (header_addr),
        .wdata      (header_wdata),
        .wmask      ({32{1'b1}}),
        .rdata      (header_raw),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[9])
    );

    sram_sp #(
        .WIDTH (16)
    ) u_slot_link (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (slot_link_men),
        .wen        (slot_link_wen),
        .addr       (slot_link_addr),
        .wdata      (slot_link_wdata),
        .wmask      (slot_link_wmask),
        .rdata      (slot_link_raw),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[10])
    );

    sram_sp #(
        .WIDTH (16)
    ) u_buffer_link (
        .clk        (clk),
        .rst_n      (rst_chip_n),
        .scan_en    (scan_en),
        .men        (buffer_link_men),
        .wen        (buffer_link_wen),
        .addr       (buffer_link_addr),
        .wdata      (buffer_link_wdata),
        .wmask      (buffer_link_wmask),
        .rdata      (buffer_link_raw),
        .bist_en    (bist_en),
        .bist_bus   (bist_bus),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[11])
    );

    // one requester per memory and cycle
    assert property (@(posedge clk) disable iff (!rst_n)
        at_most_one(8'({init_busy, departure_state_men, arrival_state_men, sweep_state_men, spi_state_men})));

    assert property (@(posedge clk) disable iff (!rst_n)
        at_most_one(8'({init_busy, departure_descriptor_men, arrival_descriptor_men, sweep_descriptor_men, spi_descriptor_men})));

    assert property (@(posedge clk) disable iff (!rst_n)
        at_most_one(8'({init_busy, departure_calendar_men, insert_calendar_men, spread_calendar_men})));

    assert property (@(posedge clk) disable iff (!rst_n)
        at_most_one(8'({init_busy, departure_header_men, spi_header_men})));

    assert property (@(posedge clk) disable iff (!rst_n)
        at_most_one(8'({init_busy, departure_link_men, insert_link_men, ubr_link_men, spread_link_men})));

    assert property (@(posedge clk) disable iff (!rst_n)
        at_most_one(8'({init_busy, departure_buffer_link_men, arrival_buffer_link_men, free_link_men})));

    assert property (@(posedge clk) disable iff (!rst_n)
        !(payload_read_next && payload_write_next));

    // cycles 27 to 39 leave the calendar and the slot links to the spreading
    assert property (@(posedge clk) disable iff (!rst_n)
        !(running && cycle >= 6'(CYCLE_SPREAD_READ))
        || !(departure_calendar_men || insert_calendar_men || departure_link_men || insert_link_men || ubr_link_men));

endmodule

// UTOPIA transmit master for two PHYs. A cell to PHY k starts when the bus is
// idle, its egress FIFO has a head cell and the synchronized eg_clav[k] is
// high, and the two PHYs take turns when both can start. The cell goes out as
// 27 consecutive words from output registers, the head is popped with word 26,
// and the bus then stays idle for at least one cycle. Each word after the
// first is fetched into a register one cycle ahead, because the slot and word
// muxes and the wire to the pads do not fit one egress cycle. An output stage
// would do that too, but it would let a cell start five cycles after eg_clav
// falls, one more than the framers allow. LAUNCH_MAX is measured here as well.
module egress_port
    import zamora_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [1:0]           head_valid,
    input  logic [CELL_BITS-1:0] head_cell_0,
    input  logic [CELL_BITS-1:0] head_cell_1,
    output logic [1:0]           head_pop,

    input  logic [1:0]           eg_clav,
    output logic [1:0]           eg_enb_n,
    output logic                 eg_soc,
    output logic [15:0]          eg_data,

    input  logic                 latency_clear_toggle,
    output logic [7:0]           launch_latency_max
);

    localparam logic [4:0] LAST_WORD = 5'(CELL_WORDS - 1);
    localparam logic [4:0] PAST_LAST = 5'(CELL_WORDS);

    logic [1:0]  clav_synced;
    logic [1:0]  can_start;
    logic        start;
    logic        start_port;
    logic        sending;
    logic        send_port;
    logic        last_port;
    logic [4:0]  next_word;
    logic [4:0]  fetch_word;
    logic [15:0] prefetch;
    logic        more_words;
    logic [15:0] head_word_0;
    logic [15:0] head_word_1;
    logic [15:0] word_next;
    logic [15:0] data_next;
    logic        clear_synced;
    logic        clear_seen;
    logic        latency_clear;
    logic [1:0]  valid_seen;
    logic [1:0]  arrival;
    logic [1:0]  measuring;
    logic [7:0]  wait_count [2];
    logic        sample_valid;
    logic [7:0]  sample;

    // framer status
    for (genvar port = 0; port < 2; port++) begin : g_clav
        sync_2ff u_clav_sync (
            .clk      (clk),
            .rst_n    (rst_n),
            .data_in  (eg_clav[port]),
            .data_out (clav_synced[port])
        );
    end

    // arbitration
    assign can_start = head_valid & clav_synced;
    assign start = !sending && (can_start != 2'b00);
    assign start_port = (can_start == 2'b11) ? !last_port : can_start[1];

    // word sequence
    // next_word is the word that the next edge registers, and 27 after word 26.
    assign more_words = sending && (next_word != PAST_LAST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending   <= 1'b0;
            send_port <= 1'b0;
            last_port <= 1'b1;
            next_word <= '0;
        end else if (start) begin
            sending   <= 1'b1;
            send_port <= start_port;
            last_port <= start_port;
            next_word <= 5'd1;
        end else if (more_words) begin
            next_word <= next_word + 1'b1;
        end else begin
            sending <= 1'b0;
        end
    end

    assign head_pop[0] = sending && !send_port && (next_word == LAST_WORD);
    assign head_pop[1] = sending && send_port && (next_word == LAST_WORD);

    // word fetch, one word ahead of the bus
    // fetch_word is the word that the next edge fetches, and 27 after word 26.
    assign head_word_0 = (fetch_word < 5'(CELL_WORDS)) ? head_cell_0[16*fetch_word +: 16] : '0;
    assign head_word_1 = (fetch_word < 5'(CELL_WORDS)) ? head_cell_1[16*fetch_word +: 16] : '0;
    assign word_next = send_port ? head_word_1 : head_word_0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_word <= '0;
            prefetch   <= '0;
        end else if (start) begin
            fetch_word <= 5'd2;
            prefetch   <= start_port ? head_cell_1[31:16] : head_cell_0[31:16];
        end else if (more_words) begin
            fetch_word <= fetch_word + 1'b1;
            prefetch   <= word_next;
        end
    end

    always_comb begin
        if (start) begin
            data_next = start_port ? head_cell_1[15:0] : head_cell_0[15:0];
        end else if (more_words) begin
            data_next = prefetch;
        end else begin
            data_next = '0;
        end
    end

    // output registers, nothing between them and the pads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eg_enb_n <= 2'b11;
            eg_soc   <= 1'b0;
            eg_data  <= '0;
        end else begin
            eg_enb_n[0] <= !((start && !start_port) || (more_words && !send_port));
            eg_enb_n[1] <= !((start && start_port) || (more_words && send_port));
            eg_soc      <= start;
            eg_data     <= data_next;
        end
    end

    // launch latency
    // head_valid rises one cycle after the two-stage synchronizer shows the
    // cell (pointer_sync retimes it once more), so a cell that starts in
    // that cycle is counted as 2.
    sync_2ff u_clear_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (latency_clear_toggle),
        .data_out (clear_synced)
    );

    assign latency_clear = clear_synced ^ clear_seen;
    assign arrival = head_valid & ~valid_seen;

    always_comb begin
        sample_valid = 1'b0;
        sample = '0;
        if (start) begin
            if (arrival[start_port]) begin
                sample_valid = 1'b1;
                sample = 8'd2;
            end else if (measuring[start_port]) begin
                sample_valid = 1'b1;
                sample = wait_count[start_port];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measuring  <= '0;
            wait_count <= '{default: '0};
        end else begin
            for (int port = 0; port < 2; port++) begin
                if (start || !head_valid[port]) begin
                    measuring[port] <= 1'b0;
                end else if (arrival[port] && !sending) begin
                    measuring[port]  <= 1'b1;
                    wait_count[port] <= 8'd3;
                end else if (measuring[port] && (wait_count[port] != 8'hFF)) begin
                    wait_count[port] <= wait_count[port] + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_seen         <= 1'b0;
            valid_seen         <= '0;
            launch_latency_max <= '0;
        end else begin
            clear_seen <= clear_synced;
            valid_seen <= head_valid;
            if (latency_clear) begin
                launch_latency_max <= '0;
            end else if (sample_valid && (sample > launch_latency_max)) begin
                launch_latency_max <= sample;
            end
        end
    end

endmodule
